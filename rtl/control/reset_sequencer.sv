module reset_sequencer #(
  parameter int POWER_UP_CYCLES     = 1024,
  parameter int PRESENT_CYCLES      = 125_000,
  parameter int LOSS_CYCLES         = 256,
  parameter int WINDOW_CYCLES       = 4096,
  parameter int EDGES_LOW           = 307,
  parameter int EDGES_HIGH          = 348,
  parameter int HOLD_CYCLES         = 1024,
  parameter int LOCK_CYCLES         = 1024,
  parameter int LOCK_TIMEOUT_CYCLES = 2_500_000,
  parameter int STEP_CYCLES         = 8,
  parameter int LAUNCH_CYCLES       = 125_000,
  parameter int RELEASE_CYCLES      = 16
) (
  input  logic       clk,
  output logic       control_rst,

  // crossing clock
  input  logic       bx_clk,
  output logic       clock_present,

  // plls and edge clocks
  input  logic       rx_pll_lock,
  input  logic       tx_pll_lock,
  input  logic       core_pll_lock,
  output logic       rx_pll_reset,
  output logic       tx_pll_reset,
  output logic       core_pll_reset,
  output logic       rx_eclk_stop,
  output logic       rx_div_reset,

  // launch-phase alignment of the output link, which restarts the tx clocks itself
  output logic       align_enable,
  input  logic       launch_ok,

  // domain resets, asserted at once and released on the domain clock
  input  logic       crossing_ref_clk,
  input  logic       core_clk,
  input  logic       sram_clk,
  input  logic       rx_word_clk,
  input  logic       tx_word_clk,
  input  logic       tx_marker_clk,
  input  logic       rgmii_rx_clk,
  output logic       ref_rst,
  output logic       core_rst,
  output logic       sram_rst,
  output logic       rx_rst,
  output logic       tx_rst,
  output logic       marker_rst,
  output logic       rgmii_rx_rst,

  // single domain holds for the register bus, crossing in bit 0 to rgmii rx in bit 6
  input  logic [6:0] domain_hold,

  // from the core, asynchronous
  input  logic       recovery_request,

  output logic       released,
  output logic       lock_lost,
  output logic       lock_timeout,
  output logic       launch_failed,
  output logic       recovery,
  output logic [7:0] recovery_count,

  // for the sequencer register
  output logic [2:0] sequence_state,
  output logic       clock_steady,
  output logic [2:0] locks_dropped
);

  // power-up reset of the control domain
  // Both registers start from their initial values at configuration. The reset is a
  // register of its own, because it fans out to every register of the domain.
  localparam int POWER_BITS = $clog2(POWER_UP_CYCLES + 1);

  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off SYNCASYNCNET */
  logic [POWER_BITS-1:0] power_count = '0;
  logic                  power_rst = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (power_count != POWER_BITS'(POWER_UP_CYCLES))
      power_count <= power_count + 1'b1;
    power_rst <= power_count != POWER_BITS'(POWER_UP_CYCLES);
  end

  assign control_rst = power_rst;

  // crossing clock monitor
  logic bx_rst;

  crossing_monitor #(
    .LOSS_CYCLES   (LOSS_CYCLES),
    .WINDOW_CYCLES (WINDOW_CYCLES),
    .EDGES_LOW     (EDGES_LOW),
    .EDGES_HIGH    (EDGES_HIGH),
    .PRESENT_CYCLES(PRESENT_CYCLES)
  ) monitor (
    .clk    (clk),
    .rst    (control_rst),
    .bx_clk (bx_clk),
    .bx_rst (bx_rst),
    .present(clock_present),
    .steady (clock_steady)
  );

  // lock drops, also used as the lock level while the sequencer waits for lock
  logic [2:0] locks;
  logic [2:0] dropped;
  logic       lock_clear;

  assign locks = {core_pll_lock, tx_pll_lock, rx_pll_lock};

  for (genvar pll = 0; pll < 3; pll++) begin : g_lock
    lock_watch watch (
      .clk    (clk),
      .lock   (locks[pll]),
      .clear  (lock_clear),
      .dropped(dropped[pll])
    );
  end

  // recovery request of the crossing counter
  logic request_sync;

  sync_bits request_reset_sync (
    .clk(clk),
    .in (recovery_request),
    .out(request_sync)
  );

  // sequence
  typedef enum logic [2:0] {
    HOLD,
    LOCK,
    RX_START,
    LAUNCH,
    RELEASE,
    RUN
  } state_t;

  localparam int TIMER_BITS = $clog2(LOCK_TIMEOUT_CYCLES + LAUNCH_CYCLES + 1);
  localparam int STEADY_BITS = $clog2(LOCK_CYCLES + 1);

  state_t                 state;
  logic [TIMER_BITS-1:0]  timer;
  logic [STEADY_BITS-1:0] lock_time;
  logic                   pll_hold;
  logic                   rx_stop;
  logic                   rx_divider_hold;
  logic                   ref_hold;
  logic                   core_hold;
  logic                   sram_hold;
  logic                   rx_hold;
  logic                   tx_hold;
  logic                   clock_lost;
  logic                   lock_drop;

  // The monitor's level also feeds the status outputs and tends to be placed far from
  // here, so the sequencer takes its own copy, a cycle later.
  logic present_local;

  always_ff @(posedge clk)
    if (control_rst)
      present_local <= 1'b0;
    else
      present_local <= clock_present;

  assign lock_clear = state == LOCK;
  assign clock_lost = state != HOLD && !present_local;
  assign lock_drop = state != HOLD && state != LOCK && |dropped;

  always_ff @(posedge clk) begin
    if (control_rst) begin
      state <= HOLD;
      timer <= '0;
      lock_time <= '0;
      pll_hold <= 1'b1;
      rx_stop <= 1'b1;
      rx_divider_hold <= 1'b1;
      align_enable <= 1'b0;
      {ref_hold, core_hold, sram_hold, rx_hold, tx_hold} <= '1;
      lock_lost <= 1'b0;
      lock_timeout <= 1'b0;
      launch_failed <= 1'b0;
      recovery <= 1'b0;
      recovery_count <= '0;
    end else begin
      timer <= timer + 1'b1;
      lock_lost <= 1'b0;
      recovery <= 1'b0;

      if (clock_lost || lock_drop || (state == RUN && request_sync)) begin
        // full recovery, every domain back into reset
        state <= HOLD;
        timer <= '0;
        pll_hold <= 1'b1;
        rx_stop <= 1'b1;
        rx_divider_hold <= 1'b1;
        align_enable <= 1'b0;
        {ref_hold, core_hold, sram_hold, rx_hold, tx_hold} <= '1;
        lock_lost <= lock_drop;
        launch_failed <= 1'b0;
        recovery <= 1'b1;
        if (recovery_count != '1)
          recovery_count <= recovery_count + 8'd1;
      end else begin
        case (state)
          HOLD: begin
            if (clock_steady && timer >= TIMER_BITS'(HOLD_CYCLES)) begin
              state <= LOCK;
              timer <= '0;
              lock_time <= '0;
              pll_hold <= 1'b0;
            end
          end

          LOCK: begin
            lock_time <= |dropped ? '0 : lock_time + 1'b1;
            if (lock_time == STEADY_BITS'(LOCK_CYCLES)) begin
              state <= RX_START;
              timer <= '0;
              lock_timeout <= 1'b0;
            end else if (timer == TIMER_BITS'(LOCK_TIMEOUT_CYCLES)) begin
              state <= HOLD;
              timer <= '0;
              pll_hold <= 1'b1;
              lock_timeout <= 1'b1;
            end
          end

          // the divider and the deserializers leave reset while the edge clock is stopped,
          // so that all of them start on its first edge
          RX_START: begin
            if (timer == TIMER_BITS'(STEP_CYCLES))
              rx_divider_hold <= 1'b0;
            if (timer == TIMER_BITS'(2 * STEP_CYCLES))
              rx_stop <= 1'b0;
            if (timer == TIMER_BITS'(3 * STEP_CYCLES)) begin
              state <= LAUNCH;
              timer <= '0;
              tx_hold <= 1'b0;
              align_enable <= 1'b1;
            end
          end

          // the tx word and marker domains run during the alignment, because it measures in them
          LAUNCH: begin
            if (launch_ok) begin
              state <= RELEASE;
              timer <= '0;
              launch_failed <= 1'b0;
            end else if (timer == TIMER_BITS'(LAUNCH_CYCLES)) begin
              launch_failed <= 1'b1;
            end
          end

          RELEASE: begin
            if (timer == TIMER_BITS'(STEP_CYCLES))
              ref_hold <= 1'b0;
            if (timer == TIMER_BITS'(STEP_CYCLES + RELEASE_CYCLES))
              core_hold <= 1'b0;
            if (timer == TIMER_BITS'(STEP_CYCLES + 2 * RELEASE_CYCLES))
              sram_hold <= 1'b0;
            if (timer == TIMER_BITS'(STEP_CYCLES + 3 * RELEASE_CYCLES))
              rx_hold <= 1'b0;
            if (timer == TIMER_BITS'(STEP_CYCLES + 4 * RELEASE_CYCLES))
              state <= RUN;
          end

          // a lost launch phase is aligned again by the output link, and busy shows it
          RUN: timer <= '0;

          default: state <= HOLD;
        endcase
      end
    end
  end

  assign released = state == RUN;
  assign sequence_state = state;
  assign locks_dropped = dropped;

  // pll, edge clock and divider controls are asynchronous inputs of their cells
  always_ff @(posedge clk) begin
    rx_pll_reset <= pll_hold;
    tx_pll_reset <= pll_hold;
    core_pll_reset <= pll_hold;
    rx_eclk_stop <= rx_stop;
    rx_div_reset <= rx_divider_hold;
  end

  // holds are combined in a register to keep glitches off the asynchronous resets
  logic [6:0] holds;

  always_ff @(posedge clk)
    holds <= {control_rst, tx_hold, rx_hold, sram_hold, core_hold, ref_hold, control_rst} | domain_hold;

  // domain reset synchronizers
  reset_sync bx_reset (
    .clk (bx_clk),
    .hold(holds[0]),
    .rst (bx_rst)
  );

  reset_sync ref_reset (
    .clk (crossing_ref_clk),
    .hold(holds[1]),
    .rst (ref_rst)
  );

  reset_sync core_reset (
    .clk (core_clk),
    .hold(holds[2]),
    .rst (core_rst)
  );

  reset_sync sram_reset (
    .clk (sram_clk),
    .hold(holds[3]),
    .rst (sram_rst)
  );

  reset_sync rx_reset (
    .clk (rx_word_clk),
    .hold(holds[4]),
    .rst (rx_rst)
  );

  reset_sync tx_reset (
    .clk (tx_word_clk),
    .hold(holds[5]),
    .rst (tx_rst)
  );

  reset_sync marker_reset (
    .clk (tx_marker_clk),
    .hold(holds[5]),
    .rst (marker_rst)
  );

  reset_sync rgmii_rx_reset (
    .clk (rgmii_rx_clk),
    .hold(holds[6]),
    .rst (rgmii_rx_rst)
  );

endmodule
