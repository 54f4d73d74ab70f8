module stub_converter_write_tb
  import tf_pkg::*;
#(
  parameter string TABLE_DIR = "rtl/tables"
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   in_strobe,
  input  logic [11:0]                            in_bx,
  input  logic [NUM_LINKS*STUBS_PER_LINK*24-1:0] in_data,
  input  logic [NUM_LINKS*13-1:0]                table_addr,
  input  logic [NUM_LINKS*12-1:0]                table_wdata,
  input  logic [NUM_LINKS-1:0]                   table_we,
  output logic [NUM_LINKS-1:0]                   out_strobe,
  output logic [NUM_LINKS*12-1:0]                out_bx,
  output logic [NUM_LINKS*STUBS_PER_LINK*31-1:0] out_data,
  output logic [31:0]                            latency
);

  for (genvar l = 0; l < NUM_LINKS; l++) begin : link
    stub_t  [STUBS_PER_LINK-1:0] stubs;
    cstub_t [STUBS_PER_LINK-1:0] converted;

    assign stubs = in_data[l*STUBS_PER_LINK*24 +: STUBS_PER_LINK*24];

    stub_converter #(.LINK(l), .TABLE_DIR(TABLE_DIR)) dut (
      .clk        (clk),
      .rst        (rst),
      .in_strobe  (in_strobe),
      .in_bx      (in_bx),
      .in_stubs   (stubs),
      .table_addr (table_addr[l*13 +: 13]),
      .table_wdata(table_wdata[l*12 +: 12]),
      .table_we   (table_we[l]),
      .out_strobe (out_strobe[l]),
      .out_bx     (out_bx[l*12 +: 12]),
      .out_stubs  (converted)
    );

    assign out_data[l*STUBS_PER_LINK*31 +: STUBS_PER_LINK*31] = converted;
  end

  assign latency = 32'(link[0].dut.LATENCY);

endmodule
