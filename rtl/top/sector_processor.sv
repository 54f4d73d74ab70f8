module sector_processor
  import tf_pkg::*;
#(
  parameter int    NUM_PATTERNS = 10,
  parameter        TABLE_DIR    = "rtl/tables",

  // 0 leaves out the track finder, for the bring-up image
  parameter bit    TRACK_FINDER = 1'b1,

  // reset values of the configuration registers
  parameter int                     LATENCY         = 20,
  parameter logic [11:0]            BC0_PRESET      = 12'd0,
  parameter logic [6:0]             READ_OFFSET     = 7'd19,
  parameter logic [NUM_LINKS*7-1:0] ARRIVAL_OFFSET  = {NUM_LINKS{7'd127}},
  parameter logic [4:0]             PROBE_TAPS      = 5'd8,
  parameter logic [6:0]             UI_TAPS         = 7'd71,
  parameter logic [3:0]             CRC_ERROR_LIMIT = 4'd4,
  parameter logic [3:0]             CROSSING_LIMIT  = 4'd4,
  parameter logic [3:0]             LOCK_FRAMES     = 4'd8,
  parameter logic [2:0]             SLACK_MARGIN    = 3'd2,
  parameter logic [NUM_LINKS*6-1:0] SLACK_LOW       = {NUM_LINKS{6'd1}},
  parameter logic [NUM_LINKS*6-1:0] SLACK_HIGH      = {NUM_LINKS{6'd12}},

  // control-domain times in oscillator cycles, which a testbench may shorten
  parameter int CLOCK_PRESENT_CYCLES = 125_000,
  parameter int LOCK_TIMEOUT_CYCLES  = 2_500_000,
  parameter int PHY_RESET_CYCLES     = 2_097_152,
  parameter int ERROR_HOLD_CYCLES    = 16_777_216,

  // address bits of the memory test, which a testbench may shorten
  parameter int TEST_ADDRESS_BITS    = 22
) (
  input  logic        bx_clk_p,
  input  logic [29:0] link_rx_p,
  output logic [7:0]  link_tx_p,

  input  logic        osc_clk,
  input  logic        bc0,
  input  logic        resync,
  output logic [3:0]  status,

  output logic [21:0] sram_a_addr,
  inout  wire  [17:0] sram_a_dq,
  output logic        sram_a_clk,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv_n,
  output logic        sram_a_oe_n,
  output logic        sram_a_zz,

  output logic [21:0] sram_b_addr,
  inout  wire  [17:0] sram_b_dq,
  output logic        sram_b_clk,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv_n,
  output logic        sram_b_oe_n,
  output logic        sram_b_zz,

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  input  logic [3:0]  board_addr
);

  // latency of every stage in core cycles, as the units state it (LATENCY)
  // The output link reads the frame of crossing N in the word cycle that opens its
  // crossing N + L - 1, 10.7 ns after the crossing starts at its launch phase of 6.
  // The written toggle must reach the synchronizer a word cycle before that, after a
  // route of up to 8.33 ns (the crossing bound), so it flips two core cycles ahead.
  localparam int MAX_LATENCY     = 20;
  localparam int BUFFER_CYCLES   = 2;
  localparam int CONVERT_CYCLES  = 3;
  localparam int MATCH_CYCLES    = 12;
  localparam int CANCEL_CYCLES   = 6;
  localparam int BUILD_CYCLES    = 3;
  localparam int WRITE_CYCLES    = 1;
  localparam int HANDOVER_CYCLES = 2;

  localparam int STUB_AGE     = BUFFER_CYCLES;
  localparam int CONVERT_AGE  = STUB_AGE + CONVERT_CYCLES;
  localparam int MATCH_AGE    = CONVERT_AGE + MATCH_CYCLES;
  localparam int CANCEL_AGE   = MATCH_AGE + CANCEL_CYCLES;
  localparam int BUILD_AGE    = CANCEL_AGE + BUILD_CYCLES;
  localparam int LOOKUP_PHASE = (int'(READ_OFFSET) + BUILD_AGE) % 3;
  localparam int LOOKUP_AGE   = BUILD_AGE + (LOOKUP_PHASE == 0 ? 9 : LOOKUP_PHASE == 1 ? 11 : 10);
  localparam int TOGGLE_CYCLE = int'(READ_OFFSET) + LOOKUP_AGE + WRITE_CYCLES + HANDOVER_CYCLES;

  if (TOGGLE_CYCLE > 3 * (LATENCY - 1)) begin : g_latency_short
    $error("LATENCY %0d is too short, the TX buffer entry is ready at core cycle %0d and read at %0d",
           LATENCY, TOGGLE_CYCLE, 3 * (LATENCY - 1));
  end

  // yosys cannot elaborate a warning, so the limit is reported by lint and simulation only
`ifndef SYNTHESIS
  if (LATENCY > MAX_LATENCY) begin : g_latency_long
    $warning("pins-to-pins latency %0d crossings is above the %0d of the specification", LATENCY, MAX_LATENCY);
  end
`endif

  // clocks, named as in the lpf
  logic core_clk;
  logic sram_clk;
  logic sram_capture_clk;
  logic crossing_ref_clk;
  logic rx_edge_clk;
  logic rx_word_clk;
  logic tx_edge_clk;
  logic tx_word_clk;
  logic tx_marker_clk;
  logic tx_sample_clk;

  logic rx_pll_reset;
  logic tx_pll_reset;
  logic core_pll_reset;
  logic rx_pll_lock;
  logic tx_pll_lock;
  logic core_pll_lock;
  logic rx_eclk_stop;
  logic rx_div_reset;
  logic tx_eclk_stop;
  logic tx_div_reset;

  clock_gen clocks (
    .bx_clk          (bx_clk_p),
    .rx_pll_reset,
    .tx_pll_reset,
    .core_pll_reset,
    .rx_pll_lock,
    .tx_pll_lock,
    .core_pll_lock,
    .rx_eclk_stop,
    .rx_div_reset,
    .tx_eclk_stop,
    .tx_div_reset,
    .rx_edge_clk,
    .rx_word_clk,
    .tx_edge_clk,
    .tx_word_clk,
    .tx_marker_clk,
    .tx_sample_clk,
    .core_clk,
    .sram_clk,
    .sram_capture_clk,
    .crossing_ref_clk
  );

  // unit status for the registers
  logic [7:0]                               recovery_count;
  logic                                     armed;
  logic [15:0]                              bc0_mismatch_count;
  logic [15:0]                              bc0_missing_count;
  logic [15:0]                              resync_count;
  logic [NUM_LINKS-1:0][5:0]                slack;
  logic [NUM_LINKS-1:0][5:0]                slack_recorded;
  logic [NUM_LINKS-1:0]                     slack_valid;
  logic [NUM_LINKS-1:0][15:0]               late_count;
  logic [NUM_LINKS-1:0][15:0]               error_entry_count;
  logic [NUM_LINKS-1:0][15:0]               gap_write_count;
  logic [NUM_LINKS-1:0][15:0]               slack_error_count;
  logic [NUM_LINKS-1:0]                     aligned;
  logic [NUM_LINKS-1:0][2:0]                link_state;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]       pair_found;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0]       pair_tracking;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0]  pair_tap;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][4:0]  pair_age;
  logic [NUM_LINKS-1:0][IN_PAIRS-1:0][7:0]  pair_eye_width;
  logic [NUM_LINKS-1:0][15:0]               crc_error_count;
  logic [NUM_LINKS-1:0][15:0]               crossing_error_count;
  logic [NUM_LINKS-1:0][15:0]               window_error_count;
  logic [NUM_LINKS-1:0][7:0]                retrain_count;
  logic [NUM_LINKS-1:0][7:0]                jump_count;
  logic [1:0]                               trim_done;
  logic [1:0]                               trim_limit;
  logic [7:0]                               launch_attempts;
  logic                                     tx_late;
  logic                                     tx_bx_error;
  logic                                     tx_publish_error;
  logic                                     check_error;
  logic [1:0]                               maint_read_valid;
  logic [1:0][17:0]                         maint_read_data;
  logic [31:0]                              check_error_count;

  // spy ports
  logic [NUM_LINKS-1:0]                     spy_valid;
  logic [NUM_LINKS-1:0][IN_FRAME_BITS-1:0]  spy_frame;
  logic [NUM_LINKS-1:0][11:0]               spy_crossing;
  logic [NUM_LINKS-1:0][5:0]                spy_flags;
  logic                                     spy_out_strobe;
  logic [11:0]                              spy_out_bx;
  logic [OUT_FRAME_BITS-1:0]                spy_out_frame;

  // not read by any unit yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                     resync_seen;
  logic [NUM_LINKS-1:0]                     link_gap;
  logic [NUM_LINKS-1:0]                     link_gap_write;
  logic [NUM_LINKS-1:0]                     link_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // resets
  // units may apply these synchronously or asynchronously, both are legal after a synchronous release
  /* verilator lint_off SYNCASYNCNET */
  logic control_rst;
  logic core_rst;
  logic rx_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic ref_rst;
  logic sram_rst;
  logic tx_rst;
  logic marker_rst;
  logic rgmii_rx_rst;
  logic clock_present;
  logic align_enable;
  logic launch_ok;
  logic released;
  logic lock_lost;
  logic lock_timeout;
  logic launch_failed;
  logic recovery;
  logic recovery_request;
  logic [6:0] domain_hold;
  logic [2:0] sequence_state;
  logic       clock_steady;
  logic [2:0] locks_dropped;

  reset_sequencer #(
    .PRESENT_CYCLES     (CLOCK_PRESENT_CYCLES),
    .LOCK_TIMEOUT_CYCLES(LOCK_TIMEOUT_CYCLES)
  ) sequencer (
    .clk             (osc_clk),
    .control_rst,
    .bx_clk          (bx_clk_p),
    .clock_present,
    .rx_pll_lock,
    .tx_pll_lock,
    .core_pll_lock,
    .rx_pll_reset,
    .tx_pll_reset,
    .core_pll_reset,
    .rx_eclk_stop,
    .rx_div_reset,
    .align_enable,
    .launch_ok,
    .crossing_ref_clk,
    .core_clk,
    .sram_clk,
    .rx_word_clk,
    .tx_word_clk,
    .tx_marker_clk,
    .rgmii_rx_clk    (rgmii_rxc),
    .ref_rst,
    .core_rst,
    .sram_rst,
    .rx_rst,
    .tx_rst,
    .marker_rst,
    .rgmii_rx_rst,
    .domain_hold,
    .recovery_request,
    .released,
    .lock_lost,
    .lock_timeout,
    .launch_failed,
    .recovery,
    .recovery_count,
    .sequence_state,
    .clock_steady,
    .locks_dropped
  );

  // configuration held in control
  logic [11:0]                cfg_bc0_preset;
  logic [6:0]                 cfg_read_offset;
  logic [NUM_LINKS-1:0][6:0]  cfg_arrival_offset;
  logic [4:0]                 cfg_probe_taps;
  logic [6:0]                 cfg_ui_taps;
  logic [3:0]                 cfg_crc_error_limit;
  logic [3:0]                 cfg_crossing_error_limit;
  logic [3:0]                 cfg_lock_frames;
  logic [2:0]                 cfg_slack_margin;
  logic [NUM_LINKS-1:0][5:0]  cfg_slack_low;
  logic [NUM_LINKS-1:0][5:0]  cfg_slack_high;
  logic [11:0]                cfg_latency;
  logic                       cfg_force_training;
  logic [11:0]                cfg_output_spy_start;
  logic [NUM_LINKS-1:0][11:0] cfg_spy_start;
  logic [NUM_LINKS-1:0]       cfg_playback_enable;
  logic [NUM_LINKS-1:0][11:0] cfg_playback_start;
  logic [NUM_LINKS-1:0][10:0] cfg_playback_count;
  logic [1:0]                 cfg_mode;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       cfg_table_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0][6:0]           cfg_trim_a;
  logic [17:0][6:0]           cfg_trim_b;
  logic [17:0][6:0]           calibration_trim_a;
  logic [17:0][6:0]           calibration_trim_b;
  logic                       calibration_toggle;

  // crossing counter
  logic [11:0]          bx;
  logic [1:0]           phase;
  logic                 bx_valid;
  logic                 read_valid;
  logic [11:0]          read_bx;
  logic [1:0]           read_phase;
  logic [NUM_LINKS-1:0] gap_window;
  logic                 counter_arm;
  logic                 bc0_mismatch;
  logic                 bc0_mismatch_event;
  logic                 core_busy;
  logic                 phase_error;

  // gap window offsets
  // A link left at AUTO_OFFSET places its window from its recorded slack, once there is one. The
  // buffer keeps that slack through a core reset while the link stays aligned, and moves it with
  // the counter at the first load after the release as at any other load. The derived offset is
  // negative, a window ahead of the counter, for a slack above read_offset - 7. A new offset is
  // taken only where every window is closed, or every window open, whatever the offset, so that
  // no window opens or closes twice.
  localparam logic [6:0] AUTO_OFFSET  = 7'd127;
  localparam logic [7:0] START_OFFSET = 8'd9;
  localparam int         WRITE_LEAD   = 7;

  logic [NUM_LINKS-1:0]      core_aligned;
  logic [NUM_LINKS-1:0][5:0] offset_slack;
  logic [NUM_LINKS-1:0]      offset_valid;
  logic                      offset_free;
  logic [NUM_LINKS-1:0][7:0] window_offset;

  function automatic logic [7:0] derived_offset(input logic [5:0] recorded, input logic [6:0] read_offset);
    if (int'(recorded) > 24)
      return START_OFFSET;
    else
      return 8'(int'(read_offset) - WRITE_LEAD - int'(recorded));
  endfunction

  // An offset moves a window edge from 12 crossings before to 43 crossings after the gap edge, and a
  // new offset reaches the windows five cycles after this flag is sampled, so the bounds keep clear of both.
  always_ff @(posedge core_clk)
    offset_free <= !bx_valid || (bx >= 12'd44 && bx <= 12'(GAP_FIRST - 16)) ||
                   (bx >= 12'(GAP_FIRST + 44) && bx <= 12'(ORBIT_LENGTH - 16));

  // A load that moves the counter moves each recorded slack with it a cycle later, and the offset placed
  // from it follows in the next cycle, wherever the counter lies, because bx_counter keeps its windows on the
  // counter of before the load until the new offset arrives.
  logic counter_moved;
  logic [3:0] moved_by;
  logic slack_moved;

  always_ff @(posedge core_clk)
    slack_moved <= counter_moved;

  always_ff @(posedge core_clk) begin
    if (offset_free) begin
      for (int link = 0; link < NUM_LINKS; link++)
        if (cfg_arrival_offset[link] != AUTO_OFFSET)
          window_offset[link] <= 8'(cfg_arrival_offset[link]);
        else if (offset_valid[link])
          window_offset[link] <= derived_offset(offset_slack[link], cfg_read_offset);
        else if (!core_aligned[link])
          window_offset[link] <= START_OFFSET;
    end else if (slack_moved) begin
      for (int link = 0; link < NUM_LINKS; link++)
        if (cfg_arrival_offset[link] == AUTO_OFFSET && offset_valid[link])
          window_offset[link] <= derived_offset(offset_slack[link], cfg_read_offset);
    end
  end

  bx_counter counter (
    .clk               (core_clk),
    .rst               (core_rst),
    .ref_clk           (crossing_ref_clk),
    .ref_rst,
    .bc0,
    .resync,
    .arm               (counter_arm),
    .bc0_preset        (cfg_bc0_preset),
    .read_offset       (cfg_read_offset),
    .arrival_offset    (window_offset),
    .bx,
    .phase,
    .bx_valid,
    .armed,
    .read_valid,
    .read_bx,
    .read_phase,
    .gap_window,
    .counter_moved,
    .moved_by,
    .bc0_mismatch,
    .bc0_mismatch_event,
    .bc0_mismatch_count,
    .bc0_missing_count,
    .resync_count,
    .busy              (core_busy),
    .recovery_request,
    .phase_error,
    .resync_seen
  );

  // input links
  stub_t [NUM_LINKS-1:0][STUBS_PER_LINK-1:0] link_stubs;
  logic                                      link_strobe;
  logic [11:0]                               link_bx;
  logic [NUM_LINKS-1:0]                      link_late;
  logic [NUM_LINKS-1:0]                      link_error;
  logic [NUM_LINKS-1:0]                      slack_in_window;
  logic [NUM_LINKS-1:0]                      playback_enable;
  logic [NUM_LINKS-1:0]                      playback_valid;
  logic [NUM_LINKS-1:0][IN_FRAME_BITS-1:0]   playback_frame;
  logic [NUM_LINKS-1:0][11:0]                playback_crossing;
  logic [NUM_LINKS-1:0]                      playback_error;

  rx_frontend receivers (
    .link_rx_p,
    .rx_edge_clk,
    .rx_word_clk,
    .rx_rst,
    .iddr_rst            (rx_div_reset),
    .core_clk,
    .core_rst,
    .gap_window,
    .bx_valid,
    .read_valid,
    .read_bx,
    .read_phase,
    .counter_moved,
    .moved_by,
    .probe_taps          (cfg_probe_taps),
    .ui_taps             (cfg_ui_taps),
    .crc_error_limit     (cfg_crc_error_limit),
    .crossing_error_limit(cfg_crossing_error_limit),
    .lock_frames         (cfg_lock_frames),
    .slack_margin        (cfg_slack_margin),
    .slack_low           (cfg_slack_low),
    .slack_high          (cfg_slack_high),
    .stubs               (link_stubs),
    .stub_strobe         (link_strobe),
    .stub_bx             (link_bx),
    .link_late,
    .link_error,
    .link_gap,
    .link_gap_write,
    .link_busy,
    .core_aligned,
    .slack,
    .slack_recorded,
    .slack_valid,
    .slack_in_window,
    .offset_slack,
    .offset_valid,
    .late_count,
    .error_entry_count,
    .gap_write_count,
    .slack_error_count,
    .aligned,
    .link_state,
    .pair_found,
    .pair_tracking,
    .pair_tap,
    .pair_age,
    .pair_eye_width,
    .crc_error_count,
    .crossing_error_count,
    .window_error_count,
    .retrain_count,
    .jump_count,
    .spy_valid,
    .spy_frame,
    .spy_crossing,
    .spy_flags,
    .playback_enable,
    .playback_valid,
    .playback_frame,
    .playback_crossing,
    .playback_error
  );

  // track finder
  // The bring-up image leaves it out. The crossing strobe then runs through a delay of
  // the same length, so that the output link still sends an empty frame per crossing.
  /* verilator lint_off UNUSEDSIGNAL */
  cstub_t [NUM_LINKS-1:0][STUBS_PER_LINK-1:0] converted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   [NUM_LINKS-1:0]                     converted_strobe;
  logic   [NUM_LINKS-1:0][11:0]               converted_bx;
  logic   [NUM_ZONES-1:0]                     zone_strobe;
  logic   [NUM_ZONES-1:0][11:0]               zone_bx;
  logic                                       best_strobe;
  logic   [11:0]                              best_bx;
  logic   [NUM_TRACKS-1:0]                    built_strobe;
  logic   [NUM_TRACKS-1:0][11:0]              built_bx;
  logic   [NUM_TRACKS-1:0]                    built_valid;
  logic   [NUM_TRACKS-1:0][21:0]              pt_address;
  track_t [NUM_TRACKS-1:0]                    partial;

  logic [12:0]          angle_table_address;
  logic [11:0]          angle_table_data;
  logic [NUM_LINKS-1:0] angle_table_write;
  logic [11:0]          compression_table_address;
  logic [6:0]           compression_table_data;
  logic                 compression_table_write;

  if (TRACK_FINDER) begin : g_finder
    // each zone matcher reads its own copy of the converter outputs
    cstub_t [NUM_LINKS-1:0][NUM_ZONES-1:0][STUBS_PER_LINK-1:0] copies;
    cstub_t [NUM_ZONES-1:0][NUM_STUBS-1:0]                     stubs;
    cand_t  [NUM_ZONES-1:0][CANDS_PER_ZONE-1:0]                zone_cands;
    cand_t  [NUM_TRACKS-1:0]                                   best;

    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_convert
      stub_converter #(
        .LINK     (link),
        .TABLE_DIR(TABLE_DIR),
        .COPIES   (NUM_ZONES)
      ) converter (
        .clk        (core_clk),
        .rst        (core_rst),
        .in_strobe  (link_strobe),
        .in_bx      (link_bx),
        .in_stubs   (link_stubs[link]),
        .table_addr (angle_table_address),
        .table_wdata(angle_table_data),
        .table_we   (angle_table_write[link]),
        .out_strobe (converted_strobe[link]),
        .out_bx     (converted_bx[link]),
        .out_stubs  (converted[link]),
        .out_copies (copies[link])
      );

      for (genvar zone = 0; zone < NUM_ZONES; zone++) begin : g_copy
        assign stubs[zone][STUBS_PER_LINK*link +: STUBS_PER_LINK] = copies[link][zone];
      end
    end

    // road matching, one matcher per zone
    for (genvar zone = 0; zone < NUM_ZONES; zone++) begin : g_zone
      zone_matcher #(
        .ZONE        (zone),
        .NUM_PATTERNS(NUM_PATTERNS)
      ) matcher (
        .clk       (core_clk),
        .rst       (core_rst),
        .in_strobe (converted_strobe[0]),
        .in_bx     (converted_bx[0]),
        .in_stubs  (stubs[zone]),
        .out_strobe(zone_strobe[zone]),
        .out_bx    (zone_bx[zone]),
        .out_cands (zone_cands[zone])
      );
    end

    ghost_cancel cancel (
      .clk       (core_clk),
      .rst       (core_rst),
      .in_strobe (zone_strobe[0]),
      .in_bx     (zone_bx[0]),
      .in_cands  (zone_cands),
      .out_strobe(best_strobe),
      .out_bx    (best_bx),
      .out_tracks(best)
    );

    for (genvar track = 0; track < NUM_TRACKS; track++) begin : g_build
      track_builder #(
        .TABLE_DIR(TABLE_DIR)
      ) builder (
        .clk        (core_clk),
        .rst        (core_rst),
        .in_strobe  (best_strobe),
        .in_bx      (best_bx),
        .in_cand    (best[track]),
        .table_addr (compression_table_address),
        .table_wdata(compression_table_data),
        .table_we   (compression_table_write),
        .out_strobe (built_strobe[track]),
        .out_bx     (built_bx[track]),
        .out_valid  (built_valid[track]),
        .out_address(pt_address[track]),
        .out_track  (partial[track])
      );
    end
  end else begin : g_bringup
    localparam int DELAY = BUILD_AGE - STUB_AGE;

    logic [DELAY-1:0]       strobe_delay;
    logic [DELAY-1:0][11:0] bx_delay;

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) strobe_delay <= '0;
      else          strobe_delay <= {strobe_delay[DELAY-2:0], link_strobe};

    always_ff @(posedge core_clk)
      bx_delay <= {bx_delay[DELAY-2:0], link_bx};

    assign converted = '0;
    assign converted_strobe = '0;
    assign converted_bx = '0;
    assign zone_strobe = '0;
    assign zone_bx = '0;
    assign best_strobe = 1'b0;
    assign best_bx = '0;
    assign built_strobe = {NUM_TRACKS{strobe_delay[DELAY-1]}};
    assign built_bx = {NUM_TRACKS{bx_delay[DELAY-1]}};
    assign built_valid = '0;
    assign pt_address = '0;
    assign partial = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [NUM_LINKS*STUBS_PER_LINK*$bits(stub_t)-1:0] unused_stubs;
    logic [13+12+NUM_LINKS+12+7:0]                     unused_tables;
    /* verilator lint_on UNUSEDSIGNAL */

    assign unused_stubs = link_stubs;
    assign unused_tables = {angle_table_address, angle_table_data, angle_table_write, compression_table_address,
                            compression_table_data, compression_table_write};
  end

  // pt lookup on the two srams
  logic                            looked_strobe;
  logic [11:0]                     looked_bx;
  pt_word_t [NUM_TRACKS-1:0]       pt_words;
  logic [NUM_TRACKS-1:0]           pt_missing;
  logic                            lookup_missing;
  logic                            lookup_core_locked;
  logic                            lookup_core_phase_error;
  logic                            lookup_sequence_error;
  logic                            lookup_strobe_phase_error;
  logic                            lookup_sram_locked;
  logic                            lookup_sram_phase_error;
  logic                            maint_enable;
  logic [1:0]                      maint_valid;
  logic [1:0]                      maint_write;
  logic [1:0][21:0]                maint_addr;
  logic [1:0][17:0]                maint_wdata;
  logic [1:0]                      trim_apply;
  logic                            trim_search;
  logic [6:0]                      search_tap;

  pt_lookup #(
    .STROBE_PHASE(LOOKUP_PHASE)
  ) lookup (
    .core_clk,
    .core_rst,
    .crossing_ref_clk,
    .sram_clk,
    .sram_capture_clk,
    .sram_rst,
    .in_strobe       (built_strobe[0]),
    .in_bx           (built_bx[0]),
    .in_valid        (built_valid),
    .in_address      (pt_address),
    .out_strobe      (looked_strobe),
    .out_bx          (looked_bx),
    .out_words       (pt_words),
    .out_missing     (pt_missing),
    .missing         (lookup_missing),
    .core_locked     (lookup_core_locked),
    .core_phase_error(lookup_core_phase_error),
    .sequence_error  (lookup_sequence_error),
    .strobe_phase_error(lookup_strobe_phase_error),
    .sram_locked     (lookup_sram_locked),
    .sram_phase_error(lookup_sram_phase_error),
    .check_error,
    .check_error_count,
    .maint_enable,
    .maint_valid,
    .maint_write,
    .maint_addr,
    .maint_wdata,
    .maint_read_valid,
    .maint_read_data,
    .trim            ({cfg_trim_b, cfg_trim_a}),
    .trim_apply,
    .trim_search,
    .search_tap,
    .trim_done,
    .trim_limit,
    .sram_a_clk,
    .sram_a_addr,
    .sram_a_dq,
    .sram_a_ce_n,
    .sram_a_we_n,
    .sram_a_adv_n,
    .sram_a_oe_n,
    .sram_a_zz,
    .sram_b_clk,
    .sram_b_addr,
    .sram_b_dq,
    .sram_b_ce_n,
    .sram_b_we_n,
    .sram_b_adv_n,
    .sram_b_oe_n,
    .sram_b_zz
  );

  // partial tracks delayed by the pt lookup latency, so that they meet their pt words
  localparam int LOOKUP_CYCLES = LOOKUP_AGE - BUILD_AGE;

  track_t [LOOKUP_CYCLES-1:0][NUM_TRACKS-1:0] partial_delay;
  track_t [NUM_TRACKS-1:0]                    tracks;

  always_ff @(posedge core_clk)
    partial_delay <= {partial_delay[LOOKUP_CYCLES-2:0], partial};

  // fields in the order of track_t
  for (genvar track = 0; track < NUM_TRACKS; track++) begin : g_merge
    assign tracks[track] = partial_delay[LOOKUP_CYCLES-1][track].valid ?
                           {1'b1, pt_words[track].charge, pt_words[track].quality, pt_words[track].pt,
                            partial_delay[LOOKUP_CYCLES-1][track].phi, partial_delay[LOOKUP_CYCLES-1][track].theta} :
                           '0;
  end

  // output link
  logic tx_crossing_aligned;

  link_tx transmitter (
    .core_clk,
    .core_rst,
    .in_strobe       (looked_strobe),
    .in_bx           (looked_bx),
    .in_tracks       (tracks),
    .bx_counter      (bx),
    .bx_phase        (phase),
    .bx_valid        (bx_valid),
    .spy_strobe      (spy_out_strobe),
    .spy_bx          (spy_out_bx),
    .spy_frame       (spy_out_frame),
    .control_clk     (osc_clk),
    .control_rst,
    .align_enable,
    .launch_ok,
    .launch_attempts,
    .launch_latency  (cfg_latency),
    .training        (cfg_force_training),
    .tx_edge_clk,
    .tx_word_clk,
    .tx_marker_clk,
    .tx_sample_clk,
    .word_rst        (tx_rst),
    .marker_rst,
    .tx_eclk_stop,
    .tx_div_reset,
    .crossing_aligned(tx_crossing_aligned),
    .late            (tx_late),
    .bx_error        (tx_bx_error),
    .publish_error   (tx_publish_error),
    .tx_pairs        (link_tx_p)
  );

  // status outputs
  logic [12:0] busy_causes;
  logic [14:0] fault_causes;

  status #(
    .ERROR_HOLD_CYCLES(ERROR_HOLD_CYCLES)
  ) status_outputs (
    .clk           (osc_clk),
    .rst           (control_rst),
    .released,
    .clock_present,
    .recovery,
    .lock_lost,
    .lock_timeout,
    .launch_failed,
    .launch_ok,
    .core_busy,
    .bc0_mismatch  (bc0_mismatch_event),
    .phase_error,
    .link_aligned  (core_aligned),
    .link_in_window(slack_in_window),
    .link_late,
    .link_error,
    .lookup_locked (lookup_core_locked),
    .lookup_fault  (lookup_core_phase_error || lookup_sequence_error || lookup_strobe_phase_error || lookup_missing ||
                    check_error),
    .sram_locked   (lookup_sram_locked),
    .sram_fault    (lookup_sram_phase_error),
    .tx_aligned    (tx_crossing_aligned),
    .status_pins   (status),
    .busy_causes,
    .fault_causes
  );

  // ethernet and register protocol
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_first;
  logic [47:0] rx_source_mac;
  logic [31:0] rx_source_ip;
  logic [15:0] rx_source_port;
  logic        rx_last;
  logic        rx_commit;
  logic        rx_abort;
  logic        mac_drop;
  logic        tx_request;
  logic [9:0]  tx_length;
  logic [47:0] tx_dest_mac;
  logic [31:0] tx_dest_ip;
  logic [15:0] tx_dest_port;
  logic [9:0]  tx_buffer_address;
  logic [7:0]  tx_buffer_data;
  logic        tx_done;

  logic        mdio_out;
  logic        mdio_enable;
  logic        mdio_target_valid;
  logic        mdio_target_write;
  logic [23:0] mdio_target_address;
  logic [31:0] mdio_target_write_data;
  logic        mdio_target_ready;
  logic [31:0] mdio_target_read_data;
  logic        mdio_target_error;

  ethernet #(
    .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) mac (
    .osc_clk,
    .control_rst,
    .rgmii_rxc,
    .rgmii_rx_rst,
    .rgmii_txc,
    .rgmii_txd,
    .rgmii_tx_ctl,
    .rgmii_rxd,
    .rgmii_rx_ctl,
    .mdc,
    .mdio_out,
    .mdio_enable,
    .mdio_in     (mdio),
    .phy_reset_n,
    .board_addr,
    .rx_valid,
    .rx_data,
    .rx_first,
    .rx_source_mac,
    .rx_source_ip,
    .rx_source_port,
    .rx_last,
    .rx_commit,
    .rx_abort,
    .mac_drop,
    .tx_request,
    .tx_length,
    .tx_dest_mac,
    .tx_dest_ip,
    .tx_dest_port,
    .tx_buffer_address,
    .tx_buffer_data,
    .tx_done,
    .mdio_target_valid,
    .mdio_target_write,
    .mdio_target_address,
    .mdio_target_write_data,
    .mdio_target_ready,
    .mdio_target_read_data,
    .mdio_target_error
  );

  assign mdio = mdio_enable ? mdio_out : 1'bz;

  logic        bus_request;
  logic        bus_write;
  logic [31:0] bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic        bus_error;
  logic [2:0]  bus_domain;
  logic        engine_target_valid;
  logic        engine_target_write;
  logic [23:0] engine_target_address;
  logic [31:0] engine_target_write_data;
  logic        engine_target_ready;
  logic [31:0] engine_target_read_data;
  logic        engine_target_error;

  register_protocol engine (
    .osc_clk,
    .control_rst,
    .board_addr,
    .rx_valid,
    .rx_data,
    .rx_first,
    .rx_source_mac,
    .rx_source_ip,
    .rx_source_port,
    .rx_last,
    .rx_commit,
    .rx_abort,
    .mac_drop,
    .tx_request,
    .tx_length,
    .tx_dest_mac,
    .tx_dest_ip,
    .tx_dest_port,
    .tx_buffer_address,
    .tx_buffer_data,
    .tx_done,
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_read_data,
    .bus_error,
    .bus_domain,
    .engine_target_valid,
    .engine_target_write,
    .engine_target_address,
    .engine_target_write_data,
    .engine_target_ready,
    .engine_target_read_data,
    .engine_target_error
  );

  // configuration flash idle in user mode
  assign flash_cs_n = 1'b1;
  assign flash_mosi = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_flash;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_flash = flash_miso;

  // register fabric, bridges 0 core, 1 sram, 2 rx word, 3 tx word
  logic [3:0]       bridge_request_toggle;
  logic [3:0][2:0]  bridge_request_tag;
  logic [3:0]       bridge_request_write;
  logic [3:0][23:0] bridge_request_address;
  logic [3:0][31:0] bridge_request_data;
  logic [3:0]       bridge_answer_toggle;
  logic [3:0][2:0]  bridge_answer_tag;
  logic [3:0]       bridge_answer_error;
  logic [3:0][31:0] bridge_answer_data;

  register_bus #(
    .LATENCY        (12'(LATENCY)),
    .BC0_PRESET     (BC0_PRESET),
    .READ_OFFSET    (READ_OFFSET),
    .ARRIVAL_OFFSET (ARRIVAL_OFFSET),
    .PROBE_TAPS     (PROBE_TAPS),
    .UI_TAPS        (UI_TAPS),
    .CRC_ERROR_LIMIT(CRC_ERROR_LIMIT),
    .CROSSING_LIMIT (CROSSING_LIMIT),
    .LOCK_FRAMES    (LOCK_FRAMES),
    .SLACK_MARGIN   (SLACK_MARGIN),
    .SLACK_LOW      (SLACK_LOW),
    .SLACK_HIGH     (SLACK_HIGH),
    .TRACK_FINDER   (TRACK_FINDER),
    .LINK_SPY       (1'b1),
    .OUTPUT_SPY     (1'b1),
    .SRAM_REGISTERS (1'b1)
  ) registers (
    .clk                     (osc_clk),
    .rst                     (control_rst),
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_read_data,
    .bus_error,
    .bus_domain,
    .engine_target_valid,
    .engine_target_write,
    .engine_target_address,
    .engine_target_write_data,
    .engine_target_ready,
    .engine_target_read_data,
    .engine_target_error,
    .mdio_target_valid,
    .mdio_target_write,
    .mdio_target_address,
    .mdio_target_write_data,
    .mdio_target_ready,
    .mdio_target_read_data,
    .mdio_target_error,
    .domain_rst              ({tx_rst, rx_rst, sram_rst, core_rst}),
    .bridge_request_toggle,
    .bridge_request_tag,
    .bridge_request_write,
    .bridge_request_address,
    .bridge_request_data,
    .bridge_answer_toggle,
    .bridge_answer_tag,
    .bridge_answer_error,
    .bridge_answer_data,
    .board_addr,
    .status_pins             (status),
    .busy_causes,
    .fault_causes,
    .lookup_fault            (lookup_core_phase_error || lookup_sequence_error || lookup_strobe_phase_error),
    .lookup_missing,
    .check_error,
    .lookup_sram_status      ({trim_limit, trim_done, lookup_sram_phase_error, lookup_sram_locked}),
    .publish_error           (tx_publish_error),
    .sequencer_state         (sequence_state),
    .clock_present,
    .clock_steady,
    .locks_dropped,
    .lock_timeout,
    .launch_failed,
    .launch_ok,
    .recovery_count,
    .launch_attempts,
    .recovery,
    .lock_lost,
    .released,
    .domain_hold,
    .calibration_trim_a,
    .calibration_trim_b,
    .calibration_toggle,
    .cfg_bc0_preset,
    .cfg_read_offset,
    .cfg_arrival_offset,
    .cfg_probe_taps,
    .cfg_ui_taps,
    .cfg_crc_error_limit,
    .cfg_crossing_error_limit,
    .cfg_lock_frames,
    .cfg_slack_margin,
    .cfg_slack_low,
    .cfg_slack_high,
    .cfg_spy_start,
    .cfg_playback_enable,
    .cfg_playback_start,
    .cfg_playback_count,
    .cfg_mode,
    .cfg_table_valid,
    .cfg_trim_a,
    .cfg_trim_b,
    .cfg_latency,
    .cfg_force_training,
    .cfg_output_spy_start
  );

  // target halves of the bridges
  logic [3:0]       target_valid;
  logic [3:0]       target_write;
  logic [3:0][23:0] target_address;
  logic [3:0][31:0] target_write_data;
  logic [3:0]       target_ready;
  logic [3:0][31:0] target_read_data;
  logic [3:0]       target_error;

  // one instance per domain, so that every clock keeps its own net name
  register_bridge_target core_bridge (
    .clk              (core_clk),
    .rst              (core_rst),
    .request_toggle   (bridge_request_toggle[0]),
    .request_tag      (bridge_request_tag[0]),
    .request_write    (bridge_request_write[0]),
    .request_address  (bridge_request_address[0]),
    .request_data     (bridge_request_data[0]),
    .answer_toggle    (bridge_answer_toggle[0]),
    .answer_tag       (bridge_answer_tag[0]),
    .answer_error     (bridge_answer_error[0]),
    .answer_data      (bridge_answer_data[0]),
    .target_valid     (target_valid[0]),
    .target_write     (target_write[0]),
    .target_address   (target_address[0]),
    .target_write_data(target_write_data[0]),
    .target_ready     (target_ready[0]),
    .target_read_data (target_read_data[0]),
    .target_error     (target_error[0])
  );

  register_bridge_target sram_bridge (
    .clk              (sram_clk),
    .rst              (sram_rst),
    .request_toggle   (bridge_request_toggle[1]),
    .request_tag      (bridge_request_tag[1]),
    .request_write    (bridge_request_write[1]),
    .request_address  (bridge_request_address[1]),
    .request_data     (bridge_request_data[1]),
    .answer_toggle    (bridge_answer_toggle[1]),
    .answer_tag       (bridge_answer_tag[1]),
    .answer_error     (bridge_answer_error[1]),
    .answer_data      (bridge_answer_data[1]),
    .target_valid     (target_valid[1]),
    .target_write     (target_write[1]),
    .target_address   (target_address[1]),
    .target_write_data(target_write_data[1]),
    .target_ready     (target_ready[1]),
    .target_read_data (target_read_data[1]),
    .target_error     (target_error[1])
  );

  register_bridge_target rx_bridge (
    .clk              (rx_word_clk),
    .rst              (rx_rst),
    .request_toggle   (bridge_request_toggle[2]),
    .request_tag      (bridge_request_tag[2]),
    .request_write    (bridge_request_write[2]),
    .request_address  (bridge_request_address[2]),
    .request_data     (bridge_request_data[2]),
    .answer_toggle    (bridge_answer_toggle[2]),
    .answer_tag       (bridge_answer_tag[2]),
    .answer_error     (bridge_answer_error[2]),
    .answer_data      (bridge_answer_data[2]),
    .target_valid     (target_valid[2]),
    .target_write     (target_write[2]),
    .target_address   (target_address[2]),
    .target_write_data(target_write_data[2]),
    .target_ready     (target_ready[2]),
    .target_read_data (target_read_data[2]),
    .target_error     (target_error[2])
  );

  register_bridge_target tx_bridge (
    .clk              (tx_word_clk),
    .rst              (tx_rst),
    .request_toggle   (bridge_request_toggle[3]),
    .request_tag      (bridge_request_tag[3]),
    .request_write    (bridge_request_write[3]),
    .request_address  (bridge_request_address[3]),
    .request_data     (bridge_request_data[3]),
    .answer_toggle    (bridge_answer_toggle[3]),
    .answer_tag       (bridge_answer_tag[3]),
    .answer_error     (bridge_answer_error[3]),
    .answer_data      (bridge_answer_data[3]),
    .target_valid     (target_valid[3]),
    .target_write     (target_write[3]),
    .target_address   (target_address[3]),
    .target_write_data(target_write_data[3]),
    .target_ready     (target_ready[3]),
    .target_read_data (target_read_data[3]),
    .target_error     (target_error[3])
  );

  // core domain registers
  logic        output_spy_valid;
  logic        output_spy_write;
  logic [23:0] output_spy_address;
  logic [31:0] output_spy_write_data;
  logic        output_spy_ready;
  logic [31:0] output_spy_read_data;
  logic        output_spy_error;

  core_registers core_side (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .target_valid             (target_valid[0]),
    .target_write             (target_write[0]),
    .target_address           (target_address[0]),
    .target_write_data        (target_write_data[0]),
    .target_ready             (target_ready[0]),
    .target_read_data         (target_read_data[0]),
    .target_error             (target_error[0]),
    .counter_arm,
    .bx,
    .phase,
    .bx_valid,
    .armed,
    .bc0_mismatch,
    .recovery_request,
    .phase_error,
    .bc0_mismatch_count,
    .bc0_missing_count,
    .resync_count,
    .slack,
    .slack_recorded,
    .slack_valid,
    .slack_in_window,
    .core_aligned,
    .late_count,
    .slack_error_count,
    .error_entry_count,
    .gap_write_count,
    .angle_table_address,
    .angle_table_data,
    .angle_table_write,
    .compression_table_address,
    .compression_table_data,
    .compression_table_write,
    .lookup_strobe            (looked_strobe),
    .lookup_missing           (pt_missing),
    .core_locked              (lookup_core_locked),
    .core_phase_error         (lookup_core_phase_error),
    .sequence_error           (lookup_sequence_error),
    .strobe_phase_error       (lookup_strobe_phase_error),
    .spy_target_valid         (output_spy_valid),
    .spy_target_write         (output_spy_write),
    .spy_target_address       (output_spy_address),
    .spy_target_write_data    (output_spy_write_data),
    .spy_target_ready         (output_spy_ready),
    .spy_target_read_data     (output_spy_read_data),
    .spy_target_error         (output_spy_error)
  );

  output_spy out_spy (
    .clk              (core_clk),
    .rst              (core_rst),
    .spy_strobe       (spy_out_strobe),
    .spy_bx           (spy_out_bx),
    .spy_frame        (spy_out_frame),
    .cfg_spy_start    (cfg_output_spy_start),
    .target_valid     (output_spy_valid),
    .target_write     (output_spy_write),
    .target_address   (output_spy_address),
    .target_write_data(output_spy_write_data),
    .target_ready     (output_spy_ready),
    .target_read_data (output_spy_read_data),
    .target_error     (output_spy_error)
  );

  // sram domain registers, maintenance and trims
  sram_registers #(
    .TEST_ADDRESS_BITS(TEST_ADDRESS_BITS)
  ) sram_side (
    .clk               (sram_clk),
    .rst               (sram_rst),
    .target_valid      (target_valid[1]),
    .target_write      (target_write[1]),
    .target_address    (target_address[1]),
    .target_write_data (target_write_data[1]),
    .target_ready      (target_ready[1]),
    .target_read_data  (target_read_data[1]),
    .target_error      (target_error[1]),
    .cfg_mode,
    .calibration_trim_a,
    .calibration_trim_b,
    .calibration_toggle,
    .check_error_count,
    .maint_enable,
    .maint_valid,
    .maint_write,
    .maint_addr,
    .maint_wdata,
    .maint_read_valid,
    .maint_read_data,
    .trim_apply,
    .trim_search,
    .search_tap,
    .trim_done
  );

  // rx word domain registers
  logic [NUM_LINKS-1:0]       link_spy_valid;
  logic                       link_spy_write;
  logic [23:0]                link_spy_address;
  logic [31:0]                link_spy_write_data;
  logic [NUM_LINKS-1:0]       link_spy_ready;
  logic [NUM_LINKS-1:0][31:0] link_spy_read_data;
  logic [NUM_LINKS-1:0]       link_spy_error;

  rx_registers rx_side (
    .clk                  (rx_word_clk),
    .rst                  (rx_rst),
    .target_valid         (target_valid[2]),
    .target_write         (target_write[2]),
    .target_address       (target_address[2]),
    .target_write_data    (target_write_data[2]),
    .target_ready         (target_ready[2]),
    .target_read_data     (target_read_data[2]),
    .target_error         (target_error[2]),
    .aligned,
    .link_state,
    .pair_found,
    .pair_tracking,
    .pair_tap,
    .pair_age,
    .pair_eye_width,
    .crc_error_count,
    .crossing_error_count,
    .window_error_count,
    .retrain_count,
    .jump_count,
    .spy_target_valid     (link_spy_valid),
    .spy_target_write     (link_spy_write),
    .spy_target_address   (link_spy_address),
    .spy_target_write_data(link_spy_write_data),
    .spy_target_ready     (link_spy_ready),
    .spy_target_read_data (link_spy_read_data),
    .spy_target_error     (link_spy_error)
  );

  // spy and playback of each link
  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_spy
    link_spy spy (
      .clk                (rx_word_clk),
      .rst                (rx_rst),
      .spy_valid          (spy_valid[link]),
      .spy_frame          (spy_frame[link]),
      .spy_crossing       (spy_crossing[link]),
      .spy_flags          (spy_flags[link]),
      .gap_window         (gap_window[link]),
      .bx_valid,
      .cfg_spy_start      (cfg_spy_start[link]),
      .cfg_playback_enable(cfg_playback_enable[link]),
      .cfg_playback_start (cfg_playback_start[link]),
      .cfg_playback_count (cfg_playback_count[link]),
      .playback_enable    (playback_enable[link]),
      .playback_valid     (playback_valid[link]),
      .playback_crossing  (playback_crossing[link]),
      .playback_error     (playback_error[link]),
      .playback_frame     (playback_frame[link]),
      .target_valid       (link_spy_valid[link]),
      .target_write       (link_spy_write),
      .target_address     (link_spy_address),
      .target_write_data  (link_spy_write_data),
      .target_ready       (link_spy_ready[link]),
      .target_read_data   (link_spy_read_data[link]),
      .target_error       (link_spy_error[link])
    );
  end

  // tx word domain registers
  tx_registers tx_side (
    .clk              (tx_word_clk),
    .rst              (tx_rst),
    .target_valid     (target_valid[3]),
    .target_write     (target_write[3]),
    .target_address   (target_address[3]),
    .target_write_data(target_write_data[3]),
    .target_ready     (target_ready[3]),
    .target_read_data (target_read_data[3]),
    .target_error     (target_error[3]),
    .crossing_aligned (tx_crossing_aligned),
    .late             (tx_late),
    .bx_error         (tx_bx_error)
  );

`ifndef SYNTHESIS
  // stage timing in simulation
  // The crossing on each stage must have been read from the buffers exactly the booked
  // number of cycles ago. Checks wait until the counter has run steadily for a while,
  // because a counter load moves every crossing in flight.
  localparam int ORBIT_CYCLES = 3 * ORBIT_LENGTH;

  function automatic int age(input logic [11:0] crossing);
    int cycles;
    cycles = 3 * int'(bx) + int'(phase) - 3 * int'(crossing) - int'(READ_OFFSET);
    return cycles < 0 ? cycles + ORBIT_CYCLES : cycles;
  endfunction

  int   position;
  int   steady;
  logic stage_ok;

  always @(posedge core_clk) begin
    if (core_rst || !bx_valid || 3 * int'(bx) + int'(phase) != (position + 1) % ORBIT_CYCLES)
      steady <= 0;
    else if (steady < 2 * LOOKUP_AGE)
      steady <= steady + 1;
    position <= 3 * int'(bx) + int'(phase);
  end

  always_comb begin
    stage_ok = 1'b1;
    if (link_strobe && age(link_bx) != STUB_AGE)
      stage_ok = 1'b0;
    if (converted_strobe[0] && age(converted_bx[0]) != CONVERT_AGE)
      stage_ok = 1'b0;
    if (zone_strobe[0] && age(zone_bx[0]) != MATCH_AGE)
      stage_ok = 1'b0;
    if (best_strobe && age(best_bx) != CANCEL_AGE)
      stage_ok = 1'b0;
    if (built_strobe[0] && age(built_bx[0]) != BUILD_AGE)
      stage_ok = 1'b0;
    if (looked_strobe && age(looked_bx) != LOOKUP_AGE)
      stage_ok = 1'b0;
    if (converted_strobe != {NUM_LINKS{converted_strobe[0]}} || zone_strobe != {NUM_ZONES{zone_strobe[0]}} ||
        built_strobe != {NUM_TRACKS{built_strobe[0]}})
      stage_ok = 1'b0;
    for (int link = 1; link < NUM_LINKS; link++)
      if (converted_strobe[0] && converted_bx[link] != converted_bx[0])
        stage_ok = 1'b0;
    for (int zone = 1; zone < NUM_ZONES; zone++)
      if (zone_strobe[0] && zone_bx[zone] != zone_bx[0])
        stage_ok = 1'b0;
    for (int track = 1; track < NUM_TRACKS; track++)
      if (built_strobe[0] && built_bx[track] != built_bx[0])
        stage_ok = 1'b0;
  end

  always @(posedge core_clk)
    if (steady == 2 * LOOKUP_AGE && !stage_ok)
      $error("stage timing off the latency booking at crossing %0d phase %0d", bx, phase);
`endif

endmodule
