module ethernet_mdio #(
  parameter int HALF_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        phy_in_reset,

  // registers at 0x140020 to 0x14002F
  input  logic        target_valid,
  input  logic        target_write,
  input  logic [23:0] target_address,
  input  logic [31:0] target_write_data,
  output logic        target_ready,
  output logic [31:0] target_read_data,
  output logic        target_error,

  // management pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int HALF_BITS = $clog2(HALF_CYCLES);

  // clause 22 frame, 64 bit periods
  logic                 busy;
  logic                 read;
  logic [62:0]          frame;
  logic [5:0]           bit_count;
  logic [HALF_BITS-1:0] divider;
  logic [15:0]          read_data;
  logic                 mdio_seen;
  logic                 start;

  sync_bits mdio_sync (
    .clk(clk),
    .in (mdio_in),
    .out(mdio_seen)
  );

  // the phy samples on the rising edge of mdc, and the master samples there too
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      read <= 1'b0;
      frame <= '0;
      bit_count <= '0;
      divider <= '0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        read <= target_write_data[31];
        // the first preamble bit is already on the pin
        frame <= {31'h7FFF_FFFF, 2'b01, target_write_data[31] ? 2'b10 : 2'b01, target_write_data[28:24],
                  target_write_data[20:16], 2'b10, target_write_data[15:0]};
        bit_count <= '0;
        divider <= '0;
        mdio_out <= 1'b1;
        mdio_enable <= 1'b1;
      end
    end else begin
      divider <= divider + 1'b1;
      if (divider == HALF_BITS'(HALF_CYCLES - 1)) begin
        divider <= '0;
        mdc <= !mdc;
        if (!mdc) begin
          if (read && bit_count >= 6'd48)
            read_data <= {read_data[14:0], mdio_seen};
        end else if (bit_count == 6'd63) begin
          busy <= 1'b0;
          mdio_out <= 1'b1;
          mdio_enable <= 1'b0;
        end else begin
          bit_count <= bit_count + 1'b1;
          frame <= {frame[61:0], 1'b0};
          mdio_out <= frame[62];
          mdio_enable <= !read || bit_count < 6'd45;
        end
      end
    end
  end

  // register port, answered in the next cycle
  logic command_hit;
  logic status_hit;

  assign command_hit = target_address[3:0] == 4'h0;
  assign status_hit = target_address[3:0] == 4'h1;
  assign start = target_valid && target_write && command_hit && !busy;

  always_ff @(posedge clk) begin
    target_ready <= 1'b0;
    target_error <= 1'b0;
    target_read_data <= '0;
    if (!rst && target_valid) begin
      target_ready <= 1'b1;
      if (status_hit && !target_write)
        target_read_data <= {14'd0, phy_in_reset, busy, read_data};
      target_error <= !(command_hit || status_hit) || (command_hit && target_write && busy);
    end
  end

  // only the fields of the command are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_command;
  logic [23:0] unused_address;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_command = target_write_data;
  assign unused_address = target_address;

endmodule
