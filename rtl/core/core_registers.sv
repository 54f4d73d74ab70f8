module core_registers
  import tf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // target bus from the core bridge
  input  logic                             target_valid,
  input  logic                             target_write,
  input  logic [23:0]                      target_address,
  input  logic [31:0]                      target_write_data,
  output logic                             target_ready,
  output logic [31:0]                      target_read_data,
  output logic                             target_error,

  // crossing counter
  output logic                             counter_arm,
  input  logic [11:0]                      bx,
  input  logic [1:0]                       phase,
  input  logic                             bx_valid,
  input  logic                             armed,
  input  logic                             bc0_mismatch,
  input  logic                             recovery_request,
  input  logic                             phase_error,
  input  logic [15:0]                      bc0_mismatch_count,
  input  logic [15:0]                      bc0_missing_count,
  input  logic [15:0]                      resync_count,

  // alignment buffers
  input  logic [NUM_LINKS-1:0][5:0]        slack,
  input  logic [NUM_LINKS-1:0][5:0]        slack_recorded,
  input  logic [NUM_LINKS-1:0]             slack_valid,
  input  logic [NUM_LINKS-1:0]             slack_in_window,
  input  logic [NUM_LINKS-1:0]             core_aligned,
  input  logic [NUM_LINKS-1:0][15:0]       late_count,
  input  logic [NUM_LINKS-1:0][15:0]       slack_error_count,
  input  logic [NUM_LINKS-1:0][15:0]       error_entry_count,
  input  logic [NUM_LINKS-1:0][15:0]       gap_write_count,

  // table ports of the converters and track builders
  output logic [12:0]                      angle_table_address,
  output logic [11:0]                      angle_table_data,
  output logic [NUM_LINKS-1:0]             angle_table_write,
  output logic [11:0]                      compression_table_address,
  output logic [6:0]                       compression_table_data,
  output logic                             compression_table_write,

  // pt lookup
  input  logic                             lookup_strobe,
  input  logic [NUM_TRACKS-1:0]            lookup_missing,
  input  logic                             core_locked,
  input  logic                             core_phase_error,
  input  logic                             sequence_error,
  input  logic                             strobe_phase_error,

  // output spy
  output logic                             spy_target_valid,
  output logic                             spy_target_write,
  output logic [23:0]                      spy_target_address,
  output logic [31:0]                      spy_target_write_data,
  input  logic                             spy_target_ready,
  input  logic [31:0]                      spy_target_read_data,
  input  logic                             spy_target_error
);

  // lookup counters
  logic [31:0] lookup_count;
  logic [31:0] missing_count;
  logic [1:0]  missing_now;

  assign missing_now = 2'(lookup_missing[0]) + 2'(lookup_missing[1]) + 2'(lookup_missing[2]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_count <= '0;
      missing_count <= '0;
    end else if (lookup_strobe) begin
      if (lookup_count != '1)
        lookup_count <= lookup_count + 1'b1;
      if (33'(missing_count) + 33'(missing_now) > 33'(32'hFFFF_FFFF))
        missing_count <= '1;
      else
        missing_count <= missing_count + 32'(missing_now);
    end
  end

  // decode
  logic       spy_range;
  logic       angle_range;
  logic       compression_range;
  logic [2:0] buffer_link;
  logic [2:0] angle_link;

  assign spy_range = target_address[23:12] == 12'h131 ||
                     (target_address[23:8] == 16'h1300 && target_address[7:0] >= 8'h08);
  assign angle_range = target_address[23:16] == 8'h10;
  assign compression_range = target_address[23:12] == 12'h110;
  assign buffer_link = 3'(target_address[10:8] - 3'd1);
  assign angle_link = target_address[15:13];

  // registers of this domain
  logic [31:0] read_word;
  logic        read_found;

  always_comb begin
    read_word = '0;
    read_found = 1'b1;
    casez (target_address)
      24'h010008: read_word = '0;
      24'h010009: read_word = {11'd0, phase_error, recovery_request, bc0_mismatch, armed, bx_valid, 2'b00, phase, bx};
      24'h01000A: read_word = {16'd0, bc0_mismatch_count};
      24'h01000B: read_word = {16'd0, bc0_missing_count};
      24'h01000C: read_word = {16'd0, resync_count};
      24'h0301?2, 24'h0302?2, 24'h0303?2, 24'h0304?2, 24'h0305?2: begin
        read_found = target_address[7:0] == 8'h02;
        read_word = {13'd0, core_aligned[buffer_link], slack_in_window[buffer_link], slack_valid[buffer_link],
                     2'b00, slack_recorded[buffer_link], 2'b00, slack[buffer_link]};
      end
      24'h0301?3, 24'h0302?3, 24'h0303?3, 24'h0304?3, 24'h0305?3: begin
        read_found = target_address[7:0] == 8'h03;
        read_word = {16'd0, late_count[buffer_link]};
      end
      24'h0301?4, 24'h0302?4, 24'h0303?4, 24'h0304?4, 24'h0305?4: begin
        read_found = target_address[7:0] == 8'h04;
        read_word = {16'd0, slack_error_count[buffer_link]};
      end
      24'h0301?5, 24'h0302?5, 24'h0303?5, 24'h0304?5, 24'h0305?5: begin
        read_found = target_address[7:0] == 8'h05;
        read_word = {16'd0, error_entry_count[buffer_link]};
      end
      24'h0301?6, 24'h0302?6, 24'h0303?6, 24'h0304?6, 24'h0305?6: begin
        read_found = target_address[7:0] == 8'h06;
        read_word = {16'd0, gap_write_count[buffer_link]};
      end
      24'h120002: read_word = {22'd0, strobe_phase_error, 6'd0, sequence_error, core_phase_error, core_locked};
      24'h120003: read_word = lookup_count;
      24'h120004: read_word = missing_count;
      default: read_found = 1'b0;
    endcase
  end

  // answers and table writes, one cycle after the request
  // A table port holds one pending write, which is safe because the bridge issues the
  // next access only after this one has been answered.
  logic local_ready;
  logic local_error;
  logic [31:0] local_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      local_ready <= 1'b0;
      local_error <= 1'b0;
      local_data <= '0;
      counter_arm <= 1'b0;
      angle_table_write <= '0;
      compression_table_write <= 1'b0;
    end else begin
      local_ready <= target_valid && !spy_range;
      counter_arm <= 1'b0;
      angle_table_write <= '0;
      compression_table_write <= 1'b0;

      if (target_valid && !spy_range) begin
        local_data <= target_write ? 32'd0 : read_word;
        local_error <= 1'b0;

        if (angle_range) begin
          local_error <= !target_write || angle_link >= 3'(NUM_LINKS);
          if (target_write && angle_link < 3'(NUM_LINKS))
            angle_table_write[angle_link] <= 1'b1;
        end else if (compression_range) begin
          local_error <= !target_write;
          compression_table_write <= target_write;
        end else if (target_write && target_address == 24'h010008) begin
          counter_arm <= target_write_data[0];
        end else if (!read_found) begin
          local_error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (target_valid) begin
      angle_table_address <= target_address[12:0];
      angle_table_data <= target_write_data[11:0];
      compression_table_address <= target_address[11:0];
      compression_table_data <= target_write_data[6:0];
    end
  end

  // output spy
  assign spy_target_valid = target_valid && spy_range;
  assign spy_target_write = target_write;
  assign spy_target_address = target_address;
  assign spy_target_write_data = target_write_data;

  assign target_ready = local_ready || spy_target_ready;
  assign target_read_data = local_ready ? local_data : spy_target_read_data;
  assign target_error = local_ready ? local_error : spy_target_error;

endmodule
