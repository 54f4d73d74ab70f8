`timescale 1ps/1ps

module tb_pt_lookup;

  import tf_pkg::*;

  parameter int STROBE_PHASE = -1;

  localparam int  WORDS = 1 << 22;
  localparam real CORE_PS = 25000.0 / 3.0;
  localparam real SRAM_PS = 6250.0;
  localparam real CROSSING_PS = 25000.0;

  // figures of the Pt lookup unit document
  localparam int DOCUMENT_LATENCY = STROBE_PHASE == 0 ? 9 : STROBE_PHASE == 2 ? 10 : 11;
  localparam int TRIM_CYCLES = 516;
  localparam int MAINT_READ_CYCLES = 5;

  // run settings
  string  run_name;
  string  bad;
  string  table_path;
  int     crossings;
  int     wanted_phase;
  int     trim_taps;
  int     limit_bit;
  longint seed;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "steady";
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    if (!$value$plusargs("crossings=%d", crossings))
      crossings = 3000;
    if (!$value$plusargs("phase=%d", wanted_phase))
      wanted_phase = STROBE_PHASE < 0 ? 0 : STROBE_PHASE;
    if (!$value$plusargs("trim=%d", trim_taps))
      trim_taps = 0;
    if (!$value$plusargs("limit_bit=%d", limit_bit))
      limit_bit = -1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  class Random;
    longint unsigned state;

    function new(longint unsigned start);
      state = start * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      return int'(next() % 64'(n));
    endfunction
  endclass

  // results by group
  int    checks [string];
  int    errors [string];
  string groups [$];

  task automatic judge(input string group, input bit ok, input string message);
    if (!checks.exists(group)) begin
      checks[group] = 0;
      errors[group] = 0;
    end
    checks[group]++;
    if (!ok) begin
      errors[group]++;
      if (errors[group] <= 8)
        $display("ERROR %0t %s: %s", $time, group, message);
    end
  endtask

  // clocks of the top level
  logic bx_clk = 1'b0;

  initial begin
    #10000;
    forever #12500 bx_clk = ~bx_clk;
  end

  logic core_pll_reset = 1'b1;
  logic core_pll_lock;
  logic core_clk;
  logic sram_clk;
  logic sram_capture_clk;
  logic crossing_ref_clk;

  /* verilator lint_off UNUSEDSIGNAL */
  logic rx_pll_lock, tx_pll_lock;
  logic rx_edge_clk, rx_word_clk, tx_edge_clk, tx_word_clk, tx_marker_clk, tx_sample_clk;
  /* verilator lint_on UNUSEDSIGNAL */

  // link PLLs held in reset to save events
  clock_gen clocks (
    .bx_clk          (bx_clk),
    .rx_pll_reset    (1'b1),
    .tx_pll_reset    (1'b1),
    .core_pll_reset  (core_pll_reset),
    .rx_pll_lock     (rx_pll_lock),
    .tx_pll_lock     (tx_pll_lock),
    .core_pll_lock   (core_pll_lock),
    .rx_eclk_stop    (1'b1),
    .rx_div_reset    (1'b1),
    .tx_eclk_stop    (1'b1),
    .tx_div_reset    (1'b1),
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

  // unit under test
  logic                        core_rst = 1'b1;
  logic                        sram_rst = 1'b1;
  logic                        in_strobe = 1'b0;
  logic [11:0]                 in_bx = '0;
  logic [NUM_TRACKS-1:0]       in_valid = '0;
  logic [NUM_TRACKS-1:0][21:0] in_address = '0;

  logic                        out_strobe;
  logic [11:0]                 out_bx;
  pt_word_t [NUM_TRACKS-1:0]   out_words;
  logic [NUM_TRACKS-1:0]       out_missing;

  logic core_locked, core_phase_error, sequence_error, strobe_phase_error, sram_locked, sram_phase_error;
  logic check_error;
  logic [31:0] check_error_count;

  logic             maint_enable = 1'b0;
  logic [1:0]       maint_valid = '0;
  logic [1:0]       maint_write = '0;
  logic [1:0][21:0] maint_addr = '0;
  logic [1:0][17:0] maint_wdata = '0;
  logic [1:0]       maint_read_valid;
  logic [1:0][17:0] maint_read_data;

  logic [1:0][17:0][6:0] trim;
  logic [1:0]            trim_apply = '0;
  logic [1:0]            trim_done;
  logic [1:0]            trim_limit;

  logic [21:0] sram_a_addr, sram_b_addr;
  wire  [17:0] sram_a_dq, sram_b_dq;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_n, sram_a_oe_n, sram_a_zz;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_n, sram_b_oe_n, sram_b_zz;

  initial begin
    #1;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 18; i++)
        trim[p][i] = p == 1 && i == limit_bit ? 7'd127 : 7'(trim_taps);
  end

  pt_lookup #(
    .STROBE_PHASE(STROBE_PHASE)
  ) dut (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .crossing_ref_clk  (crossing_ref_clk),
    .sram_clk          (sram_clk),
    .sram_capture_clk  (sram_capture_clk),
    .sram_rst          (sram_rst),
    .in_strobe         (in_strobe),
    .in_bx             (in_bx),
    .in_valid          (in_valid),
    .in_address        (in_address),
    .out_strobe        (out_strobe),
    .out_bx            (out_bx),
    .out_words         (out_words),
    .out_missing       (out_missing),
    .core_locked       (core_locked),
    .core_phase_error  (core_phase_error),
    .sequence_error    (sequence_error),
    .strobe_phase_error(strobe_phase_error),
    .sram_locked       (sram_locked),
    .sram_phase_error  (sram_phase_error),
    .check_error       (check_error),
    .check_error_count (check_error_count),
    .maint_enable      (maint_enable),
    .maint_valid       (maint_valid),
    .maint_write       (maint_write),
    .maint_addr        (maint_addr),
    .maint_wdata       (maint_wdata),
    .maint_read_valid  (maint_read_valid),
    .maint_read_data   (maint_read_data),
    .trim              (trim),
    .trim_apply        (trim_apply),
    .trim_search       (1'b0),
    .search_tap        (7'd0),
    .trim_done         (trim_done),
    .trim_limit        (trim_limit),
    .sram_a_clk        (sram_a_clk),
    .sram_a_addr       (sram_a_addr),
    .sram_a_dq         (sram_a_dq),
    .sram_a_ce_n       (sram_a_ce_n),
    .sram_a_we_n       (sram_a_we_n),
    .sram_a_adv_n      (sram_a_adv_n),
    .sram_a_oe_n       (sram_a_oe_n),
    .sram_a_zz         (sram_a_zz),
    .sram_b_clk        (sram_b_clk),
    .sram_b_addr       (sram_b_addr),
    .sram_b_dq         (sram_b_dq),
    .sram_b_ce_n       (sram_b_ce_n),
    .sram_b_we_n       (sram_b_we_n),
    .sram_b_adv_n      (sram_b_adv_n),
    .sram_b_oe_n       (sram_b_oe_n),
    .sram_b_zz         (sram_b_zz)
  );

  sram_model sram_a (
    .clk(sram_a_clk), .a(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_n), .oe_n(sram_a_oe_n), .zz(sram_a_zz)
  );

  sram_model sram_b (
    .clk(sram_b_clk), .a(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_n), .oe_n(sram_b_oe_n), .zz(sram_b_zz)
  );

  // expected words
  logic [17:0] reference [WORDS];
  logic [17:0] written_a [int];
  logic [17:0] written_b [int];

  function automatic logic [17:0] expected_word(input int track, input logic [11:0] bx, input logic [21:0] address);
    bit on_b;
    on_b = track == 1 || (track == 2 && bx[0]);
    if (on_b && written_b.exists(int'(address)))
      return written_b[int'(address)];
    if (!on_b && written_a.exists(int'(address)))
      return written_a[int'(address)];
    return reference[address];
  endfunction

  function automatic bit rewritten(input int track, input logic [11:0] bx, input logic [21:0] address);
    bit on_b;
    on_b = track == 1 || (track == 2 && bx[0]);
    return on_b ? written_b.exists(int'(address)) : written_a.exists(int'(address));
  endfunction

  // lookup window
  bit  ignore_trims = 1'b0;
  wire lookups_allowed = core_locked && sram_locked && (ignore_trims || &trim_done) && !maint_enable && !sram_rst;

  initial begin
    #1;
    ignore_trims = bad == "missing";
  end

  realtime allowed_change [$];
  bit      allowed_value [$];

  initial begin
    allowed_change.push_back(0.0);
    allowed_value.push_back(1'b0);
    forever begin
      @(lookups_allowed);
      allowed_change.push_back($realtime);
      allowed_value.push_back(lookups_allowed);
    end
  end

  function automatic bit allowed_at(input realtime t);
    bit value;
    value = allowed_value[0];
    foreach (allowed_change[i])
      if (allowed_change[i] <= t)
        value = allowed_value[i];
    return value;
  endfunction

  function automatic bit allowed_throughout(input realtime t0, input realtime t1, input bit value);
    if (allowed_at(t0) != value)
      return 1'b0;
    foreach (allowed_change[i])
      if (allowed_change[i] > t0 && allowed_change[i] <= t1)
        return 1'b0;
    return 1'b1;
  endfunction

  // group of each event window
  string   window_group [$];
  realtime window_from [$];
  realtime window_to [$];

  function automatic string group_at(input realtime t);
    foreach (window_group[i])
      if (t >= window_from[i] && t <= window_to[i])
        return window_group[i];
    return "missing";
  endfunction

  function automatic int open_window(input string group, input realtime from);
    window_group.push_back(group);
    window_from.push_back(from);
    window_to.push_back(1.0e15);
    return window_group.size() - 1;
  endfunction

  // Pt table
  initial begin
    if (!$value$plusargs("pttable=%s", table_path)) begin
      $display("FAIL tb_pt_lookup: +pttable=FILE is required");
      $finish;
    end
    sram_a.load_file(table_path);
    sram_b.load_file(table_path);
    $readmemh(table_path, reference);
  end

  // core phase of this cycle
  realtime reference_rise = -1.0;
  int      reference_edges = 0;

  always @(posedge crossing_ref_clk) begin
    reference_rise = $realtime;
    reference_edges++;
  end

  function automatic int phase_now();
    return int'(($realtime - reference_rise) / CORE_PS) % 3;
  endfunction

  // lookups in flight
  typedef struct {
    longint      cycle;
    realtime     start;
    int          number;
    int          epoch;
    bit          after_reset;
    bit          unchecked;
    logic [11:0] bx;
    logic [2:0]  valid;
    logic [2:0][21:0] address;
  } lookup_t;

  lookup_t in_flight [$];

  longint core_cycle = 0;
  int     core_epoch = 0;
  int     strobed = 0;
  int     compared = 0;
  int     idle_crossings = 0;
  int     words_found = 0;
  int     words_missing = 0;
  int     first_after_reset = 0;
  int     trim_loads = 0;
  bit     traffic_done = 1'b0;
  bit     core_checking = 1'b0;
  int     bad_word_crossing = -1;
  int     rewritten_reads = 0;

  // lookups of maintenance writes
  logic [1:0][21:0] lookup_written [$];
  int               written_from = 0;

  // core stimulus
  Random core_random;
  int    strobe_phase;
  int    slot = 0;
  int    bx_base;
  int    hold = 0;
  int    reset_left = 0;
  int    reset_delay = 0;
  bit    reset_request = 1'b0;
  bit    strobe_after_reset = 1'b0;
  int    skip = 0;
  int    next_reset;
  int    off_phase_crossing = -1;
  bit    off_phase_pending = 1'b0;
  int    unchecked_left = 0;

  // decisions of this cycle
  // They are module variables because Verilator 5.046 folded a task argument taken from a
  // local variable of the always block to zero.
  int    phase;
  bit    strobe;
  bit    reset;
  bit    opening;
  bit    unchecked;

  task automatic drive_cycle();
    lookup_t          entry;
    logic [1:0][21:0] pair;
    core_rst <= reset;
    in_strobe <= strobe;
    if (strobe) begin
      entry.cycle = core_cycle;
      entry.start = $realtime;
      entry.number = strobed;
      entry.epoch = core_epoch;
      entry.after_reset = opening;
      entry.unchecked = unchecked;
      entry.bx = 12'((bx_base + slot) % ORBIT_LENGTH);
      for (int t = 0; t < NUM_TRACKS; t++) begin
        entry.valid[t] = core_random.below(8) != 0;
        entry.address[t] = 22'(core_random.next());
      end
      if (core_random.below(8) == 0)
        entry.valid = '0;
      if (lookup_written.size() > 0 && strobed >= written_from) begin
        pair = lookup_written.pop_front();
        entry.valid = 3'b111;
        entry.address = {entry.bx[0] ? pair[1] : pair[0], pair[1], pair[0]};
      end
      in_bx <= entry.bx;
      in_valid <= entry.valid;
      in_address <= entry.address;
      in_flight.push_back(entry);
      strobed++;
      hold = 2;

      // bad word in SRAM B
      if (bad == "word" && bad_word_crossing < 0 && strobed > 300 && entry.valid[1]) begin
        bad_word_crossing = entry.number;
        sram_b.poke(entry.address[1], ~reference[entry.address[1]]);
      end

      // a word with a wrong check nibble in both SRAMs and in the reference
      if (bad == "check" && bad_word_crossing < 0 && strobed > 300 && entry.valid[0]) begin
        bad_word_crossing = entry.number;
        reference[entry.address[0]] = reference[entry.address[0]] ^ 18'h04000;
        sram_a.poke(entry.address[0], reference[entry.address[0]]);
        sram_b.poke(entry.address[0], reference[entry.address[0]]);
      end
    end else if (hold > 0 && !reset) begin
      hold--;
    end else begin
      hold = 0;
      in_bx <= 12'(core_random.next());
      in_valid <= 3'(core_random.next());
      in_address <= {22'(core_random.next()), 22'(core_random.next()), 22'(core_random.next())};
    end
  endtask

  // reset length, ending before the strobe phase when it is fixed
  function automatic int reset_cycles(input int start_phase);
    int length;
    length = 1 + core_random.below(6);
    if (STROBE_PHASE >= 0)
      while ((start_phase + length) % 3 != STROBE_PHASE)
        length++;
    return length;
  endfunction

  always @(posedge core_clk) begin : core_stimulus
    core_cycle++;
    phase = phase_now();
    if (phase == 0)
      slot++;
    strobe = 1'b0;
    reset = 1'b0;
    opening = 1'b0;
    unchecked = 1'b0;

    if (!core_checking) begin
      reset = 1'b1;
    end else if (reset_left > 0) begin
      reset = 1'b1;
      reset_left--;
      strobe_after_reset = reset_left == 0;
    end else if (reset_delay == 1) begin
      reset = 1'b1;
      reset_delay = 0;
      reset_left = reset_cycles(phase) - 1;
      strobe_after_reset = reset_left == 0;
    end else if (reset_delay > 1) begin
      reset_delay--;
    end else if (strobe_after_reset) begin
      // strobe in the first cycle after a reset
      strobe_after_reset = 1'b0;
      strobe = !traffic_done;
      opening = !traffic_done;
      if (STROBE_PHASE < 0)
        strobe_phase = phase;
      next_reset = strobed + 40 + core_random.below(120);
    end else if (!traffic_done && off_phase_pending && phase == (strobe_phase + 1) % 3) begin
      strobe = 1'b1;
      unchecked = 1'b1;
      off_phase_pending = 1'b0;
      unchecked_left = 1;
      skip = 1;
    end else if (!traffic_done && phase == strobe_phase) begin
      if (reset_request || (run_name == "core_reset" && strobed == next_reset)) begin
        // reset now, or one or two cycles into this crossing
        reset_delay = reset_request ? 0 : core_random.below(3);
        reset_request = 1'b0;
        strobe = reset_delay > 0;
        if (reset_delay == 0) begin
          reset = 1'b1;
          reset_left = reset_cycles(phase) - 1;
          strobe_after_reset = reset_left == 0;
        end
      end else if (skip > 0) begin
        skip--;
      end else if (strobed == off_phase_crossing) begin
        // off-phase strobe between two empty slots
        off_phase_pending = 1'b1;
        off_phase_crossing = -1;
      end else begin
        strobe = 1'b1;
        unchecked = unchecked_left > 0;
        if (unchecked_left > 0)
          unchecked_left--;
        if (run_name == "gaps" && core_random.below(5) == 0)
          skip = 1 + core_random.below(6);
      end
    end
    drive_cycle();
    if (strobed >= crossings)
      traffic_done = 1'b1;
  end

  // output checks, mid-cycle
  bit          previous_rst = 1'b1;
  int          out_hold = 0;
  logic [11:0] held_bx;
  logic [53:0] held_words;
  logic [2:0]  held_missing;
  int          expected_latency;

  initial expected_latency = DOCUMENT_LATENCY + (bad == "latency" ? 1 : 0);

  always @(negedge core_clk) begin : core_check
    lookup_t entry;
    if (core_checking) begin
      if (core_rst) begin
        judge("core_reset", !out_strobe, $sformatf("output strobe while core_rst is high, cycle %0d", core_cycle));
        judge("core_reset", core_locked, $sformatf("core_locked low in core reset, cycle %0d", core_cycle));
        if (!previous_rst) begin
          core_epoch++;
          if (bad != "core_reset")
            in_flight.delete();
        end
        out_hold = 0;
      end else if (previous_rst && out_strobe) begin
        judge("core_reset", 1'b0, $sformatf("output strobe in the first cycle after core_rst, cycle %0d", core_cycle));
      end else begin
        if (out_hold > 0) begin
          judge("latency", !out_strobe && out_bx == held_bx && out_words == held_words && out_missing == held_missing,
                $sformatf("output changed %0d cycles after its strobe", 3 - out_hold));
          out_hold--;
        end
        if (out_strobe) begin
          out_hold = 2;
          held_bx = out_bx;
          held_words = out_words;
          held_missing = out_missing;
          if (in_flight.size() == 0) begin
            judge("latency", 1'b0, $sformatf("output strobe with no lookup in flight, bx %0d", out_bx));
          end else begin
            entry = in_flight.pop_front();
            check_lookup(entry);
          end
        end
      end
    end
    previous_rst = core_rst;
  end

  task automatic check_lookup(input lookup_t entry);
    bit    required;
    bit    forbidden;
    string group;
    string where;
    logic [17:0] expected;
    where = $sformatf("crossing %0d bx %0d strobed in cycle %0d", entry.number, entry.bx, entry.cycle);
    if (entry.epoch != core_epoch) begin
      judge("core_reset", 1'b0, {where, ", before a core reset, came out after it"});
      return;
    end
    if (entry.unchecked)
      return;
    first_after_reset += int'(entry.after_reset);
    judge("latency", core_cycle - entry.cycle == longint'(expected_latency),
          $sformatf("%s: output %0d cycles after the strobe, expected %0d", where, core_cycle - entry.cycle,
                    expected_latency));
    judge("latency", out_bx == entry.bx, $sformatf("%s: out_bx %0d", where, out_bx));
    compared++;
    if (entry.valid == 0)
      idle_crossings++;

    required = allowed_throughout(entry.start - CROSSING_PS, $realtime, 1'b1);
    forbidden = allowed_throughout(entry.start - CROSSING_PS, entry.start + 2 * CROSSING_PS, 1'b0);
    group = group_at(entry.start);

    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (!entry.valid[t] && bad != "idle") begin
        judge("idle", out_words[t] == '0 && !out_missing[t],
              $sformatf("%s track %0d not valid: word %05h missing %0d", where, t, out_words[t], out_missing[t]));
        continue;
      end
      expected = expected_word(t, entry.bx, entry.address[t]);
      if (!entry.valid[t]) begin
        judge("idle", out_words[t] == expected && !out_missing[t],
              $sformatf("%s track %0d: word %05h, expected %05h", where, t, out_words[t], expected));
        continue;
      end
      words_missing += int'(out_missing[t]);
      words_found += int'(!out_missing[t]);
      if (out_missing[t]) begin
        judge(group, !required, $sformatf("%s track %0d missing while lookups ran", where, t));
        judge(group, out_words[t] == '0, $sformatf("%s track %0d missing with word %05h", where, t, out_words[t]));
        if (entry.after_reset && required)
          judge("core_reset", 1'b0, $sformatf("%s: first strobe after a core reset not looked up", where));
      end else begin
        rewritten_reads += int'(rewritten(t, entry.bx, entry.address[t]));
        judge(rewritten(t, entry.bx, entry.address[t]) ? "maint" : "words", out_words[t] == expected,
              $sformatf("%s track %0d address %06h: word %05h, expected %05h", where, t, entry.address[t],
                        out_words[t], expected));
        judge(group, !forbidden, $sformatf("%s track %0d looked up while lookups were off", where, t));
        if (entry.after_reset)
          judge("core_reset", out_words[t] == expected, $sformatf("%s: first strobe after a core reset", where));
      end
    end
  endtask

  // sticky errors
  always @(negedge core_clk) begin
    if (core_checking && !core_rst && run_name != "strobe_phase")
      judge("errors", !core_phase_error && !sequence_error && !strobe_phase_error && !sram_phase_error,
            $sformatf("errors core phase %0d sequence %0d strobe phase %0d sram phase %0d", core_phase_error,
                      sequence_error, strobe_phase_error, sram_phase_error));
  end

  // locks never fall
  realtime core_locked_at = -1.0;
  realtime sram_locked_at = -1.0;

  initial forever begin
    @(core_locked);
    if (core_locked && core_locked_at < 0)
      core_locked_at = $realtime;
    else
      judge("lock", core_locked, $sformatf("core_locked fell at %0t", $time));
  end

  initial forever begin
    @(sram_locked);
    if (sram_locked && sram_locked_at < 0)
      sram_locked_at = $realtime;
    else
      judge("lock", sram_locked, $sformatf("sram_locked fell at %0t", $time));
  end

  // trim loading
  realtime trim_rise [2];

  initial trim_rise = '{-1.0, -1.0};

  for (genvar p = 0; p < 2; p++) begin : trim_watch
    initial forever begin
      @(trim_done[p]);
      if (trim_done[p])
        trim_rise[p] = $realtime;
    end
  end

  task automatic check_trim_load(input string group, input realtime start, input int window);
    int cycles;
    cycles = TRIM_CYCLES + (bad == "lock" ? 1 : 0);
    trim_loads++;
    #(start + cycles * SRAM_PS - SRAM_PS / 2 - $realtime);
    judge(group, trim_done == 2'b00 && trim_rise[0] < start && trim_rise[1] < start,
          $sformatf("trim_done %b before %0d sram cycles from %0.1f ns, risen at %0.1f and %0.1f ns", trim_done, cycles,
                    start / 1000.0, trim_rise[0] / 1000.0, trim_rise[1] / 1000.0));
    #(SRAM_PS);
    judge(group, trim_done == 2'b11, $sformatf("trim_done %b %0d sram cycles after %0.1f ns", trim_done, cycles,
                                                start / 1000.0));
    if (window >= 0)
      window_to[window] = $realtime + 2 * CROSSING_PS;
  endtask

  // SRAM pins in sram reset
  int sram_resets = 0;
  int sram_reset_edges = 0;

  always @(posedge sram_clk)
    sram_reset_edges = sram_rst ? sram_reset_edges + 1 : 0;

  always @(posedge sram_capture_clk) begin
    if (sram_rst && sram_reset_edges >= 2)
      judge(sram_resets == 0 ? "lock" : "sram_reset",
            sram_a_clk == 1'b0 && sram_b_clk == 1'b0 && sram_a_ce_n && sram_b_ce_n,
            $sformatf("in sram reset: clocks %b%b, CE# %b%b", sram_a_clk, sram_b_clk, sram_a_ce_n, sram_b_ce_n));
  end

  task automatic sram_reset(input int cycles, input int offset_ps);
    int      window;
    int      reads [2];
    #(offset_ps);
    window = open_window("sram_reset", $realtime - CROSSING_PS);
    sram_rst = 1'b1;
    sram_resets++;
    if (bad == "sram_reset")
      force dut.sram_rst = 1'b0;
    #100;
    judge("sram_reset", trim_done == 2'b00, $sformatf("trim_done %b in sram reset", trim_done));
    @(posedge sram_clk);
    @(posedge sram_clk);
    reads = '{sram_a.reads, sram_b.reads};
    repeat (cycles) @(posedge sram_clk);
    judge("sram_reset", sram_a.reads == reads[0] && sram_b.reads == reads[1],
          $sformatf("SRAM reads during the sram reset: %0d and %0d", sram_a.reads - reads[0],
                    sram_b.reads - reads[1]));
    judge("sram_reset", sram_locked, "sram_locked lost in sram reset");
    #1;
    sram_rst = 1'b0;
    if (bad == "sram_reset")
      release dut.sram_rst;
    check_trim_load("sram_reset", $realtime - 1, window);
  endtask

  // trim_apply pulse
  task automatic apply_trims();
    int      window;
    realtime start;
    window = open_window("sram_reset", $realtime - CROSSING_PS);
    @(posedge sram_clk);
    #1;
    trim_apply = 2'b11;
    @(posedge sram_clk);
    start = $realtime;
    #1;
    trim_apply = 2'b00;
    #(SRAM_PS / 2);
    judge("sram_reset", trim_done == 2'b00, $sformatf("trim_done %b after trim_apply", trim_done));
    check_trim_load("sram_reset", start, window);
  endtask

  // maintenance port
  typedef struct {
    realtime     due;
    logic [17:0] data;
    logic [21:0] address;
  } maint_read_t;

  maint_read_t maint_reads [2][$];
  int          maint_read_count = 0;
  Random       maint_random;
  int          maint_windows = 0;

  function automatic logic [17:0] stored_word(input int port, input logic [21:0] address);
    if (port == 0)
      return written_a.exists(int'(address)) ? written_a[int'(address)] : reference[address];
    return written_b.exists(int'(address)) ? written_b[int'(address)] : reference[address];
  endfunction

  // Processes of initial blocks drive 1 ps after the clock edge, because Verilator runs their
  // nonblocking assignments as blocking ones, which the unit would take at the same edge.
  task automatic maint_command(input logic [1:0] valid, input logic [1:0] write, input logic [1:0][21:0] address,
                               input logic [1:0][17:0] data);
    maint_read_t entry;
    @(posedge sram_clk);
    #1;
    maint_valid = valid;
    maint_write = write;
    maint_addr = address;
    maint_wdata = data;
    for (int p = 0; p < 2; p++) begin
      if (valid[p] && write[p]) begin
        if (p == 0)
          written_a[int'(address[p])] = data[p];
        else
          written_b[int'(address[p])] = data[p];
      end else if (valid[p]) begin
        entry.due = $realtime - 1 + (MAINT_READ_CYCLES + (bad == "maint" ? 1 : 0)) * SRAM_PS;
        entry.address = address[p];
        entry.data = stored_word(p, address[p]);
        maint_reads[p].push_back(entry);
      end
    end
  endtask

  // maintenance read data
  always @(negedge sram_clk) begin : maint_check
    maint_read_t entry;
    for (int p = 0; p < 2; p++) begin
      if (maint_read_valid[p]) begin
        if (maint_reads[p].size() == 0) begin
          judge("maint", 1'b0, $sformatf("maint_read_valid[%0d] without a read", p));
        end else begin
          entry = maint_reads[p].pop_front();
          maint_read_count++;
          judge("maint", $realtime > entry.due && $realtime - entry.due < SRAM_PS,
                $sformatf("port %0d read of %06h came %0.0f ps after its due cycle", p, entry.address,
                          $realtime - entry.due - SRAM_PS / 2));
          judge("maint", maint_read_data[p] == entry.data,
                $sformatf("port %0d read of %06h gave %05h, written %05h", p, entry.address, maint_read_data[p],
                          entry.data));
        end
      end else if (maint_reads[p].size() > 0 && $realtime - maint_reads[p][0].due > SRAM_PS) begin
        judge("maint", 1'b0, $sformatf("port %0d read of %06h never came", p, maint_reads[p][0].address));
        void'(maint_reads[p].pop_front());
      end
    end
  end

  task automatic maintenance(input int words);
    int               window;
    logic [1:0][21:0] address [$];
    logic [1:0][21:0] pair;
    logic [1:0][17:0] value;
    window = open_window("maint", $realtime - CROSSING_PS);
    @(posedge sram_clk);
    #1;
    maint_enable = 1'b1;
    repeat (8) @(posedge sram_clk);

    // broadcast writes, two cycles apart
    for (int w = 0; w < words; w++) begin
      pair = {22'(maint_random.next()), 22'(maint_random.next())};
      if (w % 4 == 0)
        pair[1] = pair[0];
      value = {18'(maint_random.next()), 18'(maint_random.next())};
      address.push_back(pair);
      maint_command(2'b11, 2'b11, pair, value);
      maint_command(2'b00, 2'b00, pair, value);
    end

    // read back, then write after read
    maint_command(2'b00, 2'b00, '0, '0);
    foreach (address[i])
      maint_command(2'b11, 2'b00, address[i], '0);
    maint_command(2'b00, 2'b00, '0, '0);
    pair = address[0];
    value = {18'(maint_random.next()), 18'(maint_random.next())};
    maint_command(2'b11, 2'b11, pair, value);
    maint_command(2'b00, 2'b00, '0, '0);
    maint_command(2'b00, 2'b00, '0, '0);
    maint_command(2'b11, 2'b00, pair, '0);
    maint_command(2'b00, 2'b00, '0, '0);
    repeat (12) @(posedge sram_clk);

    foreach (address[i])
      for (int p = 0; p < 2; p++) begin
        logic [17:0] held;
        held = p == 0 ? sram_a.peek(address[i][p]) : sram_b.peek(address[i][p]);
        judge("maint", held == stored_word(p, address[i][p]),
              $sformatf("SRAM %s word %06h holds %05h, written %05h", p == 0 ? "A" : "B", address[i][p], held,
                        stored_word(p, address[i][p])));
      end

    @(posedge sram_clk);
    #1;
    maint_enable = 1'b0;
    window_to[window] = $realtime + 2 * CROSSING_PS;
    written_from = strobed + 3;
    lookup_written = address;
  endtask

  // writes across an sram reset
  task automatic maint_across_reset();
    int               window;
    logic [1:0][21:0] refused;
    logic [1:0][21:0] taken;
    logic [1:0][17:0] kept;
    logic [1:0][17:0] value;
    window = open_window("maint", $realtime - CROSSING_PS);
    @(posedge sram_clk);
    #1;
    maint_enable = 1'b1;
    refused = {22'(maint_random.next()), 22'(maint_random.next())};
    taken = {22'(maint_random.next()), 22'(maint_random.next())};
    kept = {stored_word(1, refused[1]), stored_word(0, refused[0])};
    repeat (4) @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    sram_resets++;
    repeat (3) @(posedge sram_clk);
    #1;
    value = ~kept;
    maint_valid = 2'b11;
    maint_write = 2'b11;
    maint_addr = refused;
    maint_wdata = value;
    @(posedge sram_clk);
    #1;
    maint_valid = 2'b00;
    @(posedge sram_clk);

    // release, and a write in the first cycle after it
    #1;
    sram_rst = 1'b0;
    value = {18'(maint_random.next()), 18'(maint_random.next())};
    maint_valid = 2'b11;
    maint_write = 2'b11;
    maint_addr = taken;
    maint_wdata = value;
    written_a[int'(taken[0])] = value[0];
    written_b[int'(taken[1])] = value[1];
    fork
      check_trim_load("maint", $realtime - 1, -1);
    join_none
    @(posedge sram_clk);
    #1;
    maint_valid = 2'b00;
    repeat (8) @(posedge sram_clk);
    judge("maint", sram_a.peek(refused[0]) == kept[0] && sram_b.peek(refused[1]) == kept[1],
          $sformatf("write in sram reset reached the memories: %05h and %05h, held %05h and %05h",
                    sram_a.peek(refused[0]), sram_b.peek(refused[1]), kept[0], kept[1]));
    judge("maint", sram_a.peek(taken[0]) == value[0] && sram_b.peek(taken[1]) == value[1],
          $sformatf("write in the first cycle after the sram reset: %05h and %05h, written %05h and %05h",
                    sram_a.peek(taken[0]), sram_b.peek(taken[1]), value[0], value[1]));

    // read back after the trims
    wait (trim_done == 2'b11);
    maint_command(2'b11, 2'b00, refused, '0);
    maint_command(2'b11, 2'b00, taken, '0);
    maint_command(2'b00, 2'b00, '0, '0);
    repeat (10) @(posedge sram_clk);
    #1;
    maint_enable = 1'b0;
    window_to[window] = $realtime + 2 * CROSSING_PS;
  endtask

  // power-up and run
  initial begin : run
    Random sram_random;
    int    next_event;
    core_random = new(seed);
    sram_random = new(seed + 1);
    maint_random = new(seed + 2);
    bx_base = core_random.below(ORBIT_LENGTH);
    strobe_phase = wanted_phase;
    next_reset = 40 + core_random.below(120);
    if (run_name == "strobe_phase" || bad == "errors")
      off_phase_crossing = crossings / 2;

    if (run_name == "steady" || run_name == "gaps")
      groups = '{"lock", "words", "missing", "latency", "idle", "errors", "sram_model"};
    else if (run_name == "core_reset")
      groups = '{"lock", "words", "missing", "latency", "idle", "errors", "sram_model", "core_reset"};
    else if (run_name == "sram_reset")
      groups = '{"lock", "words", "missing", "latency", "idle", "errors", "sram_model", "sram_reset"};
    else if (run_name == "maint")
      groups = '{"lock", "words", "missing", "latency", "idle", "errors", "sram_model", "maint"};
    else if (run_name == "strobe_phase")
      groups = '{"lock", "words", "missing", "latency", "idle", "sram_model", "strobe_phase"};
    else begin
      $display("FAIL tb_pt_lookup: unknown run %s", run_name);
      $finish;
    end

    #100000;
    core_pll_reset = 1'b0;
    wait (core_pll_lock);

    // reset release in sequencer order
    repeat (3) @(posedge crossing_ref_clk);
    @(posedge core_clk);
    core_checking = 1'b1;
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    fork
      check_trim_load("lock", $realtime - 1, -1);
    join_none

    if (run_name == "sram_reset") begin
      next_event = 200;
      while (!traffic_done) begin
        wait (strobed >= next_event || traffic_done);
        if (traffic_done)
          break;
        if (sram_random.below(4) == 0)
          apply_trims();
        else
          sram_reset(1 + sram_random.below(20), 1 + sram_random.below(6000));
        next_event = strobed + 300 + sram_random.below(200);
      end
    end else if (run_name == "maint") begin
      next_event = 400;
      while (!traffic_done) begin
        wait (strobed >= next_event || traffic_done);
        if (traffic_done)
          break;
        if (maint_windows++ % 2 == 0)
          maintenance(16);
        else
          maint_across_reset();
        next_event = strobed + 400 + sram_random.below(200);
      end
    end else if (run_name == "strobe_phase") begin
      wait (strobed > crossings / 2 + 10);
      judge("strobe_phase", strobe_phase_error == (bad != "strobe_phase"),
            $sformatf("strobe_phase_error %0d after a strobe in phase %0d", strobe_phase_error,
                      (strobe_phase + 1) % 3));
      repeat (20) @(posedge core_clk);
      judge("strobe_phase", strobe_phase_error == (bad != "strobe_phase"), "strobe_phase_error did not stay");
      reset_request = 1'b1;
      wait (core_rst);
      wait (!core_rst);
      @(negedge core_clk);
      judge("strobe_phase", !strobe_phase_error && !sequence_error && !core_phase_error,
            $sformatf("errors after core_rst: strobe phase %0d sequence %0d core phase %0d", strobe_phase_error,
                      sequence_error, core_phase_error));
    end

    wait (traffic_done);
    repeat (40) @(posedge core_clk);
    finish_run();
  end

  // bad CE# timing, 0.75 ns before an SRAM A edge
  initial begin
    logic level;
    if (bad == "sram_model") begin
      wait (strobed > 200);
      @(posedge sram_clk);
      #5500;
      level = sram_a_ce_n;
      force sram_a_ce_n = !level;
      #1000;
      release sram_a_ce_n;
    end
  end

  // lock sequence
  int locked_reference_edges = -1;

  initial begin
    wait (core_locked);
    locked_reference_edges = reference_edges;
    judge("lock", reference_edges >= 4 && reference_edges <= 6,
          $sformatf("core_locked after %0d crossing reference edges", reference_edges));
    wait (sram_locked);
    judge("lock", $realtime - core_locked_at > 3 * CROSSING_PS && $realtime - core_locked_at <= 6 * CROSSING_PS,
          $sformatf("sram_locked %0.1f ns after core_locked", ($realtime - core_locked_at) / 1000.0));
  end

  // table load
  initial begin
    Random pick;
    int    nonzero;
    #1000;
    pick = new(seed + 5);
    nonzero = 0;
    for (int i = 0; i < 2000; i++) begin
      logic [21:0] address;
      address = 22'(pick.next());
      nonzero += int'(reference[address] != 0);
      judge("words", sram_a.peek(address) == reference[address] && sram_b.peek(address) == reference[address],
            $sformatf("table word %06h: %05h in SRAM A, %05h in SRAM B, %05h in %s", address, sram_a.peek(address),
                      sram_b.peek(address), reference[address], table_path));
    end
    judge("words", nonzero > 1000, $sformatf("%0d of 2000 table words nonzero in %s", nonzero, table_path));
  end

  task automatic finish_run();
    bit pass;
    judge("latency", in_flight.size() == 0, $sformatf("%0d lookups never came out", in_flight.size()));
    judge("latency", dut.LATENCY == DOCUMENT_LATENCY,
          $sformatf("LATENCY %0d, unit document %0d", dut.LATENCY, DOCUMENT_LATENCY));
    judge("lock", core_locked_at > 0 && sram_locked_at > core_locked_at,
          $sformatf("core_locked at %0.1f ns, sram_locked at %0.1f ns", core_locked_at / 1000.0,
                    sram_locked_at / 1000.0));
    judge("lock", trim_limit == (limit_bit >= 0 ? 2'b10 : 2'b00), $sformatf("trim_limit %b", trim_limit));
    // maintenance writes random words, whose check nibbles are wrong
    if (run_name != "maint" && run_name != "strobe_phase")
      judge("errors", check_error_count == 0, $sformatf("%0d check nibble errors", check_error_count));
    if (run_name == "maint")
      judge("maint", maint_reads[0].size() == 0 && maint_reads[1].size() == 0 && maint_read_count > 0,
            $sformatf("%0d maintenance reads checked, %0d and %0d left", maint_read_count, maint_reads[0].size(),
                      maint_reads[1].size()));
    judge("sram_model", sram_a.violations == 0 && sram_b.violations == 0,
          $sformatf("SRAM timing violations %0d and %0d", sram_a.violations, sram_b.violations));
    judge("sram_model", sram_a.contentions == 0 && sram_b.contentions == 0,
          $sformatf("bus contentions %0d and %0d", sram_a.contentions, sram_b.contentions));
    judge("sram_model", sram_a.reads > 0 && sram_b.reads > 0, "no SRAM reads");
    if (run_name != "maint")
      judge("sram_model", sram_a.writes == 0 && sram_b.writes == 0,
            $sformatf("SRAM writes without the maintenance port: %0d and %0d", sram_a.writes, sram_b.writes));

    $display("tb_pt_lookup: run %s, STROBE_PHASE %0d, strobe phase %0d, trim %0d, seed %0d", run_name, STROBE_PHASE,
             wanted_phase, trim_taps, seed);
    $display("tb_pt_lookup: %0d crossings strobed, %0d compared, %0d without a valid track, %0d words found, %0d missing",
             strobed, compared, idle_crossings, words_found, words_missing);
    $display("tb_pt_lookup: %0d core resets, %0d first strobes after them, %0d sram resets, %0d trim loads, %0d maintenance reads, %0d lookups of maintenance writes",
             core_epoch, first_after_reset, sram_resets, trim_loads, maint_read_count, rewritten_reads);
    $display("tb_pt_lookup: core_locked after %0d reference edges, sram_locked %0.1f ns later, SRAM reads %0d and %0d",
             locked_reference_edges, (sram_locked_at - core_locked_at) / 1000.0, sram_a.reads, sram_b.reads);
    foreach (groups[i]) begin
      if (!checks.exists(groups[i])) begin
        checks[groups[i]] = 0;
        errors[groups[i]] = 0;
      end
      pass = checks[groups[i]] > 0 && errors[groups[i]] == 0;
      $display("RESULT %s %s checks %0d errors %0d", groups[i], pass ? "PASS" : "FAIL", checks[groups[i]],
               errors[groups[i]]);
    end
    $finish;
  endtask

  // time-out, without result lines
  initial begin
    #(64'd200_000_000 + longint'(crossings) * 64'd120_000);
    $display("FAIL tb_pt_lookup: time-out");
    $finish;
  end

endmodule
