`timescale 1ps/1ps

`ifndef TB_BUS
`define TB_BUS dut
`endif
`ifndef TB_CONTROL_RESET
`define TB_CONTROL_RESET dut.sequencer.power_count
`endif

module tb_top;

  import board_pkg::*;

  localparam int NUM_LINKS = 5;
  localparam int START_PS = 10000;

  // bring-up times, shortened by the runner at CI length
  parameter int CLOCK_PRESENT_CYCLES = 125_000;
  parameter int ERROR_HOLD_CYCLES = 16_777_216;
  parameter int PHY_RESET_CYCLES = 2_097_152;
  parameter string TABLE_DIR = "rtl/tables";

  // board clocks and control
  logic   bx_clk_p, bx_clk_n, bc0, resync, crossing_tick;
  longint crossing;
  int     orbit_position;

  bx_clock_source #(
    .START_PS            (START_PS),
    .FIRST_ORBIT_POSITION(0),
    .BC0_POSITION        (0)
  ) clock_source (
    .clk_p         (bx_clk_p),
    .clk_n         (bx_clk_n),
    .bc0           (bc0),
    .resync        (resync),
    .crossing_tick (crossing_tick),
    .crossing      (crossing),
    .orbit_position(orbit_position)
  );

  logic osc_clk = 1'b0;
  always #4000 osc_clk = ~osc_clk;

  // board address straps
  int         board_straps;
  logic [3:0] board_addr;

  initial begin
    if (!$value$plusargs("board=%d", board_straps))
      board_straps = 10;
    board_addr = 4'(board_straps);
  end

  // station links, pair n of link l on link_rx_p[6*l + n]
  logic [29:0] link_rx_p;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : link
    logic [5:0] pairs;

    link_source #(.PAIRS(6), .SEED(101 + l)) source (
      .crossing_tick (crossing_tick),
      .crossing      (crossing),
      .orbit_position(orbit_position),
      .pairs         (pairs)
    );

    assign link_rx_p[6*l +: 6] = pairs;
  end

  // output link
  logic [7:0] link_tx_p;

  link_sink #(.PAIRS(8)) sink (.pairs(link_tx_p));

  // Pt table memories
  logic [21:0] sram_a_addr, sram_b_addr;
  wire  [17:0] sram_a_dq, sram_b_dq;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv_n, sram_a_oe_n, sram_a_zz;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv_n, sram_b_oe_n, sram_b_zz;

  sram_model sram_a (
    .clk(sram_a_clk), .a(sram_a_addr), .dq(sram_a_dq), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n),
    .adv_ld_n(sram_a_adv_n), .oe_n(sram_a_oe_n), .zz(sram_a_zz)
  );

  sram_model sram_b (
    .clk(sram_b_clk), .a(sram_b_addr), .dq(sram_b_dq), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n),
    .adv_ld_n(sram_b_adv_n), .oe_n(sram_b_oe_n), .zz(sram_b_zz)
  );

  // Ethernet PHY, 120 ppm slow and drifting by 40 ppm per ms, so that its clock slides against the oscillator
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  logic [3:0] rgmii_rxd, rgmii_txd;

  rgmii_phy #(.PPM(-120.0), .DRIFT_PPM_PER_MS(40.0), .DRIFT_LIMIT_PPM(30.0)) phy (
    .reset_n(phy_reset_n),
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  // unused board pins
  logic [3:0] status;
  logic       mdc, flash_cs_n, flash_mosi;
  wire        mdio;

  pullup (mdio);

  sector_processor #(
    .TABLE_DIR           (TABLE_DIR),
    .CLOCK_PRESENT_CYCLES(CLOCK_PRESENT_CYCLES),
    .PHY_RESET_CYCLES    (PHY_RESET_CYCLES),
`ifdef TB_TEST_ADDRESS_BITS
    .TEST_ADDRESS_BITS   (`TB_TEST_ADDRESS_BITS),
`endif
    .ERROR_HOLD_CYCLES   (ERROR_HOLD_CYCLES)
  ) dut (
    .bx_clk_p    (bx_clk_p),
    .link_rx_p   (link_rx_p),
    .link_tx_p   (link_tx_p),
    .osc_clk     (osc_clk),
    .bc0         (bc0),
    .resync      (resync),
    .status      (status),
    .sram_a_addr (sram_a_addr),
    .sram_a_dq   (sram_a_dq),
    .sram_a_clk  (sram_a_clk),
    .sram_a_ce_n (sram_a_ce_n),
    .sram_a_we_n (sram_a_we_n),
    .sram_a_adv_n(sram_a_adv_n),
    .sram_a_oe_n (sram_a_oe_n),
    .sram_a_zz   (sram_a_zz),
    .sram_b_addr (sram_b_addr),
    .sram_b_dq   (sram_b_dq),
    .sram_b_clk  (sram_b_clk),
    .sram_b_ce_n (sram_b_ce_n),
    .sram_b_we_n (sram_b_we_n),
    .sram_b_adv_n(sram_b_adv_n),
    .sram_b_oe_n (sram_b_oe_n),
    .sram_b_zz   (sram_b_zz),
    .rgmii_txc   (rgmii_txc),
    .rgmii_txd   (rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc   (rgmii_rxc),
    .rgmii_rxd   (rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_reset_n (phy_reset_n),
    .flash_cs_n  (flash_cs_n),
    .flash_mosi  (flash_mosi),
    .flash_miso  (1'b0),
    .board_addr  (board_addr)
  );

  // records
  string out_dir;
  int    received_file, sent_file, status_file, event_file, quiet_file;
  int    window_file = 0;
  longint end_crossing;

  initial begin : records_open
    if (!$value$plusargs("out=%s", out_dir)) begin
      $display("FAIL tb_top: no +out=DIR");
      $finish;
    end
    received_file = $fopen({out_dir, "/received.txt"}, "w");
    sent_file = $fopen({out_dir, "/sent.txt"}, "w");
    status_file = $fopen({out_dir, "/status.txt"}, "w");
    event_file = $fopen({out_dir, "/events.txt"}, "w");
    quiet_file = $fopen({out_dir, "/pairs_low.txt"}, "w");
    window_file = $fopen({out_dir, "/gap_windows.txt"}, "w");
    if (received_file == 0 || sent_file == 0 || status_file == 0 || event_file == 0 || quiet_file == 0 ||
        window_file == 0) begin
      $display("FAIL tb_top: cannot write into %s", out_dir);
      $finish;
    end
    $fdisplay(event_file, "start_ps %0d period_ps %0d", START_PS, CROSSING_PS);
    host_on = $value$plusargs("host=%s", host_path);
    protocol_run = $test$plusargs("protocol");
    if (host_on && host_start(host_path, {out_dir, "/host.log"}, board_straps, protocol_run ? 0 : 1) != 0) begin
      $display("FAIL tb_top: host cannot start on %s", host_path);
      $finish;
    end
  end

  always @(status)
    $fdisplay(status_file, "%0d %h", $time, status);

  // every output crossing as the sink recovered it
  always @(crossing_tick) begin : drain
    bit           training;
    logic [111:0] frame;
    bit           crc_ok;
    realtime      first_bit;
    while (sink.received_count() > 0) begin
      sink.pop_received(training, frame, crc_ok, first_bit);
      if (training)
        $fdisplay(received_file, "%0d T %0d", longint'(first_bit), crc_ok);
      else
        $fdisplay(received_file, "%0d %h %0d", longint'(first_bit), frame, crc_ok);
    end
  end

  // the engine's register port registers its address checks every cycle and uses them a cycle after
  // the request arrives, which holds only while the fabric keeps the address through that cycle
  logic [23:0] engine_address_before;

  always @(posedge dut.osc_clk) begin
    if (dut.control_rst === 1'b0 && dut.engine.request_valid === 1'b1 &&
        dut.engine_target_address !== engine_address_before)
      $fatal(1, "engine register port: address %h taken a cycle after %h", dut.engine_target_address,
             engine_address_before);
    engine_address_before <= dut.engine_target_address;
  end

  // output pairs sampled twice per bit period while the tx domain is in reset or a launch attempt runs
  // The window is taken from launch_ok and the tx resets inside the design, because a register read
  // cannot place the rise of launch_ok within a bit period. Samples in the first crossing of a window
  // are not judged, since the serializer reset follows the fall of launch_ok by a control cycle.
  localparam realtime QUIET_STEP = real'(CROSSING_PS) / real'(2 * CROSSING_BITS);
  localparam realtime QUIET_GRACE = real'(CROSSING_PS);

  logic       quiet_window;
  bit         quiet_open;
  realtime    quiet_start, quiet_first_high;
  longint     quiet_samples, quiet_high;
  logic [7:0] quiet_first_value;

  assign quiet_window = dut.tx_rst !== 1'b0 || dut.marker_rst !== 1'b0 || dut.launch_ok !== 1'b1;

  task automatic quiet_record(input string state);
    $fdisplay(quiet_file, "window %0d %0d %0d %0d %0d %h %s", longint'(quiet_start), longint'($realtime),
              quiet_samples, quiet_high, longint'(quiet_first_high), quiet_first_value, state);
  endtask

  initial begin : quiet_pairs
    quiet_open = 1'b0;
    forever begin
      wait (quiet_window === 1'b1);
      quiet_open = 1'b1;
      quiet_start = $realtime;
      quiet_samples = 0;
      quiet_high = 0;
      quiet_first_high = -1.0;
      quiet_first_value = '0;
      while (quiet_window === 1'b1) begin
        if ($realtime - quiet_start >= QUIET_GRACE) begin
          quiet_samples++;
          if (link_tx_p !== 8'd0) begin
            if (quiet_high == 0) begin
              quiet_first_high = $realtime;
              quiet_first_value = link_tx_p;
            end
            quiet_high++;
          end
        end
        #(QUIET_STEP);
      end
      quiet_open = 1'b0;
      quiet_record("closed");
    end
  end

  // gap windows of the links, with the counter set and the core out of reset
  // The windows are taken on the falling core clock edge, half a cycle after the counter registers them, and
  // a line is written at every change. The checker judges how often and how long each window opens. Nothing
  // counts before the first core reset, because the counter starts from random values with its clock stopped.
  // A stop of the core clock ends the judged stretch at its last edge, because the counter cannot move
  // without it and a reset asserted in the stop is seen only when the clock returns.
  logic                 window_counter_set;
  logic [NUM_LINKS-1:0] window_last;
  bit                   window_reset_seen;
  time                  window_last_edge;
  longint               window_last_crossing;

  initial begin
    window_counter_set = 1'b0;
    window_last = '0;
    window_reset_seen = 1'b0;
    window_last_edge = 0;
    window_last_crossing = 0;
  end

  always @(negedge dut.core_clk) begin : gap_windows
    logic set;
    if (window_file != 0 && window_counter_set && window_last_edge != 0 && $time - window_last_edge > 100000) begin
      $fdisplay(window_file, "%0d %0d %0d %b", window_last_edge, window_last_crossing, 0, window_last);
      window_counter_set = 1'b0;
    end
    if ($time > 0 && dut.core_rst === 1'b1)
      window_reset_seen = 1'b1;
    set = window_reset_seen && dut.core_rst === 1'b0 && dut.bx_valid === 1'b1;
    if (window_file != 0 && (set !== window_counter_set || (set && dut.gap_window !== window_last)))
      $fdisplay(window_file, "%0d %0d %0d %b", $time, crossing, set, dut.gap_window);
    window_counter_set = set;
    window_last = dut.gap_window;
    window_last_edge = $time;
    window_last_crossing = crossing;
  end

  for (genvar l = 0; l < NUM_LINKS; l++) begin : record
    always @(crossing_tick) begin : drain_sent
      longint      number;
      int          position;
      logic [83:0] frame;
      longint      first_bit;
      while (link[l].source.sent_count() > 0) begin
        link[l].source.pop_sent(number, position, frame, first_bit);
        $fdisplay(sent_file, "%0d %0d %0d %0d", l, number, position, first_bit);
      end
    end
  end

  // stimulus, one line per crossing of the model's links file
  string links_path;
  int    links_crossings;

  task automatic load_links();
    int          file;
    string       line;
    string       fields [5];
    longint      index;
    int          position;
    int          count;
    logic [83:0] frame;
    file = $fopen(links_path, "r");
    if (file == 0) begin
      $display("FAIL tb_top: cannot open %s", links_path);
      $finish;
    end
    links_crossings = 0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      count = $sscanf(line, "%d %d %s %s %s %s %s", index, position, fields[0], fields[1], fields[2],
                      fields[3], fields[4]);
      if (count != 7 || index != longint'(links_crossings) || position != links_crossings % ORBIT_CROSSINGS) begin
        $display("FAIL tb_top: %s line for crossing %0d unreadable or out of order: %s", links_path,
                 links_crossings, line);
        $finish;
      end
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (fields[l] == "T") begin
          push_training(l);
        end else begin
          if ($sscanf(fields[l], "%h", frame) != 1 || fields[l].len() != 21) begin
            $display("FAIL tb_top: bad frame '%s' in %s", fields[l], links_path);
            $finish;
          end
          push_frame(l, frame);
        end
      end
      links_crossings++;
    end
    $fclose(file);
  endtask

  task automatic push_frame(input int l, input logic [83:0] frame);
    case (l)
      0: link[0].source.push_frame(frame);
      1: link[1].source.push_frame(frame);
      2: link[2].source.push_frame(frame);
      3: link[3].source.push_frame(frame);
      default: link[4].source.push_frame(frame);
    endcase
  endtask

  task automatic push_training(input int l);
    case (l)
      0: link[0].source.push_training();
      1: link[1].source.push_training();
      2: link[2].source.push_training();
      3: link[3].source.push_training();
      default: link[4].source.push_training();
    endcase
  endtask

  // link settings by task, one case per link because generate scopes take constant indices
  task automatic link_action(input string action, input int l, input longint a, input longint b, input longint c);
    case (l)
      0: link_action_0(action, a, b, c);
      1: link_action_1(action, a, b, c);
      2: link_action_2(action, a, b, c);
      3: link_action_3(action, a, b, c);
      default: link_action_4(action, a, b, c);
    endcase
  endtask

  `define LINK_ACTION(N) \
  task automatic link_action_``N(input string action, input longint a, input longint b, input longint c); \
    case (action) \
      "delay":    link[N].source.set_link_delay(a); \
      "skew":     link[N].source.set_skew(int'(a), int'(b)); \
      "jitter":   link[N].source.set_jitter(int'(a)); \
      "drift":    link[N].source.set_drift(int'(a), int'(b)); \
      "silent":   link[N].source.set_silent(a != 0); \
      "training": link[N].source.set_training(a != 0); \
      default:    begin $display("FAIL tb_top: unknown link action %s", action); $finish; end \
    endcase \
  endtask

  `LINK_ACTION(0)
  `LINK_ACTION(1)
  `LINK_ACTION(2)
  `LINK_ACTION(3)
  `LINK_ACTION(4)

  // restart of the tx word clock divider from outside, released a chosen number of edge
  // clock edges after a marker edge, or after the hold alone for a negative phase
  task automatic restart_tx(input int phase, input longint hold_ps);
    force dut.tx_div_reset = 1'b1;
    #(hold_ps);
    if (phase >= 0) begin
      @(posedge dut.tx_marker_clk);
      for (int e = 0; e < phase; e++)
        @(posedge dut.tx_edge_clk);
      #1;
    end
    release dut.tx_div_reset;
  endtask

  // events: <crossing> <action> [link] [values], sorted by crossing
  string  event_path;
  longint event_crossing [$];
  string  event_action [$];
  longint event_value [$][4];

  task automatic load_events();
    int     file;
    string  line;
    string  action;
    longint when;
    longint values [4];
    int     count;
    file = $fopen(event_path, "r");
    if (file == 0) begin
      $display("FAIL tb_top: cannot open %s", event_path);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      values = '{0, 0, 0, 0};
      count = $sscanf(line, "%d %s %d %d %d %d", when, action, values[0], values[1], values[2], values[3]);
      if (count != 6) begin
        $display("FAIL tb_top: unreadable event line: %s", line);
        $finish;
      end
      event_crossing.push_back(when);
      event_action.push_back(action);
      event_value.push_back(values);
    end
    $fclose(file);
  endtask

  task automatic run_event(input string action, input longint values [4]);
    $fdisplay(event_file, "%0d %0d %s %0d %0d %0d %0d", $time, crossing, action, values[0], values[1], values[2],
              values[3]);
    case (action)
      "bc0_shift":  clock_source.set_bc0_shift(int'(values[0]));
      "resync":     clock_source.send_resync(int'(values[0]));
      "clock_stop": clock_source.stop_clock(values[0]);
      "drop_edges": clock_source.drop_edges(int'(values[0]));
      "restart_tx": fork restart_tx(int'(values[0]), values[1]); join_none
      "end":        end_crossing = crossing;
      default:      link_action(action, int'(values[0]), values[1], values[2], values[3]);
    endcase
  endtask

  string pt_path;

  initial begin
    end_crossing = -1;
    links_crossings = 0;
    if (!$value$plusargs("events=%s", event_path) ||
        !$value$plusargs("links=%s", links_path) && !$test$plusargs("protocol")) begin
      $display("FAIL tb_top: +links=FILE and +events=FILE are required");
      $finish;
    end
    if (!$value$plusargs("pttable=%s", pt_path)) begin
      $display("FAIL tb_top: +pttable=FILE is required");
      $finish;
    end
    sram_a.load_file(pt_path);
    sram_b.load_file(pt_path);
    load_events();
    if ($test$plusargs("protocol"))
      links_crossings = 1 << 30;
    else
      load_links();
    for (int l = 0; l < NUM_LINKS; l++)
      case (l)
        0: link[0].source.set_start_crossing(0);
        1: link[1].source.set_start_crossing(0);
        2: link[2].source.set_start_crossing(0);
        3: link[3].source.set_start_crossing(0);
        default: link[4].source.set_start_crossing(0);
      endcase
  end

  // events at the start of their crossing, before the sources schedule it
  always @(crossing_tick) begin : events
    while (event_crossing.size() > 0 && event_crossing[0] <= crossing) begin
      run_event(event_action[0], event_value[0]);
      void'(event_crossing.pop_front());
      void'(event_action.pop_front());
      void'(event_value.pop_front());
    end
    if (end_crossing >= 0 || crossing >= longint'(links_crossings) - 2)
      finish_run();
  end

  task automatic finish_run();
    int file;
    $fdisplay(event_file, "%0d %0d finish", $time, crossing);
    if (quiet_open)
      quiet_record("open");
    $fclose(quiet_file);
    $fclose(window_file);
    $fclose(received_file);
    $fclose(sent_file);
    $fclose(status_file);
    $fclose(event_file);
    file = $fopen({out_dir, "/host.txt"}, "w");
    $fdisplay(file, "host %0d result %0d phy_violations %0d phy_fcs_errors %0d frames_to_board %0d frames_from_board %0d",
              host_on, host_on ? host_result() : 0, phy.violations, phy.fcs_errors, phy.frames_sent,
              phy.frames_received);
    $fclose(file);
    $display("tb_top: finished at crossing %0d", crossing);
    $finish;
  endtask

  // register-protocol host
  import "DPI-C" function int host_start(input string script, input string log_path, input int board,
                                         input int registers);
  import "DPI-C" function int host_step(input longint now_ps);
  import "DPI-C" function longint host_argument();
  import "DPI-C" function int host_frame_length();
  import "DPI-C" function int host_frame_byte(input int index);
  import "DPI-C" function int host_frame_bad_fcs();
  import "DPI-C" function void host_receive_byte(input int value);
  import "DPI-C" function void host_receive_end(input int fcs_ok);
  import "DPI-C" function void host_bus_request(input int write, input int address);
  import "DPI-C" function void host_bus_done(input int write, input int address, input int error);
  import "DPI-C" function void host_status(input int value);
  import "DPI-C" function void host_phy_reset(input int level);
  import "DPI-C" function int host_result();

  string host_path;
  bit    host_on;
  bit    protocol_run;
  bit    host_finished;
  int    clock_armed;

  initial begin
    host_finished = 1'b0;
    clock_armed = 0;
  end

  // the power-up reset of the control domain, started again from its first cycle
  task automatic control_reset();
    force `TB_CONTROL_RESET = '0;
    @(posedge osc_clk);
    @(posedge osc_clk);
    release `TB_CONTROL_RESET;
  endtask

  // SRAM faults: [16] SRAM B, [12] address, [8] stuck value, [4:0] bit, 31 for none
  task automatic sram_fault(input longint code);
    int bit_index;
    bit_index = code[4:0] == 5'd31 ? -1 : int'(code[4:0]);
    $fdisplay(event_file, "%0d %0d sram_fault %0h", $time, crossing, code);
    if (code[16] == 1'b0 && code[12] == 1'b0)
      sram_a.set_stuck_data(bit_index, code[8]);
    else if (code[16] == 1'b0)
      sram_a.set_stuck_address(bit_index, code[8]);
    else if (code[12] == 1'b0)
      sram_b.set_stuck_data(bit_index, code[8]);
    else
      sram_b.set_stuck_address(bit_index, code[8]);
  endtask

  task automatic send_host_frame();
    logic [7:0] bytes [];
    bytes = new[host_frame_length()];
    foreach (bytes[i])
      bytes[i] = 8'(host_frame_byte(i));
    phy.send_frame(bytes, host_frame_bad_fcs() != 0);
  endtask

  always @(posedge osc_clk) begin : host_loop
    int command;
    if (host_on && !host_finished) begin
      host_status(int'(status));
      command = host_step($time);
      while (command != 0) begin
        case (command)
          1: send_host_frame();
          2: fork control_reset(); join_none
          3: clock_source.stop_clock(64'd1 << 50);
          4: clock_source.stop_clock(0);
          5: begin
            host_finished = 1'b1;
            if (protocol_run)
              finish_run();
          end
          6: clock_armed = int'(host_argument());
          7: release_domain_clock();
          8: sram_fault(host_argument());
          default: begin
            $display("FAIL tb_top: unknown host command %0d", command);
            $finish;
          end
        endcase
        command = host_step($time);
      end
    end
  end

  always @(negedge osc_clk) begin : host_frames
    int length;
    bit fcs_ok, preamble_ok, error;
    while (phy.received_count() > 0) begin
      phy.pop_frame(length, fcs_ok, preamble_ok, error);
      for (int b = 0; b < length; b++)
        host_receive_byte(int'(phy.pop_byte()));
      host_receive_end(int'(fcs_ok && preamble_ok && !error));
    end
  end

  always @(phy_reset_n)
    if (host_on)
      host_phy_reset(int'(phy_reset_n === 1'b1));

`ifndef TB_NO_REGISTER_BUS
  // register bus of the design, for the host's count of writes and the cuts of a block
  logic        bus_write_q;
  logic [31:0] bus_address_q;

  always @(negedge osc_clk) begin : bus_monitor
    if (`TB_BUS.bus_request === 1'b1) begin
      bus_write_q = `TB_BUS.bus_write;
      bus_address_q = 32'(`TB_BUS.bus_address);
      if (host_on)
        host_bus_request(int'(bus_write_q), int'(bus_address_q));
      if (clock_armed != 0)
        stop_domain_clock();
    end
    if (`TB_BUS.bus_done === 1'b1 && host_on)
      host_bus_done(int'(bus_write_q), int'(bus_address_q), int'(`TB_BUS.bus_error === 1'b1));
  end
`endif

  // one domain clock held low between a request and its acknowledge
  int clock_held;

  task automatic stop_domain_clock();
    case (clock_armed)
      2: force dut.core_clk = 1'b0;
      3: force dut.sram_clk = 1'b0;
      4: force dut.rx_word_clk = 1'b0;
      default: force dut.tx_word_clk = 1'b0;
    endcase
    $fdisplay(event_file, "%0d %0d clock_held %0d", $time, crossing, clock_armed);
    clock_held = clock_armed;
    clock_armed = 0;
  endtask

  task automatic release_domain_clock();
    case (clock_held)
      2: release dut.core_clk;
      3: release dut.sram_clk;
      4: release dut.rx_word_clk;
      5: release dut.tx_word_clk;
      default: ;
    endcase
    $fdisplay(event_file, "%0d %0d clock_released %0d", $time, crossing, clock_held);
    clock_held = 0;
  endtask

  // progress, and the records flushed for a run that is cut short
  initial
    forever begin
      #(100000000);
      $fflush(received_file);
      $fflush(sent_file);
      $fflush(status_file);
      $fflush(event_file);
      $fflush(quiet_file);
      $fflush(window_file);
      if ($time % 1000000000 == 0)
        $display("tb_top: %0d us, crossing %0d, status %b", $time / 1000000, crossing, status);
    end

endmodule
