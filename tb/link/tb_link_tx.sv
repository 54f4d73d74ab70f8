`timescale 1ps/1ps

module tb_link_tx;
  import tf_pkg::*;

  parameter int RESTARTS      = 16;
  parameter int SEED          = 1;
  parameter int LATENCY       = 5;
  parameter int OBSERVE       = 300;

  localparam int  CROSSING_PS = 25000;
  localparam int  START_PS    = 10000;
  localparam real BIT_PS      = 25000.0 / 14.0;
  localparam int  TARGET      = 6;
  localparam int  FIRST_BIT   = 14 * LATENCY + TARGET + 1;

  string test_case;
  int    errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ps: %s", $time, what);
  endtask

  // The break cases report the placement of every frame as a group of its own.
  int slot_errors = 0;
  bit slot_group = 1'b0;
  bit slots_checked = 1'b0;

  task automatic fail_slot(input string what);
    if (!slot_group) begin
      fail(what);
      return;
    end
    slot_errors++;
    if (slot_errors <= 20)
      $display("SLOT ERROR %0t ps: %s", $time, what);
  endtask

  // crossing clock and oscillator
  logic bx_clk  = 1'b0;
  logic osc_clk = 1'b0;

  initial begin
    #(START_PS);
    forever begin
      bx_clk = 1'b1;
      #(CROSSING_PS / 2);
      bx_clk = 1'b0;
      #(CROSSING_PS / 2);
    end
  end

  initial begin
    #1234;
    forever #4000 osc_clk = !osc_clk;
  end

  // clocks
  logic tx_pll_reset = 1'b1;
  logic core_pll_reset = 1'b1;
  logic tx_pll_lock, core_pll_lock, rx_pll_lock;
  logic tx_eclk_stop, launch_div_reset, div_reset;
  logic rx_edge_clk, rx_word_clk, tx_edge_clk, tx_word_clk, tx_marker_clk, tx_sample_clk;
  logic core_clk, sram_clk, sram_capture_clk, crossing_ref_clk;
  logic hold_release = 1'b0;

  assign div_reset = launch_div_reset || hold_release;

  clock_gen clocks (
    .bx_clk          (bx_clk),
    .rx_pll_reset    (1'b1),
    .tx_pll_reset    (tx_pll_reset),
    .core_pll_reset  (core_pll_reset),
    .rx_pll_lock     (rx_pll_lock),
    .tx_pll_lock     (tx_pll_lock),
    .core_pll_lock   (core_pll_lock),
    .rx_eclk_stop    (1'b1),
    .rx_div_reset    (1'b1),
    .tx_eclk_stop    (tx_eclk_stop),
    .tx_div_reset    (div_reset),
    .rx_edge_clk     (rx_edge_clk),
    .rx_word_clk     (rx_word_clk),
    .tx_edge_clk     (tx_edge_clk),
    .tx_word_clk     (tx_word_clk),
    .tx_marker_clk   (tx_marker_clk),
    .tx_sample_clk   (tx_sample_clk),
    .core_clk        (core_clk),
    .sram_clk        (sram_clk),
    .sram_capture_clk(sram_capture_clk),
    .crossing_ref_clk(crossing_ref_clk)
  );

  // tx resets
  logic control_rst = 1'b1;
  logic align_enable = 1'b0;
  logic word_hold = 1'b1;
  logic marker_hold = 1'b1;
  logic word_rst, marker_rst;

  reset_sync word_reset   (.clk(tx_word_clk),   .hold(word_hold),   .rst(word_rst));
  reset_sync marker_reset (.clk(tx_marker_clk), .hold(marker_hold), .rst(marker_rst));

  // core side
  // The counter follows the time base once loaded and runs from an arbitrary start
  // before. From shift_at it runs shift crossings behind the time base (ahead for a
  // negative shift), as after a bc0 load that moves it. Crossing c is written on the
  // edge that starts local crossing c + 2, unless the case moves it: to the edge 8.3 ns
  // into local crossing c + 5, after its read, or to the edge 16.7 ns into local
  // crossing c + 4, inside its read cycle.
  // phase_skip_at shows phase 1 in place of phase 0 for one crossing, so that crossing
  // publishes nothing. late_change_at keeps the previous number through phase 0 of one
  // crossing, so the counter changes one core cycle late. Neither moves the counter.
  typedef enum int {WRITE_NORMAL, WRITE_AFTER_READ, WRITE_DURING_READ, WRITE_NONE} write_kind_t;

  logic        core_rst = 1'b1;
  logic [11:0] bx_counter = '0;
  logic [1:0]  bx_phase = '0;
  logic        bx_valid = 1'b0;
  logic        in_strobe = 1'b0;
  logic [11:0] in_bx = '0;
  track_t [NUM_TRACKS-1:0] in_tracks = '0;
  longint      load_crossing = 0;
  longint      writes_from = 1 << 30;
  write_kind_t moved [longint];
  longint      shift_at = 1 << 40;
  int          shift = 0;
  longint      phase_skip_at = -1;
  longint      late_change_at = -1;
  int          write_count [longint];

  function automatic track_t track_of(longint crossing, int index);
    logic [31:0] value;
    value = 32'(crossing) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca6b ^ 32'(SEED);
    value = value ^ (value >> 15);
    return track_t'(value | 32'h80000000);
  endfunction

  function automatic write_kind_t kind_of(longint crossing);
    if (crossing < writes_from)
      return WRITE_NONE;
    return moved.exists(crossing) ? moved[crossing] : WRITE_NORMAL;
  endfunction

  always @(posedge core_clk) begin
    longint elapsed;
    longint crossing;
    longint local_crossing;
    longint shown;
    int     phase;
    longint written;
    elapsed        = longint'($realtime) - START_PS + 100;
    crossing       = elapsed / CROSSING_PS;
    phase          = int'((elapsed % CROSSING_PS) / 8334);
    local_crossing = crossing >= shift_at ? crossing - longint'(shift) : crossing;
    shown          = crossing == late_change_at && phase == 0 ? local_crossing - 1 : local_crossing;
    if (crossing >= load_crossing && load_crossing >= 0) begin
      bx_counter <= 12'(shown % ORBIT_LENGTH);
      bx_valid   <= !core_rst;
    end else begin
      bx_counter <= 12'((crossing + 1000) % ORBIT_LENGTH);
      bx_valid   <= 1'b0;
    end
    bx_phase  <= crossing == phase_skip_at && phase == 0 ? 2'd1 : 2'(phase);

    // the strobe set in this cycle is taken on the next edge
    written = -1;
    if (phase == 2 && kind_of(local_crossing - 1) == WRITE_NORMAL)
      written = local_crossing - 1;
    else if (phase == 0 && kind_of(local_crossing - 5) == WRITE_AFTER_READ)
      written = local_crossing - 5;
    else if (phase == 1 && kind_of(local_crossing - 4) == WRITE_DURING_READ)
      written = local_crossing - 4;
    if (written >= 0 && !core_rst)
      write_count[written] = write_count.exists(written) ? write_count[written] + 1 : 1;
    in_strobe <= written >= 0 && !core_rst;
    in_bx     <= 12'(written % ORBIT_LENGTH);
    for (int k = 0; k < NUM_TRACKS; k++)
      in_tracks[k] <= track_of(written, k);
  end

  // unit
  logic       launch_ok;
  logic [7:0] launch_attempts;
  logic       crossing_aligned, late, bx_error, publish_error;
  logic       spy_strobe;
  logic [11:0] spy_bx;
  logic [OUT_FRAME_BITS-1:0] spy_frame;
  logic [OUT_PAIRS-1:0] tx_pairs;

  link_tx transmitter (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .in_strobe       (in_strobe),
    .in_bx           (in_bx),
    .in_tracks       (in_tracks),
    .bx_counter      (bx_counter),
    .bx_phase        (bx_phase),
    .bx_valid        (bx_valid),
    .spy_strobe      (spy_strobe),
    .spy_bx          (spy_bx),
    .spy_frame       (spy_frame),
    .control_clk     (osc_clk),
    .control_rst     (control_rst),
    .align_enable    (align_enable),
    .launch_ok       (launch_ok),
    .launch_attempts (launch_attempts),
    .launch_latency  (12'(LATENCY)),
    .training        (1'b0),
    .tx_edge_clk     (tx_edge_clk),
    .tx_word_clk     (tx_word_clk),
    .tx_marker_clk   (tx_marker_clk),
    .tx_sample_clk   (tx_sample_clk),
    .word_rst        (word_rst),
    .marker_rst      (marker_rst),
    .tx_eclk_stop    (tx_eclk_stop),
    .tx_div_reset    (launch_div_reset),
    .crossing_aligned(crossing_aligned),
    .late            (late),
    .bx_error        (bx_error),
    .publish_error   (publish_error),
    .tx_pairs        (tx_pairs)
  );

  // expected frames by crossing number, from the spy port
  logic [OUT_FRAME_BITS-1:0] expected [ORBIT_LENGTH];
  logic                      expected_set [ORBIT_LENGTH];

  initial for (int n = 0; n < ORBIT_LENGTH; n++) expected_set[n] = 1'b0;

  always @(posedge core_clk)
    if (spy_strobe) begin
      expected[spy_bx]     <= spy_frame;
      expected_set[spy_bx] <= 1'b1;
    end

  // serial monitor, one sample in the middle of every bit period
  // Every data frame must leave with its first bit FIRST_BIT bit periods after the start
  // of its crossing, or a whole number of crossings later where a move of the counter
  // allows it. The outcome at that position is kept for each crossing, and each launch
  // slot records what it carried. Slot s is the one that carries crossing s at the
  // latency.
  typedef enum int {SEEN_NOTHING, SEEN_FRAME, SEEN_EMPTY} outcome_t;
  typedef enum int {SLOT_OTHER, SLOT_FRAME, SLOT_EMPTY, SLOT_TRAINING} slot_kind_t;

  localparam int WINDOW = 64;
  logic [OUT_PAIRS-1:0] history [WINDOW];
  longint     bit_index = 0;
  int         frames_total = 0;
  int         frames_window = 0;
  logic       observing = 1'b0;
  outcome_t   outcome [longint];
  slot_kind_t slot_kind [longint];
  longint     slot_crossing [longint];

  // Crossings above pivot leave step crossings after the latency. With a positive step
  // the pivot itself leaves at both latencies, with a negative one it is never sent.
  longint pivot = 1 << 40;
  int     step = 0;

  function automatic bit shift_allowed(longint crossing, longint shift);
    if (crossing < pivot)
      return shift == 0;
    if (crossing == pivot)
      return step > 0 && (shift == 0 || shift == longint'(step));
    return shift == longint'(step);
  endfunction

  function automatic longint slot_owner(longint slot);
    if (step > 0)
      return slot <= pivot ? slot : slot - longint'(step);
    return slot < pivot ? slot : slot - longint'(step);
  endfunction

  function automatic logic [OUT_FRAME_BITS-1:0] training_frame();
    logic [OUT_FRAME_BITS-1:0] frame;
    for (int w = 0; w < 2; w++)
      for (int j = 0; j < OUT_PAIRS; j++)
        for (int i = 0; i < 7; i++)
          frame[OUT_FRAME_BITS - 1 - (56 * w + 7 * j + i)] = w == 0 ? TRAIN_WORD0[6 - i] : TRAIN_WORD1[6 - i];
    return frame;
  endfunction

  function automatic logic [OUT_FRAME_BITS-1:0] frame_at(longint first);
    logic [OUT_FRAME_BITS-1:0] frame;
    for (int w = 0; w < 2; w++)
      for (int j = 0; j < OUT_PAIRS; j++)
        for (int i = 0; i < 7; i++)
          frame[OUT_FRAME_BITS - 1 - (56 * w + 7 * j + i)] = history[int'((first + 7 * w + i) % WINDOW)][j];
    return frame;
  endfunction

  initial begin : monitor
    realtime next;
    longint  first;
    int      bx;
    logic [OUT_FRAME_BITS-1:0] frame;
    forever begin
      next = START_PS + (real'(bit_index) + 0.5) * BIT_PS;
      #(next - $realtime);
      history[int'(bit_index % WINDOW)] = tx_pairs;
      first = bit_index - 13;
      if (first >= 0) begin
        frame = frame_at(first);
        // a data frame of any crossing within three of the expected one
        for (longint candidate = first / 14 - LATENCY - 3; candidate <= first / 14 - LATENCY + 3; candidate++) begin
          if (candidate < 0)
            continue;
          bx = int'(candidate % ORBIT_LENGTH);
          if (frame[OUT_FRAME_BITS-1 -: 8] == 8'(bx) && expected_set[bx] && expected[bx] == frame
              && frame[OUT_FRAME_BITS-9 -: 96] != '0) begin
            frames_total++;
            if (observing)
              frames_window++;
            if ((first - 14 * candidate - FIRST_BIT) % 14 != 0 ||
                !shift_allowed(candidate, (first - 14 * candidate - FIRST_BIT) / 14))
              fail_slot($sformatf("frame of crossing %0d leaves %0d bit periods after its start, expected %0d",
                                  candidate, first - 14 * candidate, FIRST_BIT));
          end
        end
        // outcome of the crossing whose first bit is due here
        if ((first - FIRST_BIT) % 14 == 0 && first >= FIRST_BIT) begin
          longint crossing;
          crossing = (first - FIRST_BIT) / 14;
          bx = int'(crossing % ORBIT_LENGTH);
          if (frame[OUT_FRAME_BITS-1 -: 8] == 8'(bx) && expected_set[bx] && expected[bx] == frame
              && frame[OUT_FRAME_BITS-9 -: 96] != '0)
            outcome[crossing] = SEEN_FRAME;
          else if (frame[OUT_FRAME_BITS-1 -: 8] == 8'(bx) && frame[OUT_FRAME_BITS-9 -: 96] == '0)
            outcome[crossing] = SEEN_EMPTY;
          else
            outcome[crossing] = SEEN_NOTHING;

          slot_kind[crossing] = frame == training_frame() ? SLOT_TRAINING : SLOT_OTHER;
          for (longint candidate = crossing - 3; candidate <= crossing + 3; candidate++) begin
            if (candidate < 0 || slot_kind[crossing] != SLOT_OTHER)
              continue;
            bx = int'(candidate % ORBIT_LENGTH);
            if (frame[OUT_FRAME_BITS-1 -: 8] != 8'(bx))
              continue;
            slot_crossing[crossing] = candidate;
            if (frame[OUT_FRAME_BITS-9 -: 96] == '0)
              slot_kind[crossing] = SLOT_EMPTY;
            else if (expected_set[bx] && expected[bx] == frame)
              slot_kind[crossing] = SLOT_FRAME;
          end
        end
      end
      bit_index++;
    end
  end

  // divider release, at a forced phase or at a random instant
  int forced_phase = -1;
  int forced_count = 0;
  int seed_state = SEED;
  int attempt_phase [$];

  function automatic int release_position(int phase);
    // the divider starts on the third rising edge clock edge after the release
    int position;
    position = (phase - 6 + 14) % 7;
    if (position % 2 == 1)
      position += 7;
    return position;
  endfunction

  always @(posedge launch_div_reset)
    hold_release = 1'b1;

  always @(negedge launch_div_reset) begin
    if (forced_phase >= 0) begin
      int position;
      position = release_position(forced_phase);
      @(posedge tx_marker_clk);
      #(BIT_PS / 2);
      repeat (position / 2) @(posedge tx_edge_clk);
      #(BIT_PS * 0.3);
      attempt_phase.push_back(forced_phase);
      forced_phase = (forced_phase + 1) % 7;
      forced_count++;
    end else begin
      #($urandom(seed_state) % CROSSING_PS);
      seed_state = seed_state + 1;
      attempt_phase.push_back(-1);
    end
    hold_release = 1'b0;
  end

  // measured phase at each decision of the launch alignment, state 4 is MEASURE
  int         decisions = 0;
  int         random_phases [8];
  logic [2:0] previous_state = '0;

  initial for (int k = 0; k < 8; k++) random_phases[k] = 0;

  always @(posedge osc_clk) begin
    if (previous_state == 3'd4 && transmitter.launch.state != 3'd4 && attempt_phase.size() > 0) begin
      int expected_phase;
      expected_phase = attempt_phase.pop_front();
      decisions++;
      if (expected_phase < 0)
        random_phases[transmitter.launch.measured_valid ? int'(transmitter.launch.measured_phase) : 7]++;
      if (expected_phase >= 0 &&
          (!transmitter.launch.measured_valid || int'(transmitter.launch.measured_phase) != expected_phase))
        fail($sformatf("divider started on phase %0d, measured %0d (valid %0b)", expected_phase,
                       transmitter.launch.measured_phase, transmitter.launch.measured_valid));
    end
    previous_state = transmitter.launch.state;
  end

  function automatic longint crossing_now();
    return (longint'($realtime) - START_PS) / CROSSING_PS;
  endfunction

  function automatic bit in_gap(longint crossing);
    return crossing % ORBIT_LENGTH >= GAP_FIRST;
  endfunction

  // tx clocks and launch alignment from a stopped PLL
  task automatic start_tx(input int index, input bit forced);
    align_enable = 1'b0;
    word_hold    = 1'b1;
    marker_hold  = 1'b1;
    tx_pll_reset = 1'b1;
    #(300000 + ($urandom(seed_state) % 100000));
    seed_state = seed_state + 1;
    tx_pll_reset = 1'b0;
    wait (tx_pll_lock);
    #(200000);
    @(posedge osc_clk);
    word_hold    <= 1'b0;
    marker_hold  <= 1'b0;
    align_enable <= 1'b1;
    forced_phase = forced ? index : -1;
    for (int waited = 0; waited < 500 && !launch_ok; waited++)
      #(1000000);
    forced_phase = -1;
    if (!launch_ok) begin
      fail($sformatf("start %0d, no launch_ok after %0d attempts", index, launch_attempts));
      return;
    end
    $display("start %0d: launch_ok at %0t after %0d attempts, phase %0d", index, $time, launch_attempts,
             transmitter.launch.measured_phase);
    if (forced && launch_attempts != 8'(7 - index))
      fail($sformatf("start %0d took %0d attempts, the forced phases give %0d", index, launch_attempts, 7 - index));
  endtask

  task automatic start_core();
    #(100000);
    core_pll_reset = 1'b0;
    control_rst = 1'b0;
    wait (core_pll_lock);
    #(100000);
    @(posedge core_clk);
    core_rst <= 1'b0;
  endtask

  task automatic check_flags(input string when);
    if (late || bx_error || publish_error)
      fail($sformatf("%s: late %0b, bx_error %0b, publish_error %0b", when, late, bx_error, publish_error));
  endtask

  int aligned_falls = 0;

  always @(negedge crossing_aligned)
    aligned_falls++;

  function automatic bit window_clear(longint first, longint last);
    for (longint c = first; c <= last; c++)
      if (in_gap(c))
        return 1'b0;
    return 1'b1;
  endfunction

  // outcome of every crossing from first to last, the listed ones empty and the rest sent
  task automatic check_outcomes(input longint first, input longint last, input longint empty [$]);
    int sent;
    sent = 0;
    for (longint c = first; c <= last; c++) begin
      outcome_t want;
      if (in_gap(c))
        continue;
      want = SEEN_FRAME;
      foreach (empty[k])
        if (empty[k] == c)
          want = SEEN_EMPTY;
      if (!outcome.exists(c))
        fail($sformatf("crossing %0d: nothing decoded at its launch position", c));
      else if (outcome[c] != want)
        fail($sformatf("crossing %0d: %s, expected %s", c, outcome[c].name(), want.name()));
      else if (want == SEEN_FRAME)
        sent++;
    end
    $display("crossings %0d to %0d: %0d frames sent as expected", first, last, sent);
  endtask

  task automatic run_restarts();
    writes_from = 1;
    start_core();
    for (int index = 0; index < RESTARTS; index++) begin
      longint from;
      longint none [$];
      start_tx(index, index < 7);
      // the first frames after the link comes up may still be training
      #(40 * CROSSING_PS);
      from = crossing_now() - LATENCY;
      frames_window = 0;
      observing = 1'b1;
      #(longint'(OBSERVE) * CROSSING_PS);
      observing = 1'b0;
      check_outcomes(from, crossing_now() - LATENCY - 2, none);
      check_flags($sformatf("start %0d", index));
      if (frames_window < OBSERVE / 2)
        fail($sformatf("start %0d sent %0d frames in %0d crossings", index, frames_window, OBSERVE));
    end
    $display("random releases measured as phase 0 to 6 and invalid: %0d %0d %0d %0d %0d %0d %0d %0d",
             random_phases[0], random_phases[1], random_phases[2], random_phases[3], random_phases[4],
             random_phases[5], random_phases[6], random_phases[7]);
    $display("%0d restarts, %0d frames, %0d decisions checked", RESTARTS, frames_total, decisions);
    if (forced_count == 0)
      fail("no forced divider phase");
  endtask

  // one late write at crossing moved_at, and with the race one more in the next lap
  task automatic run_late(input bit race);
    longint moved_at;
    longint empty [$];
    writes_from = 1;
    start_core();
    start_tx(0, 1'b0);
    #(60 * CROSSING_PS);
    moved_at = crossing_now() + 10;
    if (in_gap(moved_at) || in_gap(moved_at + 40))
      moved_at += 200;
    moved[moved_at] = WRITE_AFTER_READ;
    empty.push_back(moved_at);
    if (race) begin
      moved[moved_at + 16] = WRITE_DURING_READ;
      empty.push_back(moved_at + 16);
    end
    check_flags("before the late write");
    while (crossing_now() <= moved_at + 80)
      #(CROSSING_PS);
    check_outcomes(moved_at - 40, moved_at + 70, empty);
    if (!late)
      fail("no late flag for a read before its write");
    if (bx_error || publish_error)
      fail($sformatf("bx_error %0b, publish_error %0b", bx_error, publish_error));
  endtask

  // every launch slot from first to last carries the frame of its owner, and no training
  task automatic check_slots(input longint first, input longint last);
    int sent;
    sent = 0;
    for (longint s = first; s <= last; s++) begin
      if (!slot_kind.exists(s))
        fail($sformatf("slot %0d: nothing decoded", s));
      else if (slot_kind[s] != SLOT_FRAME)
        fail($sformatf("slot %0d: %s, expected the frame of crossing %0d", s, slot_kind[s].name(), slot_owner(s)));
      else if (slot_crossing[s] != slot_owner(s))
        fail($sformatf("slot %0d: frame of crossing %0d, expected crossing %0d", s, slot_crossing[s], slot_owner(s)));
      else
        sent++;
    end
    $display("slots %0d to %0d: %0d frames as expected", first, last, sent);
  endtask

  // counter moved by one crossing while the writes go on
  // Moved back, the crossing written twice leaves at the latency and one crossing later,
  // and every later one a crossing late. Moved ahead, the crossing never written never
  // leaves, and every later one leaves a crossing early. No training, no flag, and
  // crossing_aligned stays high.
  task automatic run_move(input int moved_by);
    longint move_at;
    longint found [$];
    int     falls;
    string  direction;
    string  kind;
    direction = moved_by > 0 ? "back" : "ahead";
    kind      = moved_by > 0 ? "written twice" : "never written";
    writes_from = 1;
    start_core();
    start_tx(0, 1'b0);
    #(60 * CROSSING_PS);
    move_at = crossing_now() + 10;
    while (!window_clear(move_at - 60, move_at + 100))
      move_at += 100;
    check_flags("before the move");
    falls    = aligned_falls;
    shift    = moved_by;
    shift_at = move_at;
    while (crossing_now() <= move_at + 2)
      #(CROSSING_PS);

    // crossing written twice, or never
    for (longint c = move_at - 20; c <= move_at + 1; c++)
      if (moved_by > 0 ? write_count.exists(c) && write_count[c] == 2 : !write_count.exists(c))
        found.push_back(c);
    foreach (write_count[c])
      if (write_count[c] > (moved_by > 0 && found.size() == 1 && c == found[0] ? 2 : 1))
        fail($sformatf("crossing %0d written %0d times", c, write_count[c]));
    if (found.size() != 1) begin
      fail($sformatf("%0d crossings %s around the move at %0d", found.size(), kind, move_at));
    end else begin
      pivot = found[0];
      step  = moved_by;
      $display("counter moved %s at crossing %0d, crossing %0d %s", direction, move_at, pivot, kind);
    end

    while (crossing_now() <= move_at + 90)
      #(CROSSING_PS);
    check_slots(move_at - 50, move_at + 80);
    foreach (slot_crossing[s])
      if (moved_by < 0 && slot_crossing[s] == pivot && slot_kind[s] != SLOT_OTHER)
        fail($sformatf("slot %0d: %s of crossing %0d, which was never written", s, slot_kind[s].name(), pivot));
    check_flags("after the move");
    if (aligned_falls != falls || !crossing_aligned)
      fail($sformatf("crossing_aligned fell %0d times, now %0b", aligned_falls - falls, crossing_aligned));
  endtask

  // break of the published number without a move of the counter
  // The outcome group requires crossing_aligned to fall, at least four training slots and
  // publish_error, with own frames launched before the break and after the training. The
  // slots group requires own frames or training in every slot, because a number that
  // breaks the sequence must not be passed on.
  task automatic run_publish_break(input bit late_change);
    longint break_at;
    longint training [$];
    int     falls;
    writes_from = 1;
    start_core();
    start_tx(0, 1'b0);
    #(60 * CROSSING_PS);
    break_at = crossing_now() + 10;
    while (!window_clear(break_at - 60, break_at + 100))
      break_at += 100;
    check_flags("before the break");
    falls = aligned_falls;
    if (errors == 0)
      slot_group = 1'b1;
    if (late_change)
      late_change_at = break_at;
    else
      phase_skip_at = break_at;
    while (crossing_now() <= break_at + 90)
      #(CROSSING_PS);

    for (longint s = break_at - 50; s <= break_at + 80; s++)
      if (!slot_kind.exists(s))
        fail($sformatf("slot %0d: nothing decoded", s));
      else if (slot_kind[s] == SLOT_TRAINING)
        training.push_back(s);
      else if (slot_kind[s] != SLOT_FRAME || slot_crossing[s] != s)
        fail_slot($sformatf("slot %0d: %s of crossing %0d, expected its own frame or training", s,
                            slot_kind[s].name(), slot_crossing.exists(s) ? slot_crossing[s] : -1));
    slots_checked = slot_group;

    // own frames before the break and after the training
    for (longint s = break_at - 50; s <= break_at + 80; s++) begin
      if (s >= break_at - LATENCY && (training.size() == 0 || s <= training[$]))
        continue;
      if (slot_kind.exists(s) && (slot_kind[s] != SLOT_FRAME || slot_crossing[s] != s))
        fail($sformatf("slot %0d: %s of crossing %0d, expected its own frame", s, slot_kind[s].name(),
                       slot_crossing.exists(s) ? slot_crossing[s] : -1));
    end
    if (training.size() < 4)
      fail($sformatf("%0d training slots after the break at crossing %0d, expected at least 4", training.size(),
                     break_at));
    else if (training[$] - training[0] + 1 != training.size())
      fail($sformatf("training slots %0d to %0d not consecutive", training[0], training[$]));
    else
      $display("break at crossing %0d: training in slots %0d to %0d", break_at, training[0], training[$]);
    if (aligned_falls == falls)
      fail("crossing_aligned did not fall");
    if (!publish_error)
      fail("no publish_error for a break of the published number");
    if (late || bx_error)
      fail($sformatf("late %0b, bx_error %0b", late, bx_error));
  endtask

  // tx first, counter loaded 150 crossings after the link is up, writes from the load
  task automatic run_bringup();
    longint none [$];
    load_crossing = -1;
    start_core();
    start_tx(0, 1'b0);
    #(150 * CROSSING_PS);
    load_crossing = crossing_now() + 2;
    if (in_gap(load_crossing) || in_gap(load_crossing + 120))
      load_crossing += 300;
    writes_from = load_crossing + 1;
    while (crossing_now() <= load_crossing + 100)
      #(CROSSING_PS);
    check_outcomes(load_crossing + 30, load_crossing + 90, none);
    check_flags("after the counter load");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "restarts";
    case (test_case)
      "restarts":            run_restarts();
      "late_read":           run_late(1'b0);
      "race":                run_late(1'b1);
      "bringup":             run_bringup();
      "counter_behind":      run_move(1);
      "counter_ahead":       run_move(-1);
      "publish_missed":      run_publish_break(1'b0);
      "counter_late_change": run_publish_break(1'b1);
      default:               fail($sformatf("unknown case %s", test_case));
    endcase
    $display("%0d errors", errors);
    if (test_case == "publish_missed" || test_case == "counter_late_change") begin
      $display("%0d slot errors", slot_errors);
      $display("RESULT link_tx.%s.outcome %s", test_case, errors == 0 ? "PASS" : "FAIL");
      $display("RESULT link_tx.%s.slots %s", test_case, slots_checked && slot_errors == 0 ? "PASS" : "FAIL");
    end else begin
      $display("RESULT link_tx.%s %s", test_case, errors == 0 ? "PASS" : "FAIL");
    end
    $finish;
  end

endmodule
