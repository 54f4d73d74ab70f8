module rx_registers
  import tf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // target bus from the rx word bridge
  input  logic                                     target_valid,
  input  logic                                     target_write,
  input  logic [23:0]                              target_address,
  input  logic [31:0]                              target_write_data,
  output logic                                     target_ready,
  output logic [31:0]                              target_read_data,
  output logic                                     target_error,

  // link status
  input  logic [NUM_LINKS-1:0]                     aligned,
  input  logic [NUM_LINKS-1:0][2:0]                link_state,
  input  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]       pair_found,
  input  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]       pair_tracking,
  input  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0]  pair_tap,
  input  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][4:0]  pair_age,
  input  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][7:0]  pair_eye_width,
  input  logic [NUM_LINKS-1:0][15:0]               crc_error_count,
  input  logic [NUM_LINKS-1:0][15:0]               crossing_error_count,
  input  logic [NUM_LINKS-1:0][15:0]               window_error_count,
  input  logic [NUM_LINKS-1:0][7:0]                retrain_count,
  input  logic [NUM_LINKS-1:0][7:0]                jump_count,

  // spy and playback of each link
  output logic [NUM_LINKS-1:0]                     spy_target_valid,
  output logic                                     spy_target_write,
  output logic [23:0]                              spy_target_address,
  output logic [31:0]                              spy_target_write_data,
  input  logic [NUM_LINKS-1:0]                     spy_target_ready,
  input  logic [NUM_LINKS-1:0][31:0]               spy_target_read_data,
  input  logic [NUM_LINKS-1:0]                     spy_target_error
);

  // decode
  logic       spy_range;
  logic [2:0] spy_link;
  logic [2:0] status_link;
  logic [3:0] pair;

  assign spy_range = target_address[23:18] == 6'b000001;
  assign spy_link = target_address[16:14];
  assign status_link = 3'(target_address[10:8] - 3'd1);
  assign pair = target_address[3:0];

  logic [IN_PAIRS-1:0][6:0] taps_of_link;
  logic [IN_PAIRS-1:0][4:0] ages_of_link;
  logic [IN_PAIRS-1:0][7:0] widths_of_link;

  assign taps_of_link = pair_tap[status_link];
  assign ages_of_link = pair_age[status_link];
  assign widths_of_link = pair_eye_width[status_link];

  logic [31:0] read_word;
  logic        read_found;

  always_comb begin
    read_word = '0;
    read_found = target_address[23:8] >= 16'h0201 && target_address[23:8] <= 16'h0205;
    case (target_address[7:0])
      8'h00: read_word = {10'd0, pair_tracking[status_link], 2'b00, pair_found[status_link], 3'b000,
                          aligned[status_link], 1'b0, link_state[status_link]};
      8'h01: read_word = {16'd0, crc_error_count[status_link]};
      8'h02: read_word = {16'd0, crossing_error_count[status_link]};
      8'h03: read_word = {16'd0, window_error_count[status_link]};
      8'h04: read_word = {16'd0, jump_count[status_link], retrain_count[status_link]};
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15:
        read_word = {8'd0, widths_of_link[pair], 3'b000, ages_of_link[pair], 1'b0, taps_of_link[pair]};
      default: read_found = 1'b0;
    endcase
  end

  // answers one cycle after the request
  logic        local_ready;
  logic        local_error;
  logic [31:0] local_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_ready <= 1'b0;
      local_error <= 1'b0;
      local_data <= '0;
    end else begin
      local_ready <= target_valid && !spy_range;
      if (target_valid && !spy_range) begin
        local_data <= target_write ? 32'd0 : read_word;
        local_error <= !read_found;
      end
    end
  end

  // spy and playback
  always_comb begin
    spy_target_valid = '0;
    if (target_valid && spy_range && spy_link < 3'(NUM_LINKS))
      spy_target_valid[spy_link] = 1'b1;
  end

  assign spy_target_write = target_write;
  assign spy_target_address = target_address;
  assign spy_target_write_data = target_write_data;

  always_comb begin
    target_ready = local_ready;
    target_read_data = local_data;
    target_error = local_error;
    for (int link = 0; link < NUM_LINKS; link++)
      if (spy_target_ready[link]) begin
        target_ready = 1'b1;
        target_read_data = spy_target_read_data[link];
        target_error = spy_target_error[link];
      end
  end

endmodule
