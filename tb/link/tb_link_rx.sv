`timescale 1ps/1ps

module tb_link_rx;

  import tf_pkg::*;

  localparam int ORBIT = 3564;
  localparam int GAP = 3444;
  localparam int START_PS = 10000;

  // the time base starts 160 crossings before the gap, so one gap passes with the counter unset
  localparam int FIRST_POSITION = GAP - 160;

  parameter int READ_OFFSET = 19;
  parameter int SILENT_LINK = 3;
  parameter int SILENT_CROSSINGS = 60;
  parameter int MAX_ORBITS = 60;

  // gap windows from the start of a training to the alignment, the bound derived in the link receiver chapter
  parameter int TRAIN_GAPS = 6;

  // arrival offsets from read_offset - slack_recorded - 7, with the slack each link records (links 4 to 0)
  parameter logic [NUM_LINKS-1:0][7:0] ARRIVAL_OFFSET = {8'd5, 8'd5, 8'd4, 8'd4, 8'd2};

  localparam logic [4:0] PROBE_TAPS = 5'd8;
  localparam logic [6:0] UI_TAPS = 7'd71;
  localparam logic [3:0] CRC_LIMIT = 4'd4;
  localparam logic [3:0] CROSSING_LIMIT = 4'd4;
  localparam logic [3:0] LOCK_FRAMES = 4'd8;
  localparam logic [2:0] SLACK_MARGIN = 3'd2;
  localparam logic [5:0] SLACK_LOW = 6'd1;
  localparam logic [5:0] SLACK_HIGH = 6'd12;

  // the tracking run probes 24 taps from the centre, so a few taps of drift fail a probe and a centre near 27
  // reaches the lower limit and moves by one unit interval
  localparam logic [4:0] TRACK_PROBE_TAPS = 5'd24;
  parameter int TRACK_ORBITS = 30;
  parameter int TRACK_STEP_PS = 20;

  int errors = 0;
  bit stop_on_error = 1'b0;
  int reported [string];

  function automatic string mode_name();
    if ($test$plusargs("silent"))
      return "silent";
    if ($test$plusargs("tracking"))
      return "tracking";
    return "bringup";
  endfunction

  function automatic string group_of(input string kind);
    case (kind)
      "early", "window": return "unset_counter";
      "tap aligned", "tap scan": return "training_window";
      "timeout", "bc0", "offset": return "alignment";
      "slot order": return "slot_order";
      "silent": return "silent";
      "training time": return "training_time";
      "tracking": return "tracking";
      default: return "delivery";
    endcase
  endfunction

  // every failure counts, the first few of each kind are printed
  task automatic check(input bit condition, input string kind, input string what);
    if (!condition) begin
      errors++;
      if (!reported.exists(kind))
        reported[kind] = 0;
      reported[kind]++;
      if (reported[kind] <= 5)
        $display("ERROR %0t ps: %s", $time, what);
      if (stop_on_error) begin
        $display("stopped at the first failure, of group %s", group_of(kind));
        $display("RESULT link_rx.%s.%s FAIL", mode_name(), group_of(kind));
        $display("RESULT tb_link_rx FAIL");
        $finish;
      end
    end
  endtask

  function automatic bit in_gap(input int bx_value);
    return bx_value >= GAP && bx_value < ORBIT;
  endfunction

  // crossing clock, bc0 and time base
  logic   bx_clk, bx_clk_n, bc0, resync, tick;
  longint crossing;
  int     position;

  bx_clock_source #(
    .START_PS            (START_PS),
    .FIRST_ORBIT_POSITION(FIRST_POSITION),
    .BC0_POSITION        (0)
  ) clock_source (
    .clk_p         (bx_clk),
    .clk_n         (bx_clk_n),
    .bc0           (bc0),
    .resync        (resync),
    .crossing_tick (tick),
    .crossing      (crossing),
    .orbit_position(position)
  );

  // rx clocks, 560 MHz vco, edge clock sync and divide by 3.5
  logic rx_vco, rx_lock, rx_edge_clk, rx_word_clk;
  logic rx_div_reset = 1'b1;
  logic rx_eclk_stop = 1'b1;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(7), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) rx_pll (
    .CLKI(bx_clk), .CLKFB(rx_vco),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rx_vco), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(rx_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB rx_sync (.ECLKI(rx_vco), .STOP(rx_eclk_stop), .ECLKO(rx_edge_clk));

  CLKDIVF #(.DIV("3.5")) rx_divider (
    .CLKI(rx_edge_clk), .RST(rx_div_reset), .ALIGNWD(1'b0), .CDIVX(rx_word_clk)
  );

  // core and crossing reference clocks, 480 MHz vco
  logic core_clk, ref_clk, core_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(11), .CLKOS3_FPHASE(0)
  ) core_pll (
    .CLKI(bx_clk), .CLKFB(core_clk),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b1),
    .CLKOP(core_clk), .CLKOS(), .CLKOS2(), .CLKOS3(ref_clk),
    .LOCK(core_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // domain resets, released in the order of the clock and reset plan
  logic ref_rst = 1'b1;
  logic core_rst = 1'b1;
  logic rx_rst = 1'b1;

  initial begin
    wait (rx_lock && core_lock);
    #1000000;
    rx_div_reset = 1'b0;
    #200000;
    rx_eclk_stop = 1'b0;
    #600000;
    @(posedge ref_clk) #1 ref_rst = 1'b0;
    #200000;
    @(posedge core_clk) #1 core_rst = 1'b0;
    #200000;
    @(posedge rx_word_clk) #1 rx_rst = 1'b0;
  end

  // crossing counter
  logic [11:0]          bx, read_bx;
  logic [1:0]           phase, read_phase;
  logic                 bx_valid, armed, read_valid;
  logic [NUM_LINKS-1:0] gap_window;
  logic                 bc0_mismatch, counter_busy, recovery_request, phase_error, resync_seen;
  logic [15:0]          bc0_mismatch_count, bc0_missing_count, resync_count;
  logic                 counter_moved;
  logic [3:0]           moved_by;

  bx_counter counter (
    .clk               (core_clk),
    .rst               (core_rst),
    .ref_clk           (ref_clk),
    .ref_rst           (ref_rst),
    .bc0               (bc0),
    .resync            (resync),
    .arm               (1'b0),
    .bc0_preset        (12'd0),
    .read_offset       (7'(READ_OFFSET)),
    .arrival_offset    (ARRIVAL_OFFSET),
    .bx                (bx),
    .phase             (phase),
    .bx_valid          (bx_valid),
    .armed             (armed),
    .read_valid        (read_valid),
    .read_bx           (read_bx),
    .read_phase        (read_phase),
    .gap_window        (gap_window),
    .counter_moved     (counter_moved),
    .moved_by          (moved_by),
    .bc0_mismatch      (bc0_mismatch),
    .bc0_mismatch_count(bc0_mismatch_count),
    .bc0_missing_count (bc0_missing_count),
    .resync_count      (resync_count),
    .busy              (counter_busy),
    .recovery_request  (recovery_request),
    .phase_error       (phase_error),
    .resync_seen       (resync_seen)
  );

  // station links with their own delay, pair skew and jitter
  localparam int LINK_DELAY_PS [NUM_LINKS] = '{2000, 8000, 14500, 21000, 26000};
  localparam int PAIR_SKEW_PS [NUM_LINKS][IN_PAIRS] = '{
    '{0, 0, 0, 0, 0, 0},
    '{0, 290, 580, 870, 1160, 1450},
    '{0, 2500, -3000, 5000, -1200, 7000},
    '{0, -900, -1800, 600, 1500, -400},
    '{0, -150, -300, -450, -600, -750}
  };
  localparam int JITTER_PS [NUM_LINKS] = '{150, 100, 150, 120, 150};

  logic [NUM_LINKS*IN_PAIRS-1:0] link_rx_p;
  logic [NUM_LINKS-1:0]          link_active = '1;
  logic [NUM_LINKS-1:0]          link_silenced = '0;
  logic [IN_FRAME_BITS-1:0]      expected [NUM_LINKS][ORBIT];

  // stimulus: data outside the orbit gap, training inside it, never continuous training
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [IN_FRAME_BITS-1:0] make_frame(input int bx_value);
    logic [IN_FRAME_BITS-1:0] frame;
    logic [31:0] draw;
    frame = '0;
    for (int s = 0; s < STUBS_PER_LINK; s++) begin
      // about seven stubs per crossing over the five links, the average load
      draw = next_random();
      if (draw[31:24] < 8'd120)
        frame[IN_FRAME_BITS - 1 - 24 * s -: 24] = {1'b1, draw[22:0]};
    end
    frame[11:8] = 4'(bx_value % 16);
    frame[7:0] = board_pkg::crc8(112'(frame), 83, 8);
    return frame;
  endfunction

  function automatic int position_of(input longint n);
    return int'((longint'(FIRST_POSITION) + n) % longint'(ORBIT));
  endfunction

  for (genvar l = 0; l < NUM_LINKS; l++) begin : link
    logic [IN_PAIRS-1:0] pairs;

    link_source #(.PAIRS(IN_PAIRS), .LINK_DELAY_PS(LINK_DELAY_PS[l]), .JITTER_PS(JITTER_PS[l]),
                  .SEED(31 + 7 * l)) source (
      .crossing_tick (tick),
      .crossing      (crossing),
      .orbit_position(position),
      .pairs         (pairs)
    );

    // entries two crossings ahead of the source
    initial begin
      int p;
      for (int j = 0; j < IN_PAIRS; j++)
        source.set_skew(j, PAIR_SKEW_PS[l][j]);
      for (int j = 0; j < ORBIT; j++)
        expected[l][j] = '0;
      source.set_start_crossing(0);
      for (longint n = 0; ; n++) begin
        if (n >= 2) begin
          @(tick);
          source.set_silent(!link_active[l] || link_silenced[l]);
        end
        p = position_of(n);
        if (in_gap(p)) begin
          source.push_training();
        end else begin
          expected[l][p] = make_frame(p);
          source.push_frame(expected[l][p]);
        end
      end
    end

    assign link_rx_p[IN_PAIRS*l +: IN_PAIRS] = pairs;
  end

  // +bad_early hands the links a window over the gap on the pins and a set counter from the start, a bad input
  // that the checks of the unset counter must catch
  bit   bad_early;
  logic pin_gap;

  initial bad_early = $test$plusargs("bad_early");
  assign pin_gap = in_gap(position);

  // receivers
  stub_t [NUM_LINKS-1:0][STUBS_PER_LINK-1:0] stubs;
  logic                                      stub_strobe;
  logic [11:0]                               stub_bx;
  logic [NUM_LINKS-1:0]                      link_late, link_error, link_gap, link_gap_write, link_busy;
  logic [NUM_LINKS-1:0]                      core_aligned, slack_valid, slack_in_window;
  logic [NUM_LINKS-1:0][5:0]                 slack, slack_recorded;
  logic [NUM_LINKS-1:0][15:0]                late_count, error_entry_count, gap_write_count, slack_error_count;
  logic [NUM_LINKS-1:0]                      aligned;
  logic [NUM_LINKS-1:0][2:0]                 link_state;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]        pair_found, pair_tracking;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0]   pair_tap;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][4:0]   pair_age;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][7:0]   pair_eye_width;
  logic [NUM_LINKS-1:0][15:0]                crc_error_count, crossing_error_count, window_error_count;
  logic [NUM_LINKS-1:0][7:0]                 retrain_count, jump_count;
  logic [NUM_LINKS-1:0]                      spy_valid;
  logic [NUM_LINKS-1:0][IN_FRAME_BITS-1:0]   spy_frame;
  logic [NUM_LINKS-1:0][11:0]                spy_crossing;
  logic [NUM_LINKS-1:0][5:0]                 spy_flags;

  rx_frontend receivers (
    .link_rx_p           (link_rx_p),
    .rx_edge_clk         (rx_edge_clk),
    .rx_word_clk         (rx_word_clk),
    .rx_rst              (rx_rst),
    .iddr_rst            (rx_div_reset),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .gap_window          (bad_early ? {NUM_LINKS{pin_gap}} : gap_window),
    .bx_valid            (bad_early || bx_valid),
    .read_valid          (read_valid),
    .read_bx             (read_bx),
    .read_phase          (read_phase),
    .counter_moved       (counter_moved),
    .moved_by            (moved_by),
    .probe_taps          (tracking_test ? TRACK_PROBE_TAPS : PROBE_TAPS),
    .ui_taps             (UI_TAPS),
    .crc_error_limit     (CRC_LIMIT),
    .crossing_error_limit(CROSSING_LIMIT),
    .lock_frames         (LOCK_FRAMES),
    .slack_margin        (SLACK_MARGIN),
    .slack_low           ({NUM_LINKS{SLACK_LOW}}),
    .slack_high          ({NUM_LINKS{SLACK_HIGH}}),
    .stubs               (stubs),
    .stub_strobe         (stub_strobe),
    .stub_bx             (stub_bx),
    .link_late           (link_late),
    .link_error          (link_error),
    .link_gap            (link_gap),
    .link_gap_write      (link_gap_write),
    .link_busy           (link_busy),
    .core_aligned        (core_aligned),
    .slack               (slack),
    .slack_recorded      (slack_recorded),
    .slack_valid         (slack_valid),
    .slack_in_window     (slack_in_window),
    .late_count          (late_count),
    .error_entry_count   (error_entry_count),
    .gap_write_count     (gap_write_count),
    .slack_error_count   (slack_error_count),
    .aligned             (aligned),
    .link_state          (link_state),
    .pair_found          (pair_found),
    .pair_tracking       (pair_tracking),
    .pair_tap            (pair_tap),
    .pair_age            (pair_age),
    .pair_eye_width      (pair_eye_width),
    .crc_error_count     (crc_error_count),
    .crossing_error_count(crossing_error_count),
    .window_error_count  (window_error_count),
    .retrain_count       (retrain_count),
    .jump_count          (jump_count),
    .spy_valid           (spy_valid),
    .spy_frame           (spy_frame),
    .spy_crossing        (spy_crossing),
    .spy_flags           (spy_flags),
    .playback_enable     ('0),
    .playback_valid      ('0),
    .playback_frame      ('0)
  );

  // gap window history in the core domain
  longint window_seen_ps [NUM_LINKS];
  int     window_count [NUM_LINKS];
  logic [NUM_LINKS-1:0] window_before = '0;
  longint valid_seen_ps = -1;

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      window_seen_ps[l] = -1_000_000_000;
      window_count[l] = 0;
    end

  always @(posedge core_clk) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (gap_window[l] === 1'b1) begin
        window_seen_ps[l] = $time;
        if (window_before[l] !== 1'b1)
          window_count[l]++;
      end
    end
    window_before <= gap_window;
    if (bx_valid === 1'b1 && valid_seen_ps < 0)
      valid_seen_ps = $time;
    if (!core_rst)
      check(gap_window === '0 || bx_valid === 1'b1, "window", "gap window open with the counter unset");
  end

  // training only once the counter is set and only inside the gap window
  localparam longint WINDOW_MARGIN_PS = 150000;

  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0] tap_before;
  logic [NUM_LINKS-1:0][2:0]               state_before;
  logic [NUM_LINKS-1:0]                    aligned_before = '0;
  int  outside_window [NUM_LINKS];
  int  outside_direction [NUM_LINKS][IN_PAIRS];
  bit  rx_started = 1'b0;

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      outside_window[l] = -1;
      for (int p = 0; p < IN_PAIRS; p++)
        outside_direction[l][p] = 0;
    end

  always @(posedge rx_word_clk) begin
    if (!rx_rst) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (rx_started && (link_state[l] == 3'd1 && state_before[l] != 3'd1 || !aligned[l] && aligned_before[l])) begin
          outside_window[l] = -1;
          for (int p = 0; p < IN_PAIRS; p++)
            outside_direction[l][p] = 0;
        end

        if (!rx_started)
          continue;
        if (valid_seen_ps < 0 || $time < valid_seen_ps + 100000) begin
          check(pair_tap[l] == tap_before[l] && pair_found[l] == '0 && !aligned[l] && link_state[l] <= 3'd1,
                "early", $sformatf("link %0d trains before the counter is set (state %0d, found %b)", l,
                                   link_state[l], pair_found[l]));
        end else begin
          for (int p = 0; p < IN_PAIRS; p++) begin
            int direction;
            if (pair_tap[l][p] == tap_before[l][p] || $time - window_seen_ps[l] <= WINDOW_MARGIN_PS)
              continue;
            direction = pair_tap[l][p] > tap_before[l][p] ? 1 : -1;
            if (!aligned[l] && pair_tap[l][p] == 7'd0) begin
              // a reload of tap 0 only prepares the next scan
              outside_direction[l][p] = 0;
            end else if (aligned[l]) begin
              check(1'b0, "tap aligned", $sformatf("link %0d pair %0d tap %0d to %0d outside its gap window while aligned",
                                                   l, p, tap_before[l][p], pair_tap[l][p]));
            end else begin
              // the move to the centres may fall outside the window, once per training
              if (outside_window[l] < 0)
                outside_window[l] = window_count[l];
              check(outside_window[l] == window_count[l], "tap scan",
                    $sformatf("link %0d pair %0d tap %0d to %0d outside the window after gap %0d, moved outside after gap %0d too",
                              l, p, tap_before[l][p], pair_tap[l][p], window_count[l], outside_window[l]));
              check(outside_direction[l][p] == 0 || outside_direction[l][p] == direction, "tap scan",
                    $sformatf("link %0d pair %0d tap %0d to %0d outside the window turns back", l, p,
                              tap_before[l][p], pair_tap[l][p]));
              outside_direction[l][p] = direction;
            end
          end
        end
      end
      tap_before <= pair_tap;
      state_before <= link_state;
      aligned_before <= aligned;
      rx_started <= 1'b1;
    end
  end

  // frames delivered on the crossing bus
  bit     strict [NUM_LINKS];
  bit     dropping [NUM_LINKS];
  longint aligned_crossing [NUM_LINKS];
  int     delivered [NUM_LINKS];
  int     reads_after_align [NUM_LINKS];
  int     late_after_align [NUM_LINKS];
  logic [15:0] strict_counts [NUM_LINKS][4];

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      strict[l] = 1'b0;
      dropping[l] = 1'b0;
      aligned_crossing[l] = -1;
      delivered[l] = 0;
      reads_after_align[l] = 0;
      late_after_align[l] = 0;
    end

  // slot 0 of the frame in element 0 of the bus
  function automatic logic [STUBS_PER_LINK*24-1:0] slots_of(input logic [IN_FRAME_BITS-1:0] frame);
    return {frame[35:12], frame[59:36], frame[83:60]};
  endfunction

  function automatic logic [STUBS_PER_LINK*24-1:0] reversed(input logic [STUBS_PER_LINK*24-1:0] slots);
    return {slots[23:0], slots[47:24], slots[71:48]};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst && stub_strobe === 1'b1) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [STUBS_PER_LINK*24-1:0] got, want;
        got = stubs[l];
        want = in_gap(int'(stub_bx)) ? '0 : slots_of(expected[l][stub_bx]);
        if (got != '0 && got != want && got == reversed(want))
          check(1'b0, "slot order", $sformatf("link %0d crossing %0d: stubs %h carry slot 0 in element 2 (sent %h)",
                                              l, stub_bx, got, want));
        else
          check(got == '0 || got == want, "stubs",
                $sformatf("link %0d crossing %0d: stubs %h are not those sent (%h)", l, stub_bx, got, want));
        if (link_late[l] || link_error[l] || link_gap[l])
          check(got == '0, "flagged stubs", $sformatf("link %0d crossing %0d: stubs with a late, error or gap flag", l,
                                                      stub_bx));
        check(link_gap[l] == in_gap(int'(stub_bx)), "gap flag",
              $sformatf("link %0d crossing %0d: gap flag %0b", l, stub_bx, link_gap[l]));
        if (!core_aligned[l])
          check(link_busy[l] === 1'b1, "busy", $sformatf("link %0d not aligned without busy", l));
        if (!link_active[l])
          check(!core_aligned[l] && got == '0, "dead link", $sformatf("link %0d without input aligned or delivered", l));
        if (got != '0 && (got == want || got == reversed(want)))
          delivered[l]++;
        if (aligned_crossing[l] >= 0) begin
          reads_after_align[l]++;
          if (link_late[l])
            late_after_align[l]++;
        end

        if (core_aligned[l] && aligned_crossing[l] < 0)
          aligned_crossing[l] = crossing;
        if (!core_aligned[l] || dropping[l]) begin
          strict[l] = 1'b0;
          if (!core_aligned[l]) begin
            aligned_crossing[l] = -1;
            dropping[l] = 1'b0;
          end
        end else if (!strict[l] && crossing >= aligned_crossing[l] + 40) begin
          strict[l] = 1'b1;
          strict_counts[l][0] = crc_error_count[l];
          strict_counts[l][1] = crossing_error_count[l];
          strict_counts[l][2] = slack_error_count[l];
          strict_counts[l][3] = late_count[l];
          $display("link %0d delivering from crossing %0d (position %0d), slack %0d recorded %0d, %0d of %0d reads late after aligning",
                   l, crossing, position, slack[l], slack_recorded[l], late_after_align[l], reads_after_align[l]);
        end

        if (strict[l]) begin
          if (in_gap(int'(stub_bx)))
            check(!link_late[l] && !link_error[l] && !link_gap_write[l], "gap read",
                  $sformatf("link %0d crossing %0d in the gap: late %0b error %0b gap_write %0b", l, stub_bx,
                            link_late[l], link_error[l], link_gap_write[l]));
          else
            check(!link_late[l] && !link_error[l] && (got == want || got == reversed(want)), "delivery",
                  $sformatf("link %0d crossing %0d: late %0b error %0b stubs %h, sent %h", l, stub_bx,
                            link_late[l], link_error[l], got, want));
          check(!link_busy[l] && slack_valid[l] && slack_in_window[l], "slack",
                $sformatf("link %0d aligned: busy %0b slack valid %0b in window %0b (slack %0d)", l,
                          link_busy[l], slack_valid[l], slack_in_window[l], slack[l]));
          check(crc_error_count[l] == strict_counts[l][0] && crossing_error_count[l] == strict_counts[l][1] &&
                slack_error_count[l] == strict_counts[l][2] && late_count[l] == strict_counts[l][3], "counters",
                $sformatf("link %0d error counters moved while delivering (crc %0d crossing %0d slack %0d late %0d)",
                          l, crc_error_count[l], crossing_error_count[l], slack_error_count[l], late_count[l]));
        end
        check(window_error_count[l] == 16'd0, "window errors",
              $sformatf("link %0d: %0d data frames in its gap window", l, window_error_count[l]));
      end
    end
  end

  // run
  function automatic bit active_strict();
    for (int l = 0; l < NUM_LINKS; l++)
      if (link_active[l] && !strict[l])
        return 1'b0;
    return 1'b1;
  endfunction

  longint first_aligned [NUM_LINKS];

  // alignment times, in gaps after the counter was set, and in gaps after the training began for the training time
  int train_gaps = TRAIN_GAPS;
  int trained_from [NUM_LINKS];
  logic [NUM_LINKS-1:0][2:0] state_seen;

  initial begin
    void'($value$plusargs("train_gaps=%d", train_gaps));
    for (int l = 0; l < NUM_LINKS; l++)
      trained_from[l] = 0;
  end

  always @(tick) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      // a drop from aligned to training counts from the windows seen so far, the first training from the counter set
      if (link_state[l] == 3'd1 && state_seen[l] == 3'd5)
        trained_from[l] = window_count[l];
      if (aligned[l] === 1'b1 && first_aligned[l] < 0) begin
        first_aligned[l] = crossing;
        $display("%s, %0d gap windows after the counter was set, %0d after its training began",
                 $sformatf("link %0d aligned in crossing %0d (position %0d)", l, crossing, position), window_count[l],
                 window_count[l] - trained_from[l]);
        check(valid_seen_ps >= 0, "early", $sformatf("link %0d aligned before the counter was set", l));
        check(window_count[l] - trained_from[l] <= train_gaps, "training time",
              $sformatf("link %0d took %0d gap windows to align, more than %0d", l, window_count[l] - trained_from[l],
                        train_gaps));
      end else if (aligned[l] !== 1'b1) begin
        first_aligned[l] = -1;
      end
    end
    state_seen <= link_state;
  end

  task automatic report_links();
    for (int l = 0; l < NUM_LINKS; l++) begin
      $display("link %0d: active %0b state %0d aligned %0b, slack %0d recorded %0d, arrival_offset %0d, read_offset - slack - 7 = %0d",
               l, link_active[l], link_state[l], aligned[l], slack[l], slack_recorded[l], ARRIVAL_OFFSET[l],
               READ_OFFSET - int'(slack_recorded[l]) - 7);
      for (int p = 0; p < IN_PAIRS; p++)
        $display("  pair %0d: tap %0d age %0d eye %0d", p, pair_tap[l][p], pair_age[l][p], pair_eye_width[l][p]);
      $display("  crc errors %0d, crossing errors %0d, window errors %0d, retrains %0d, one-UI moves %0d",
               crc_error_count[l], crossing_error_count[l], window_error_count[l], retrain_count[l], jump_count[l]);
      $display("  late %0d, error entries %0d, gap writes %0d, slack errors %0d, frames delivered %0d",
               late_count[l], error_entry_count[l], gap_write_count[l], slack_error_count[l], delivered[l]);
    end
  endtask

  bit tracking_test;

  initial tracking_test = $test$plusargs("tracking");

  initial begin : run
    longint limit;
    int track_orbits = TRACK_ORBITS;
    logic [7:0] retrains_before;
    logic [7:0] jumps_before;
    logic [IN_PAIRS-1:0][6:0] taps_before;
    bit dropped;
    longint silent_start;
    logic [5:0] slack_before;
    logic [15:0] errors_before;
    longint dropped_after = -1;
    int max_orbits = MAX_ORBITS;
    int silent_crossings = SILENT_CROSSINGS;
    bit silent_test;

    stop_on_error = $test$plusargs("stop_on_error");
    silent_test = $test$plusargs("silent");
    if (silent_test)
      link_active = NUM_LINKS'((1 << SILENT_LINK) | 1);
    if (tracking_test)
      link_active = NUM_LINKS'(1);
    void'($value$plusargs("track_orbits=%d", track_orbits));
    for (int l = 0; l < NUM_LINKS; l++)
      first_aligned[l] = -1;
    void'($value$plusargs("max_orbits=%d", max_orbits));
    void'($value$plusargs("silent_crossings=%d", silent_crossings));
    limit = longint'(max_orbits) * ORBIT;
    $display("mode %s, links driven %b", mode_name(), link_active);

    // the first bc0 after the reset sets the counter
    wait (bx_valid === 1'b1);
    $display("counter set in crossing %0d (position %0d) at %0t ps", crossing, position, $time);
    check(position == 1 || position == 2, "bc0", $sformatf("counter set at position %0d, not after bc0", position));

    while (!active_strict() && crossing < limit)
      @(tick);
    check(active_strict(), "timeout", "driven links not all delivering before the time-out");
    report_links();

    // the silent link must drop to training and realign at the same slack
    if (silent_test && active_strict()) begin
      slack_before = slack_recorded[SILENT_LINK];
      silent_start = crossing;
      $display("link %0d silent from crossing %0d (position %0d) for %0d crossings", SILENT_LINK, crossing, position,
               silent_crossings);
      link_silenced[SILENT_LINK] = 1'b1;
      dropping[SILENT_LINK] = 1'b1;
      errors_before = crc_error_count[SILENT_LINK];
      repeat (silent_crossings) begin
        @(tick);
        if (aligned[SILENT_LINK] === 1'b0 && dropped_after < 0) begin
          dropped_after = crossing - silent_start;
          $display("link %0d dropped to training %0d crossings into the silence, after %0d CRC errors", SILENT_LINK,
                   dropped_after, crc_error_count[SILENT_LINK] - errors_before);
          check(crc_error_count[SILENT_LINK] - errors_before == 16'(CRC_LIMIT), "silent",
                $sformatf("link %0d dropped after %0d CRC errors, crc_error_limit is %0d", SILENT_LINK,
                          crc_error_count[SILENT_LINK] - errors_before, CRC_LIMIT));
        end
      end
      link_silenced[SILENT_LINK] = 1'b0;
      check(aligned[SILENT_LINK] === 1'b0 && link_busy[SILENT_LINK] === 1'b1, "silent",
            "silent link still aligned, or without busy, at the end of the silence");
      check(strict[0], "silent", "link 0 disturbed by the silent link");

      while (!strict[SILENT_LINK] && crossing < limit)
        @(tick);
      check(strict[SILENT_LINK], "timeout", "silent link not delivering again before the time-out");
      $display("link %0d delivering again in crossing %0d, %0.1f orbits after the silence began", SILENT_LINK,
               crossing, real'(crossing - silent_start) / real'(ORBIT));
      check(slack_recorded[SILENT_LINK] == slack_before, "silent",
            $sformatf("link %0d realigned with slack %0d, %0d before", SILENT_LINK, slack_recorded[SILENT_LINK],
                      slack_before));
      check(retrain_count[SILENT_LINK] != 8'd0, "silent", "silent link did not count a retrain");
    end
    // link 0 arrives later by a step every two orbits, below the rate the probes follow, and must stay aligned
    if (tracking_test && active_strict()) begin
      retrains_before = retrain_count[0];
      jumps_before = jump_count[0];
      taps_before = pair_tap[0];
      dropped = 1'b0;
      $display("link 0 later by %0d ps every two orbits from crossing %0d for %0d orbits, probes at %0d taps",
               TRACK_STEP_PS, crossing, track_orbits, TRACK_PROBE_TAPS);
      for (int k = 1; k <= track_orbits; k++) begin
        if (k % 2 == 0)
          link[0].source.set_link_delay(longint'(LINK_DELAY_PS[0] + TRACK_STEP_PS * k / 2));
        repeat (ORBIT) begin
          @(tick);
          if (aligned[0] !== 1'b1)
            dropped = 1'b1;
        end
      end
      $display("link 0 after %0d ps of drift: %0d one-UI moves, %0d retrains", TRACK_STEP_PS * track_orbits / 2,
               jump_count[0] - jumps_before, retrain_count[0] - retrains_before);
      for (int p = 0; p < IN_PAIRS; p++)
        $display("  pair %0d: tap %0d before, %0d after", p, taps_before[p], pair_tap[0][p]);
      check(!dropped && retrain_count[0] == retrains_before, "tracking", "link 0 lost its alignment while drifting");
      check(jump_count[0] != jumps_before, "tracking", "no pair of link 0 moved by one unit interval");
      check(pair_tap[0] != taps_before, "tracking", "no centre of link 0 followed the drift");
    end
    repeat (200) @(tick);

    report_links();

    // the configured windows follow the slack each link recorded
    for (int l = 0; l < NUM_LINKS; l++)
      if (link_active[l])
        check(int'(ARRIVAL_OFFSET[l]) == READ_OFFSET - int'(slack_recorded[l]) - 7, "offset",
              $sformatf("link %0d: arrival_offset %0d, but read_offset - slack_recorded - 7 is %0d", l,
                        ARRIVAL_OFFSET[l], READ_OFFSET - int'(slack_recorded[l]) - 7));

    foreach (reported[kind])
      $display("failures of kind %s: %0d", kind, reported[kind]);
    $display("simulated %0.3f ms, %0d crossings, %0.1f orbits", real'($time) / 1.0e9, crossing,
             real'(crossing) / real'(ORBIT));
    begin
      string groups [8];
      int counts [string];
      groups = '{"unset_counter", "training_window", "alignment", "delivery", "slot_order", "training_time", "silent",
                 "tracking"};
      foreach (reported[kind])
        counts[group_of(kind)] = (counts.exists(group_of(kind)) ? counts[group_of(kind)] : 0) + reported[kind];
      foreach (groups[g])
        if (g < 6 || (g == 6 && silent_test) || (g == 7 && tracking_test))
          $display("RESULT link_rx.%s.%s %s", mode_name(), groups[g],
                   counts.exists(groups[g]) ? "FAIL" : "PASS");
    end
    $display("RESULT tb_link_rx %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
