module rx_frontend
  import tf_pkg::*;
(
  input  logic [NUM_LINKS*IN_PAIRS-1:0]                  link_rx_p,

  input  logic                                           rx_edge_clk,
  input  logic                                           rx_word_clk,
  input  logic                                           rx_rst,
  input  logic                                           iddr_rst,

  input  logic                                           core_clk,
  input  logic                                           core_rst,

  input  logic [NUM_LINKS-1:0]                           gap_window,
  input  logic                                           bx_valid,
  input  logic                                           read_valid,
  input  logic [11:0]                                    read_bx,
  input  logic [1:0]                                     read_phase,
  input  logic                                           counter_moved,
  input  logic [3:0]                                     moved_by,

  input  logic [4:0]                                     probe_taps,
  input  logic [6:0]                                     ui_taps,
  input  logic [3:0]                                     crc_error_limit,
  input  logic [3:0]                                     crossing_error_limit,
  input  logic [3:0]                                     lock_frames,

  input  logic [2:0]                                     slack_margin,
  input  logic [NUM_LINKS-1:0][5:0]                      slack_low,
  input  logic [NUM_LINKS-1:0][5:0]                      slack_high,

  output stub_t [NUM_LINKS-1:0][STUBS_PER_LINK-1:0]      stubs,
  output logic                                           stub_strobe,
  output logic [11:0]                                    stub_bx,
  output logic [NUM_LINKS-1:0]                           link_late,
  output logic [NUM_LINKS-1:0]                           link_error,
  output logic [NUM_LINKS-1:0]                           link_gap,
  output logic [NUM_LINKS-1:0]                           link_gap_write,
  output logic [NUM_LINKS-1:0]                           link_busy,

  output logic [NUM_LINKS-1:0]                           core_aligned,
  output logic [NUM_LINKS-1:0][5:0]                      slack,
  output logic [NUM_LINKS-1:0][5:0]                      slack_recorded,
  output logic [NUM_LINKS-1:0]                           slack_valid,
  output logic [NUM_LINKS-1:0]                           slack_in_window,
  output logic [NUM_LINKS-1:0][5:0]                      offset_slack,
  output logic [NUM_LINKS-1:0]                           offset_valid,
  output logic [NUM_LINKS-1:0][15:0]                     late_count,
  output logic [NUM_LINKS-1:0][15:0]                     error_entry_count,
  output logic [NUM_LINKS-1:0][15:0]                     gap_write_count,
  output logic [NUM_LINKS-1:0][15:0]                     slack_error_count,

  output logic [NUM_LINKS-1:0]                           aligned,
  output logic [NUM_LINKS-1:0][2:0]                      link_state,
  output logic [NUM_LINKS-1:0][IN_PAIRS-1:0]             pair_found,
  output logic [NUM_LINKS-1:0][IN_PAIRS-1:0]             pair_tracking,
  output logic [NUM_LINKS-1:0][IN_PAIRS-1:0][6:0]        pair_tap,
  output logic [NUM_LINKS-1:0][IN_PAIRS-1:0][4:0]        pair_age,
  output logic [NUM_LINKS-1:0][IN_PAIRS-1:0][7:0]        pair_eye_width,
  output logic [NUM_LINKS-1:0][15:0]                     crc_error_count,
  output logic [NUM_LINKS-1:0][15:0]                     crossing_error_count,
  output logic [NUM_LINKS-1:0][15:0]                     window_error_count,
  output logic [NUM_LINKS-1:0][7:0]                      retrain_count,
  output logic [NUM_LINKS-1:0][7:0]                      jump_count,

  output logic [NUM_LINKS-1:0]                           spy_valid,
  output logic [NUM_LINKS-1:0][IN_FRAME_BITS-1:0]        spy_frame,
  output logic [NUM_LINKS-1:0][11:0]                     spy_crossing,
  output logic [NUM_LINKS-1:0][5:0]                      spy_flags,

  input  logic [NUM_LINKS-1:0]                           playback_enable,
  input  logic [NUM_LINKS-1:0]                           playback_valid,
  input  logic [NUM_LINKS-1:0][11:0]                     playback_crossing,
  input  logic [NUM_LINKS-1:0]                           playback_error,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_LINKS-1:0][IN_FRAME_BITS-1:0]        playback_frame
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int PAIRS = NUM_LINKS * IN_PAIRS;

  // delay and 7:1 deserializer per pair
  logic [PAIRS-1:0][6:0] raw_words;
  logic [PAIRS-1:0]      delay_loadn;
  logic [PAIRS-1:0]      delay_move;
  logic [PAIRS-1:0]      delay_direction;
  logic [PAIRS-1:0]      delayed;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pins
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE("USER_DEFINED"),
      .DEL_VALUE(0)
    ) delay (
      .A(link_rx_p[pair]),
      .LOADN(delay_loadn[pair]),
      .MOVE(delay_move[pair]),
      .DIRECTION(delay_direction[pair]),
      .Z(delayed[pair]),
      .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Q0 holds the first bit received
    IDDR71B #(
      .GSR("DISABLED")
    ) deserializer (
      .D(delayed[pair]),
      .SCLK(rx_word_clk),
      .ECLK(rx_edge_clk),
      .RST(iddr_rst),
      .ALIGNWD(1'b0),
      .Q6(raw_words[pair][0]),
      .Q5(raw_words[pair][1]),
      .Q4(raw_words[pair][2]),
      .Q3(raw_words[pair][3]),
      .Q2(raw_words[pair][4]),
      .Q1(raw_words[pair][5]),
      .Q0(raw_words[pair][6])
    );
  end

  // links and their alignment buffers
  logic [NUM_LINKS-1:0]        wr_en;
  logic [NUM_LINKS-1:0][11:0]  wr_crossing;
  logic [NUM_LINKS-1:0]        wr_error;
  logic [NUM_LINKS-1:0][71:0]  wr_stubs;
  logic [NUM_LINKS-1:0]        buffer_en;
  logic [NUM_LINKS-1:0][11:0]  buffer_crossing;
  logic [NUM_LINKS-1:0]        buffer_error;
  logic [NUM_LINKS-1:0][71:0]  buffer_stubs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LINKS-1:0]        strobe;
  logic [NUM_LINKS-1:0][11:0]  bx;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar link = 0; link < NUM_LINKS; link++) begin : links
    // configuration levels taken into this domain by a register of each link's own, so that
    // the crossing from the control domain is a plain route to a flip-flop beside the link
    logic [4:0] probe_taps_q;
    logic [6:0] ui_taps_q;
    logic [3:0] crc_error_limit_q;
    logic [3:0] crossing_error_limit_q;
    logic [3:0] lock_frames_q;

    (* keep *)
    always_ff @(posedge rx_word_clk) begin
      probe_taps_q <= probe_taps;
      ui_taps_q <= ui_taps;
      crc_error_limit_q <= crc_error_limit;
      crossing_error_limit_q <= crossing_error_limit;
      lock_frames_q <= lock_frames;
    end

    link_rx receiver (
      .clk                  (rx_word_clk),
      .rst                  (rx_rst),
      .raw_words            (raw_words[link * IN_PAIRS +: IN_PAIRS]),
      .delay_loadn          (delay_loadn[link * IN_PAIRS +: IN_PAIRS]),
      .delay_move           (delay_move[link * IN_PAIRS +: IN_PAIRS]),
      .delay_direction      (delay_direction[link * IN_PAIRS +: IN_PAIRS]),
      .gap_window           (gap_window[link]),
      .bx_valid,
      .probe_taps           (probe_taps_q),
      .ui_taps              (ui_taps_q),
      .crc_error_limit      (crc_error_limit_q),
      .crossing_error_limit (crossing_error_limit_q),
      .lock_frames          (lock_frames_q),
      .wr_en                (wr_en[link]),
      .wr_crossing          (wr_crossing[link]),
      .wr_error             (wr_error[link]),
      .wr_stubs             (wr_stubs[link]),
      .spy_valid            (spy_valid[link]),
      .spy_frame            (spy_frame[link]),
      .spy_crossing         (spy_crossing[link]),
      .spy_flags            (spy_flags[link]),
      .playback_enable      (1'b0),
      .playback_valid       (1'b0),
      .playback_frame       ('0),
      .aligned              (aligned[link]),
      .link_state           (link_state[link]),
      .pair_found           (pair_found[link]),
      .pair_tracking        (pair_tracking[link]),
      .pair_tap             (pair_tap[link]),
      .pair_age             (pair_age[link]),
      .pair_eye_width       (pair_eye_width[link]),
      .crc_error_count      (crc_error_count[link]),
      .crossing_error_count (crossing_error_count[link]),
      .window_error_count   (window_error_count[link]),
      .retrain_count        (retrain_count[link]),
      .jump_count           (jump_count[link])
    );

    // playback takes the whole write side, received frames included
    assign buffer_en[link] = playback_enable[link] ? playback_valid[link] : wr_en[link];
    assign buffer_crossing[link] = playback_enable[link] ? playback_crossing[link] : wr_crossing[link];
    assign buffer_error[link] = playback_enable[link] ? playback_error[link] : wr_error[link];
    assign buffer_stubs[link] = playback_enable[link] ? playback_frame[link][IN_FRAME_BITS - 1 -: 72] : wr_stubs[link];

    align_buffer buffer (
      .wr_clk            (rx_word_clk),
      .wr_rst            (rx_rst),
      .wr_en             (buffer_en[link]),
      .wr_crossing       (buffer_crossing[link]),
      .wr_error          (buffer_error[link]),
      .wr_stubs          (buffer_stubs[link]),
      .clk               (core_clk),
      .rst               (core_rst),
      .link_aligned      (aligned[link]),
      .read_valid,
      .read_bx,
      .read_phase,
      .counter_moved,
      .moved_by,
      .slack_margin,
      .slack_low         (slack_low[link]),
      .slack_high        (slack_high[link]),
      .strobe            (strobe[link]),
      .bx                (bx[link]),
      .stubs             (stubs[link]),
      .late              (link_late[link]),
      .error             (link_error[link]),
      .gap               (link_gap[link]),
      .gap_write         (link_gap_write[link]),
      .aligned           (core_aligned[link]),
      .slack             (slack[link]),
      .slack_recorded    (slack_recorded[link]),
      .slack_valid       (slack_valid[link]),
      .slack_in_window   (slack_in_window[link]),
      .offset_slack      (offset_slack[link]),
      .offset_valid      (offset_valid[link]),
      .late_count        (late_count[link]),
      .error_entry_count (error_entry_count[link]),
      .gap_write_count   (gap_write_count[link]),
      .slack_error_count (slack_error_count[link])
    );
  end

  // every buffer reads on the same schedule, so link 0 carries strobe and bx for all
  assign stub_strobe = strobe[0];
  assign stub_bx = bx[0];
  assign link_busy = ~core_aligned | ~slack_in_window | link_late;

endmodule
