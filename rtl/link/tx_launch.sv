module tx_launch #(
  parameter int STEP_CYCLES    = 16,
  parameter int SETTLE_CYCLES  = 32,
  parameter int DECIDE_CYCLES  = 16,
  parameter int MEASURE_CYCLES = 256,
  parameter int TIMEOUT_CYCLES = 4095,
  parameter int LAUNCH_PHASE   = 6
) (
  // control domain, runs the restart sequence
  input  logic       control_clk,
  input  logic       control_rst,
  input  logic       align_enable,
  output logic       tx_eclk_stop,
  output logic       tx_div_reset,
  output logic       launch_ok,
  output logic [7:0] attempts,

  // tx clocks
  input  logic       tx_marker_clk,
  input  logic       tx_word_clk,
  input  logic       tx_sample_clk,

  // word domain, the word cycle that opens a marker crossing
  output logic       word_zero
);

  // The measurement side has no reset. It starts from initial values and runs
  // while the tx word and marker domains are held, and the control side only
  // trusts a phase that has read the same for many cycles.

  // one toggle per marker edge and per word clock edge
  logic marker_toggle_xfer_q;
  logic word_toggle_q;
  logic word_copy_xfer_q;

  initial begin
    marker_toggle_xfer_q = 1'b0;
    word_toggle_q        = 1'b0;
    word_copy_xfer_q     = 1'b0;
  end

  always_ff @(posedge tx_marker_clk)
    marker_toggle_xfer_q <= !marker_toggle_xfer_q;

  always_ff @(posedge tx_word_clk)
    word_toggle_q <= !word_toggle_q;

  // The sampled copy and its sampler are fixed in neighbouring tiles, so the route
  // between them is the same in every build, because the phase that the sampler reads
  // depends on it. The copy is a plain register, since nextpnr 0.11.1 does not hold a
  // flip-flop fed by its own LUT to its BEL, and the two sit in different tiles, since
  // it rejects two clocks in one tile of this placement.
  (* BEL = "X6/Y20/SLICEA.FF0" *)
  always_ff @(posedge tx_word_clk)
    word_copy_xfer_q <= word_toggle_q;

  // word domain: the marker toggle on the rising word clock edge
  // At the launch phase the first word clock edge of a crossing comes 4 to 6 bit
  // periods after the marker, so this sample always lands in the first word cycle.
  logic rise_sample_q;
  logic rise_s2;
  logic rise_previous;
  logic rise_seen;
  logic word_phase;

  always_ff @(posedge tx_word_clk) begin
    rise_sample_q <= marker_toggle_xfer_q;
    rise_s2       <= rise_sample_q;
    rise_previous <= rise_s2;
  end

  assign rise_seen = rise_s2 != rise_previous;

  // rise_seen falls in the second word cycle of a crossing, so word_phase is 0 in
  // the first, which starts on the word clock edge after the marker
  initial word_phase = 1'b0;

  always_ff @(posedge tx_word_clk)
    word_phase <= rise_seen ? 1'b0 : !word_phase;

  assign word_zero = word_phase == 1'b0;

  // sample domain: seven samples of the word toggle per crossing
  // The sample clock runs at the edge clock rate, so its seven edges per crossing
  // fall on seven different phases of the 3.5 divider and together resolve every
  // bit period. Keep this domain to plain flip-flops with at most one LUT between
  // them, because it runs at 280 MHz.
  logic       marker_sample_q;
  logic       marker_last_q;
  logic       capture_q;
  logic       word_sample_q;
  logic [6:0] word_history_q;
  logic [6:0] word_pattern_xfer_q;

  initial begin
    marker_sample_q     = 1'b0;
    marker_last_q       = 1'b0;
    capture_q           = 1'b0;
    word_sample_q       = 1'b0;
    word_history_q      = '0;
    word_pattern_xfer_q = '0;
  end

  always_ff @(posedge tx_sample_clk) begin
    marker_sample_q <= marker_toggle_xfer_q;
    marker_last_q   <= marker_sample_q;
    capture_q       <= marker_sample_q != marker_last_q;
    word_history_q  <= {word_history_q[5:0], word_sample_q};
    if (capture_q)
      word_pattern_xfer_q <= word_history_q;
  end

  (* BEL = "X7/Y20/SLICEA.FF0" *)
  always_ff @(posedge tx_sample_clk)
    word_sample_q <= word_copy_xfer_q;

  // control domain: pattern through two-flop synchronizers
  logic [6:0] pattern_sync1;
  logic [6:0] pattern_sync2;
  logic [6:0] pattern_last;
  logic       pattern_changed;

  always_ff @(posedge control_clk) begin
    pattern_sync1 <= word_pattern_xfer_q;
    pattern_sync2 <= pattern_sync1;
    pattern_last  <= pattern_sync2;
  end

  assign pattern_changed = pattern_sync2 != pattern_last;

  // decode
  // Bit j of the pattern holds the sample taken 2j bit periods before the one
  // 1.25 bit periods after the marker, so sample k of the crossing is bit (7 - k) % 7.
  // The toggle changes twice per crossing, 7 bit periods apart, and the change
  // that is followed by a gap of three samples sits in sample 4d % 7 for a word
  // clock rising d bit periods after the marker.
  function automatic logic [3:0] decode(input logic [6:0] pattern);
    logic [6:0] samples;
    logic [6:0] changes;
    logic [6:0] expected;
    logic [3:0] result;
    for (int k = 0; k < 7; k++)
      samples[k] = pattern[(7 - k) % 7];
    for (int k = 0; k < 7; k++)
      changes[k] = samples[k] ^ samples[(k + 6) % 7];
    result = 4'b0000;
    for (int a = 0; a < 7; a++) begin
      expected = 7'(1 << a) | 7'(1 << ((a + 3) % 7));
      if (changes == expected)
        result = {1'b1, 3'((2 * a) % 7)};
    end
    return result;
  endfunction

  logic [2:0] measured_phase;
  logic       measured_valid;

  always_ff @(posedge control_clk or posedge control_rst) begin
    if (control_rst) begin
      measured_valid <= 1'b0;
      measured_phase <= '0;
    end else begin
      {measured_valid, measured_phase} <= decode(pattern_sync2);
    end
  end

  logic phase_match;

  assign phase_match = measured_valid && measured_phase == 3'(LAUNCH_PHASE);

  // restart sequence
  typedef enum logic [2:0] {IDLE, STOP, START, RELEASE, MEASURE, LOCKED} state_t;

  state_t      state;
  logic [15:0] count;
  logic [15:0] stable;

  always_ff @(posedge control_clk or posedge control_rst) begin
    if (control_rst)
      stable <= '0;
    else if (state != MEASURE || pattern_changed)
      stable <= '0;
    else if (stable != '1)
      stable <= stable + 16'd1;
  end

  always_ff @(posedge control_clk or posedge control_rst) begin
    if (control_rst) begin
      state        <= IDLE;
      count        <= '0;
      tx_eclk_stop <= 1'b1;
      tx_div_reset <= 1'b1;
      launch_ok    <= 1'b0;
      attempts     <= '0;
    end else if (!align_enable) begin
      state        <= IDLE;
      count        <= '0;
      tx_eclk_stop <= 1'b1;
      tx_div_reset <= 1'b1;
      launch_ok    <= 1'b0;
      attempts     <= '0;
    end else begin
      count <= count + 16'd1;
      case (state)
        IDLE: begin
          state <= STOP;
          count <= '0;
        end
        STOP: begin
          tx_eclk_stop <= 1'b1;
          tx_div_reset <= 1'b1;
          launch_ok    <= 1'b0;
          if (count == 16'(STEP_CYCLES)) begin
            state <= START;
            count <= '0;
            if (attempts != 8'hff)
              attempts <= attempts + 8'd1;
          end
        end
        START: begin
          tx_eclk_stop <= 1'b0;
          if (count == 16'(STEP_CYCLES)) begin
            state <= RELEASE;
            count <= '0;
          end
        end
        RELEASE: begin
          // released straight from the control clock, which is unrelated to the
          // tx VCO, so every attempt starts the divider on a random phase
          tx_div_reset <= 1'b0;
          if (count == 16'(SETTLE_CYCLES)) begin
            state <= MEASURE;
            count <= '0;
          end
        end
        MEASURE: begin
          if (stable >= 16'(MEASURE_CYCLES) && phase_match) begin
            state     <= LOCKED;
            launch_ok <= 1'b1;
          end else if ((stable >= 16'(DECIDE_CYCLES) && !phase_match) || count == 16'(TIMEOUT_CYCLES)) begin
            state <= STOP;
            count <= '0;
          end
        end
        default: begin
          // keep checking, a change of phase starts the alignment again
          if (pattern_changed || !phase_match) begin
            state     <= STOP;
            count     <= '0;
            launch_ok <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
