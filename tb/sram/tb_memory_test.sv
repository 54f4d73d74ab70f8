`timescale 1ps/1ps

module tb_memory_test;

  import tf_pkg::*;

  parameter int TEST_ADDRESS_BITS = 22;
  parameter int DATA_TRACE_PS = 500;

  localparam int  WORDS = 1 << 22;
  localparam int  TEST_WORDS = 1 << TEST_ADDRESS_BITS;
  localparam real SRAM_PS = 6250.0;
  localparam int  TRIM_CYCLES = 516;
  localparam int  TARGET_CYCLES = 10;

  // register map
  localparam logic [23:0] TRIM_LOAD = 24'h00013f;
  localparam logic [23:0] MODE = 24'h120000;
  localparam logic [23:0] TABLE_VALID = 24'h120001;
  localparam logic [23:0] TEST_BASE = 24'h120100;
  localparam logic [23:0] WORDS_A = 24'h400000;
  localparam logic [23:0] WORDS_B = 24'h800000;
  localparam logic [23:0] WORDS_BOTH = 24'hc00000;

  localparam int TEST_STATUS = 0;
  localparam int ERROR_COUNT = 1;
  localparam int FIRST_ADDRESS = 2;
  localparam int FIRST_EXPECTED = 3;
  localparam int FIRST_READ = 4;
  localparam int ERROR_BITS = 5;
  localparam int CALIBRATION_STATUS = 6;

  `include "bench_groups.svh"

  string  run_name;
  longint seed;
  int     stuck_sram;
  int     stuck_data_bit;
  int     stuck_data_value;
  int     stuck_address_bit;
  int     stuck_address_value;
  int     start_trim;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "clean";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stuck_sram=%d", stuck_sram))
      stuck_sram = 1;
    if (!$value$plusargs("stuck_data_bit=%d", stuck_data_bit))
      stuck_data_bit = -1;
    if (!$value$plusargs("stuck_data_value=%d", stuck_data_value))
      stuck_data_value = 0;
    if (!$value$plusargs("stuck_address_bit=%d", stuck_address_bit))
      stuck_address_bit = -1;
    if (!$value$plusargs("stuck_address_value=%d", stuck_address_value))
      stuck_address_value = 0;
    if (!$value$plusargs("start_trim=%d", start_trim))
      start_trim = 0;
    for (int b = 0; b < 18; b++) begin
      cfg_trim_a[b] = 7'(start_trim);
      cfg_trim_b[b] = 7'(start_trim);
    end
  end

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

  // lookups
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic        core_locked, core_phase_error, sequence_error, strobe_phase_error, sram_locked, sram_phase_error;
  logic        check_error;
  logic [1:0]  trim_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] check_error_count;

  // maintenance port
  logic                  maint_enable;
  logic [1:0]            maint_valid;
  logic [1:0]            maint_write;
  logic [1:0][21:0]      maint_addr;
  logic [1:0][17:0]      maint_wdata;
  logic [1:0]            maint_read_valid;
  logic [1:0][17:0]      maint_read_data;
  logic [1:0]            trim_apply;
  logic                  trim_search;
  logic [6:0]            search_tap;
  logic [1:0]            trim_done;

  // sram target bus and the levels held in control
  logic             target_valid = 1'b0;
  logic             target_write = 1'b0;
  logic [23:0]      target_address = '0;
  logic [31:0]      target_write_data = '0;
  logic             target_ready;
  logic [31:0]      target_read_data;
  logic             target_error;
  logic [1:0]       cfg_mode = 2'd1;
  logic             cfg_table_valid = 1'b0;
  logic [17:0][6:0] cfg_trim_a = '0;
  logic [17:0][6:0] cfg_trim_b = '0;
  logic [17:0][6:0] calibration_trim_a;
  logic [17:0][6:0] calibration_trim_b;
  logic             calibration_toggle;

  logic [21:0] sram_a_addr, sram_b_addr;
  wire  [17:0] sram_a_dq, sram_b_dq;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_n, sram_a_oe_n, sram_a_zz;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_n, sram_b_oe_n, sram_b_zz;

  pt_lookup lookup (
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
    .trim              ({cfg_trim_b, cfg_trim_a}),
    .trim_apply        (trim_apply),
    .trim_search       (trim_search),
    .search_tap        (search_tap),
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

  sram_registers #(
    .TEST_ADDRESS_BITS(TEST_ADDRESS_BITS)
  ) registers (
    .clk               (sram_clk),
    .rst               (sram_rst),
    .target_valid      (target_valid),
    .target_write      (target_write),
    .target_address    (target_address),
    .target_write_data (target_write_data),
    .target_ready      (target_ready),
    .target_read_data  (target_read_data),
    .target_error      (target_error),
    .cfg_mode          (cfg_mode),
    .calibration_trim_a(calibration_trim_a),
    .calibration_trim_b(calibration_trim_b),
    .calibration_toggle(calibration_toggle),
    .check_error_count (check_error_count),
    .maint_enable      (maint_enable),
    .maint_valid       (maint_valid),
    .maint_write       (maint_write),
    .maint_addr        (maint_addr),
    .maint_wdata       (maint_wdata),
    .maint_read_valid  (maint_read_valid),
    .maint_read_data   (maint_read_data),
    .trim_apply        (trim_apply),
    .trim_search       (trim_search),
    .search_tap        (search_tap),
    .trim_done         (trim_done)
  );

  sram_model #(.DATA_TRACE_PS(DATA_TRACE_PS)) sram_a (
    .clk(sram_a_clk), .a(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_n), .oe_n(sram_a_oe_n), .zz(sram_a_zz)
  );

  sram_model #(.DATA_TRACE_PS(DATA_TRACE_PS)) sram_b (
    .clk(sram_b_clk), .a(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_n), .oe_n(sram_b_oe_n), .zz(sram_b_zz)
  );

  function automatic logic [17:0] peek(input int port, input logic [21:0] address);
    return port == 0 ? sram_a.peek(address) : sram_b.peek(address);
  endfunction

  longint cycle_count = 0;

  always @(posedge sram_clk)
    cycle_count++;

  // calibration results go to the control copy of the trims, as the fabric does
  logic toggle_seen = 1'b0;
  int   calibration_results = 0;

  always @(posedge sram_clk)
    if (calibration_toggle !== toggle_seen) begin
      toggle_seen <= calibration_toggle;
      cfg_trim_a <= calibration_trim_a;
      cfg_trim_b <= calibration_trim_b;
      calibration_results++;
    end

  // target bus, driven 1 ps after the edge as the other benches do
  int accesses = 0;

  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge sram_clk);
    #1;
    target_valid = 1'b1;
    target_write = write;
    target_address = address;
    target_write_data = data;
    waited = 0;
    accesses++;
    forever begin
      @(posedge sram_clk);
      #1;
      target_valid = 1'b0;
      waited++;
      if (target_ready) begin
        read_data = target_read_data;
        error = target_error;
        break;
      end
      if (waited > TARGET_CYCLES) begin
        judge("target", 1'b0, $sformatf("%s of %06h: no target_ready within %0d cycles", write ? "write" : "read",
                                         address, TARGET_CYCLES));
        read_data = 'x;
        error = 1'b1;
        break;
      end
    end
    judge("answer_time", address[23:22] != 2'b00 || waited == 2,
          $sformatf("register %06h answered %0d cycles after target_valid", address, waited));
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored, error);
  endtask

  task automatic read_register(input logic [23:0] address, output logic [31:0] value, output bit error);
    access(1'b0, address, 32'h0, value, error);
  endtask

  // a mode write as the fabric makes it: the control copy follows a write that is answered without error
  task automatic set_mode(input logic [1:0] value, output bit error);
    $display("tb_memory_test: %0t mode %0d", $time, value);
    write_register(MODE, {30'h0, value}, error);
    if (!error) begin
      cfg_mode = value;
      if (value >= 2)
        cfg_table_valid = 1'b0;
    end
  endtask

  task automatic result(input int port, input int register, output logic [31:0] value);
    bit error;
    read_register(TEST_BASE + 24'(port * 'h100 + register), value, error);
    judge("target", !error, $sformatf("read of test register %0d of SRAM %0d refused", register, port));
  endtask

  // lookups of the core, one crossing every three cycles in any phase
  typedef struct {
    int               number;
    logic [11:0]      bx;
    logic [2:0]       valid;
    logic [2:0][21:0] address;
    int               mode;
    bit               loading;
    realtime          start;
  } lookup_t;

  lookup_t flight [$];
  bit      lookups_on = 1'b0;
  int      lookup_number = 0;
  int      mode_changes = 0;
  realtime mode_changed = 0.0;
  int      looked_up = 0;
  int      found = 0;
  int      missing = 0;
  Random   core_random;

  // addresses written by the table load, looked up in preference
  logic [21:0] loaded [$];
  int          core_slot = 0;

  // A crossing strobed up to eight crossings before a mode change, an sram reset or a trim load
  // may have its reads on either side of it, so its words may be present or missing.
  always @(cfg_mode or sram_rst or trim_done) begin
    mode_changes++;
    mode_changed = $realtime;
  end

  always @(posedge core_clk) begin : core_lookups
    lookup_t entry;
    if (core_rst || !lookups_on) begin
      in_strobe <= 1'b0;
      core_slot = 0;
    end else begin
      core_slot = (core_slot + 1) % 3;
      in_strobe <= core_slot == 0;
      if (core_slot == 0) begin
        entry.number = lookup_number++;
        entry.bx = 12'(entry.number % ORBIT_LENGTH);
        for (int t = 0; t < NUM_TRACKS; t++) begin
          entry.valid[t] = 1'b1;
          entry.address[t] = loaded.size() > 0 ? loaded[core_random.below(loaded.size())] : 22'(core_random.next());
        end
        entry.mode = cfg_mode;
        entry.start = $realtime;
        entry.loading = $realtime - mode_changed < 8 * 25000.0 || trim_done != 2'b11 || sram_rst;
        in_bx <= entry.bx;
        in_valid <= entry.valid;
        in_address <= entry.address;
        flight.push_back(entry);
      end
    end
  end

  always @(posedge core_clk) begin : core_results
    lookup_t entry;
    if (out_strobe && !core_rst) begin
      if (flight.size() == 0) begin
        judge("table_load", 1'b0, "output strobe without a lookup");
      end else begin
        entry = flight.pop_front();
        looked_up++;
        if (mode_changed > entry.start - 8 * 25000.0)
          entry.loading = 1'b1;
        judge("table_load", out_bx == entry.bx, $sformatf("out_bx %0d for lookup of crossing %0d", out_bx, entry.bx));
        for (int t = 0; t < NUM_TRACKS; t++) begin
          bit          on_b;
          logic [17:0] stored;
          on_b = t == 1 || (t == 2 && entry.bx[0]);
          stored = peek(on_b, entry.address[t]);
          if (bad == "table_load" && !out_missing[t] && found == 100)
            stored = ~stored;
          if (out_missing[t]) begin
            missing++;
            if (!entry.loading)
              judge("table_load", entry.mode != 0, $sformatf("track %0d of crossing %0d missing in lookup mode", t,
                                                             entry.bx));
          end else begin
            found++;
            if (!entry.loading)
              judge("table_load", entry.mode == 0, $sformatf("track %0d of crossing %0d found in mode %0d", t,
                                                             entry.bx, entry.mode));
            judge("table_load", out_words[t] == pt_word_t'(stored),
                  $sformatf("track %0d address %06h gave %05h, SRAM %s holds %05h", t, entry.address[t],
                            out_words[t], on_b ? "B" : "A", stored));
          end
        end
      end
    end
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge sram_clk);
  endtask

  // memory test
  logic [17:0] first_pass [2][];
  longint      test_cycles;
  logic [31:0] errors_after_first_pass [2];

  task automatic snapshot(input int port);
    first_pass[port] = new[TEST_WORDS];
    for (int a = 0; a < TEST_WORDS; a++)
      first_pass[port][a] = peek(port, 22'(a));
  endtask

  task automatic memory_test(input string group);
    bit          error;
    logic [31:0] status;
    logic [31:0] value;
    bit          snapped;
    bit          complement_seen;
    longint      started;
    longint      limit;
    int          steps_seen;
    int          writes_before [2];
    writes_before[0] = sram_a.writes;
    writes_before[1] = sram_b.writes;
    set_mode(2'd2, error);
    judge(group, !error, "mode 2 refused");
    started = cycle_count;
    snapped = 1'b0;
    complement_seen = 1'b0;
    steps_seen = 0;
    limit = 12 * longint'(TEST_WORDS) + 100000;
    forever begin
      settle(TEST_WORDS < 65536 ? 64 : 4096);
      result(0, TEST_STATUS, status);
      if (status[5:4] == 2'd1 && !status[6] && !snapped) begin
        // after the write step of the first pass the memories hold its words
        snapshot(0);
        snapshot(1);
        snapped = 1'b1;
      end
      if (status[6] && !complement_seen) begin
        complement_seen = 1'b1;
        for (int p = 0; p < 2; p++) begin
          result(p, ERROR_COUNT, value);
          errors_after_first_pass[p] = value;
        end
      end
      steps_seen |= 1 << (int'(status[5:4]) + (status[6] ? 3 : 0));
      if (!status[0] || cycle_count - started > limit)
        break;
    end
    test_cycles = cycle_count - started;
    judge(group, status[1] && !status[0] && !status[7], $sformatf("test_status %08h at the end", status));
    judge(group, snapped && complement_seen && steps_seen == 6'b111111,
          $sformatf("steps seen %b, snapshot %0d, complement %0d", steps_seen, snapped, complement_seen));
    $display("tb_memory_test: test of %0d words per SRAM took %0d sram cycles (%0.3f ms)", TEST_WORDS, test_cycles,
             test_cycles * SRAM_PS / 1.0e9);
  endtask

  task automatic check_clean_results(input string group);
    logic [31:0] value [7];
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 6; r++)
        result(p, r, value[r]);
      judge(group, !value[TEST_STATUS][2] && value[ERROR_COUNT] == 0 && value[ERROR_BITS] == 0,
            $sformatf("SRAM %0d: test_status %08h error_count %0d error_bits %05h first address %06h", p,
                      value[TEST_STATUS], value[ERROR_COUNT], value[ERROR_BITS], value[FIRST_ADDRESS]));
    end
  endtask

  // words of the first pass depend on every address bit, and the second pass writes their complement
  task automatic check_pattern(input string group);
    int unequal;
    int same;
    int complemented;
    if (bad == group)
      first_pass[1][TEST_WORDS / 2][3] = !first_pass[1][TEST_WORDS / 2][3];
    for (int p = 0; p < 2; p++) begin
      unequal = 0;
      same = 0;
      complemented = 0;
      for (int a = 0; a < TEST_WORDS; a++) begin
        for (int b = 0; b < TEST_ADDRESS_BITS; b++)
          if (first_pass[p][a] == first_pass[p][a ^ (1 << b)])
            same++;
          else
            unequal++;
        if (peek(p, 22'(a)) == ~first_pass[p][a])
          complemented++;
      end
      judge(group, same == 0, $sformatf("SRAM %0d: %0d address pairs one bit apart hold the same word", p, same));
      judge(group, complemented == TEST_WORDS,
            $sformatf("SRAM %0d: %0d of %0d words of the second pass are the complement of the first", p,
                      complemented, TEST_WORDS));
    end
  endtask

  // stuck bits
  task automatic check_stuck_results(input string group);
    logic [31:0] value [7];
    int          port;
    int          other;
    longint      expected_count;
    port = stuck_sram;
    other = 1 - stuck_sram;
    for (int r = 0; r < 6; r++)
      result(port, r, value[r]);
    expected_count = 2 * longint'(TEST_WORDS) + (bad == "stuck" ? 1 : 0);
    judge(group, value[TEST_STATUS][2] && value[TEST_STATUS][1],
          $sformatf("SRAM %0d with a stuck bit: test_status %08h", port, value[TEST_STATUS]));
    judge(group, value[ERROR_COUNT] == 32'(expected_count),
          $sformatf("SRAM %0d: error_count %0d, %0d expected", port, value[ERROR_COUNT], expected_count));
    judge(group, errors_after_first_pass[port] > 0 && value[ERROR_COUNT] > errors_after_first_pass[port],
          $sformatf("SRAM %0d: %0d errors in the first pass and %0d with the complement", port,
                    errors_after_first_pass[port], value[ERROR_COUNT] - errors_after_first_pass[port]));
    judge(group, value[FIRST_EXPECTED] != value[FIRST_READ],
          $sformatf("first error expected %05h read %05h", value[FIRST_EXPECTED], value[FIRST_READ]));
    if (stuck_data_bit >= 0) begin
      judge(group, value[ERROR_BITS] == 32'(1 << stuck_data_bit),
            $sformatf("error_bits %05h for data bit %0d stuck", value[ERROR_BITS], stuck_data_bit));
      judge(group, (value[FIRST_EXPECTED] ^ value[FIRST_READ]) == 32'(1 << stuck_data_bit) &&
            value[FIRST_READ][stuck_data_bit] == 1'(stuck_data_value),
            $sformatf("first error expected %05h read %05h", value[FIRST_EXPECTED], value[FIRST_READ]));
      judge(group, first_pass[port][value[FIRST_ADDRESS]] == value[FIRST_READ][17:0],
            $sformatf("first error at %06h read %05h, the SRAM held %05h", value[FIRST_ADDRESS], value[FIRST_READ],
                      first_pass[port][value[FIRST_ADDRESS]]));
      // with the same words on the clean SRAM the first failing address is known
      begin
        bit   same_words;
        int   first;
        same_words = 1'b1;
        first = -1;
        for (int a = 0; a < TEST_WORDS; a++) begin
          if ((first_pass[other][a] ^ first_pass[port][a]) & ~(18'd1 << stuck_data_bit))
            same_words = 1'b0;
          if (first < 0 && first_pass[other][a][stuck_data_bit] != 1'(stuck_data_value))
            first = a;
        end
        if (same_words)
          judge(group, value[FIRST_ADDRESS] == 32'(first),
                $sformatf("first_error_address %06h, first word with bit %0d not stuck is at %06h",
                          value[FIRST_ADDRESS], stuck_data_bit, first));
      end
    end else begin
      judge(group, value[FIRST_ADDRESS] == 0,
            $sformatf("first_error_address %06h for address bit %0d stuck at %0d", value[FIRST_ADDRESS],
                      stuck_address_bit, stuck_address_value));
      judge(group, value[ERROR_BITS] != 0 && (value[ERROR_BITS] & ~32'h3ffff) == 0,
            $sformatf("error_bits %08h", value[ERROR_BITS]));
    end
    for (int r = 0; r < 6; r++)
      result(other, r, value[r]);
    judge(group, !value[TEST_STATUS][2] && value[ERROR_COUNT] == 0,
          $sformatf("clean SRAM %0d: test_status %08h error_count %0d", other, value[TEST_STATUS], value[ERROR_COUNT]));
  endtask

  // duration from the specification: per pass a write every two cycles and two reads a cycle, twice
  task automatic check_duration(input string group);
    longint expected;
    longint poll;
    expected = 8 * longint'(TEST_WORDS);
    poll = TEST_WORDS < 65536 ? 64 : 4096;
    judge(group, test_cycles >= expected && test_cycles <= expected + 100 + 2 * poll,
          $sformatf("test of %0d words took %0d sram cycles, %0d expected", TEST_WORDS, test_cycles, expected));
  endtask

  // SRAM words in access mode
  task automatic words(input string group);
    Random       pick;
    logic [21:0] address;
    logic [17:0] value;
    logic [17:0] held [2];
    logic [31:0] read_data;
    bit          error;
    pick = new(seed + 7);
    for (int i = 0; i < 24; i++) begin
      address = 22'(pick.next());
      value = 18'(pick.next());
      if (bad == group && i == 5)
        value = ~value;
      case (i % 3)
        0: write_register(WORDS_A + 24'(address), 32'(value), error);
        1: write_register(WORDS_B + 24'(address), 32'(value), error);
        default: write_register(WORDS_BOTH + 24'(address), 32'(value), error);
      endcase
      judge(group, !error, $sformatf("write %0d to %06h refused in access mode", i, address));
      settle(4);
      if (bad == group && i == 5)
        value = ~value;
      judge(group, (i % 3 == 1 || peek(0, address) == value) && (i % 3 == 0 || peek(1, address) == value),
            $sformatf("write %0d of %05h to %06h: SRAM A holds %05h, SRAM B %05h", i, value, address,
                      peek(0, address), peek(1, address)));
      for (int p = 0; p < 2; p++) begin
        read_register((p == 0 ? WORDS_A : WORDS_B) + 24'(address), read_data, error);
        judge(group, !error && read_data == {14'h0, peek(p, address)},
              $sformatf("read of %06h in SRAM %0d gave %08h (error %0d), it holds %05h", address, p, read_data,
                        error, peek(p, address)));
      end
    end
    read_register(WORDS_BOTH + 24'(address), read_data, error);
    judge(group, error, "read of the broadcast window answered without error");

    // back to back, then each word read in the next access
    for (int i = 0; i < 8; i++) begin
      address = 22'(i * 22'h04_1041);
      write_register(WORDS_BOTH + 24'(address), 32'(18'h2aaaa ^ 18'(i)), error);
      read_register(WORDS_A + 24'(address), read_data, error);
      judge(group, read_data == 32'(18'h2aaaa ^ 18'(i)), $sformatf("read after write at %06h gave %05h", address, read_data));
      read_register(WORDS_B + 24'(address), read_data, error);
      judge(group, read_data == 32'(18'h2aaaa ^ 18'(i)), $sformatf("read after write at %06h gave %05h", address, read_data));
    end
  endtask

  task automatic refused_words(input string group, input string why);
    logic [21:0] address;
    logic [31:0] read_data;
    logic [17:0] held [2];
    bit          error;
    $display("tb_memory_test: %0t words refused %s", $time, why);
    address = 22'h155aa;
    held[0] = peek(0, address);
    held[1] = peek(1, address);
    write_register(WORDS_A + 24'(address), 32'(~held[0]), error);
    judge(group, error, $sformatf("SRAM A word written %s", why));
    write_register(WORDS_B + 24'(address), 32'(~held[1]), error);
    judge(group, error, $sformatf("SRAM B word written %s", why));
    write_register(WORDS_BOTH + 24'(address), 32'(~held[1]), error);
    judge(group, error, $sformatf("broadcast word written %s", why));
    read_register(WORDS_A + 24'(address), read_data, error);
    judge(group, error, $sformatf("SRAM A word read %s", why));
    read_register(WORDS_B + 24'(address), read_data, error);
    judge(group, error, $sformatf("SRAM B word read %s", why));
    settle(8);
    judge(group, peek(0, address) == held[0] && peek(1, address) == held[1],
          $sformatf("a refused write %s changed the SRAM", why));
  endtask

  // sram reset, released on an sram edge, and a broadcast write in the first cycle after it
  int sram_resets = 0;
  int reset_violations = 0;

  task automatic sram_reset(input int cycles);
    $display("tb_memory_test: %0t sram reset of %0d cycles", $time, cycles);
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    sram_resets++;
    settle(cycles);
    #1;
    sram_rst = 1'b0;
  endtask

  // the load starts within a few cycles of the release or of the trim_load answer and takes 516 cycles
  task automatic trim_reload(input string group);
    int waited;
    waited = 0;
    while (trim_done != 2'b00 && waited < 6) begin
      @(posedge sram_clk);
      waited++;
    end
    judge(group, trim_done == 2'b00, $sformatf("trim_done %b %0d cycles after the release or trim_load", trim_done,
                                               waited));
    while (trim_done != 2'b11 && waited < 2 * TRIM_CYCLES) begin
      @(posedge sram_clk);
      waited++;
    end
    judge(group, trim_done == 2'b11 && waited >= TRIM_CYCLES - 4 && waited <= TRIM_CYCLES + 6,
          $sformatf("trims loaded %0d cycles after the release or trim_load, %0d expected", waited, TRIM_CYCLES));
  endtask

  // run
  initial begin : run
    bit          error;
    logic [31:0] value;
    logic [31:0] status;
    Random       pick;
    core_random = new(seed + 3);
    pick = new(seed + 11);

    if (run_name == "clean")
      groups = '{"target", "answer_time", "memtest", "pattern", "duration"};
    else if (run_name == "stuck")
      groups = '{"target", "answer_time", "memtest", "stuck"};
    else if (run_name == "access")
      groups = '{"target", "answer_time", "words", "refusals", "abort", "sram_reset", "reset_inflight"};
    else if (run_name == "load")
      groups = '{"target", "answer_time", "table_load", "calibration", "sram_reset"};
    else if (run_name == "calibration_faults")
      groups = '{"target", "answer_time", "calibration_abort", "calibration_fail"};
    else begin
      $display("FAIL tb_memory_test: unknown run %s", run_name);
      $finish;
    end

    if (stuck_data_bit >= 0 || stuck_address_bit >= 0) begin
      if (stuck_sram == 0) begin
        sram_a.set_stuck_data(stuck_data_bit, 1'(stuck_data_value));
        sram_a.set_stuck_address(stuck_address_bit, 1'(stuck_address_value));
      end else begin
        sram_b.set_stuck_data(stuck_data_bit, 1'(stuck_data_value));
        sram_b.set_stuck_address(stuck_address_bit, 1'(stuck_address_value));
      end
    end

    // power-up in sequencer order
    #100000;
    core_pll_reset = 1'b0;
    wait (core_pll_lock);
    repeat (3) @(posedge crossing_ref_clk);
    @(posedge core_clk);
    #1;
    core_rst = 1'b0;
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    wait (trim_done == 2'b11);
    settle(8);

    if (run_name == "clean" || run_name == "stuck") begin
      memory_test("memtest");
      if (run_name == "clean") begin
        check_clean_results("memtest");
        check_pattern("pattern");
        check_duration("duration");
      end else begin
        check_stuck_results("stuck");
      end
      judge("memtest", sram_a.violations == 0 && sram_b.violations == 0 && sram_a.contentions == 0 &&
            sram_b.contentions == 0, $sformatf("SRAM model violations %0d %0d, contentions %0d %0d",
            sram_a.violations, sram_b.violations, sram_a.contentions, sram_b.contentions));
    end

    if (run_name == "access") begin
      // words in access mode, the reset value of mode
      words("words");
      write_register(TABLE_VALID, 32'h1, error);
      judge("refusals", !error, "table_valid write refused in access mode");
      write_register(TRIM_LOAD, 32'h1, error);
      judge("refusals", !error, "trim_load refused in access mode");
      trim_reload("refusals");
      set_mode(2'd0, error);
      judge("refusals", !error, "mode 0 refused");
      refused_words("refusals", "in lookup mode");
      write_register(TRIM_LOAD, 32'h1, error);
      judge("refusals", error, "trim_load answered without error in lookup mode");
      set_mode(2'd1, error);

      // a test of a few hundred cycles, cut by each kind of write
      set_mode(2'd2, error);
      judge("abort", !error, "mode 2 refused");
      settle(200);
      refused_words("refusals", "during a memory test");
      write_register(TABLE_VALID, 32'h1, error);
      judge("refusals", error, "table_valid write answered without error during a memory test");
      result(0, TEST_STATUS, status);
      judge("abort", status[0] && !status[1], $sformatf("test_status %08h while the test runs", status));
      set_mode(2'd1, error);
      judge("abort", !error, "mode write refused during a test");
      settle(4);
      for (int p = 0; p < 2; p++) begin
        result(p, TEST_STATUS, status);
        judge("abort", !status[0] && status[7], $sformatf("SRAM %0d: test_status %08h after a mode write", p, status));
      end
      words("words");
      set_mode(2'd2, error);
      settle(100);
      set_mode(2'd2, error);
      settle(4);
      result(0, TEST_STATUS, status);
      judge("abort", !error && !status[0] && status[7], $sformatf("test_status %08h after a second write of 2", status));
      set_mode(2'd2, error);
      settle(4);
      result(0, TEST_STATUS, status);
      judge("abort", !error && status[0] && !status[7], $sformatf("test_status %08h after a third write of 2", status));
      write_register(TRIM_LOAD, 32'h1, error);
      judge("refusals", error, "trim_load answered without error during a memory test");
      set_mode(2'd1, error);
      settle(4);

      // a test cut by an sram reset does not restart
      set_mode(2'd2, error);
      settle(300);
      value = sram_a.writes + sram_b.writes;
      reset_violations = sram_a.violations + sram_b.violations;
      sram_reset(5);
      fork
        trim_reload("sram_reset");
      join_none
      settle(4);

      // Interface leaves a word undefined when the reset cuts its write, so timing faults there are only reported
      reset_violations = sram_a.violations + sram_b.violations - reset_violations;
      $display("tb_memory_test: %0d SRAM timing violations at the sram reset in the test", reset_violations);
      judge("reset_inflight", sram_a.writes + sram_b.writes - value <= 4,
            $sformatf("%0d SRAM writes completed after the release of an sram reset cut into the test",
                      sram_a.writes + sram_b.writes - value));
      $display("tb_memory_test: %0d SRAM writes of commands issued before the sram reset completed after its release",
               sram_a.writes + sram_b.writes - value);
      value = sram_a.writes + sram_b.writes;
      settle(2000);
      for (int p = 0; p < 2; p++) begin
        result(p, TEST_STATUS, status);
        judge("sram_reset", !status[0] && !status[1] && !status[2] && status[7],
              $sformatf("SRAM %0d: test_status %08h after an sram reset in the test", p, status));
        result(p, ERROR_COUNT, status);
        judge("sram_reset", status == 0, $sformatf("SRAM %0d: error_count %0d after an sram reset", p, status));
      end
      judge("sram_reset", sram_a.writes + sram_b.writes == value,
            $sformatf("%0d SRAM writes after the reset, the test restarted", sram_a.writes + sram_b.writes - value));
      set_mode(2'd1, error);
      words("words");

      write_register(TEST_BASE + 24'(ERROR_COUNT), 32'h0, error);
      judge("refusals", error, "write of error_count answered without error");
      judge("words", sram_a.violations + sram_b.violations == reset_violations && sram_a.contentions == 0 &&
            sram_b.contentions == 0, $sformatf("SRAM model violations %0d %0d, %0d of them at the reset, contentions %0d %0d",
            sram_a.violations, sram_b.violations, reset_violations, sram_a.contentions, sram_b.contentions));

      // a write in the first cycle after the release reaches both SRAMs
      begin
        logic [21:0] address;
        logic [17:0] word;
        address = 22'h2c0f3;
        word = 18'h1e2d3;
        @(posedge sram_clk);
        #1;
        sram_rst = 1'b1;
        settle(4);
        #1;
        sram_rst = 1'b0;
        target_valid = 1'b1;
        target_write = 1'b1;
        target_address = WORDS_BOTH + 24'(address);
        target_write_data = 32'(word);
        @(posedge sram_clk);
        #1;
        target_valid = 1'b0;
        for (int i = 0; i < TARGET_CYCLES && !target_ready; i++)
          @(posedge sram_clk);
        judge("sram_reset", target_ready !== 1'b0, "no answer to a write in the first cycle after the reset");
        settle(600);
        judge("sram_reset", peek(0, address) == word && peek(1, address) == word,
              $sformatf("write in the first cycle after the reset: SRAM A %05h, SRAM B %05h, written %05h",
                        peek(0, address), peek(1, address), word));
      end
    end

    if (run_name == "load") begin
      logic [21:0] address [$];
      logic [17:0] word [$];
      int          changed;
      lookups_on = 1'b1;

      // with the starting trims outside the read window the words read wrong
      if (start_trim > 0) begin
        int wrong;
        wrong = 0;
        for (int i = 0; i < 16; i++) begin
          write_register(WORDS_BOTH + 24'(i * 22'h01_1111), 32'(18'h15a5a ^ 18'(i * 18'h0_3c3c)), error);
          read_register(WORDS_A + 24'(i * 22'h01_1111), value, error);
          wrong += int'(value[17:0] != 18'h15a5a ^ 18'(i * 18'h0_3c3c));
        end
        judge("calibration", wrong > 0, $sformatf("%0d of 16 words read wrong with trims of %0d taps", wrong,
                                                  start_trim));
      end

      // calibration first, since it overwrites words
      set_mode(2'd3, error);
      judge("calibration", !error, "mode 3 refused");
      for (int i = 0; i < 4000; i++) begin
        settle(256);
        result(0, CALIBRATION_STATUS, status);
        if (!status[0])
          break;
      end
      for (int p = 0; p < 2; p++) begin
        result(p, CALIBRATION_STATUS, status);
        judge("calibration", status[1] && !status[2] && !status[3],
              $sformatf("SRAM %0d: calibration_status %08h", p, status));
      end
      settle(16);
      judge("calibration", calibration_results == 1, $sformatf("%0d calibration results", calibration_results));
      begin
        string found_a;
        string found_b;
        found_a = "";
        found_b = "";
        for (int b = 0; b < 18; b++) begin
          found_a = {found_a, $sformatf(" %0d", cfg_trim_a[b])};
          found_b = {found_b, $sformatf(" %0d", cfg_trim_b[b])};
        end
        $display("tb_memory_test: trims found, SRAM A%s, SRAM B%s", found_a, found_b);
      end
      if (DATA_TRACE_PS == 500)
        judge("calibration", cfg_trim_a == {18{bad == "calibration" ? 7'd63 : 7'd64}} && cfg_trim_b == {18{7'd64}},
              "trims other than 64 with every tap passing");
      else
        judge("calibration", cfg_trim_a == {18{cfg_trim_a[0]}} && cfg_trim_b == {18{cfg_trim_a[0]}},
              "trims differ between bits of equal timing");
      set_mode(2'd1, error);
      write_register(TRIM_LOAD, 32'h1, error);
      judge("calibration", !error, "trim_load refused in access mode");
      trim_reload("calibration");
      if (start_trim > 0)
        words("calibration");

      // the table load, then lookups of the loaded words
      for (int i = 0; i < 64; i++) begin
        address.push_back(22'(pick.next()));
        word.push_back(18'(pick.next()));
        write_register(WORDS_BOTH + 24'(address[i]), 32'(word[i]), error);
        judge("table_load", !error, $sformatf("broadcast write %0d refused in access mode", i));
      end
      settle(8);
      changed = 0;
      foreach (address[i])
        changed += int'(peek(0, address[i]) == word[i] && peek(1, address[i]) == word[i]);
      judge("table_load", changed == 64 || address.size() != 64, $sformatf("%0d of 64 broadcast words in both SRAMs", changed));
      loaded = address;
      write_register(TABLE_VALID, 32'h1, error);
      judge("table_load", !error, "table_valid write refused");
      set_mode(2'd0, error);
      judge("table_load", !error, "mode 0 refused");
      repeat (600) @(posedge core_clk);
      refused_words("table_load", "in lookup mode");
      repeat (600) @(posedge core_clk);
      set_mode(2'd1, error);
      repeat (300) @(posedge core_clk);
      set_mode(2'd0, error);
      repeat (600) @(posedge core_clk);
      judge("table_load", found > 1000 && missing > 100, $sformatf("%0d words found, %0d missing", found, missing));

      // an sram reset keeps the table and the trims
      begin
        logic [17:0][6:0] trims_a;
        logic [17:0][6:0] trims_b;
        int               writes_before;
        trims_a = cfg_trim_a;
        trims_b = cfg_trim_b;
        writes_before = sram_a.writes + sram_b.writes;
        sram_reset(12);
        trim_reload("sram_reset");
        repeat (600) @(posedge core_clk);
        judge("sram_reset", cfg_trim_a == trims_a && cfg_trim_b == trims_b, "trims changed by an sram reset");
        judge("sram_reset", sram_a.writes + sram_b.writes == writes_before,
              $sformatf("%0d SRAM writes in and after the reset", sram_a.writes + sram_b.writes - writes_before));
        changed = 0;
        foreach (address[i])
          changed += int'(peek(0, address[i]) == word[i] && peek(1, address[i]) == word[i]);
        judge("sram_reset", changed == 64, $sformatf("%0d of 64 table words kept", changed));
      end
      lookups_on = 1'b0;
      repeat (40) @(posedge core_clk);
      judge("table_load", flight.size() == 0, $sformatf("%0d lookups never came out", flight.size()));
      judge("table_load", sram_a.violations == 0 && sram_b.violations == 0 && sram_a.contentions == 0 &&
            sram_b.contentions == 0, $sformatf("SRAM model violations %0d %0d, contentions %0d %0d",
            sram_a.violations, sram_b.violations, sram_a.contentions, sram_b.contentions));
    end

    if (run_name == "calibration_faults") begin
      logic [17:0][6:0] held_a;
      logic [17:0][6:0] held_b;
      held_a = cfg_trim_a;
      held_b = cfg_trim_b;

      // a mode write in the middle of the search
      set_mode(2'd3, error);
      settle(3000);
      set_mode(2'd1, error);
      judge("calibration_abort", !error, "mode write refused during a calibration");
      settle(4);
      for (int p = 0; p < 2; p++) begin
        result(p, CALIBRATION_STATUS, status);
        judge("calibration_abort", !status[0] && status[3], $sformatf("SRAM %0d: calibration_status %08h", p, status));
      end
      for (int i = 0; i < TRIM_CYCLES + 20 && trim_done != 2'b11; i++)
        @(posedge sram_clk);
      judge("calibration_abort", trim_done == 2'b11, $sformatf("trim_done %b after an aborted calibration", trim_done));
      judge("calibration_abort", calibration_results == 0 && cfg_trim_a == held_a && cfg_trim_b == held_b,
            $sformatf("%0d results taken from an aborted calibration", calibration_results));
      words("calibration_abort");

      // a data bit that never reads right fails its SRAM
      sram_b.set_stuck_data(3, 1'b1);
      set_mode(2'd3, error);
      for (int i = 0; i < 4000; i++) begin
        settle(256);
        result(0, CALIBRATION_STATUS, status);
        if (!status[0])
          break;
      end
      result(0, CALIBRATION_STATUS, status);
      judge("calibration_fail", !status[0] && !status[2] && !status[3],
            $sformatf("SRAM A: calibration_status %08h with a stuck bit in SRAM B", status));
      result(1, CALIBRATION_STATUS, value);
      judge("calibration_fail", !value[0] && value[2] && !value[3],
            $sformatf("SRAM B: calibration_status %08h with data bit 3 stuck", value));
      settle(TRIM_CYCLES + 20);
      judge("calibration_fail", calibration_results == 0 && cfg_trim_a == held_a && cfg_trim_b == held_b,
            $sformatf("%0d results taken from a failed calibration", calibration_results));
      judge("calibration_fail", trim_done == 2'b11, $sformatf("trim_done %b after a failed calibration", trim_done));
      sram_b.set_stuck_data(-1, 1'b0);
      set_mode(2'd1, error);
      words("calibration_fail");
    end

    $display("tb_memory_test: run %s, %0d test address bits, %0d accesses, %0d lookups, %0d sram resets", run_name,
             TEST_ADDRESS_BITS, accesses, looked_up, sram_resets);
    report_groups();
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("FAIL tb_memory_test: time-out");
    $finish;
  end

endmodule
