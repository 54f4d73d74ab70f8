module track_builder_write_tb
  import tf_pkg::*;
#(
  parameter string TABLE_DIR = "rtl/tables"
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_strobe,
  input  logic [11:0]               in_bx,
  input  logic [NUM_TRACKS*113-1:0] in_data,
  input  logic [NUM_TRACKS*12-1:0]  table_addr,
  input  logic [NUM_TRACKS*7-1:0]   table_wdata,
  input  logic [NUM_TRACKS-1:0]     table_we,
  output logic [NUM_TRACKS-1:0]     out_strobe,
  output logic [NUM_TRACKS*12-1:0]  out_bx,
  output logic [NUM_TRACKS*55-1:0]  out_data,
  output logic [31:0]               latency
);

  cand_t [NUM_TRACKS-1:0] cands;
  assign cands = in_data;

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : track
    logic        address_valid;
    logic [21:0] address;
    track_t      partial;

    track_builder #(.TABLE_DIR(TABLE_DIR)) dut (
      .clk          (clk),
      .rst          (rst),
      .in_strobe    (in_strobe),
      .in_bx        (in_bx),
      .in_cand      (cands[t]),
      .table_addr   (table_addr[t*12 +: 12]),
      .table_wdata  (table_wdata[t*7 +: 7]),
      .table_we     (table_we[t]),
      .out_strobe   (out_strobe[t]),
      .out_bx       (out_bx[t*12 +: 12]),
      .out_valid    (address_valid),
      .out_address  (address),
      .out_track    (partial)
    );

    assign out_data[t*55 +: 55] = {address_valid, address, partial};
  end

  assign latency = 32'(track[0].dut.LATENCY);

endmodule
