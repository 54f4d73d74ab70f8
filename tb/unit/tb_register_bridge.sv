`timescale 1ps/1ps

module tb_register_bridge;

  localparam int OSC_PS = 8000;
  localparam int TIMEOUT_CYCLES = 128;
  localparam int REGISTERS = 16;

  `include "bench_groups.svh"

  int     target_ps;
  longint seed;

  initial begin
    if (!$value$plusargs("target_ps=%d", target_ps))
      target_ps = 6250;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  // clocks, the target clock can be stopped
  logic osc_clk = 1'b0;
  logic target_clk = 1'b0;
  bit   target_running = 1'b1;

  initial begin
    #2000;
    forever #(OSC_PS / 2) osc_clk = ~osc_clk;
  end

  initial begin
    #3170;
    forever begin
      #(target_ps / 2);
      if (target_running)
        target_clk = ~target_clk;
      else
        target_clk = 1'b0;
    end
  end

  // resets
  logic control_rst = 1'b1;
  logic domain_hold = 1'b1;
  logic domain_rst;

  reset_sync domain_reset (.clk(target_clk), .hold(domain_hold), .rst(domain_rst));

  // control half, driven as the fabric drives it
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [23:0] address = '0;
  logic [31:0] write_data = '0;
  logic        done;
  logic [31:0] read_data;
  logic        error;
  logic        accepting;
  logic        refused;
  logic        timeout;

  logic        request_toggle;
  logic [2:0]  request_tag;
  logic        request_write;
  logic [23:0] request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic [2:0]  answer_tag;
  logic        answer_error;
  logic [31:0] answer_data;

  // answer wires come from the target half, or from the script for the tag tests
  bit          scripted = 1'b0;
  logic        script_toggle = 1'b0;
  logic [2:0]  script_tag = '0;
  logic        script_error = 1'b0;
  logic [31:0] script_data = '0;
  logic        half_toggle;
  logic [2:0]  half_tag;
  logic        half_error;
  logic [31:0] half_data;

  assign answer_toggle = scripted ? script_toggle : half_toggle;
  assign answer_tag = scripted ? script_tag : half_tag;
  assign answer_error = scripted ? script_error : half_error;
  assign answer_data = scripted ? script_data : half_data;

  register_bridge_control #(
    .TIMEOUT_CYCLES(TIMEOUT_CYCLES)
  ) control_half (
    .clk            (osc_clk),
    .rst            (control_rst),
    .domain_rst     (domain_rst),
    .request        (request),
    .write          (write),
    .address        (address),
    .write_data     (write_data),
    .done           (done),
    .read_data      (read_data),
    .error          (error),
    .accepting      (accepting),
    .refused        (refused),
    .timeout        (timeout),
    .request_toggle (request_toggle),
    .request_tag    (request_tag),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_tag     (answer_tag),
    .answer_error   (answer_error),
    .answer_data    (answer_data)
  );

  logic        target_valid;
  logic        target_write;
  logic [23:0] target_address;
  logic [31:0] target_write_data;
  logic        target_ready = 1'b0;
  logic [31:0] target_read_data = '0;
  logic        target_error = 1'b0;

  register_bridge_target target_half (
    .clk              (target_clk),
    .rst              (domain_rst),
    .request_toggle   (request_toggle),
    .request_tag      (request_tag),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .answer_toggle    (half_toggle),
    .answer_tag       (half_tag),
    .answer_error     (half_error),
    .answer_data      (half_data),
    .target_valid     (target_valid),
    .target_write     (target_write),
    .target_address   (target_address),
    .target_write_data(target_write_data),
    .target_ready     (target_ready),
    .target_read_data (target_read_data),
    .target_error     (target_error)
  );

  // target block: sixteen registers, a programmable answer delay, an error above them
  logic [31:0] registers [REGISTERS];
  int          answer_delay = 0;
  int          executed = 0;
  int          executed_writes = 0;
  int          target_requests = 0;
  longint      target_cycle = 0;

  always @(posedge target_clk) begin : target_block
    static bit          pending = 1'b0;
    static int          wait_left = 0;
    static logic        held_write;
    static logic [23:0] held_address;
    static logic [31:0] held_data;
    target_cycle++;
    target_ready <= 1'b0;
    if (domain_rst) begin
      pending = 1'b0;
    end else begin
      if (target_valid) begin
        judge("target", !pending, "target_valid while an access is pending");
        target_requests++;
        pending = 1'b1;
        wait_left = answer_delay;
        held_write = target_write;
        held_address = target_address;
        held_data = target_write_data;
      end else if (pending) begin
        judge("target", target_address == held_address && (!held_write || target_write_data == held_data),
              "target address or data changed before target_ready");
      end
      if (pending) begin
        if (wait_left == 0) begin
          pending = 1'b0;
          executed++;
          target_ready <= 1'b1;
          target_error <= held_address[23:4] != 20'h0_0000;
          target_read_data <= held_address[23:4] == 20'h0 && !held_write ? registers[held_address[3:0]] : 32'h0;
          if (held_write && held_address[23:4] == 20'h0) begin
            registers[held_address[3:0]] <= held_data;
            executed_writes++;
          end
        end else begin
          wait_left--;
        end
      end
    end
  end

  // every done of the control half belongs to one request
  int     requests = 0;
  int     dones = 0;
  longint osc_cycle = 0;

  always @(posedge osc_clk) begin
    osc_cycle++;
    if (!control_rst) begin
      if (done)
        dones++;
      judge("protocol", dones <= requests, "done without a request");
    end
  end

  // one access of the fabric, with its latency in control cycles
  task automatic access(input bit is_write, input logic [23:0] where, input logic [31:0] data,
                        output logic [31:0] value, output bit failed, output int cycles);
    @(posedge osc_clk);
    #1;
    request = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    requests++;
    cycles = 0;
    @(posedge osc_clk);
    #1;
    request = 1'b0;
    cycles = 1;
    while (!done && cycles < 4 * TIMEOUT_CYCLES) begin
      @(posedge osc_clk);
      #1;
      cycles++;
    end
    judge("protocol", done === 1'b1, $sformatf("no done within %0d cycles", 4 * TIMEOUT_CYCLES));
    judge("protocol", cycles <= TIMEOUT_CYCLES + 4, $sformatf("done %0d cycles after the request", cycles));
    value = read_data;
    failed = error;
    @(posedge osc_clk);
    #1;
    judge("protocol", !done, "done longer than one cycle");
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge osc_clk);
  endtask

  task automatic hold_domain(input bit level);
    @(posedge osc_clk);
    #1;
    domain_hold = level;
  endtask

  // accesses against a running target
  task automatic traffic(input string group, input int count, input Random pick);
    logic [31:0] model [REGISTERS];
    logic [31:0] value;
    bit          failed;
    int          cycles;
    int          which;
    for (int r = 0; r < REGISTERS; r++) begin
      access(1'b0, 24'(r), 0, value, failed, cycles);
      model[r] = value;
    end
    for (int n = 0; n < count; n++) begin
      which = pick.below(REGISTERS);
      answer_delay = pick.below(4) == 0 ? 32 : pick.below(6);
      if (pick.below(2) == 0) begin
        value = 32'(pick.next());
        access(1'b1, 24'(which), value, value, failed, cycles);
        judge(group, !failed, $sformatf("write %0d refused", n));
        model[which] = bad == group && n == 20 ? ~write_data : write_data;
      end else if (pick.below(8) == 0) begin
        access(1'b0, 24'h100 + 24'(which), 0, value, failed, cycles);
        judge(group, failed, $sformatf("read %0d of a missing register answered without error", n));
      end else begin
        access(1'b0, 24'(which), 0, value, failed, cycles);
        judge(group, !failed && value == model[which],
              $sformatf("read %0d of register %0d gave %08h (error %0d), %08h written", n, which, value, failed,
                        model[which]));
      end
    end
    answer_delay = 0;
  endtask

  // the fabric is refused at once: within two cycles, and nothing reaches the target
  task automatic expect_refusal(input string group, input string why);
    logic [31:0] value;
    bit          failed;
    int          cycles;
    int          reached_before;
    reached_before = target_requests;
    access(1'b1, 24'h3, 32'hdead_0000 + 32'(requests), value, failed, cycles);
    judge(group, failed && cycles <= 2, $sformatf("%s: error %0d after %0d cycles", why, failed, cycles));
    settle(8);
    judge(group, target_requests == reached_before, $sformatf("%s: the refused access reached the target", why));
  endtask

  // release of the domain, with an access in every control cycle from the first one
  task automatic release_with_accesses(input string group);
    logic [31:0] value;
    bit          failed;
    int          cycles;
    int          refused_count;
    realtime     released;
    hold_domain(1'b0);
    wait (!domain_rst);
    released = $realtime;
    refused_count = 0;
    for (int n = 0; n < 20; n++) begin
      access(1'b0, 24'h5, 0, value, failed, cycles);
      if (!failed)
        break;
      refused_count++;
      judge(group, cycles <= 2, $sformatf("refusal after the release took %0d cycles", cycles));
    end
    judge(group, !failed && value == registers[5],
          $sformatf("first access after the release: error %0d, read %08h, register holds %08h", failed, value,
                    registers[5]));
    // the release passes two target cycles there and a two-flop synchronizer here
    judge(group, $realtime - released <= 2 * target_ps + 6 * OSC_PS + cycles * OSC_PS,
          $sformatf("accepted %0.1f ns after the release, %0d refused", ($realtime - released) / 1000.0,
                    refused_count));
  endtask

  // run
  initial begin : run
    Random       pick;
    logic [31:0] value;
    bit          failed;
    int          cycles;
    int          writes_before;
    int          requests_before;
    pick = new(seed);
    groups = '{"target", "protocol", "access", "reset_refusal", "release", "timeout", "late_write", "late_write_no_reset", "wrong_tag"};

    for (int r = 0; r < REGISTERS; r++)
      registers[r] = 32'h1000_0000 + 32'(r);
    settle(10);
    #1;
    control_rst = 1'b0;

    // domain still in reset after power-up
    settle(10);
    expect_refusal("reset_refusal", "domain in its power-up reset");
    release_with_accesses("release");
    traffic("access", 200, pick);

    // held in reset in mid-traffic, then released with accesses in every cycle
    hold_domain(1'b1);
    settle(3);
    expect_refusal("reset_refusal", "domain held in reset");
    settle(20);
    expect_refusal("reset_refusal", "domain held in reset");
    release_with_accesses("release");
    traffic("access", 50, pick);

    // an access in flight when the hold comes ends with an error and is not executed later
    answer_delay = 20;
    fork
      access(1'b1, 24'h7, 32'h7777_7777, value, failed, cycles);
      begin
        settle(4);
        hold_domain(1'b1);
      end
    join
    judge("reset_refusal", failed, "a write cut by a domain reset answered without error");
    settle(40);
    release_with_accesses("release");
    access(1'b0, 24'h7, 0, value, failed, cycles);
    judge("reset_refusal", !failed && value != 32'h7777_7777, $sformatf("register 7 reads %08h after the cut write", value));
    answer_delay = 0;

    // the target clock stops between request and acknowledge
    for (int with_reset = 1; with_reset >= 0; with_reset--) begin
      int      started;
      realtime issued;
      writes_before = executed_writes;
      requests_before = target_requests;
      access(1'b0, 24'h9, 0, value, failed, cycles);
      fork
        access(1'b1, 24'h9, 32'hbad0_0000 + 32'(with_reset), value, failed, cycles);
        begin
          @(posedge osc_clk);
          target_running = 1'b0;
        end
      join
      judge("timeout", failed && cycles >= TIMEOUT_CYCLES + (bad == "timeout" ? 3 : 0) && cycles <= TIMEOUT_CYCLES + 2,
            $sformatf("write to a stopped domain: error %0d after %0d cycles", failed, cycles));
      judge("timeout", refused, "domain not refused after a timeout");
      expect_refusal("timeout", "domain refused after a timeout");
      settle(300);
      expect_refusal("timeout", "domain refused after a timeout, clock still stopped");

      // the sequencer resets the domain, or the clock simply comes back
      if (with_reset) begin
        hold_domain(1'b1);
        settle(20);
        target_running = 1'b1;
        settle(20);
        expect_refusal("timeout", "domain in reset after a timeout");
        release_with_accesses("timeout");
      end else begin
        target_running = 1'b1;
        settle(100);
        expect_refusal("timeout", "domain refused after a timeout, clock back without a reset");
      end
      settle(50);
      judge(with_reset ? "late_write" : "late_write_no_reset", executed_writes == writes_before,
            $sformatf("write that timed out executed when the clock came back (%s a reset)",
                      with_reset ? "with" : "without"));
      judge(with_reset ? "late_write" : "late_write_no_reset", registers[9] != 32'hbad0_0000 + 32'(with_reset),
            $sformatf("register 9 holds the write that timed out (%s a reset)", with_reset ? "with" : "without"));

      if (!with_reset) begin
        hold_domain(1'b1);
        settle(20);
        release_with_accesses("timeout");
      end

      // the next accesses get their own data
      access(1'b0, 24'h4, 0, value, failed, cycles);
      judge("late_write", !failed && value == registers[4],
            $sformatf("read after the timeout gave %08h, register 4 holds %08h", value, registers[4]));
      access(1'b1, 24'h6, 32'h6666_0000 + 32'(with_reset), value, failed, cycles);
      access(1'b0, 24'h6, 0, value, failed, cycles);
      judge("late_write", !failed && value == 32'h6666_0000 + 32'(with_reset),
            $sformatf("read back after the timeout gave %08h", value));
      traffic("access", 30, pick);
    end

    // an acknowledge with a wrong tag is discarded
    scripted = 1'b1;
    script_toggle = half_toggle;
    begin
      logic toggle_before;
      int   dones_before;
      toggle_before = request_toggle;
      dones_before = dones;
      fork
        access(1'b0, 24'h2, 0, value, failed, cycles);
        begin
          wait (request_toggle != toggle_before);
          settle(6);
          script_tag = request_tag ^ 3'd3;
          script_data = 32'hbad0_7a90;
          script_error = 1'b0;
          script_toggle = !script_toggle;
          settle(12);
          judge("wrong_tag", dones == dones_before, "access ended by an answer with another tag");
          script_tag = request_tag;
          script_data = 32'h600d_7a90;
          script_toggle = !script_toggle;
        end
      join
    end
    judge("wrong_tag", !failed && value == (bad == "wrong_tag" ? 32'hbad0_7a90 : 32'h600d_7a90),
          $sformatf("read with a stale answer first gave %08h, error %0d", value, failed));
    hold_domain(1'b1);
    settle(20);
    scripted = 1'b0;
    release_with_accesses("release");
    traffic("access", 20, pick);

    judge("target", executed == target_requests, $sformatf("%0d target requests, %0d answered", target_requests, executed));
    $display("tb_register_bridge: target clock %0d ps, %0d requests, %0d reached the target, %0d writes executed",
             target_ps, requests, target_requests, executed_writes);
    report_groups();
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL tb_register_bridge: time-out");
    $finish;
  end

endmodule
