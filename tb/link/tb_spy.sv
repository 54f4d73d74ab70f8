`timescale 1ps/1ps

module tb_spy;

  import tf_pkg::*;
  import board_pkg::crc8;

  localparam int WORD_PS = 12500;
  localparam int ENTRIES = 1024;
  localparam int LINK_ANSWER = 2;
  localparam int OUTPUT_ANSWER = 3;

  // register offsets of the link block and of the output link block
  localparam logic [23:0] LINK_BASE = 24'h040000 + 24'h4000 * 2;
  localparam logic [23:0] OUTPUT_BASE = 24'h130000;

  `include "bench_groups.svh"

  longint seed;

  initial
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

  // word clock and core clock, the core a third of a crossing per cycle and 1 ns off the word edges
  logic word_clk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    #5000;
    forever #(WORD_PS / 2) word_clk = ~word_clk;
  end

  initial begin : core_clock
    longint edge_count;
    edge_count = 0;
    #6000;
    forever begin
      edge_count++;
      #((longint'(edge_count) * 25000 / 6) - (longint'(edge_count - 1) * 25000 / 6));
      core_clk = ~core_clk;
    end
  end

  logic rx_rst = 1'b1;
  logic core_rst = 1'b1;

  // local crossing of the core and the gap window of the link
  logic        gap_window = 1'b0;
  logic        bx_valid = 1'b0;
  int          core_phase = 0;
  int          local_bx = 0;
  bit          counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting) begin
      core_phase = (core_phase + 1) % 3;
      if (core_phase == 0)
        local_bx = (local_bx + 1) % ORBIT_LENGTH;
      gap_window <= local_bx >= GAP_FIRST;
      bx_valid <= 1'b1;
    end
  end

  // link spy port: a frame every second word cycle
  logic                     spy_valid = 1'b0;
  logic [IN_FRAME_BITS-1:0] spy_frame = '0;
  logic [11:0]              spy_crossing = '0;
  logic [5:0]               spy_flags = '0;

  logic [11:0]              cfg_spy_start = '0;
  logic                     cfg_playback_enable = 1'b0;
  logic [11:0]              cfg_playback_start = '0;
  logic [10:0]              cfg_playback_count = 11'd1024;

  logic                     playback_enable;
  logic                     playback_valid;
  logic [11:0]              playback_crossing;
  logic                     playback_error;
  logic [IN_FRAME_BITS-1:0] playback_frame;

  logic        link_valid = 1'b0;
  logic        link_write = 1'b0;
  logic [23:0] link_address = '0;
  logic [31:0] link_write_data = '0;
  logic        link_ready;
  logic [31:0] link_read_data;
  logic        link_error;

  link_spy link (
    .clk                (word_clk),
    .rst                (rx_rst),
    .spy_valid          (spy_valid),
    .spy_frame          (spy_frame),
    .spy_crossing       (spy_crossing),
    .spy_flags          (spy_flags),
    .gap_window         (gap_window),
    .bx_valid           (bx_valid),
    .cfg_spy_start      (cfg_spy_start),
    .cfg_playback_enable(cfg_playback_enable),
    .cfg_playback_start (cfg_playback_start),
    .cfg_playback_count (cfg_playback_count),
    .playback_enable    (playback_enable),
    .playback_valid     (playback_valid),
    .playback_crossing  (playback_crossing),
    .playback_error     (playback_error),
    .playback_frame     (playback_frame),
    .target_valid       (link_valid),
    .target_write       (link_write),
    .target_address     (link_address),
    .target_write_data  (link_write_data),
    .target_ready       (link_ready),
    .target_read_data   (link_read_data),
    .target_error       (link_error)
  );

  // output spy port: a frame per crossing outside the gap
  logic                      out_strobe = 1'b0;
  logic [11:0]               out_bx = '0;
  logic [OUT_FRAME_BITS-1:0] out_frame = '0;
  logic [11:0]               cfg_output_start = '0;

  logic        output_valid = 1'b0;
  logic        output_write = 1'b0;
  logic [23:0] output_address = '0;
  logic [31:0] output_write_data = '0;
  logic        output_ready;
  logic [31:0] output_read_data;
  logic        output_error;

  output_spy output_link (
    .clk              (core_clk),
    .rst              (core_rst),
    .spy_strobe       (out_strobe),
    .spy_bx           (out_bx),
    .spy_frame        (out_frame),
    .cfg_spy_start    (cfg_output_start),
    .target_valid     (output_valid),
    .target_write     (output_write),
    .target_address   (output_address),
    .target_write_data(output_write_data),
    .target_ready     (output_ready),
    .target_read_data (output_read_data),
    .target_error     (output_error)
  );

  // frames offered on the link spy port, by word cycle
  typedef struct {
    longint                   cycle;
    logic [IN_FRAME_BITS-1:0] frame;
    logic [11:0]              count;
    logic [5:0]               flags;
  } spy_record_t;

  spy_record_t offered [$];
  longint      word_cycle = 0;
  Random       link_random;
  int          frame_count = 0;
  bit          link_aligned = 1'b0;
  int          error_every = 0;
  bit          link_running = 1'b0;

  always @(posedge word_clk) begin : link_port
    spy_record_t entry;
    word_cycle++;
    if (link_running && word_cycle % 2 == 0) begin
      frame_count = (frame_count + 1) % ORBIT_LENGTH;
      entry.cycle = word_cycle;
      entry.frame = {link_random.next(), link_random.next()};
      entry.count = 12'(frame_count);
      entry.flags = '0;
      entry.flags[5] = link_aligned;
      entry.flags[3] = frame_count >= GAP_FIRST;
      entry.flags[2] = frame_count >= GAP_FIRST || !link_aligned;
      entry.flags[4] = frame_count >= GAP_FIRST - 2 && frame_count <= ORBIT_LENGTH - 2;
      if (error_every > 0 && link_random.below(error_every) == 0)
        entry.flags[link_random.below(2)] = 1'b1;
      spy_valid <= 1'b1;
      spy_frame <= entry.frame;
      spy_crossing <= entry.count;
      spy_flags <= entry.flags;
      offered.push_back(entry);
      if (offered.size() > 8192)
        void'(offered.pop_front());
    end else begin
      spy_valid <= 1'b0;
      spy_frame <= {link_random.next(), link_random.next()};
      spy_crossing <= 12'(link_random.next());
      spy_flags <= 6'(link_random.next());
    end
  end

  // frames offered on the output spy port
  typedef struct {
    longint                    cycle;
    logic [OUT_FRAME_BITS-1:0] frame;
    logic [11:0]               bx;
  } output_record_t;

  output_record_t output_offered [$];
  longint         core_cycle = 0;
  bit             output_running = 1'b0;
  int             output_bx = 0;

  always @(posedge core_clk) begin : output_port
    output_record_t entry;
    core_cycle++;
    out_strobe <= 1'b0;
    if (output_running && core_cycle % 3 == 1) begin
      output_bx = (output_bx + 1) % ORBIT_LENGTH;
      if (output_bx < GAP_FIRST) begin
        entry.cycle = core_cycle;
        entry.frame = {link_random.next(), link_random.next()};
        entry.bx = 12'(output_bx);
        out_strobe <= 1'b1;
        out_bx <= entry.bx;
        out_frame <= entry.frame;
        output_offered.push_back(entry);
        if (output_offered.size() > 8192)
          void'(output_offered.pop_front());
      end
    end
  end

  // register ports, driven 1 ps after the edge
  longint link_request_cycle;
  longint output_request_cycle;

  task automatic link_access(input bit write, input logic [23:0] offset, input logic [31:0] data,
                             output logic [31:0] value, output bit error);
    int waited;
    @(posedge word_clk);
    #1;
    link_valid = 1'b1;
    link_write = write;
    link_address = LINK_BASE + offset;
    link_write_data = data;
    link_request_cycle = word_cycle;
    waited = 0;
    forever begin
      @(posedge word_clk);
      #1;
      link_valid = 1'b0;
      waited++;
      if (link_ready || waited > 32)
        break;
    end
    judge("registers", link_ready === 1'b1 && waited == LINK_ANSWER,
          $sformatf("link spy answered %0d word cycles after target_valid", waited));
    value = link_read_data;
    error = link_error;
  endtask

  task automatic output_access(input bit write, input logic [23:0] offset, input logic [31:0] data,
                               output logic [31:0] value, output bit error);
    int waited;
    @(posedge core_clk);
    #1;
    output_valid = 1'b1;
    output_request_cycle = core_cycle;
    output_write = write;
    output_address = OUTPUT_BASE + offset;
    output_write_data = data;
    waited = 0;
    forever begin
      @(posedge core_clk);
      #1;
      output_valid = 1'b0;
      waited++;
      if (output_ready || waited > 32)
        break;
    end
    judge("registers", output_ready === 1'b1 && waited == OUTPUT_ANSWER,
          $sformatf("output spy answered %0d core cycles after target_valid", waited));
    value = output_read_data;
    error = output_error;
  endtask

  // the decoder ORs the answers, so both must be zero outside their cycle
  always @(posedge word_clk)
    if (!link_ready && !rx_rst && (link_read_data != 0 || link_error))
      judge("registers", 1'b0, "link spy answer outside target_ready");

  always @(posedge core_clk)
    if (!output_ready && !core_rst && (output_read_data != 0 || output_error))
      judge("registers", 1'b0, "output spy answer outside target_ready");

  task automatic words(input int count);
    repeat (count) @(posedge word_clk);
  endtask

  // a capture of the link spy, compared with the frames offered from the first one that meets its start
  task automatic link_capture(input string group, input logic [2:0] control, input string name);
    logic [31:0] value;
    bit          error;
    longint      written_cycle;
    int          first;
    int          waited;
    spy_record_t expected;
    spy_record_t captured [ENTRIES + 2];
    int          start;
    int          offset;
    link_access(1'b1, 24'h0000, {29'h0, control}, value, error);
    judge(group, !error, $sformatf("%s: spy_control write refused", name));
    written_cycle = link_request_cycle;
    waited = 0;
    do begin
      words(256);
      link_access(1'b0, 24'h0002, 0, value, error);
      waited += 256;
    end while (value[0] && waited < 20 * 4096 * 8);
    judge(group, !error && !value[0] && value[1] && value[26:16] == 11'd1024,
          $sformatf("%s: spy_status %08h at the end", name, value));
    link_access(1'b0, 24'h0000, 0, value, error);
    judge(group, !error && !value[0], $sformatf("%s: spy_control %08h after the capture", name, value));

    // first frame after the write that meets the start
    first = -1;
    foreach (offered[i]) begin
      if (offered[i].cycle <= written_cycle)
        continue;
      if (control[2:1] == 2'b00 ||
          (control[1] && offered[i].flags[5] && offered[i].count == cfg_spy_start) ||
          (control[2] && offered[i].flags[5] && !offered[i].flags[4] && !offered[i].flags[3] &&
           (offered[i].flags[1] || offered[i].flags[0]))) begin
        first = i;
        break;
      end
    end
    judge(group, first >= 0 && first + ENTRIES <= offered.size(), $sformatf("%s: no start frame offered", name));
    if (first < 0)
      return;

    // copied at once, since the queue moves on while the entries are read
    start = first > 0 ? first - 1 : first;
    for (int k = 0; k < ENTRIES + 2; k++)
      captured[k] = offered[start + k];
    offset = first - start;
    if (bad == group)
      captured[offset + 3].frame[40] = !captured[offset + 3].frame[40];

    // a frame offered in the request cycles may or may not be the first one
    if (control[2:1] == 2'b00) begin
      link_access(1'b0, 24'h1003, 0, value, error);
      if (value[11:0] != captured[offset].count && offset > 0 && value[11:0] == captured[offset - 1].count)
        offset--;
      else if (value[11:0] != captured[offset].count && value[11:0] == captured[offset + 1].count)
        offset++;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      logic [31:0] word [4];
      expected = captured[offset + k];
      for (int w = 0; w < 4; w++)
        link_access(1'b0, 24'h1000 + 24'(4 * k + w), 0, word[w], error);
      judge(group, word[0] == expected.frame[31:0] && word[1] == expected.frame[63:32] &&
            word[2] == 32'(expected.frame[83:64]) && word[3] == {14'h0, expected.flags, expected.count},
            $sformatf("%s: entry %0d reads %08h %08h %08h %08h, frame count %0d flags %b expected", name, k, word[3],
                      word[2], word[1], word[0], expected.count, expected.flags));

    end
  endtask

  // playback check, one orbit at a time
  typedef struct {
    bit                       enable;
    int                       start;
    int                       count;
  } settings_t;

  logic [IN_FRAME_BITS-1:0] playback_memory [ENTRIES];
  settings_t                playing;
  bit                       playing_known = 1'b0;
  longint                   rise_cycle = -1;
  longint                   previous_rise = -1;
  bit                       window_sample = 1'b0;
  int                       played_this_orbit = 0;
  int                       played_orbits = 0;
  int                       expected_next = 0;
  int                       playback_writes = 0;
  int                       entries_played = 0;

  function automatic bit frame_good(input logic [IN_FRAME_BITS-1:0] frame, input int crossing);
    return frame[7:0] == crc8({28'h0, frame}, 83, 8) && frame[11:8] == 4'(crossing);
  endfunction

  longint monitor_cycle = 0;

  always @(posedge word_clk) begin : playback_monitor
    longint since;
    int     v;
    int     k;
    monitor_cycle++;
    // the link sees the window through two flip-flops, so the rise is seen one edge after this sample
    if (gap_window && !window_sample && bx_valid) begin
      previous_rise = rise_cycle;
      rise_cycle = monitor_cycle + 1;
    end
    window_sample = gap_window;

    if (playback_valid && !rx_rst) begin
      playback_writes++;
      judge("playback", playback_enable, "playback_valid without playback_enable");
      judge("playback", playing_known && playing.enable, "playback write while playback is off");
      since = monitor_cycle - 1 - rise_cycle;
      if (since < 0)
        since = monitor_cycle - 1 - previous_rise;
      v = int'((since - 1) / 2 + GAP_FIRST) % ORBIT_LENGTH;
      judge("playback", rise_cycle >= 0 && since >= 1 && (since - 1) % 2 == 0,
            $sformatf("playback write %0d word cycles after the window rise", since));
      judge("playback", playback_crossing == 12'(v) && v < GAP_FIRST && v == expected_next,
            $sformatf("playback of crossing %0d in the word cycle of crossing %0d, %0d expected next",
                      playback_crossing, v, expected_next));
      expected_next = (int'(playback_crossing) + 1) % GAP_FIRST;
      k = (v - playing.start + 2 * ORBIT_LENGTH) % ORBIT_LENGTH;
      if (k < playing.count && k < ENTRIES) begin
        entries_played++;
        judge("playback", playback_frame == playback_memory[k] &&
              playback_error == !frame_good(playback_memory[k], v),
              $sformatf("crossing %0d played %021h error %0d, entry %0d holds %021h", v, playback_frame,
                        playback_error, k, playback_memory[k]));
      end else begin
        judge("playback", playback_frame == '0 && !playback_error,
              $sformatf("crossing %0d outside the played range gave %021h error %0d", v, playback_frame,
                        playback_error));
      end
    end
  end

  // the settings in force for each orbit are those seen at crossing 3504 of the gap before it
  settings_t pending_settings;

  always @(posedge core_clk)
    if (counting && core_phase == 0 && local_bx == GAP_FIRST + 60) begin
      if (playing_known && playing.enable && expected_next != 0)
        judge("playback", 1'b0, $sformatf("orbit ended after crossing %0d", expected_next - 1));
      pending_settings.enable = cfg_playback_enable;
      pending_settings.start = cfg_playback_start % ORBIT_LENGTH;
      pending_settings.count = cfg_playback_count;
      playing = pending_settings;
      playing_known = 1'b1;
      expected_next = 0;
      if (pending_settings.enable)
        played_orbits++;
    end

  // run
  initial begin : run
    logic [31:0] value;
    bit          error;
    Random       pick;
    link_random = new(seed);
    pick = new(seed + 5);
    groups = '{"registers", "capture", "capture_count", "capture_error", "stop", "reset", "playback",
               "playback_memory", "playback_reset", "output_capture", "output_count"};

    #20000;
    @(posedge word_clk);
    #1;
    rx_rst = 1'b0;
    @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    counting = 1'b1;
    local_bx = 3000;
    link_running = 1'b1;
    output_running = 1'b1;
    frame_count = 2950;
    words(200);

    // registers of the unit
    link_access(1'b1, 24'h0002, 32'h1, value, error);
    judge("registers", error, "write of spy_status answered without error");
    link_access(1'b1, 24'h1005, 32'h1, value, error);
    judge("registers", error, "write of a spy entry answered without error");
    link_access(1'b0, 24'h0001, 0, value, error);
    judge("registers", error, "read of spy_start, which is held in control, answered by the unit");
    link_access(1'b0, 24'h3000, 0, value, error);
    judge("registers", error, "read of offset 0x3000 answered without error");
    output_access(1'b1, 24'h000a, 32'h1, value, error);
    judge("registers", error, "write of the output spy_status answered without error");
    output_access(1'b0, 24'h0000, 0, value, error);
    judge("registers", error, "read of latency, which is held in control, answered by the output spy");

    // capture by register, before the link is aligned
    link_capture("capture", 3'b001, "capture at once");

    // capture at a frame count, and on an error outside the gap
    link_aligned = 1'b1;
    cfg_spy_start = 12'd1234;
    link_capture("capture_count", 3'b011, "capture from frame count 1234");
    cfg_spy_start = 12'd3500;
    link_capture("capture_count", 3'b011, "capture from frame count 3500, in the gap");
    error_every = 500;
    link_capture("capture_error", 3'b101, "capture from the first frame with an error");
    error_every = 0;

    // a capture stopped by a write, and one restarted
    link_access(1'b1, 24'h0000, 32'h1, value, error);
    words(300);
    link_access(1'b1, 24'h0000, 32'h0, value, error);
    link_access(1'b0, 24'h0002, 0, value, error);
    judge("stop", !value[0] && value[26:16] > 11'd100 && value[26:16] < 11'd200,
          $sformatf("spy_status %08h after a stop 300 word cycles in", value));
    begin
      logic [31:0] kept;
      kept = value;
      words(100);
      link_access(1'b0, 24'h0002, 0, value, error);
      judge("stop", value == kept, $sformatf("spy_status %08h changed after the stop, %08h before", value, kept));
    end

    // an rx reset clears the control and status and keeps the memory
    begin
      logic [31:0] kept_words [8];
      for (int w = 0; w < 8; w++)
        link_access(1'b0, 24'h1000 + 24'(4 * 500 + w), 0, kept_words[w], error);
      link_access(1'b1, 24'h0000, 32'h1, value, error);
      words(50);
      @(posedge word_clk);
      #1;
      rx_rst = 1'b1;
      words(5);
      #1;
      rx_rst = 1'b0;
      words(2);
      link_access(1'b0, 24'h0002, 0, value, error);
      judge("reset", !error && value == 0, $sformatf("spy_status %08h after an rx reset", value));
      link_access(1'b0, 24'h0000, 0, value, error);
      judge("reset", !error && value == 0, $sformatf("spy_control %08h after an rx reset", value));
      for (int w = 0; w < 8; w++) begin
        link_access(1'b0, 24'h1000 + 24'(4 * 500 + w), 0, value, error);
        judge("reset", value == kept_words[w], $sformatf("word %0d of spy entry 500 changed by the reset", w));
      end
    end

    // playback memory: words 0 to 2 written and read back, word 3 reads zero
    for (int k = 0; k < ENTRIES; k++) begin
      logic [IN_FRAME_BITS-1:0] frame;
      int                       crossing;
      crossing = (100 + k) % ORBIT_LENGTH;
      frame = {link_random.next(), link_random.next()};
      frame[11:8] = 4'(crossing);
      if (k % 7 == 3)
        frame[11:8] = 4'(crossing + 1);
      frame[7:0] = crc8({28'h0, frame}, 83, 8);
      if (k % 11 == 5)
        frame[7:0] = ~frame[7:0];
      playback_memory[k] = frame;
      link_access(1'b1, 24'h2000 + 24'(4 * k), frame[31:0], value, error);
      judge("playback_memory", !error, $sformatf("write of playback entry %0d refused", k));
      link_access(1'b1, 24'h2000 + 24'(4 * k + 1), frame[63:32], value, error);
      link_access(1'b1, 24'h2000 + 24'(4 * k + 2), 32'(frame[83:64]), value, error);
      link_access(1'b1, 24'h2000 + 24'(4 * k + 3), 32'hffff_ffff, value, error);
    end
    for (int k = 0; k < ENTRIES; k += 1 + k / 64) begin
      logic [31:0] word [4];
      for (int w = 0; w < 4; w++)
        link_access(1'b0, 24'h2000 + 24'(4 * k + w), 0, word[w], error);
      judge("playback_memory", word[0] == playback_memory[k][31:0] && word[1] == playback_memory[k][63:32] &&
            word[2] == 32'(playback_memory[k][83:64]) && word[3] == 0,
            $sformatf("playback entry %0d reads %08h %08h %08h %08h", k, word[3], word[2], word[1], word[0]));
    end

    // playback over whole orbits, with the settings changed between them
    if (bad == "playback")
      playback_memory[7][50] = !playback_memory[7][50];
    cfg_playback_start = 12'd100;
    cfg_playback_count = 11'd1024;
    cfg_playback_enable = 1'b1;
    wait (played_orbits >= 2 && expected_next > 3000);
    cfg_playback_start = 12'd3400;
    cfg_playback_count = 11'd300;
    wait (played_orbits >= 3 && expected_next > 3000);
    cfg_playback_start = 12'd3700;
    cfg_playback_count = 11'd1500;
    wait (played_orbits >= 4 && expected_next > 3000);
    cfg_playback_count = 11'd0;
    wait (played_orbits >= 5 && expected_next > 1000);
    begin
      int writes_before;
      @(posedge word_clk);
      #1;
      rx_rst = 1'b1;
      words(6);
      #1;
      rx_rst = 1'b0;
      writes_before = playback_writes;
      expected_next = 0;
      wait (local_bx == GAP_FIRST);
      words(4);
      judge("playback_reset", playback_writes == writes_before,
            $sformatf("%0d playback writes between an rx reset and the next window rise",
                      playback_writes - writes_before));
      judge("playback_reset", playback_enable, "playback_enable low after an rx reset with playback on");
      wait (local_bx == 100);
      judge("playback_reset", playback_writes > writes_before + 90 && expected_next > 90,
            $sformatf("%0d playback writes after the rise that followed the rx reset", playback_writes - writes_before));
    end
    wait (played_orbits >= 6 && expected_next > 3000);
    cfg_playback_enable = 1'b0;
    wait (playing_known && !playing.enable);
    words(4000);
    judge("playback", !playback_enable, "playback_enable still high after playback was turned off");
    judge("playback", played_orbits == 6, $sformatf("%0d orbits played", played_orbits));
    judge("playback", entries_played > 1500, $sformatf("%0d entries played", entries_played));

    // output spy: at once, then from an input crossing
    begin
      logic [31:0]    word [4];
      longint         written;
      int             first;
      output_record_t expected;
      output_record_t output_captured [ENTRIES + 2];
      int             start;
      int             offset;
      for (int pass = 0; pass < 2; pass++) begin
        string group;
        group = pass == 0 ? "output_capture" : "output_count";
        cfg_output_start = 12'd2000;
        output_access(1'b1, 24'h0008, pass == 0 ? 32'h1 : 32'h3, value, error);
        written = output_request_cycle;
        do begin
          repeat (512) @(posedge core_clk);
          output_access(1'b0, 24'h000a, 0, value, error);
        end while (value[0]);
        judge(group, value[1] && value[26:16] == 11'd1024, $sformatf("output spy_status %08h", value));
        first = -1;
        foreach (output_offered[i])
          if (output_offered[i].cycle > written && (pass == 0 || output_offered[i].bx == cfg_output_start)) begin
            first = i;
            break;
          end
        judge(group, first >= 0 && first + ENTRIES < output_offered.size(), "no start frame offered");
        if (first < 0)
          continue;
        start = first > 0 ? first - 1 : first;
        for (int k = 0; k < ENTRIES + 2; k++)
          output_captured[k] = output_offered[start + k];
        offset = first - start;
        if (bad == group)
          output_captured[offset + 5].bx = ~output_captured[offset + 5].bx;
        output_access(1'b0, 24'h1003, 0, word[3], error);
        if (pass == 0 && offset > 0 && word[3][27:16] == output_captured[offset - 1].bx)
          offset--;
        else if (pass == 0 && word[3][27:16] == output_captured[offset + 1].bx)
          offset++;
        for (int k = 0; k < ENTRIES; k++) begin
            expected = output_captured[offset + k];
            for (int w = 0; w < 4; w++)
              output_access(1'b0, 24'h1000 + 24'(4 * k + w), 0, word[w], error);
            judge(group, word[0] == expected.frame[31:0] && word[1] == expected.frame[63:32] &&
                  word[2] == expected.frame[95:64] && word[3] == {4'h0, expected.bx, expected.frame[111:96]},
                  $sformatf("output entry %0d reads %08h %08h %08h %08h, input crossing %0d expected", k, word[3],
                            word[2], word[1], word[0], expected.bx));
          end
      end
    end

    $display("tb_spy: %0d playback writes over %0d orbits, %0d entries played", playback_writes, played_orbits,
             entries_played);
    report_groups();
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("FAIL tb_spy: time-out");
    $finish;
  end

endmodule
