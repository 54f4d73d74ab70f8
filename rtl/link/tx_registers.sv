module tx_registers (
  input  logic        clk,
  input  logic        rst,

  // target bus from the tx word bridge
  input  logic        target_valid,
  input  logic        target_write,
  input  logic [23:0] target_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] target_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        target_ready,
  output logic [31:0] target_read_data,
  output logic        target_error,

  // output link
  input  logic        crossing_aligned,
  input  logic        late,
  input  logic        bx_error
);

  // output_status, the launch and marker bits are added in control
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      target_ready <= 1'b0;
      target_read_data <= '0;
      target_error <= 1'b0;
    end else begin
      target_ready <= target_valid;
      if (target_valid) begin
        target_error <= target_address != 24'h130002;
        target_read_data <= target_write ? 32'd0 : {28'd0, bx_error, late, crossing_aligned, 1'b0};
      end
    end
  end

endmodule
