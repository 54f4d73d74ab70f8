Crossing counter
================

``bx_counter`` keeps the local crossing number (``bx``, 0 to 3563) and the crossing phase (0 to 2) of the core. It samples bc0 and resync on the crossing reference clock, sets the counter from an armed bc0 and compares every later bc0 with it. It also produces the read schedule of the alignment buffers and the gap window of each link. The RTL is ``rtl/core/bx_counter.sv``.

Crossing phase
--------------

The crossing reference clock (40 MHz, CLKOS3 of the core PLL) and the core clock come from the same 480 MHz VCO, and both sit at zero phase. bc0 and resync are sampled on the falling reference edge, half a crossing away from the edge on which their source changes them (Interface timing budgets, bc0 and resync), and passed to the rising edge. They and a toggle that flips on every reference edge are registered on the rising reference edge and taken by the core edge 8.33 ns later. This is the crossing reference to core transfer of the clock and reset plan, launched at 0 ns and captured at core phase 1. The core sees the toggle change in the cycle of phase 1, and this marker holds the phase counter on the grid, so phase 0 is the core cycle that begins with the reference edge. A marker in any other phase after the first one sets ``phase_error``, which stays set until a core reset, and the phase follows the marker.

The toggle has no reset. A reset of the crossing reference domain clears the bc0 and resync samplers only, so it can never move the core phase.

Counter and bc0
---------------

bc0 is high during crossing ``bc0_preset``, is sampled by the falling reference edge in its middle and reaches the rising reference edge that opens the next crossing. Its marker therefore falls in phase 1 of crossing ``bc0_preset + 1``.

* While armed, a bc0 loads ``bc0_preset + 1`` into ``bx`` in that phase 1, sets ``bx_valid`` and disarms the counter. A ``bc0_preset`` of 3563 loads 0, and values above 3563 are not valid.
* While disarmed, every bc0 is compared with ``bx``. A mismatch sets ``bc0_mismatch``, raises ``bc0_mismatch_event`` from its marker to the next, is counted, and leaves the counter unchanged. A bc0 that agrees clears ``bc0_mismatch``. Busy follows ``bc0_mismatch``, and the error output and ``error_cause`` follow the event.
* Two mismatches on consecutive bc0s set ``recovery_request``, which stays set until ``arm`` or a core reset.
* A crossing in which bc0 was expected and did not come adds one to ``bc0_missing_count`` and changes nothing else. A bc0 that falls in a hold of the reference domain is counted this way.
* The counter is armed by a core reset, by a resync seen in phase 1, and by ``arm``. ``arm`` also clears ``bc0_mismatch``, the run of mismatches and ``recovery_request``.

``busy`` is high while the counter has not been set, while ``bc0_mismatch`` is set and while ``recovery_request`` is set. A resync keeps ``bx_valid``, so busy does not rise while the counter waits for its bc0.

Read schedule and gap windows
-----------------------------

The read schedule runs ``read_offset`` core cycles behind the counter, so that ``3 * read_bx + read_phase`` equals ``3 * bx + phase - read_offset`` modulo one orbit of 10,692 cycles. Crossing N is read in the cycle in which ``read_bx`` is N and ``read_phase`` is 0. ``read_valid`` follows ``bx_valid`` and is low in the cycle of a bc0 load that moves the counter. A load that agrees with the counter, as after a resync when bc0 has not moved, keeps the schedule, so no read is lost or repeated at any ``read_offset``. The gap window of link ``l`` is high while ``3 * bx + phase - arrival_offset[l]`` lies in crossings 3444 to 3563, where ``arrival_offset[l]`` is a two's complement number from −35 to 127, so a negative offset places the window ahead of the counter. Both are registered from the counter with the offset reduced by one cycle. A ``read_offset`` of 0 therefore acts as 1, and has no use below about 9 cycles, because no frame can be written so early. An ``arrival_offset`` of 0 or below is exact.

``read_offset`` is split into whole crossings and cycles with ``x * 43 / 128``, which equals ``x / 3`` for every 7-bit ``x``. ``arrival_offset`` is registered as it enters, because its registers lie in the top level, and then raised by a lead of 12 crossings (36 cycles), so that it has no sign, and split with ``x * 171 / 512``, which equals ``x / 3`` for every 8-bit ``x``. The lead is taken off the window bounds again. The thresholds of the comparisons are registered from the configuration. A read position that falls below 0 lands at the end of the orbit, which always lies in the gap for offsets up to 42 crossings. A window behind the counter runs from its start in the gap across the orbit wrap, and a window ahead of it ends before the wrap.

A bc0 load that moves a set counter raises ``counter_moved`` for one cycle, the cycle in which ``read_valid`` is low, with ``moved_by``, the new crossing less the old one modulo 16. The top level answers with offsets moved by 3 cycles per crossing of the move, which reach the window bounds five cycles after the load. For those five cycles the windows are taken from a copy of the counter that goes on as it would have run without the load, and from the fifth cycle on from the counter again. A window whose offset moves with the counter therefore keeps its place in time at any orbit position of the load, and a window whose offset stays the same moves with the counter five cycles after the load.

A second copy of the counter (``kept_bx``) has no core reset. It follows the counter while the counter is set and runs on from the marker while the core is held, with a phase of its own. A marker outside phase 1, or phase 1 without a marker, ends it, and the next load starts it again. A set counter equals the copy, so every load of a set counter is compared as above. The first load after a core reset is compared with this copy, so a load that sets the counter to another value than the copy raises ``counter_moved`` and ``moved_by`` and keeps the windows on the copy for five cycles, exactly as a load that moves a set counter does. A load after power-up or after the copy has ended moves nothing.

Ports
-----

============================  =====  ============  =====================================================================
Port                          Dir    Clock         Function
============================  =====  ============  =====================================================================
``clk``, ``rst``              in     core          core clock and reset, synchronous to ``clk``
``ref_clk``, ``ref_rst``      in     crossing ref  crossing reference clock and the reset of its samplers
``bc0``, ``resync``           in     crossing ref  from the input pins
``arm``                       in     core          one-cycle pulse from the reset sequencer or the register bus
``bc0_preset``                in     static        [11:0], reset value 0
``read_offset``               in     static        [6:0] core cycles, reset value 19
``arrival_offset[l]``         in     static        [7:0] core cycles per link, two's complement, −35 to 127
``bx``, ``phase``             out    core          local crossing and phase
``bx_valid``, ``armed``       out    core          counter set, counter armed
``read_valid``                out    core          the read schedule is running
``read_bx``, ``read_phase``   out    core          read schedule
``gap_window[l]``             out    core          gap window of link ``l``, for the rx word domain through a synchronizer
``counter_moved``             out    core          one-cycle pulse after a bc0 load that moved a set or kept counter
``moved_by``                  out    core          [3:0] crossings of that move, modulo 16
``bc0_mismatch``              out    core          last compared bc0 disagreed
``bc0_mismatch_event``        out    core          one crossing from the marker of a bc0 that disagreed
``bc0_mismatch_count``        out    core          [15:0], saturating
``bc0_missing_count``         out    core          [15:0], saturating
``resync_count``              out    core          [15:0], saturating
``busy``                      out    core          see above
``recovery_request``          out    core          two consecutive mismatches
``phase_error``               out    core          sticky, marker seen outside phase 1
``resync_seen``               out    core          one-cycle pulse per resync
============================  =====  ============  =====================================================================

Static inputs come from registers held in the control domain. A change reaches the schedule three core cycles later and the windows four, and for a cycle in between the registered thresholds can mix old and new values, so ``read_offset`` is changed while busy may be raised. A change of ``arrival_offset`` moves no window edge while ``bx`` lies in 43 to 3431, where every window is closed whatever the offset, or in 3487 to 3551, where every window is open, and the top level changes the offsets only there, while the counter is not set, or by the move of the counter after a load that moves it.

Resets
------

A core reset clears the counter, ``bx_valid``, the counters and flags, stops the read schedule and the gap windows, and arms the counter. The next bc0 sets the counter again, and it is a move when it differs from the kept copy. The copy and its phase start from zero at configuration. A reset of the crossing reference domain clears the bc0 and resync samplers and nothing else.

Resources and timing
--------------------

``flow/ooc.sh bx_counter 160 build/lnk/ooc/bx_counter_160 rtl/pkg/tf_pkg.sv rtl/core/bx_counter.sv`` gives 542 LUT4, 367 CCU2C and 427 flip-flops, and 202.27 MHz for the core clock against 160 MHz on commit 73ec408. The runs of this unit are recorded in ``runs/ooc/link_rx.md``.
