module ethernet_fifo #(
  parameter int ADDRESS_BITS = 4,
  parameter int WIDTH = 9
) (
  input  logic             write_clk,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  // The write pointer has no reset, because the read side could not follow it back to 0.
  // A reset of the read side instead moves the read pointer to the write pointer, and
  // the write side never sees the read pointer, so there is no path from control to rgmii rx.
  /* verilator lint_off PROCASSINIT */
  logic [ADDRESS_BITS:0] write_pointer = '0;
  logic [ADDRESS_BITS:0] write_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [ADDRESS_BITS:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk)
    if (write_enable) begin
      memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end

  // read side, one entry per cycle whenever one is there
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic [ADDRESS_BITS:0] write_seen;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] read_gray;

  sync_bits #(
    .WIDTH(ADDRESS_BITS + 1)
  ) write_sync (
    .clk(read_clk),
    .in (write_gray),
    .out(write_gray_seen)
  );

  function automatic logic [ADDRESS_BITS:0] binary(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] value;
    value[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  assign write_seen = binary(write_gray_seen);

  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    read_valid <= 1'b0;
    if (read_rst) begin
      read_pointer <= write_seen;
      read_gray <= write_gray_seen;
      read_data <= '0;
    end else if (read_gray != write_gray_seen) begin
      read_valid <= 1'b1;
      read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
