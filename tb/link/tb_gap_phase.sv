`timescale 1ps/1ps

module tb_gap_phase;

  import tf_pkg::*;

  localparam int ORBIT = 3564;
  localparam int GAP = 3444;
  localparam int GAP_CROSSINGS = ORBIT - GAP;
  localparam int START_PS = 10000;
  localparam longint CROSSING_PS = 25000;
  localparam longint ORBIT_PS = longint'(ORBIT) * CROSSING_PS;
  localparam real BIT_PS = 25000.0 / 14.0;

  // the time base starts 160 crossings before the gap, so bc0 sets the counter right after the first gap
  localparam int FIRST_POSITION = GAP - 160;

  parameter int READ_OFFSET = 19;
  parameter int TRAIN_GAPS = 6;
  parameter int MIN_EYE_TAPS = 48;

  // window offsets as the top level places them
  localparam logic [7:0] START_OFFSET = 8'd9;
  localparam int         WRITE_LEAD = 7;

  localparam logic [6:0] UI_TAPS = 7'd71;
  localparam logic [3:0] CRC_LIMIT = 4'd4;
  localparam logic [3:0] CROSSING_LIMIT = 4'd4;
  localparam logic [3:0] LOCK_FRAMES = 4'd8;
  localparam logic [2:0] SLACK_MARGIN = 3'd2;
  localparam logic [5:0] SLACK_LOW = 6'd1;
  localparam logic [5:0] SLACK_HIGH = 6'd12;

  // the arrival of a link is its set delay, and every pair is 0 to 0.6 ns later, the earliest at most 50 ps,
  // so the frame stays within one bit of it.
  localparam int PAIR_SKEW_PS [NUM_LINKS][IN_PAIRS] = '{
    '{0, 0, 0, 0, 0, 0},
    '{0, 60, 120, 180, 240, 300},
    '{150, 0, 300, 90, 210, 30},
    '{0, 400, 100, 500, 200, 600},
    '{300, 250, 200, 150, 100, 50}
  };
  localparam int JITTER_PS [NUM_LINKS] = '{150, 100, 150, 120, 150};

  // settings
  string  run_name = "sweep";
  int     word_phase = 0;
  int     link_delay [NUM_LINKS];
  logic [NUM_LINKS-1:0] link_active = '1;
  int     watch_gaps = 2;
  int     max_orbits = 14;
  int     probe_taps = 8;
  int     drift_orbits = 0;
  int     drift_ps = 10;
  bit     expect_jump = 1'b0;
  bit     stop_on_error = 1'b0;

  initial begin
    int mask;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("word_phase=%d", word_phase));
    void'($value$plusargs("watch_gaps=%d", watch_gaps));
    void'($value$plusargs("max_orbits=%d", max_orbits));
    void'($value$plusargs("probe_taps=%d", probe_taps));
    void'($value$plusargs("drift_orbits=%d", drift_orbits));
    void'($value$plusargs("drift_ps=%d", drift_ps));
    if ($value$plusargs("links=%d", mask))
      link_active = NUM_LINKS'(mask);
    expect_jump = $test$plusargs("expect_jump");
    stop_on_error = $test$plusargs("stop_on_error");
    link_delay[0] = 0;
    link_delay[1] = 12500;
    link_delay[2] = 25000;
    link_delay[3] = 37500;
    link_delay[4] = 50000;
    void'($value$plusargs("delay0=%d", link_delay[0]));
    void'($value$plusargs("delay1=%d", link_delay[1]));
    void'($value$plusargs("delay2=%d", link_delay[2]));
    void'($value$plusargs("delay3=%d", link_delay[3]));
    void'($value$plusargs("delay4=%d", link_delay[4]));
  end

  // checks, counted by group
  int errors = 0;
  int failures [string];

  task automatic check(input bit condition, input string group, input string what);
    if (!condition) begin
      errors++;
      if (!failures.exists(group))
        failures[group] = 0;
      failures[group]++;
      if (failures[group] <= 8)
        $display("ERROR %0t ps: %s", $time, what);
      if (stop_on_error) begin
        $display("RESULT gap_phase.%s.%s FAIL", run_name, group);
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

  // rx clocks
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

  // core and crossing reference clocks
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

  // word clock phase against the crossing reference edge, in bits of 1.786 ns modulo one word cycle
  longint ref_rise_ps = 0;
  int     measured_phase = -1;

  always @(posedge ref_clk)
    ref_rise_ps = $time;

  function automatic int phase_of(input longint since_ref_ps);
    return int'($floor(real'(since_ref_ps % 64'd12500) / BIT_PS + 0.5)) % 7;
  endfunction

  // the divider starts on the third edge clock edge after the stop is released, and each edge clock cycle
  // later moves it by two bits, so a first start shows where to start again for the wanted phase.
  task automatic start_word_clock(input int edges);
    rx_eclk_stop = 1'b1;
    rx_div_reset = 1'b1;
    #100000;
    rx_div_reset = 1'b0;
    #200000;
    @(posedge ref_clk);
    #100;
    repeat (edges) @(posedge rx_vco);
    #100;
    rx_eclk_stop = 1'b0;
    repeat (8) @(posedge rx_word_clk);
    measured_phase = phase_of(longint'($time) - ref_rise_ps);
  endtask

  // domain resets in the order of the clock and reset plan
  logic ref_rst = 1'b1;
  logic core_rst = 1'b1;
  logic rx_rst = 1'b1;

  initial begin
    int first;
    wait (rx_lock && core_lock);
    #1000000;
    start_word_clock(0);
    first = measured_phase;
    start_word_clock((4 * (word_phase - first + 7)) % 7);
    $display("word clock phase %0d (%0.2f ns after the crossing reference edge, modulo 12.5 ns), first start %0d",
             measured_phase, real'(measured_phase) * BIT_PS / 1000.0, first);
    #400000;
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
  logic [NUM_LINKS-1:0][7:0] window_offset;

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
    .arrival_offset    (window_offset),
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

  // +window_route_ps=N delays the gap windows on their way to the links, as a route into the rx word domain does
  longint               window_route_ps = 0;
  logic [NUM_LINKS-1:0] link_window;

  initial begin
    int value;
    if ($value$plusargs("window_route_ps=%d", value))
      window_route_ps = longint'(value);
  end

  transport_delay #(.WIDTH(NUM_LINKS)) window_route (.in(gap_window), .delay_ps(window_route_ps), .out(link_window));

  // receivers
  stub_t [NUM_LINKS-1:0][STUBS_PER_LINK-1:0] stubs;
  logic                                      stub_strobe;
  logic [11:0]                               stub_bx;
  logic [NUM_LINKS-1:0]                      link_late, link_error, link_gap, link_gap_write, link_busy;
  logic [NUM_LINKS-1:0]                      core_aligned, slack_valid, slack_in_window, offset_valid;
  logic [NUM_LINKS-1:0][5:0]                 slack, slack_recorded, offset_slack;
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
  logic [NUM_LINKS*IN_PAIRS-1:0]             link_rx_p;

  rx_frontend receivers (
    .link_rx_p           (link_rx_p),
    .rx_edge_clk         (rx_edge_clk),
    .rx_word_clk         (rx_word_clk),
    .rx_rst              (rx_rst),
    .iddr_rst            (rx_div_reset),
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .gap_window          (link_window),
    .bx_valid            (bx_valid),
    .read_valid          (read_valid),
    .read_bx             (read_bx),
    .read_phase          (read_phase),
    .counter_moved       (counter_moved),
    .moved_by            (moved_by),
    .probe_taps          (5'(probe_taps)),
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
    .offset_slack        (offset_slack),
    .offset_valid        (offset_valid),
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

  // window offsets, the rule of the top level: 9 until the slack is recorded, then read_offset - slack - 7,
  // taken where no offset moves a window edge, and in the cycle after a move of the counter has moved the slack
  function automatic logic [7:0] derived_offset(input logic [5:0] recorded, input logic [6:0] read_offset);
    if (int'(recorded) > 24)
      return START_OFFSET;
    else
      return 8'(int'(read_offset) - WRITE_LEAD - int'(recorded));
  endfunction

  // +start_offset=N replaces the start value, to compare the training with the window over the training frames.
  // +offset_error=N adds N cycles to every derived offset, a bad rule that the window checks must catch.
  logic [7:0] start_offset = START_OFFSET;
  int         offset_error = 0;

  initial begin
    int value;
    if ($value$plusargs("start_offset=%d", value))
      start_offset = 8'(value);
    void'($value$plusargs("offset_error=%d", offset_error));
  end

  function automatic logic [7:0] placed_offset(input logic [5:0] recorded);
    return 8'(int'(signed'(derived_offset(recorded, 7'(READ_OFFSET)))) + offset_error);
  endfunction

  logic offset_free;

  always_ff @(posedge core_clk)
    offset_free <= !bx_valid || (bx >= 12'd44 && bx <= 12'(GAP_FIRST - 16)) ||
                   (bx >= 12'(GAP_FIRST + 44) && bx <= 12'(ORBIT_LENGTH - 16));

  logic slack_moved;

  always_ff @(posedge core_clk)
    slack_moved <= counter_moved;

  always_ff @(posedge core_clk) begin
    if (offset_free) begin
      for (int l = 0; l < NUM_LINKS; l++)
        if (offset_valid[l])
          window_offset[l] <= placed_offset(offset_slack[l]);
        else if (!core_aligned[l])
          window_offset[l] <= start_offset;
    end else if (slack_moved) begin
      for (int l = 0; l < NUM_LINKS; l++)
        if (offset_valid[l])
          window_offset[l] <= placed_offset(offset_slack[l]);
    end
  end

  // stimulus: data outside the orbit gap, training inside it
  logic [IN_FRAME_BITS-1:0] expected [NUM_LINKS][ORBIT];
  logic [31:0] random_state = 32'h2468_ace1;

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

    link_source #(.PAIRS(IN_PAIRS), .LINK_DELAY_PS(0), .JITTER_PS(JITTER_PS[l]), .SEED(53 + 11 * l)) source (
      .crossing_tick (tick),
      .crossing      (crossing),
      .orbit_position(position),
      .pairs         (pairs)
    );

    // entries two crossings ahead of the source
    initial begin
      int p;
      #1;
      source.set_link_delay(longint'(link_delay[l]));
      for (int j = 0; j < IN_PAIRS; j++)
        source.set_skew(j, PAIR_SKEW_PS[l][j]);
      for (int j = 0; j < ORBIT; j++)
        expected[l][j] = '0;
      source.set_start_crossing(0);
      for (longint n = 0; ; n++) begin
        if (n >= 2) begin
          @(tick);
          source.set_silent(!link_active[l]);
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

  // gap window edges at the links, with the offset that placed them
  longint rise_ps [NUM_LINKS];
  longint fall_ps [NUM_LINKS];
  int     rise_offset [NUM_LINKS];
  bit     rise_derived [NUM_LINKS];
  int     window_count [NUM_LINKS];
  logic [NUM_LINKS-1:0] window_before = '0;

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      rise_ps[l] = -1;
      fall_ps[l] = -1;
      window_count[l] = 0;
    end

  always @(link_window) begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (link_window[l] === 1'b1 && window_before[l] !== 1'b1) begin
        rise_ps[l] = $time;
        rise_offset[l] = int'(signed'(window_offset[l]));
        rise_derived[l] = slack_valid[l] === 1'b1;
        window_count[l]++;
      end
      if (link_window[l] !== 1'b1 && window_before[l] === 1'b1)
        fall_ps[l] = $time;
    end
    window_before = link_window;
  end

  // frames as the link sees them: the spy flags seen at a word clock edge were registered at the edge before,
  // and their window bit is the gap window that the first synchronizer flop took two edges before that.
  localparam int HISTORY = 8;
  localparam int SPY_LAG = 3;

  longint               edge_ps [HISTORY];
  logic [NUM_LINKS-1:0] edge_window [HISTORY];
  longint               edge_count = 0;

  // per link and gap
  bit     last_window [NUM_LINKS];
  bit     last_counted [NUM_LINKS];
  longint last_sample_ps [NUM_LINKS];
  bit     seen_frame [NUM_LINKS];
  bit     gap_aligned [NUM_LINKS];
  int     gap_frames [NUM_LINKS];
  int     gap_data [NUM_LINKS];
  longint open_early [NUM_LINKS];
  longint open_late [NUM_LINKS];
  int     gap_offset [NUM_LINKS];
  bit     gap_derived [NUM_LINKS];

  // results per link
  int     watched [NUM_LINKS];
  int     training_outside [NUM_LINKS];
  int     data_inside [NUM_LINKS];
  longint min_margin [NUM_LINKS];
  longint margin_open_early [NUM_LINKS];
  longint margin_open_late [NUM_LINKS];
  longint margin_close_early [NUM_LINKS];
  longint margin_close_late [NUM_LINKS];
  int     watched_offset [NUM_LINKS];
  longint training_open_ps [NUM_LINKS];
  longint aligned_open_ps [NUM_LINKS];
  longint shift_ps [NUM_LINKS];

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      last_window[l] = 1'b0;
      seen_frame[l] = 1'b0;
      watched[l] = 0;
      training_outside[l] = 0;
      data_inside[l] = 0;
      min_margin[l] = 64'd1 << 40;
      watched_offset[l] = -1;
      training_open_ps[l] = -1;
      aligned_open_ps[l] = -1;
      shift_ps[l] = 0;
    end

  function automatic longint fold_orbit(input longint value);
    longint folded;
    folded = value % ORBIT_PS;
    if (folded < 0)
      folded += ORBIT_PS;
    if (folded > ORBIT_PS / 2)
      folded -= ORBIT_PS;
    return folded;
  endfunction

  always @(posedge rx_word_clk) begin
    longint sample_ps;
    bit     window, training, by_count, is_aligned;
    edge_ps[edge_count % HISTORY] = $time;
    edge_window[edge_count % HISTORY] = link_window;
    if (!rx_rst && edge_count >= HISTORY) begin
      sample_ps = edge_ps[(edge_count - SPY_LAG) % HISTORY];
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (spy_valid[l] !== 1'b1 || !link_active[l])
          continue;
        is_aligned = spy_flags[l][5];
        window = spy_flags[l][4];
        by_count = spy_flags[l][3];
        training = spy_flags[l][2];
        if (bx_valid === 1'b1)
          check(window == edge_window[(edge_count - SPY_LAG) % HISTORY][l], "window",
                $sformatf("link %0d: spy window bit %0b is not the gap window taken %0d word edges earlier", l,
                          window, SPY_LAG));

        // frames are told apart by the count of the aligned link, which the delivery checks hold to the frames
        // sent. A training frame can fail its pattern only in the eye probe, which the gap hides.
        if (is_aligned) begin
          if (!by_count)
            check(!training, "window", $sformatf("link %0d: training pattern in frame count %0d, outside the gap", l,
                                                 spy_crossing[l]));
          if (window && !by_count) begin
            data_inside[l]++;
            check(1'b0, "window", $sformatf("link %0d: data frame of crossing %0d inside the gap window", l,
                                            spy_crossing[l]));
          end
          if (!window && by_count) begin
            training_outside[l]++;
            check(1'b0, "window", $sformatf("link %0d: training frame %0d outside the gap window", l,
                                            spy_crossing[l]));
          end
        end

        // window opening: margins from the frames on either side of the core edge
        if (window && !last_window[l]) begin
          gap_aligned[l] = is_aligned && seen_frame[l] && last_window[l] == 1'b0;
          gap_frames[l] = 1;
          gap_data[l] = by_count ? 0 : 1;
          open_early[l] = rise_ps[l] - last_sample_ps[l];
          open_late[l] = sample_ps - rise_ps[l];
          gap_offset[l] = rise_offset[l];
          gap_derived[l] = rise_derived[l];
          if (gap_aligned[l])
            check(!last_counted[l], "window", $sformatf("link %0d: training frame before the window opened", l));
          if (!is_aligned)
            training_open_ps[l] = sample_ps;
          else if (aligned_open_ps[l] < 0 && rise_derived[l])
            aligned_open_ps[l] = sample_ps;
        end else if (window) begin
          gap_frames[l]++;
          if (!by_count)
            gap_data[l]++;
        end

        // window closing
        if (!window && last_window[l] && gap_aligned[l] && is_aligned) begin
          longint close_early, close_late, margin;
          close_early = fall_ps[l] - last_sample_ps[l];
          close_late = sample_ps - fall_ps[l];
          check(gap_frames[l] == GAP_CROSSINGS && gap_data[l] == 0 && !by_count, "window",
                $sformatf("link %0d: gap window over %0d frames, %0d of them data, next frame %s", l, gap_frames[l],
                          gap_data[l], by_count ? "training" : "data"));
          check(open_early[l] > 0 && open_late[l] > 0 && close_early > 0 && close_late > 0, "window",
                $sformatf("link %0d: window edge on a frame sample (%0d %0d %0d %0d ps)", l, open_early[l],
                          open_late[l], close_early, close_late));
          check(gap_derived[l] && gap_offset[l] == int'(signed'(placed_offset(slack_recorded[l]))),
                "window", $sformatf("link %0d: window placed with offset %0d while aligned, slack %0d", l,
                                    gap_offset[l], slack_recorded[l]));
          // a data frame enters the window when the opening moves back past the last data frame or the
          // closing moves on past the first one
          margin = open_early[l] < close_late ? open_early[l] : close_late;
          if (margin < min_margin[l]) begin
            min_margin[l] = margin;
            margin_open_early[l] = open_early[l];
            margin_open_late[l] = open_late[l];
            margin_close_early[l] = close_early;
            margin_close_late[l] = close_late;
          end
          watched_offset[l] = gap_offset[l];
          watched[l]++;
          $display("link %0d gap %0d: offset %0d, slack %0d, %s, %s", l, window_count[l], gap_offset[l],
                   slack_recorded[l],
                   $sformatf("opening %0.2f ns after the last data frame and %0.2f ns before the first training frame",
                             real'(open_early[l]) / 1000.0, real'(open_late[l]) / 1000.0),
                   $sformatf("closing %0.2f ns after the last training frame and %0.2f ns before the first data frame",
                             real'(close_early) / 1000.0, real'(close_late) / 1000.0));
        end

        last_window[l] = window;
        last_counted[l] = by_count;
        last_sample_ps[l] = sample_ps;
        seen_frame[l] = 1'b1;
      end
    end
    edge_count++;
  end

  // reads on the crossing bus
  bit     strict [NUM_LINKS];
  longint aligned_crossing [NUM_LINKS];
  int     delivered [NUM_LINKS];
  logic [15:0] strict_counts [NUM_LINKS][5];
  logic [7:0]  retrains_aligned [NUM_LINKS];

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      strict[l] = 1'b0;
      aligned_crossing[l] = -1;
      delivered[l] = 0;
    end

  function automatic logic [STUBS_PER_LINK*24-1:0] slots_of(input logic [IN_FRAME_BITS-1:0] frame);
    return {frame[35:12], frame[59:36], frame[83:60]};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst && stub_strobe === 1'b1) begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        logic [STUBS_PER_LINK*24-1:0] got, want;
        if (!link_active[l])
          continue;
        got = stubs[l];
        want = in_gap(int'(stub_bx)) ? '0 : slots_of(expected[l][stub_bx]);
        check(got == '0 || got == want, "delivery",
              $sformatf("link %0d crossing %0d: stubs %h are not those sent (%h)", l, stub_bx, got, want));
        if (link_late[l] || link_error[l] || link_gap[l])
          check(got == '0, "delivery", $sformatf("link %0d crossing %0d: stubs with a flag", l, stub_bx));
        check(link_gap[l] == in_gap(int'(stub_bx)), "delivery",
              $sformatf("link %0d crossing %0d: gap flag %0b", l, stub_bx, link_gap[l]));
        if (got != '0 && got == want)
          delivered[l]++;
        check(window_error_count[l] == 16'd0 && gap_write_count[l] == 16'd0, "counters",
              $sformatf("link %0d: window_error_count %0d, gap_write_count %0d", l, window_error_count[l],
                        gap_write_count[l]));

        if (core_aligned[l] && aligned_crossing[l] < 0)
          aligned_crossing[l] = crossing;
        if (!strict[l] && aligned_crossing[l] >= 0 && crossing >= aligned_crossing[l] + 40) begin
          strict[l] = 1'b1;
          strict_counts[l][0] = crc_error_count[l];
          strict_counts[l][1] = crossing_error_count[l];
          strict_counts[l][2] = slack_error_count[l];
          strict_counts[l][3] = late_count[l];
          strict_counts[l][4] = error_entry_count[l];
          retrains_aligned[l] = retrain_count[l];
          $display("link %0d delivering from crossing %0d (position %0d), slack %0d recorded %0d", l, crossing,
                   position, slack[l], slack_recorded[l]);
        end
        if (strict[l]) begin
          if (in_gap(int'(stub_bx)))
            check(!link_late[l] && !link_error[l] && !link_gap_write[l], "counters",
                  $sformatf("link %0d crossing %0d in the gap: late %0b error %0b gap_write %0b", l, stub_bx,
                            link_late[l], link_error[l], link_gap_write[l]));
          else
            check(!link_late[l] && !link_error[l] && got == want, "delivery",
                  $sformatf("link %0d crossing %0d: late %0b error %0b stubs %h, sent %h", l, stub_bx,
                            link_late[l], link_error[l], got, want));
          check(core_aligned[l] && !link_busy[l] && slack_valid[l] && slack_in_window[l], "counters",
                $sformatf("link %0d: aligned %0b busy %0b slack valid %0b in window %0b (slack %0d)", l,
                          core_aligned[l], link_busy[l], slack_valid[l], slack_in_window[l], slack[l]));
          check(crc_error_count[l] == strict_counts[l][0] && crossing_error_count[l] == strict_counts[l][1] &&
                slack_error_count[l] == strict_counts[l][2] && late_count[l] == strict_counts[l][3] &&
                error_entry_count[l] == strict_counts[l][4] && retrain_count[l] == retrains_aligned[l], "counters",
                $sformatf("link %0d counters moved while delivering (crc %0d crossing %0d slack %0d late %0d %s)", l,
                          crc_error_count[l], crossing_error_count[l], slack_error_count[l], late_count[l],
                          $sformatf("error entries %0d retrains %0d", error_entry_count[l], retrain_count[l])));
        end
      end
    end
  end

  // alignment within the training bound, counted in gap windows after the counter was set
  longint first_aligned [NUM_LINKS];
  int     aligned_after [NUM_LINKS];

  initial
    for (int l = 0; l < NUM_LINKS; l++) begin
      first_aligned[l] = -1;
      aligned_after[l] = -1;
    end

  always @(tick) begin
    for (int l = 0; l < NUM_LINKS; l++)
      if (link_active[l] && aligned[l] === 1'b1 && first_aligned[l] < 0) begin
        first_aligned[l] = crossing;
        aligned_after[l] = window_count[l];
        $display("link %0d aligned in crossing %0d (position %0d), %0d gap windows after the counter was set", l,
                 crossing, position, window_count[l]);
        check(window_count[l] <= TRAIN_GAPS, "training_time",
              $sformatf("link %0d took %0d gap windows to align, more than %0d", l, window_count[l], TRAIN_GAPS));
        for (int p = 0; p < IN_PAIRS; p++)
          check(int'(pair_eye_width[l][p]) >= MIN_EYE_TAPS, "training",
                $sformatf("link %0d pair %0d aligned on an eye of %0d taps", l, p, pair_eye_width[l][p]));
      end
  end

  // +trace prints every change of link state
  logic [NUM_LINKS-1:0][2:0] state_before = '0;

  always @(tick) begin
    if ($test$plusargs("trace"))
      for (int l = 0; l < NUM_LINKS; l++)
        if (link_active[l] && link_state[l] != state_before[l])
          $display("link %0d state %0d to %0d in crossing %0d (position %0d), gap window %0d, found %b, %s", l,
                   state_before[l], link_state[l], crossing, position, window_count[l], pair_found[l],
                   $sformatf("taps %0d %0d %0d %0d %0d %0d", pair_tap[l][0], pair_tap[l][1], pair_tap[l][2],
                             pair_tap[l][3], pair_tap[l][4], pair_tap[l][5]));
    state_before = link_state;
  end

  function automatic bit all_watched(input int gaps);
    for (int l = 0; l < NUM_LINKS; l++)
      if (link_active[l] && (watched[l] < gaps || !strict[l]))
        return 1'b0;
    return 1'b1;
  endfunction

  // drift: every drifting link arrives later by drift_ps per orbit, in steps of one picosecond
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0] taps_before;
  logic [NUM_LINKS-1:0][7:0]               jumps_before;
  logic [NUM_LINKS-1:0][7:0]               retrains_before;
  int                                      watched_before [NUM_LINKS];
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]      tap_moved;

  task automatic drift_links();
    longint start;
    longint step;
    bit     dropped [NUM_LINKS];
    taps_before = pair_tap;
    jumps_before = jump_count;
    retrains_before = retrain_count;
    tap_moved = '0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      dropped[l] = 1'b0;
      watched_before[l] = watched[l];
    end
    start = crossing;
    $display("drift of %0d ps per orbit for %0d orbits from crossing %0d (position %0d), probes at %0d taps",
             drift_ps, drift_orbits, crossing, position, probe_taps);
    while (crossing < start + longint'(drift_orbits) * ORBIT) begin
      @(tick);
      step = (crossing - start) * longint'(drift_ps) / ORBIT;
      for (int l = 0; l < NUM_LINKS; l++) begin
        case (l)
          0: link[0].source.set_link_delay(longint'(link_delay[0]) + step);
          1: link[1].source.set_link_delay(longint'(link_delay[1]) + step);
          2: link[2].source.set_link_delay(longint'(link_delay[2]) + step);
          3: link[3].source.set_link_delay(longint'(link_delay[3]) + step);
          default: link[4].source.set_link_delay(longint'(link_delay[4]) + step);
        endcase
        if (link_active[l] && aligned[l] !== 1'b1)
          dropped[l] = 1'b1;
        for (int p = 0; p < IN_PAIRS; p++)
          if (pair_tap[l][p] != taps_before[l][p])
            tap_moved[l][p] = 1'b1;
      end
    end
    $display("drift ends after %0d ps", step);
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!link_active[l])
        continue;
      $display("link %0d: %0d one-UI moves, %0d retrains, %0d gaps watched in the drift, centres moved %b", l,
               jump_count[l] - jumps_before[l], retrain_count[l] - retrains_before[l],
               watched[l] - watched_before[l], tap_moved[l]);
      for (int p = 0; p < IN_PAIRS; p++)
        $display("  pair %0d: tap %0d before, %0d after", p, taps_before[l][p], pair_tap[l][p]);
      check(!dropped[l] && retrain_count[l] == retrains_before[l], "tracking",
            $sformatf("link %0d lost its alignment in the drift", l));
      check(tap_moved[l] != '0, "tracking", $sformatf("link %0d: no centre followed the drift", l));
      check(watched[l] - watched_before[l] >= drift_orbits - 1, "tracking",
            $sformatf("link %0d: %0d gaps watched in a drift of %0d orbits", l, watched[l] - watched_before[l],
                      drift_orbits));
    end
    if (expect_jump) begin
      bit jumped;
      jumped = 1'b0;
      for (int l = 0; l < NUM_LINKS; l++)
        if (link_active[l] && jump_count[l] != jumps_before[l])
          jumped = 1'b1;
      check(jumped, "tracking", "no pair moved by one unit interval in the drift");
    end
  endtask

  initial begin : run
    longint limit;
    string groups [7];
    #2;
    limit = longint'(max_orbits) * ORBIT;
    $display("run %s: word phase %0d, links %b, delays %0d %0d %0d %0d %0d ps, probe_taps %0d", run_name,
             word_phase, link_active, link_delay[0], link_delay[1], link_delay[2], link_delay[3], link_delay[4],
             probe_taps);

    wait (bx_valid === 1'b1);
    $display("counter set in crossing %0d (position %0d)", crossing, position);
    check(measured_phase == word_phase, "word_phase",
          $sformatf("word clock started at phase %0d, %0d wanted", measured_phase, word_phase));

    if (drift_orbits > 0) begin
      while (!all_watched(1) && crossing < limit)
        @(tick);
      check(all_watched(1), "window", "links not all aligned with a watched gap before the drift");
      if (all_watched(1))
        drift_links();
    end
    while (!all_watched(watch_gaps + (drift_orbits > 0 ? drift_orbits : 0)) && crossing < limit)
      @(tick);
    repeat (20) @(tick);

    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!link_active[l])
        continue;
      check(first_aligned[l] >= 0, "training", $sformatf("link %0d never aligned", l));
      if (training_open_ps[l] >= 0 && aligned_open_ps[l] >= 0)
        shift_ps[l] = fold_orbit(training_open_ps[l] - aligned_open_ps[l]);
      check(strict[l] && watched[l] >= watch_gaps, "window",
            $sformatf("link %0d: %0d gaps watched aligned, %0d wanted (delivering %0b)", l, watched[l], watch_gaps,
                      strict[l]));
      $display("link %0d: taps %0d %0d %0d %0d %0d %0d, ages %0d %0d %0d %0d %0d %0d, eyes %0d %0d %0d %0d %0d %0d", l,
               pair_tap[l][0], pair_tap[l][1], pair_tap[l][2], pair_tap[l][3], pair_tap[l][4], pair_tap[l][5],
               pair_age[l][0], pair_age[l][1], pair_age[l][2], pair_age[l][3], pair_age[l][4], pair_age[l][5],
               pair_eye_width[l][0], pair_eye_width[l][1], pair_eye_width[l][2], pair_eye_width[l][3],
               pair_eye_width[l][4], pair_eye_width[l][5]);
      // one line per link for the runner's table
      $display("PHASE %s %s %s %s",
               $sformatf("run=%s word=%0d link=%0d arrival_ps=%0d slack=%0d offset=%0d gaps=%0d", run_name,
                         measured_phase, l, link_delay[l], slack_recorded[l], watched_offset[l], watched[l]),
               $sformatf("margin_ps=%0d open_ps=%0d/%0d close_ps=%0d/%0d training_shift_ps=%0d",
                         watched[l] > 0 ? min_margin[l] : -1, margin_open_early[l], margin_open_late[l],
                         margin_close_early[l], margin_close_late[l], shift_ps[l]),
               $sformatf("window_errors=%0d gap_writes=%0d late=%0d error_entries=%0d", window_error_count[l],
                         gap_write_count[l], late_count[l], error_entry_count[l]),
               $sformatf("data_inside=%0d training_outside=%0d retrains=%0d jumps=%0d aligned_after=%0d",
                         data_inside[l], training_outside[l], retrain_count[l], jump_count[l], aligned_after[l]));
    end

    $display("simulated %0.3f ms, %0d crossings, %0.1f orbits", real'($time) / 1.0e9, crossing,
             real'(crossing) / real'(ORBIT));
    groups = '{"word_phase", "training", "training_time", "window", "counters", "delivery", "tracking"};
    foreach (failures[group])
      $display("failures of group %s: %0d", group, failures[group]);
    foreach (groups[g])
      if (g < 6 || drift_orbits > 0)
        $display("RESULT gap_phase.%s.%s %s", run_name, groups[g], failures.exists(groups[g]) ? "FAIL" : "PASS");
    $display("RESULT gap_phase.%s %s", run_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
