`timescale 1ps/1ps

module tb_sram_maintenance;

  import tf_pkg::*;

  parameter int TEST_ADDRESS_BITS = 12;
  parameter int SRAM_TCO_PS = 3000;

  // faults planted through the model parameters, at 0 on the address
  parameter int STUCK_DATA_BIT = -1;
  parameter int STUCK_DATA_VALUE = 0;
  parameter int STUCK_DATA_PORT = 0;
  parameter int STUCK_ADDRESS_BIT = -1;
  parameter int STUCK_ADDRESS_PORT = 0;

  localparam real SRAM_PS = 6250.0;

  // run settings
  string run_name;
  string bad;
  int    stuck_data_bit;
  int    stuck_data_value;
  int    stuck_address_bit;
  int    stuck_data_port;
  int    stuck_address_port;
  int    seed;

  initial begin
    if (!$value$plusargs("run=%s", run_name))
      run_name = "words";
    if (!$value$plusargs("stuck_data_bit=%d", stuck_data_bit))
      stuck_data_bit = STUCK_DATA_BIT;
    if (!$value$plusargs("stuck_data_value=%d", stuck_data_value))
      stuck_data_value = STUCK_DATA_VALUE;
    if (!$value$plusargs("stuck_address_bit=%d", stuck_address_bit))
      stuck_address_bit = STUCK_ADDRESS_BIT;
    if (!$value$plusargs("stuck_data_port=%d", stuck_data_port))
      stuck_data_port = STUCK_DATA_PORT;
    if (!$value$plusargs("stuck_address_port=%d", stuck_address_port))
      stuck_address_port = STUCK_ADDRESS_PORT;
    if (!$value$plusargs("bad=%s", bad))
      bad = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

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

  // units under test, no lookups
  logic core_rst = 1'b1;
  logic sram_rst = 1'b1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                      out_strobe;
  logic [11:0]               out_bx;
  pt_word_t [NUM_TRACKS-1:0] out_words;
  logic [NUM_TRACKS-1:0]     out_missing;
  logic core_locked, core_phase_error, sequence_error, strobe_phase_error, sram_locked, sram_phase_error;
  logic check_error;
  logic [1:0] trim_limit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] check_error_count;

  logic                  maint_enable;
  logic [1:0]            maint_valid;
  logic [1:0]            maint_write;
  logic [1:0][21:0]      maint_addr;
  logic [1:0][17:0]      maint_wdata;
  logic [1:0]            maint_read_valid;
  logic [1:0][17:0]      maint_read_data;
  logic [17:0][6:0]      cfg_trim_a = '0;
  logic [17:0][6:0]      cfg_trim_b = '0;
  logic [1:0]            trim_apply;
  logic                  trim_search;
  logic [6:0]            search_tap;
  logic [1:0]            trim_done;

  logic [21:0] sram_a_addr, sram_b_addr;
  wire  [17:0] sram_a_dq, sram_b_dq;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_n, sram_a_oe_n, sram_a_zz;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_n, sram_b_oe_n, sram_b_zz;

  pt_lookup #(
    .STROBE_PHASE(0)
  ) dut (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .crossing_ref_clk  (crossing_ref_clk),
    .sram_clk          (sram_clk),
    .sram_capture_clk  (sram_capture_clk),
    .sram_rst          (sram_rst),
    .in_strobe         (1'b0),
    .in_bx             (12'd0),
    .in_valid          (3'd0),
    .in_address        ('0),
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

  // control domain as the register fabric keeps it
  logic             target_valid = 1'b0;
  logic             target_write = 1'b0;
  logic [23:0]      target_address = '0;
  logic [31:0]      target_write_data = '0;
  logic             target_ready;
  logic [31:0]      target_read_data;
  logic             target_error;
  logic [1:0]       cfg_mode = 2'd1;
  logic [17:0][6:0] calibration_trim_a;
  logic [17:0][6:0] calibration_trim_b;
  logic             calibration_toggle;
  int               calibration_results = 0;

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

  // taps of the read delays
  int tap_a [18];
  int tap_b [18];

  for (genvar b = 0; b < 18; b++) begin : taps
    always @* tap_a[b] = dut.port_a.io.bits[b].read_delay.tap;
    always @* tap_b[b] = dut.port_b.io.bits[b].read_delay.tap;
  end

  // the fabric stores the trims of a calibration when its toggle flips
  logic calibration_toggle_seen = 1'b0;

  always @(posedge core_clk) begin
    if (calibration_toggle !== calibration_toggle_seen && !sram_rst) begin
      calibration_toggle_seen <= calibration_toggle;
      cfg_trim_a <= calibration_trim_a;
      cfg_trim_b <= calibration_trim_b;
      calibration_results++;
    end
  end

  sram_model #(
    .TCO_PS(SRAM_TCO_PS),
    .STUCK_DATA_BIT(STUCK_DATA_PORT == 0 ? STUCK_DATA_BIT : -1),
    .STUCK_DATA_VALUE(1'(STUCK_DATA_VALUE)),
    .STUCK_ADDRESS_BIT(STUCK_ADDRESS_PORT == 0 ? STUCK_ADDRESS_BIT : -1)
  ) sram_a (
    .clk(sram_a_clk), .a(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_n), .oe_n(sram_a_oe_n), .zz(sram_a_zz)
  );

  sram_model #(
    .TCO_PS(SRAM_TCO_PS),
    .STUCK_DATA_BIT(STUCK_DATA_PORT == 1 ? STUCK_DATA_BIT : -1),
    .STUCK_DATA_VALUE(1'(STUCK_DATA_VALUE)),
    .STUCK_ADDRESS_BIT(STUCK_ADDRESS_PORT == 1 ? STUCK_ADDRESS_BIT : -1)
  ) sram_b (
    .clk(sram_b_clk), .a(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_n), .oe_n(sram_b_oe_n), .zz(sram_b_zz)
  );

  // register access as the bridge makes it, with the control copy of mode
  logic [31:0] read_value;
  bit          refused;
  int          answer_cycles;
  int          longest_answer = 0;

  task automatic access(input bit write, input logic [23:0] address, input logic [31:0] data);
    @(posedge sram_clk);
    #1;
    target_valid = 1'b1;
    target_write = write;
    target_address = address;
    target_write_data = data;
    @(posedge sram_clk);
    #1;
    target_valid = 1'b0;
    answer_cycles = 0;
    while (!target_ready) begin
      answer_cycles++;
      if (answer_cycles > 40)
        break;
      @(posedge sram_clk);
      #1;
    end
    judge("words", answer_cycles <= 32, $sformatf("access to %06h answered after %0d cycles", address, answer_cycles));
    longest_answer = answer_cycles > longest_answer ? answer_cycles : longest_answer;
    read_value = target_read_data;
    refused = target_error;
    if (write && !refused && address == 24'h120000)
      cfg_mode = data[1:0];
    repeat (3) @(posedge sram_clk);
  endtask

  task automatic write_register(input logic [23:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  task automatic read_register(input logic [23:0] address);
    access(1'b0, address, '0);
  endtask

  // length of the last memory test, in sram cycles
  longint sram_cycle = 0;
  longint test_started = 0;
  longint test_cycles = 0;
  bit     test_was_running = 1'b0;

  always @(posedge sram_clk) begin
    sram_cycle++;
    if (registers.test_running && !test_was_running)
      test_started = sram_cycle;
    if (!registers.test_running && test_was_running)
      test_cycles = sram_cycle - test_started;
    test_was_running = registers.test_running;
  end

  // expected memory test words
  function automatic logic [17:0] test_word(input logic [21:0] address);
    return address[17:0] ^ {address[19:18], {4{address[21:18]}}};
  endfunction

  localparam int WORDS = 1 << TEST_ADDRESS_BITS;

  // word access and refusals
  task automatic run_words();
    logic [21:0] address;
    logic [17:0] value_a;
    logic [17:0] value_b;
    write_register(24'h120000, 32'd1);
    judge("words", !refused, "mode 1 refused");
    for (int i = 0; i < 40; i++) begin
      address = 22'($urandom);
      value_a = 18'($urandom);
      value_b = 18'($urandom);
      case (i % 3)
        0: begin
          write_register(24'h400000 | 24'(address), 32'(value_a));
          judge("words", !refused && sram_a.peek(address) == value_a,
                $sformatf("SRAM A word %06h holds %05h, written %05h", address, sram_a.peek(address), value_a));
          if (bad == "words")
            sram_a.poke(address, value_a ^ 18'h00100);
          read_register(24'h400000 | 24'(address));
          judge("words", !refused && read_value == 32'(value_a),
                $sformatf("SRAM A word %06h read %05h, written %05h", address, read_value, value_a));
        end
        1: begin
          write_register(24'h800000 | 24'(address), 32'(value_b));
          judge("words", !refused && sram_b.peek(address) == value_b,
                $sformatf("SRAM B word %06h holds %05h, written %05h", address, sram_b.peek(address), value_b));
          read_register(24'h800000 | 24'(address));
          judge("words", !refused && read_value == 32'(value_b),
                $sformatf("SRAM B word %06h read %05h, written %05h", address, read_value, value_b));
        end
        default: begin
          write_register(24'hC00000 | 24'(address), 32'(value_a));
          judge("words", !refused && sram_a.peek(address) == value_a && sram_b.peek(address) == value_a,
                $sformatf("broadcast word %06h holds %05h and %05h, written %05h", address, sram_a.peek(address),
                          sram_b.peek(address), value_a));
          read_register(24'hC00000 | 24'(address));
          judge("words", refused, "read of the broadcast window answered");
          read_register(24'h800000 | 24'(address));
          judge("words", !refused && read_value == 32'(value_a),
                $sformatf("SRAM B word %06h read %05h after a broadcast of %05h", address, read_value, value_a));
        end
      endcase
    end

    // back-to-back accesses keep their distances
    for (int i = 0; i < 8; i++) begin
      @(posedge sram_clk);
      #1;
      target_valid = 1'b1;
      target_write = i % 2 == 0;
      target_address = 24'h400010;
      target_write_data = 32'(18'h15a5a + i);
      @(posedge sram_clk);
      #1;
      target_valid = 1'b0;
      wait (target_ready);
      judge("words", !target_error && (i % 2 == 0 || target_read_data == 32'(18'h15a5a + i - 1)),
            $sformatf("back-to-back access %0d read %05h", i, target_read_data));
    end

    // refusals outside access mode
    write_register(24'h120000, 32'd0);
    judge("words", !refused && cfg_mode == 2'd0, "mode 0 refused");
    write_register(24'h400005, 32'h1234);
    judge("words", refused && sram_a.peek(22'd5) != 18'h1234, "word write in lookup mode not refused");
    read_register(24'h800005);
    judge("words", refused, "word read in lookup mode not refused");
    write_register(24'h00013f, 32'd1);
    judge("words", refused, "trim_load in lookup mode not refused");
    read_register(24'h120005);
    judge("words", !refused && read_value == 32'd0, $sformatf("check_error_count %0d", read_value));
    write_register(24'h120005, 32'd1);
    judge("words", refused, "write of check_error_count not refused");
    read_register(24'h120003);
    judge("words", refused, "core-side register answered by the sram side");
    read_register(24'h120107);
    judge("words", refused, "register 0x120107 answered");
    write_register(24'h120000, 32'd1);
    write_register(24'h00013f, 32'd1);
    judge("words", !refused, "trim_load in access mode refused");
    write_register(24'h120001, 32'd1);
    judge("words", !refused, "table_valid write refused outside a test");
  endtask

  // memory test and its results
  task automatic wait_test(input int limit_cycles, output int cycles);
    cycles = 0;
    do begin
      repeat (256) @(posedge sram_clk);
      cycles += 256;
      read_register(24'h120100);
    end while (read_value[0] && cycles < limit_cycles);
  endtask

  task automatic read_results(input int port, output logic [31:0] status, output logic [31:0] count,
                              output logic [31:0] address, output logic [31:0] expected, output logic [31:0] value,
                              output logic [31:0] bits);
    logic [23:0] base;
    base = port == 0 ? 24'h120100 : 24'h120200;
    read_register(base);
    status = read_value;
    read_register(base + 24'd1);
    count = read_value;
    read_register(base + 24'd2);
    address = read_value;
    read_register(base + 24'd3);
    expected = read_value;
    read_register(base + 24'd4);
    value = read_value;
    read_register(base + 24'd5);
    bits = read_value;
  endtask

  task automatic run_test();
    int          cycles;
    int          expected_cycles;
    logic [31:0] status, count, address, expected, value, bits;
    logic [21:0] first;
    logic [17:0] word;
    bit          data_fault;
    bit          address_fault;
    write_register(24'h120000, 32'd2);
    judge("test", !refused, "mode 2 refused");
    write_register(24'h120001, 32'd1);
    judge("test", refused, "table_valid write during the test not refused");
    write_register(24'h400001, 32'd1);
    judge("test", refused, "word write during the test not refused");
    wait_test(40 * WORDS + 20000, cycles);

    // two passes of a write step at two cycles a word and two read steps at one
    expected_cycles = 8 * WORDS;
    $display("tb_sram_maintenance: test took %0d sram cycles for %0d words", test_cycles, WORDS);
    judge("test", cycles < 40 * WORDS + 20000 && test_cycles >= longint'(expected_cycles)
          && test_cycles <= longint'(expected_cycles + 40),
          $sformatf("test took %0d sram cycles, expected %0d and a few", test_cycles, expected_cycles));

    for (int port = 0; port < 2; port++) begin
      read_results(port, status, count, address, expected, value, bits);
      data_fault = port == stuck_data_port && stuck_data_bit >= 0;
      address_fault = port == stuck_address_port && stuck_address_bit >= 0;
      $display("tb_sram_maintenance: SRAM %s test_status %02h error_count %0d first %06h expected %05h read %05h bits %05h",
               port == 0 ? "A" : "B", status, count, address, expected, value, bits);
      judge("test", status[1:0] == 2'b10 && !status[7] && status[6] && status[5:4] == 2'd2,
            $sformatf("SRAM %0d test_status %02h", port, status));
      if (!data_fault && !address_fault) begin
        judge("test", status[2] == 1'b0 && count == 0 && bits == 0,
              $sformatf("clean SRAM %0d failed: %0d errors, bits %05h", port, count, bits));
      end else if (data_fault) begin
        // first write whose bit differs from the stuck value
        first = 0;
        word = test_word(first);
        while (word[stuck_data_bit] == stuck_data_value[0]) begin
          first++;
          word = test_word(first);
        end
        judge("stuck", status[2] && count != 0 && bits == 32'(1 << stuck_data_bit) && address == 32'(first)
              && expected == 32'(test_word(first)) && (value ^ expected) == 32'(1 << stuck_data_bit),
              $sformatf("stuck data bit %0d at %0d: failed %0d, first %06h (expected %06h), bits %05h", stuck_data_bit,
                        stuck_data_value, status[2], address, first, bits));
        // every word of one pass fails once, half of each of the two read steps
        judge("stuck", count == 32'(2 * WORDS), $sformatf("%0d errors, expected %0d", count, 2 * WORDS));
      end else begin
        judge("stuck", status[2] && count != 0 && address == 0 && expected == 0
              && value == 32'(test_word(22'(1) << stuck_address_bit)),
              $sformatf("stuck address bit %0d: failed %0d, first %06h expected %05h read %05h", stuck_address_bit,
                        status[2], address, expected, value));
      end
    end

    // the last pass leaves the complement in SRAM B
    if ((stuck_data_bit < 0 || stuck_data_port != 1) && (stuck_address_bit < 0 || stuck_address_port != 1))
      for (int i = 0; i < 64; i++) begin
        logic [21:0] sample;
        sample = 22'($urandom) & 22'(WORDS - 1);
        judge("test", sram_b.peek(sample) == ~test_word(sample),
              $sformatf("SRAM B word %06h holds %05h after the test", sample, sram_b.peek(sample)));
      end
  endtask

  // aborts by a mode write and by an sram reset
  task automatic run_abort();
    int cycles;
    write_register(24'h120000, 32'd2);
    repeat (3 * WORDS) @(posedge sram_clk);
    read_register(24'h120100);
    judge("abort", read_value[0] && !read_value[1] && read_value[5:4] != 2'd0,
          $sformatf("test_status %02h while running", read_value));
    write_register(24'h120000, 32'd1);
    judge("abort", !refused, "mode write during the test refused");
    read_register(24'h120100);
    judge("abort", read_value[7] && !read_value[0] && !read_value[1],
          $sformatf("test_status %02h after a mode write", read_value));
    write_register(24'h400002, 32'h2aaaa);
    judge("abort", !refused, "word write after the abort refused");

    // reset in the ordered read step, since one in the write step cuts a write short
    write_register(24'h120000, 32'd2);
    repeat (2 * WORDS + WORDS / 2) @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    repeat (10) @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    repeat (4) @(posedge sram_clk);
    read_register(24'h120100);
    judge("abort", read_value[7] && !read_value[0] && read_value[31:8] == 0,
          $sformatf("test_status %02h after an sram reset", read_value));
    read_register(24'h120101);
    judge("abort", read_value == 0, $sformatf("error_count %0d after an sram reset", read_value));
    read_register(24'h120000);
    judge("abort", read_value == 32'd2, $sformatf("mode %0d after the reset, control copy 2", read_value));
    wait (trim_done == 2'b11);
    write_register(24'h120000, 32'd3);
    repeat (2000) @(posedge sram_clk);
    write_register(24'h120000, 32'd1);
    read_register(24'h120106);
    judge("abort", read_value == 32'h8, $sformatf("calibration_status %02h after a mode write", read_value));
    repeat (4) @(posedge sram_clk);
    wait (trim_done == 2'b11);
    judge("abort", trim_done == 2'b11 && tap_a[3] == int'(cfg_trim_a[3]),
          $sformatf("delay of bit 3 at tap %0d after the abort, held trim %0d", tap_a[3],
                    cfg_trim_a[3]));
  endtask

  // read calibration, the trims it finds and their reload
  function automatic logic [17:0] calibration_word(input logic [4:0] index);
    logic [17:0] base;
    base = 18'h0a5c3 ^ {index[2:1], {4{index[4:1]}}};
    return index[0] ? ~base : base;
  endfunction

  bit pass_a [18][128];
  bit pass_b [18][128];

  function automatic int placed_trim(input int start, input int length);
    if (start == 0 && length == 128)
      return 64;
    if (start == 0)
      return length > 58 ? length - 58 : 0;
    if (start + length == 128)
      return start + 58 > 127 ? 127 : start + 58;
    return start + length / 2;
  endfunction

  function automatic int expected_trim(input bit a_side, input int b);
    int best_start;
    int best_length;
    int start;
    best_start = 0;
    best_length = 0;
    start = -1;
    for (int t = 0; t <= 128; t++) begin
      bit ok;
      ok = t < 128 && (a_side ? pass_a[b][t] : pass_b[b][t]);
      if (ok && start < 0)
        start = t;
      if (!ok && start >= 0) begin
        if (t - start > best_length) begin
          best_start = start;
          best_length = t - start;
        end
        start = -1;
      end
    end
    return placed_trim(best_start, best_length);
  endfunction

  task automatic sweep_trims();
    logic [17:0][6:0] found_a;
    logic [17:0][6:0] found_b;
    logic [17:0]      pattern;
    int               expected;
    found_a = cfg_trim_a;
    found_b = cfg_trim_b;
    for (int t = 0; t < 128; t++) begin
      for (int b = 0; b < 18; b++) begin
        cfg_trim_a[b] = 7'(t);
        cfg_trim_b[b] = 7'(t);
        pass_a[b][t] = 1'b1;
        pass_b[b][t] = 1'b1;
      end
      write_register(24'h00013f, 32'd1);
      repeat (4) @(posedge sram_clk);
      wait (trim_done == 2'b11);
      for (int i = 0; i < 32; i++) begin
        pattern = calibration_word(5'(i));
        read_register(24'h400000 | 24'(i));
        for (int b = 0; b < 18; b++)
          if (read_value[b] != pattern[b])
            pass_a[b][t] = 1'b0;
        read_register(24'h800000 | 24'(i));
        for (int b = 0; b < 18; b++)
          if (read_value[b] != pattern[b])
            pass_b[b][t] = 1'b0;
      end
    end
    for (int b = 0; b < 18; b++) begin
      expected = expected_trim(1'b1, b);
      judge("calibration", int'(found_a[b]) == expected,
            $sformatf("SRAM A bit %0d trimmed to %0d, the sweep places it at %0d", b, found_a[b], expected));
      expected = expected_trim(1'b0, b);
      judge("calibration", int'(found_b[b]) == expected,
            $sformatf("SRAM B bit %0d trimmed to %0d, the sweep places it at %0d", b, found_b[b], expected));
    end
    cfg_trim_a = found_a;
    cfg_trim_b = found_b;
    write_register(24'h00013f, 32'd1);
    repeat (4) @(posedge sram_clk);
    wait (trim_done == 2'b11);
  endtask

  task automatic run_calibration();
    int cycles;
    int low;
    int high;
    write_register(24'h120000, 32'd3);
    judge("calibration", !refused, "mode 3 refused");
    cycles = 0;
    do begin
      repeat (1024) @(posedge sram_clk);
      cycles += 1024;
      read_register(24'h120106);
    end while (read_value[0] && cycles < 200000);
    $display("tb_sram_maintenance: calibration took about %0d sram cycles", cycles);
    judge("calibration", read_value == 32'h2, $sformatf("calibration_status %02h of SRAM A", read_value));
    read_register(24'h120206);
    judge("calibration", read_value == 32'h2, $sformatf("calibration_status %02h of SRAM B", read_value));
    repeat (10) @(posedge core_clk);
    judge("calibration", calibration_results == 1, $sformatf("%0d calibration results taken", calibration_results));

    low = 127;
    high = 0;
    for (int b = 0; b < 18; b++) begin
      low = int'(cfg_trim_a[b]) < low ? int'(cfg_trim_a[b]) : low;
      low = int'(cfg_trim_b[b]) < low ? int'(cfg_trim_b[b]) : low;
      high = int'(cfg_trim_a[b]) > high ? int'(cfg_trim_a[b]) : high;
      high = int'(cfg_trim_b[b]) > high ? int'(cfg_trim_b[b]) : high;
      judge("calibration", tap_a[b] == int'(cfg_trim_a[b])
            && tap_b[b] == int'(cfg_trim_b[b]),
            $sformatf("bit %0d delays at taps %0d and %0d, trims %0d and %0d", b, tap_a[b],
                      tap_b[b], cfg_trim_a[b], cfg_trim_b[b]));
    end
    $display("tb_sram_maintenance: calibrated trims %0d to %0d taps", low, high);
    judge("calibration", low > 10 && high < 117, $sformatf("trims from %0d to %0d taps", low, high));

    // the pattern reads back right with the found trims
    write_register(24'h120000, 32'd1);
    for (int i = 0; i < 32; i++) begin
      read_register(24'h400000 | 24'(i));
      judge("calibration", read_value == 32'(calibration_word(5'(i))),
            $sformatf("SRAM A word %0d read %05h, pattern %05h", i, read_value, calibration_word(5'(i))));
      read_register(24'h800000 | 24'(i));
      judge("calibration", read_value == 32'(calibration_word(5'(i))),
            $sformatf("SRAM B word %0d read %05h, pattern %05h", i, read_value, calibration_word(5'(i))));
    end

    // The bench sweeps the taps itself through trim_load and word reads, and places each
    // trim by the rule of the unit document.
    sweep_trims();

    // a reset of the sram domain loads the held trims again, with no new calibration
    sram_a.poke(22'd100, 18'h12345);
    sram_b.poke(22'd100, 18'h2f0f0);
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    repeat (10) @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    wait (trim_done == 2'b11);
    repeat (4) @(posedge sram_clk);
    for (int b = 0; b < 18; b++)
      judge("reload", tap_a[b] == int'(cfg_trim_a[b])
            && tap_b[b] == int'(cfg_trim_b[b]),
            $sformatf("after the reset bit %0d delays at taps %0d and %0d, trims %0d and %0d", b,
                      tap_a[b], tap_b[b], cfg_trim_a[b],
                      cfg_trim_b[b]));
    read_register(24'h120206);
    judge("reload", read_value == 0, $sformatf("calibration_status %02h after the reset", read_value));
    judge("reload", calibration_results == 1, $sformatf("%0d calibration results after the reset", calibration_results));
    read_register(24'h400064);
    judge("reload", !refused && read_value == 32'h12345, $sformatf("SRAM A word 100 read %05h", read_value));
    read_register(24'h800064);
    judge("reload", !refused && read_value == 32'h2f0f0, $sformatf("SRAM B word 100 read %05h", read_value));
  endtask

  // power-up and run
  initial begin : run
    void'($urandom(seed));
    // a fault that the checks are not told of
    if (bad == "stuck" || bad == "calibration")
      sram_b.set_stuck_data(3, 1'b1);

    // plusargs plant their faults through the model tasks
    if (stuck_data_bit >= 0 && stuck_data_port == 0)
      sram_a.set_stuck_data(stuck_data_bit, 1'(stuck_data_value));
    if (stuck_data_bit >= 0 && stuck_data_port == 1)
      sram_b.set_stuck_data(stuck_data_bit, 1'(stuck_data_value));
    if (stuck_address_bit >= 0 && stuck_address_port == 0)
      sram_a.set_stuck_address(stuck_address_bit, 1'b0);
    if (stuck_address_bit >= 0 && stuck_address_port == 1)
      sram_b.set_stuck_address(stuck_address_bit, 1'b0);

    if (run_name == "words")
      groups = '{"words"};
    else if (run_name == "test")
      groups = (stuck_data_bit >= 0 || stuck_address_bit >= 0) ? '{"words", "test", "stuck"} : '{"words", "test"};
    else if (run_name == "abort")
      groups = '{"words", "abort"};
    else if (run_name == "calibration")
      groups = '{"words", "calibration", "reload"};
    else begin
      $display("FAIL tb_sram_maintenance: unknown run %s", run_name);
      $finish;
    end

    #100000;
    core_pll_reset = 1'b0;
    wait (core_pll_lock);
    repeat (3) @(posedge crossing_ref_clk);
    @(posedge core_clk);
    core_rst = 1'b0;
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    wait (trim_done == 2'b11);
    repeat (10) @(posedge sram_clk);

    if (run_name == "words")
      run_words();
    else if (run_name == "test")
      run_test();
    else if (run_name == "abort")
      run_abort();
    else
      run_calibration();
    finish_run();
  end

  task automatic finish_run();
    bit pass;
    judge("words", sram_a.violations == 0 && sram_b.violations == 0,
          $sformatf("SRAM timing violations %0d and %0d", sram_a.violations, sram_b.violations));
    judge("words", sram_a.contentions == 0 && sram_b.contentions == 0,
          $sformatf("bus contentions %0d and %0d", sram_a.contentions, sram_b.contentions));
    $display("tb_sram_maintenance: run %s, TEST_ADDRESS_BITS %0d, SRAM reads %0d and %0d, writes %0d and %0d", run_name,
             TEST_ADDRESS_BITS, sram_a.reads, sram_b.reads, sram_a.writes, sram_b.writes);
    $display("tb_sram_maintenance: longest answer %0d sram cycles after target_valid", longest_answer + 1);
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
    #(64'd2_000_000_000 + 64'(WORDS) * 64'd400_000);
    $display("FAIL tb_sram_maintenance: time-out");
    $finish;
  end

endmodule
