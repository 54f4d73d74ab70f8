`timescale 1ps/1ps

module tb_fourstate;

  parameter bit TRACK_FINDER         = 1'b0;
  parameter int CLOCK_PRESENT_CYCLES = 1_250;
  parameter int PHY_RESET_CYCLES     = 2_048;
  parameter int ERROR_HOLD_CYCLES    = 4_096;
  parameter int TEST_ADDRESS_BITS    = 10;

  // time after the release that is still watched, and the limit for reaching it
  parameter longint AFTER_RELEASE_PS = 20_000_000;
  parameter longint LIMIT_PS         = 400_000_000;

  // board clocks, idle links and straps
  logic   bx_clk_p, bx_clk_n, bc0, resync, crossing_tick;
  longint crossing;
  int     orbit_position;

  bx_clock_source #(
    .START_PS            (10_000),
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

  logic [3:0] board_addr = 4'd10;

  // the sources send training while they have no frames
  logic [29:0] link_rx_p;

  for (genvar l = 0; l < 5; l++) begin : link
    logic [5:0] pairs;

    link_source #(.PAIRS(6), .SEED(101 + l)) source (
      .crossing_tick (crossing_tick),
      .crossing      (crossing),
      .orbit_position(orbit_position),
      .pairs         (pairs)
    );

    assign link_rx_p[6*l +: 6] = pairs;
  end

  logic [7:0] link_tx_p;

  // Pt table memories with their start pattern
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

  // Ethernet PHY, idle
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl, phy_reset_n;
  logic [3:0] rgmii_rxd, rgmii_txd;

  rgmii_phy phy (
    .reset_n(phy_reset_n),
    .rxc    (rgmii_rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd),
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (rgmii_txd)
  );

  logic [3:0] status;
  logic       mdc, flash_cs_n, flash_mosi;
  wire        mdio;

  pullup (mdio);

  sector_processor #(
    .TRACK_FINDER        (TRACK_FINDER),
    .CLOCK_PRESENT_CYCLES(CLOCK_PRESENT_CYCLES),
    .PHY_RESET_CYCLES    (PHY_RESET_CYCLES),
    .ERROR_HOLD_CYCLES   (ERROR_HOLD_CYCLES),
    .TEST_ADDRESS_BITS   (TEST_ADDRESS_BITS)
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

  // watched outputs, one group per line of the report
  localparam int GROUPS = 19;

  logic [GROUPS-1:0][31:0] watched;

  always_comb begin
    watched[0]  = 32'(status);
    watched[1]  = 32'(link_tx_p);
    watched[2]  = 32'(sram_a_addr);
    watched[3]  = 32'({sram_a_ce_n, sram_a_we_n, sram_a_adv_n, sram_a_oe_n, sram_a_zz});
    watched[4]  = 32'(sram_a_clk);
    watched[5]  = 32'(sram_b_addr);
    watched[6]  = 32'({sram_b_ce_n, sram_b_we_n, sram_b_adv_n, sram_b_oe_n, sram_b_zz});
    watched[7]  = 32'(sram_b_clk);
    watched[8]  = 32'(rgmii_txc);
    watched[9]  = 32'(rgmii_txd);
    watched[10] = 32'(rgmii_tx_ctl);
    watched[11] = 32'(mdc);
    watched[12] = 32'(dut.mdio_enable);
    watched[13] = 32'(phy_reset_n);
    watched[14] = 32'({flash_cs_n, flash_mosi});
    watched[15] = 32'(mdio);
    watched[16] = 32'(dut.mdio_enable ? dut.mdio_out : 1'b0);
    watched[17] = 32'(sram_a_dq);
    watched[18] = 32'(sram_b_dq);
  end

  function automatic string group_name(input int g);
    case (g)
      0:  return "status";
      1:  return "link_tx_p";
      2:  return "sram_a_addr";
      3:  return "sram_a_control";
      4:  return "sram_a_clk";
      5:  return "sram_b_addr";
      6:  return "sram_b_control";
      7:  return "sram_b_clk";
      8:  return "rgmii_txc";
      9:  return "rgmii_txd";
      10: return "rgmii_tx_ctl";
      11: return "mdc";
      12: return "mdio_enable";
      13: return "phy_reset_n";
      14: return "flash";
      15: return "mdio";
      16: return "mdio_out";
      17: return "sram_a_dq";
      18: return "sram_b_dq";
      default: return "unknown";
    endcase
  endfunction

  // The data buses float between accesses and the MDIO line is pulled up, so only an X counts there.
  function automatic bit may_float(input int g);
    return g == 15 || g == 17 || g == 18;
  endfunction

  function automatic bit bad_value(input int g, input logic [31:0] value);
    if (!may_float(g))
      return $isunknown(value);
    for (int b = 0; b < 32; b++)
      if (value[b] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  // watch from time 0
  bit     control_released;
  bit     sequence_released;
  longint control_release_ps;
  longint sequence_release_ps;
  longint first_known_ps [GROUPS];
  longint last_bad_ps [GROUPS];
  longint first_bad_after_ps [GROUPS];
  logic [31:0] first_bad_after_value [GROUPS];
  int     bad_after [GROUPS];
  bit     bad_before [GROUPS];
  bit     bad_at_release [GROUPS];

  initial begin
    control_released = 1'b0;
    sequence_released = 1'b0;
    control_release_ps = -1;
    sequence_release_ps = -1;
    for (int g = 0; g < GROUPS; g++) begin
      first_known_ps[g] = -1;
      last_bad_ps[g] = -1;
      first_bad_after_ps[g] = -1;
      first_bad_after_value[g] = '0;
      bad_after[g] = 0;
      bad_before[g] = 1'b0;
      bad_at_release[g] = 1'b0;
    end
  end

  task automatic look(input int g);
    if (bad_value(g, watched[g])) begin
      last_bad_ps[g] = longint'($time);
      if (!control_released) begin
        bad_before[g] = 1'b1;
      end else begin
        if (bad_after[g] == 0) begin
          first_bad_after_ps[g] = longint'($time);
          first_bad_after_value[g] = watched[g];
        end
        bad_after[g]++;
      end
    end else if (first_known_ps[g] < 0) begin
      first_known_ps[g] = longint'($time);
    end
  endtask

  for (genvar g = 0; g < GROUPS; g++) begin : watch
    initial begin
      #0;
      look(g);
      // one picosecond later, so that an X passing between delta cycles is not counted
      forever begin
        @(watched[g]);
        #1;
        look(g);
      end
    end
  end

  // a group that is X at the release and never changes again is counted here
  initial begin
    @(negedge dut.control_rst);
    control_released = 1'b1;
    control_release_ps = longint'($time);
    #1;
    for (int g = 0; g < GROUPS; g++) begin
      bad_at_release[g] = bad_value(g, watched[g]);
      look(g);
    end
    $display("control reset released at %0d ps", control_release_ps);
  end

  // planted faults: 1 forces an X on status after the release, 2 ends the run before it
  int bad;

  initial begin
    if (!$value$plusargs("bad=%d", bad))
      bad = 0;
    if (bad == 1) begin
      @(posedge dut.released);
      #1_000_000;
      force status[2] = 1'bx;
      #100_000;
      release status[2];
    end
  end

  initial begin
    #0;
    fork
      begin
        @(posedge dut.released);
        sequence_released = 1'b1;
        sequence_release_ps = longint'($time);
        $display("sequencer released every domain at %0d ps", sequence_release_ps);
        #(AFTER_RELEASE_PS);
      end
      #(bad == 2 ? 5_000_000 : LIMIT_PS);
    join_any
    report();
    $finish;
  end

  // progress
  initial
    forever begin
      #10_000_000;
      $display("%0d us, status %b, sequence state %0d", $time / 1_000_000, status, dut.sequence_state);
    end

  task automatic report();
    int failures;
    failures = 0;
    $display("watched until %0d ps, image %s", $time, TRACK_FINDER ? "full" : "bringup");
    for (int g = 0; g < GROUPS; g++) begin
      string detail;
      detail = "";
      if (bad_after[g] > 0)
        detail = $sformatf(" first_ps %0d value %b last_ps %0d", first_bad_after_ps[g], first_bad_after_value[g],
                           last_bad_ps[g]);
      $display("group %s before_release %s at_release %s at_end %s first_known_ps %0d bad_after_release %0d%s",
               group_name(g), bad_before[g] ? "unknown" : "known", bad_at_release[g] ? "unknown" : "known",
               bad_value(g, watched[g]) ? "unknown" : "known", first_known_ps[g], bad_after[g], detail);
      if (bad_after[g] > 0)
        failures++;
    end
    if (!control_released) begin
      $display("control reset never released");
      failures++;
    end
    if (!sequence_released) begin
      $display("sequencer release not reached by %0d ps", $time);
      failures++;
    end
    $display("RESULT tb_fourstate %s %0d", failures == 0 ? "PASS" : "FAIL", failures);
  endtask

endmodule
