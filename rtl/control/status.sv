module status
  import tf_pkg::*;
#(
  parameter int ERROR_HOLD_CYCLES = 16_777_216
) (
  input  logic                 clk,
  input  logic                 rst,

  // sequencer and output link launch, control domain
  input  logic                 released,
  input  logic                 clock_present,
  input  logic                 recovery,
  input  logic                 lock_lost,
  input  logic                 lock_timeout,
  input  logic                 launch_failed,
  input  logic                 launch_ok,

  // core domain, asynchronous here
  input  logic                 core_busy,
  input  logic                 bc0_mismatch,
  input  logic                 phase_error,
  input  logic [NUM_LINKS-1:0] link_aligned,
  input  logic [NUM_LINKS-1:0] link_in_window,
  input  logic [NUM_LINKS-1:0] link_late,
  input  logic [NUM_LINKS-1:0] link_error,
  input  logic                 lookup_locked,
  input  logic                 lookup_fault,

  // sram domain, asynchronous here
  input  logic                 sram_locked,
  input  logic                 sram_fault,

  // output link crossing counter, tx word domain, asynchronous here
  input  logic                 tx_aligned,

  output logic [3:0]           status_pins,

  // busy causes and fault events for the status registers
  output logic [12:0]          busy_causes,
  output logic [14:0]          fault_causes
);

  // levels of the other domains
  logic                 busy_sync;
  logic                 mismatch_sync;
  logic                 phase_sync;
  logic [NUM_LINKS-1:0] aligned_sync;
  logic [NUM_LINKS-1:0] window_sync;
  logic [NUM_LINKS-1:0] late_sync;
  logic [NUM_LINKS-1:0] error_sync;
  logic                 lookup_locked_sync;
  logic                 lookup_fault_sync;
  logic                 sram_locked_sync;
  logic                 sram_fault_sync;
  logic                 tx_aligned_sync;

  sync_bits #(.WIDTH(8 + 4 * NUM_LINKS)) level_sync (
    .clk(clk),
    .in ({core_busy, bc0_mismatch, phase_error, link_aligned, link_in_window, link_late, link_error,
          lookup_locked, lookup_fault, sram_locked, sram_fault, tx_aligned}),
    .out({busy_sync, mismatch_sync, phase_sync, aligned_sync, window_sync, late_sync, error_sync,
          lookup_locked_sync, lookup_fault_sync, sram_locked_sync, sram_fault_sync, tx_aligned_sync})
  );

  // links
  logic [NUM_LINKS-1:0] link_ready;
  logic                 link_ok;
  logic                 lookup_ok;

  assign link_ready = aligned_sync & window_sync;
  assign link_ok = released && launch_ok && tx_aligned_sync && &link_ready;
  assign lookup_ok = lookup_locked_sync && sram_locked_sync;

  // error events, link faults counted only on a link that reads inside its window
  // a crossing clock that has not yet appeared after power-up is no error
  logic clock_seen;
  logic running_fault;
  logic fault;

  always_ff @(posedge clk)
    if (rst)                clock_seen <= 1'b0;
    else if (clock_present) clock_seen <= 1'b1;

  assign running_fault = mismatch_sync || phase_sync || lookup_fault_sync || sram_fault_sync ||
                         |(link_ready & (late_sync | error_sync));
  assign fault = (clock_seen && !clock_present) || recovery || lock_lost || lock_timeout || launch_failed ||
                 (released && running_fault);

  assign busy_causes = {~link_ready, 3'b000, !lookup_ok, busy_sync, !tx_aligned_sync, !launch_ok, !released};
  assign fault_causes = {{NUM_LINKS{released}} & link_ready & (late_sync | error_sync), released && sram_fault_sync,
                         2'b00, released && phase_sync, released && mismatch_sync, launch_failed, lock_timeout,
                         lock_lost, recovery, clock_seen && !clock_present};

  // stretched so that a single event is seen on the connector
  localparam int HOLD_BITS = $clog2(ERROR_HOLD_CYCLES + 1);

  // The fault is registered first, because the hold counter tends to be placed by the
  // status pins, far from the fault sources.
  logic                 fault_q;
  logic [HOLD_BITS-1:0] error_time;

  always_ff @(posedge clk)
    if (rst) fault_q <= 1'b0;
    else     fault_q <= fault;

  always_ff @(posedge clk) begin
    if (rst)
      error_time <= '0;
    else if (fault_q)
      error_time <= HOLD_BITS'(ERROR_HOLD_CYCLES);
    else if (error_time != '0)
      error_time <= error_time - 1'b1;
  end

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      status_pins <= 4'b0001;
    end else begin
      status_pins[0] <= !link_ok || !lookup_ok || busy_sync;
      status_pins[1] <= released;
      status_pins[2] <= error_time != '0;
      status_pins[3] <= link_ok;
    end
  end

endmodule
