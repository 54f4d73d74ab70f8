module link_spy
  import tf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      spy_valid,
  input  logic [IN_FRAME_BITS-1:0]  spy_frame,
  input  logic [11:0]               spy_crossing,
  input  logic [5:0]                spy_flags,

  input  logic                      gap_window,
  input  logic                      bx_valid,

  input  logic [11:0]               cfg_spy_start,
  input  logic                      cfg_playback_enable,
  input  logic [11:0]               cfg_playback_start,
  input  logic [10:0]               cfg_playback_count,

  output logic                      playback_enable,
  output logic                      playback_valid,
  output logic [11:0]               playback_crossing,
  output logic                      playback_error,
  output logic [IN_FRAME_BITS-1:0]  playback_frame,

  input  logic                      target_valid,
  input  logic                      target_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]               target_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               target_write_data,
  output logic                      target_ready,
  output logic [31:0]               target_read_data,
  output logic                      target_error
);

  localparam int ENTRIES = 1024;
  localparam int SPY_BITS = IN_FRAME_BITS + 12 + 6;
  localparam int LAST_BX = ORBIT_LENGTH - 1;

  // settings are taken in the middle of the gap, where neither the link nor the playback writes
  localparam int SETTINGS_BX = GAP_FIRST + 60;

  // spy flags as link_rx packs them
  localparam int FLAG_ALIGNED = 5;
  localparam int FLAG_WINDOW = 4;
  localparam int FLAG_GAP = 3;
  localparam int FLAG_CRC = 1;
  localparam int FLAG_CROSSING = 0;

  // register decode
  logic [1:0]  region;
  logic [11:0] register;
  logic [9:0]  entry_index;
  logic [1:0]  entry_word;

  assign region = target_address[13:12];
  assign register = target_address[11:0];
  assign entry_index = target_address[11:2];
  assign entry_word = target_address[1:0];

  logic       pending;
  logic       control_write;
  logic       table_write;
  logic [2:0] control_value;

  assign control_value = target_write_data[2:0];

  // capture control
  logic        capture_running;
  logic        wait_start;
  logic        wait_error;
  logic        triggered;
  logic        capture_done;
  logic [10:0] captured;
  logic        start_match;
  logic        error_match;
  logic        take;

  assign start_match = wait_start && spy_flags[FLAG_ALIGNED] && spy_crossing == cfg_spy_start;
  assign error_match = wait_error && spy_flags[FLAG_ALIGNED] && !spy_flags[FLAG_WINDOW] && !spy_flags[FLAG_GAP] &&
                       (spy_flags[FLAG_CRC] || spy_flags[FLAG_CROSSING]);
  assign take = spy_valid && capture_running && !control_write && !rst &&
                (triggered || start_match || error_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_running <= 1'b0;
      wait_start <= 1'b0;
      wait_error <= 1'b0;
      triggered <= 1'b0;
      capture_done <= 1'b0;
      captured <= '0;
    end else if (control_write) begin
      capture_running <= control_value[0];
      wait_start <= control_value[1];
      wait_error <= control_value[2];
      triggered <= control_value[0] && !control_value[1] && !control_value[2];
      if (control_value[0]) begin
        capture_done <= 1'b0;
        captured <= '0;
      end
    end else if (take) begin
      captured <= captured + 11'd1;
      triggered <= 1'b1;
      if (captured == 11'(ENTRIES - 1)) begin
        capture_running <= 1'b0;
        triggered <= 1'b0;
        capture_done <= 1'b1;
      end
    end
  end

  // spy memory
  // A read and a write of one entry in the same cycle are free in order, so no_rw_check keeps Yosys from
  // building read-before-write logic around the block RAMs.
  (* ram_style = "block", no_rw_check *) logic [SPY_BITS-1:0] spy_memory [ENTRIES];
  logic [SPY_BITS-1:0] spy_entry;

  initial
    for (int entry = 0; entry < ENTRIES; entry++)
      spy_memory[entry] = '0;

  always_ff @(posedge clk)
    if (take)
      spy_memory[captured[9:0]] <= {spy_flags, spy_crossing, spy_frame};

  always_ff @(posedge clk)
    spy_entry <= spy_memory[entry_index];

  // core levels into the word domain
  (* async_reg = "true" *) logic [1:0] window_sync;
  (* async_reg = "true" *) logic [1:0] valid_sync;
  (* async_reg = "true" *) logic [1:0] enable_sync;
  logic window;
  logic window_last;
  logic window_rise;

  always_ff @(posedge clk) begin
    window_sync <= {window_sync[0], gap_window};
    valid_sync <= {valid_sync[0], bx_valid};
    enable_sync <= {enable_sync[0], cfg_playback_enable};
  end

  assign window = window_sync[1] && valid_sync[1];
  assign window_rise = window && !window_last;

  // local crossing of the fetch, which comes three cycles before its write
  // The window rises in local crossing 3444 as the link sees it. Crossing v is written 2 (v - 3444) + 1 word
  // cycles after the rise, which is where the link writes its own frame of v when the window offset is derived
  // from the recorded slack.
  logic        counting;
  logic        fetch_step;
  logic [11:0] fetch_bx;
  logic        fetch;

  always_ff @(posedge clk) begin
    if (rst || !valid_sync[1]) begin
      window_last <= 1'b0;
      counting <= 1'b0;
      fetch_step <= 1'b0;
      fetch_bx <= '0;
    end else begin
      window_last <= window;
      if (window_rise) begin
        counting <= 1'b1;
        fetch_step <= 1'b1;
        fetch_bx <= 12'(GAP_FIRST + 1);
      end else begin
        fetch_step <= !fetch_step;
        if (fetch_step)
          fetch_bx <= fetch_bx == 12'(LAST_BX) ? 12'd0 : fetch_bx + 12'd1;
      end
    end
  end

  assign fetch = counting && !fetch_step;

  // playback settings
  logic        active;
  logic [11:0] play_start;
  logic [10:0] play_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      play_start <= '0;
      play_count <= '0;
    end else if (!counting || (fetch && fetch_bx == 12'(SETTINGS_BX))) begin
      active <= enable_sync[1];
      play_start <= cfg_playback_start;
      play_count <= cfg_playback_count;
    end
  end

  assign playback_enable = active;

  // entry of the fetched crossing
  logic [12:0] distance;
  logic [12:0] play_offset;
  logic        in_range;

  assign distance = {1'b0, fetch_bx} - {1'b0, play_start};
  assign play_offset = distance[12] ? distance + 13'(ORBIT_LENGTH) : distance;
  assign in_range = play_offset < {2'b00, play_count} && play_offset < 13'(ENTRIES);

  // playback memory, read by the playback and read or merged by the register port
  (* ram_style = "block", no_rw_check *) logic [IN_FRAME_BITS-1:0] playback_memory [ENTRIES];
  logic [IN_FRAME_BITS-1:0] play_entry;
  logic [IN_FRAME_BITS-1:0] table_entry;
  logic [IN_FRAME_BITS-1:0] table_merged;

  initial
    for (int entry = 0; entry < ENTRIES; entry++)
      playback_memory[entry] = '0;

  always_ff @(posedge clk)
    if (fetch)
      play_entry <= playback_memory[play_offset[9:0]];

  always_ff @(posedge clk) begin
    if (table_write)
      playback_memory[entry_index] <= table_merged;
    table_entry <= playback_memory[entry_index];
  end

  always_comb begin
    table_merged = table_entry;
    case (entry_word)
      2'd0: table_merged[31:0] = target_write_data;
      2'd1: table_merged[63:32] = target_write_data;
      default: table_merged[83:64] = target_write_data[19:0];
    endcase
  end

  // fetch, hold, check and write, one step per word cycle
  logic                     fetched;
  logic [11:0]              fetched_bx;
  logic                     fetched_in_range;
  logic                     held;
  logic [11:0]              held_bx;
  logic                     held_in_range;
  logic [IN_FRAME_BITS-1:0] held_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
      held <= 1'b0;
      playback_valid <= 1'b0;
    end else begin
      fetched <= fetch && active && fetch_bx < 12'(GAP_FIRST);
      held <= fetched && active;
      playback_valid <= held && active;
    end
  end

  // frame checks as in the link
  localparam int CRC_BITS = IN_FRAME_BITS - 8;

  function automatic logic [7:0] serial_crc(input logic [CRC_BITS-1:0] bits, input logic [7:0] init);
    logic [7:0] crc;
    crc = init;
    for (int b = CRC_BITS - 1; b >= 0; b--)
      crc = crc8_step(crc, bits[b]);
    return crc;
  endfunction

  function automatic logic [CRC_BITS-1:0] crc_mask(input logic [2:0] k);
    logic [CRC_BITS-1:0] mask;
    logic [7:0]          column;
    for (int b = 0; b < CRC_BITS; b++) begin
      column = serial_crc(CRC_BITS'(1) << b, 8'h00);
      mask[b] = column[k];
    end
    return mask;
  endfunction

  localparam logic [7:0]          CRC_ZERO = serial_crc('0, CRC_INIT);
  localparam logic [CRC_BITS-1:0] CRC_MASK0 = crc_mask(3'd0);
  localparam logic [CRC_BITS-1:0] CRC_MASK1 = crc_mask(3'd1);
  localparam logic [CRC_BITS-1:0] CRC_MASK2 = crc_mask(3'd2);
  localparam logic [CRC_BITS-1:0] CRC_MASK3 = crc_mask(3'd3);
  localparam logic [CRC_BITS-1:0] CRC_MASK4 = crc_mask(3'd4);
  localparam logic [CRC_BITS-1:0] CRC_MASK5 = crc_mask(3'd5);
  localparam logic [CRC_BITS-1:0] CRC_MASK6 = crc_mask(3'd6);
  localparam logic [CRC_BITS-1:0] CRC_MASK7 = crc_mask(3'd7);

  logic [CRC_BITS-1:0] covered;
  logic [7:0]          held_crc;
  logic                frame_ok;

  assign covered = held_frame[IN_FRAME_BITS-1:8];
  assign held_crc = CRC_ZERO ^ {^(covered & CRC_MASK7), ^(covered & CRC_MASK6), ^(covered & CRC_MASK5),
                                ^(covered & CRC_MASK4), ^(covered & CRC_MASK3), ^(covered & CRC_MASK2),
                                ^(covered & CRC_MASK1), ^(covered & CRC_MASK0)};
  assign frame_ok = held_crc == held_frame[7:0] && held_frame[11:8] == held_bx[3:0];

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetched_bx <= fetch_bx;
      fetched_in_range <= in_range;
    end
    if (fetched) begin
      held_bx <= fetched_bx;
      held_in_range <= fetched_in_range;
      held_frame <= play_entry;
    end
    // a crossing without an entry is written empty, so it is neither late nor refused a lap later
    if (held) begin
      playback_crossing <= held_bx;
      playback_frame <= held_in_range ? held_frame : '0;
      playback_error <= held_in_range && !frame_ok;
    end
  end

  // register port, answered two cycles after the request
  logic [31:0] answer;
  logic        refused;

  always_comb begin
    answer = '0;
    refused = 1'b0;
    control_write = 1'b0;
    table_write = 1'b0;
    if (pending) begin
      case (region)
        2'd0: begin
          if (register == 12'h000) begin
            control_write = target_write;
            answer = {29'd0, wait_error, wait_start, capture_running};
          end else if (register == 12'h002) begin
            refused = target_write;
            answer = {5'd0, captured, 13'd0, capture_running && !triggered, capture_done, capture_running};
          end else begin
            refused = 1'b1;
          end
        end
        2'd1: begin
          refused = target_write;
          case (entry_word)
            2'd0: answer = spy_entry[31:0];
            2'd1: answer = spy_entry[63:32];
            2'd2: answer = {12'd0, spy_entry[83:64]};
            default: answer = {14'd0, spy_entry[SPY_BITS-1:84]};
          endcase
        end
        2'd2: begin
          table_write = target_write && entry_word != 2'd3;
          case (entry_word)
            2'd0: answer = table_entry[31:0];
            2'd1: answer = table_entry[63:32];
            2'd2: answer = {12'd0, table_entry[83:64]};
            default: answer = '0;
          endcase
        end
        default: refused = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      target_ready <= 1'b0;
      target_error <= 1'b0;
      target_read_data <= '0;
    end else begin
      pending <= target_valid;
      target_ready <= pending;
      target_error <= pending && refused;
      target_read_data <= pending && !target_write && !refused ? answer : '0;
    end
  end

endmodule
