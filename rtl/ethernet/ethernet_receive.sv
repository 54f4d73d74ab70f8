module ethernet_receive (
  input  logic       clk,
  input  logic       rst,
  input  logic [4:0] rx_rise,
  input  logic [4:0] rx_fall,

  // fifo entries: {0, byte}, or a marker {1, 8'h00} for a start, {1, 4'h8, status} for an end
  // and {1, 8'h90} for the end of whatever frame a reset cut
  output logic       write_enable,
  output logic [8:0] write_data
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1518;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREAMBLE = 2'd1;
  localparam logic [1:0] FRAME = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  // byte from the two edges
  logic [7:0] line_byte;
  logic       line_valid;
  logic       line_error;

  always_ff @(posedge clk) begin
    line_byte <= {rx_fall[3:0], rx_rise[3:0]};
    line_valid <= rx_rise[4];
    line_error <= rx_rise[4] ^ rx_fall[4];
  end

  // frame state
  logic [1:0]  state;
  logic [10:0] length;
  logic        frame_error;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        cut;

  ethernet_crc fcs (
    .crc (crc),
    .data(line_byte),
    .next(crc_next)
  );

  logic fcs_bad;
  logic runt;
  logic oversize;

  assign fcs_bad = crc != CRC_RESIDUE;
  assign runt = length < 11'(MIN_BYTES);
  assign oversize = length > 11'(MAX_BYTES);

  always_ff @(posedge clk) begin
    write_enable <= 1'b0;

    // a reset in mid-frame waits for the line to go idle, and closes the frame on its way out
    if (rst) begin
      state <= DISCARD;
      cut <= 1'b1;
      length <= '0;
      frame_error <= 1'b0;
      crc <= '1;
      write_data <= '0;
    end else begin
      if (cut) begin
        cut <= 1'b0;
        write_enable <= 1'b1;
        write_data <= 9'h190;
      end

      case (state)
        IDLE, PREAMBLE:
          if (!line_valid) begin
            state <= IDLE;
          end else if (line_error) begin
            state <= DISCARD;
          end else if (line_byte == 8'hD5) begin
            state <= FRAME;
            write_enable <= 1'b1;
            write_data <= 9'h100;
            length <= '0;
            frame_error <= 1'b0;
            crc <= '1;
          end else if (line_byte == 8'h55) begin
            state <= PREAMBLE;
          end else begin
            state <= DISCARD;
          end

        FRAME:
          if (line_valid) begin
            write_enable <= 1'b1;
            write_data <= {1'b0, line_byte};
            crc <= crc_next;
            if (length != 11'h7FF)
              length <= length + 1'b1;
            frame_error <= frame_error | line_error;
          end else begin
            state <= IDLE;
            write_enable <= 1'b1;
            write_data <= {1'b1, 4'h8, frame_error, oversize, runt, fcs_bad};
          end

        default:
          if (!line_valid)
            state <= IDLE;
      endcase
    end
  end

endmodule
