Alignment buffer
================

Each link writes its frames into its own ``align_buffer`` in the rx word domain, and the core reads them in the core domain at a fixed cycle of the read schedule. The two clocks are asynchronous. The buffer makes the latency independent of how the link aligned, and it never passes a frame that is stale, late or unchecked. The RTL is ``rtl/link/align_buffer.sv``.

Entries
-------

The buffer has 16 slots, indexed by the low four bits of the crossing number. Sixteen crossings (400 ns) cover the largest write-to-read distance with room to spare, since a frame is written about three crossings after its crossing starts and read about six crossings after it. A deeper buffer would only hold older entries, which the crossing check rejects anyway.

=================  =======  ===========================  =============================================
Field              Bits     Memory                       Written from
=================  =======  ===========================  =============================================
stubs              72       block RAM (2 DP16KD)         frame bits 83:12 as received
crossing number    12       LUT RAM (4 DPR16X4)          the link's frame count
error              1        LUT RAM                      CRC, crossing field or window check failed
written toggle     1        flip-flop per slot           flips on every write
=================  =======  ===========================  =============================================

The crossing number and the error bit sit in LUT RAM, whose read is combinational, so the read cycle itself compares the stored crossing with the crossing being read. A block RAM read takes a cycle and ends 4.1 ns after its clock, which leaves no room for the comparison at 120 MHz.

Arrival flags
-------------

Every write flips the written toggle of its slot, in the same rx word clock edge that writes the memories. The toggles reach the core through two-flop synchronizers, and a change of a synchronized toggle is an arrival. The read side keeps one arrival flag per slot, set by an arrival and cleared by the read of the slot, and a slot counts as written at its read when its flag is set or an arrival comes in the read cycle itself. The flags have no core reset and go on taking arrivals while the core is held or the counter is not set, so the first read after a core reset finds every entry that was written in time. An arrival that no read has taken 64 core cycles after the link's last arrival is dropped, because no slack reaches 48 cycles, so the entries of a stopped link are never taken an orbit later. The toggles and their synchronizers start at zero after configuration, so no arrival is seen before the first write.

When an arrival is seen at the read cycle, the first synchronizer flop took it at least one core cycle earlier, so the memories were written at least one core cycle before they are read.

Read
----

Crossing N is read in the cycle in which the read schedule of ``bx_counter`` shows N in phase 0. The read cycle samples the flag, reads both memories and compares the stored crossing with N. The next cycle makes the decision, and the cycle after it drives the result with ``strobe``, so ``strobe`` comes two core cycles after the read cycle, with the data and ``bx`` held for the rest of the crossing.

=====================================================  =======  =======  ======  =============================
Slot at the read of crossing N                         stubs    late     error   counted in
=====================================================  =======  =======  ======  =============================
written or taken again, crossing N, not refused        entry    0        0
as above, error bit                                    zero     0        1       ``error_entry_count``
anything else, N outside the gap                       zero     1        0       ``late_count`` when aligned
N inside the gap (3444 to 3563)                        zero     0        0       ``gap_write_count`` if written
=====================================================  =======  =======  ======  =============================

A slot whose own write was not seen by its read (not written, or written with another crossing) is refused at its next read, one lap of 16 crossings later, whatever it then holds. This keeps a write that arrives after its read time from being taken for a newer crossing. A late write sets the flag, and the next lap's write, if it comes on time, arrives while the flag is still set. Without the refusal the older write could make the slot look written while the newer write to the same address is still in progress, and the read could mix the two frames. The refusal costs the crossing one lap later, and the lap after that is taken. A frame that never arrives costs its own crossing and the same slot one lap later.

A read takes the entry again when the buffer's previous read took that same entry and no arrival for the slot has come since. This is the read repeated when bc0 sets the counter one crossing back, and both reads give the crossing's stubs. The next write of the slot is a lap away, so the entry cannot change between the two reads.

The first crossings after a link aligns are late, because the link writes only from the frame after the one that completes its lock. The first ``lock_frames`` crossings after the gap are therefore read late, and their slots are refused one lap later.

Slack
-----

When a toggle arrives in the core, the buffer measures how many core cycles remain until the read of that slot. The slot gives the crossing modulo 16. A slot that would point into the gap belongs to the crossing after the orbit wrap, because 3564 is 12 modulo 16 and the low bits of the crossing number jump there, so its distance in crossings is the slot less the low bits of the crossing read, plus 12, modulo 16. The measurement runs over six pipeline stages and is reported modulo 48 cycles, three per crossing of that distance less the read phase. Only one slot arrives per crossing, so the slot is encoded as the OR of the arrived slots that have each bit set. A toggle seen in the read cycle itself has a slack of 0 and is still taken. Negative slack shows as 46 or 47.

The first measurement after the link is aligned in the core view is recorded, and so is the first one after a cycle with ``read_valid`` low. ``bx_counter`` gives such a cycle at every bc0 load that moves the counter, which moves the slack of every link, and the measurements still in the pipeline then are dropped, since they were taken against the old schedule. Every later one must lie within ``slack_margin`` of the recorded value and inside ``slack_low`` to ``slack_high``. The first one is held against the window only. A measurement outside drops ``slack_in_window`` and adds one to ``slack_error_count``, and the next good one raises it again. The slack of a link moves by up to one cycle between measurements because of the synchronizer, and by up to one raw word (10.7 ns) from lock to lock. A read schedule one crossing off moves it by 3 cycles, which the reset ``slack_margin`` of 2 catches while the recorded slack stands. After a core reset, a recovery, a new alignment of the link or a bc0 load that moves the counter the slack is recorded again, and such a schedule is then caught only by a window set from the commissioning value to at most one cycle each side. At a load that moves the counter the recorded slack is also moved at once, in the cycle with ``read_valid`` low, by −3 cycles per crossing of ``moved_by``, modulo 48, so that the window offset placed from it is right for the new counter before the first arrival after the load. That arrival records the same value again while the link keeps its timing.

A copy of the recorded slack, ``offset_slack`` with ``offset_valid``, places the gap window at the top level. It is recorded and moved exactly as the recorded slack, but a core reset keeps it. Only a link that is not aligned in the core view clears ``offset_valid``. After a core hold the first bc0, when it moves the counter, therefore moves the copy, and the window placed from it, before the first arrival after the hold.

Ports
-----

=======================  =====  ========  ===============================================================
Port                     Dir    Clock     Function
=======================  =====  ========  ===============================================================
``wr_clk``, ``wr_rst``   in     rx word   write clock and reset
``wr_en``                in     rx word   write one entry
``wr_crossing``          in     rx word   [11:0] crossing number, the slot is bits 3:0
``wr_error``             in     rx word   error bit of the entry
``wr_stubs``             in     rx word   [71:0] stubs, never read out for an error entry
``clk``, ``rst``         in     core      read clock and reset
``link_aligned``         in     any       aligned flag of the link, synchronized here
``read_valid``           in     core      read schedule running
``read_bx``              in     core      [11:0] crossing of the read schedule
``read_phase``           in     core      [1:0] phase of the read schedule
``counter_moved``        in     core      a bc0 load has moved a set counter
``moved_by``             in     core      [3:0] crossings of that move, modulo 16
``slack_margin``         in     static    [2:0] core cycles, reset value 2
``slack_low``            in     static    [5:0] core cycles, reset value 1
``slack_high``           in     static    [5:0] core cycles, reset value 12
``strobe``               out    core      one cycle per crossing read
``bx``                   out    core      [11:0] crossing of the stubs
``stubs``                out    core      3 ``stub_t``, slot 0 in element 0
``late``                 out    core      no usable entry outside the gap
``error``                out    core      error entry, no stubs
``gap``                  out    core      crossing in the gap, no stubs
``gap_write``            out    core      a written slot was found in the gap
``aligned``              out    core      ``link_aligned`` after its synchronizer
``slack``                out    core      [5:0] last measurement
``slack_recorded``       out    core      [5:0] recorded at alignment and after the read schedule moves
``slack_valid``          out    core      a slack is recorded
``slack_in_window``      out    core      the last measurement passed
``offset_slack``         out    core      [5:0] recorded slack kept through a core reset, for the window offset
``offset_valid``         out    core      ``offset_slack`` is recorded and the link is aligned
``late_count``           out    core      [15:0] late reads while aligned, saturating
``error_entry_count``    out    core      [15:0] error entries read, saturating
``gap_write_count``      out    core      [15:0] written slots read in the gap, saturating
``slack_error_count``    out    core      [15:0] measurements outside the window, saturating
=======================  =====  ========  ===============================================================

Clock crossings
---------------

======================================  =================================  ========================================
Signal                                  Method                             Bound
======================================  =================================  ========================================
written toggles, rx word to core        two-flop synchronizer per slot     8.33 ns from the toggle flop to the first
                                                                           synchronizer flop
stubs, crossing and error, rx to core   memory written in rx, read in      covered by the toggle, which flips in the
                                        core after its toggle is seen      edge that writes the memory
``link_aligned``, rx word to core       two-flop synchronizer              a level, no bound beyond one core cycle
======================================  =================================  ========================================

Resets
------

A reset of the rx word domain clears the written toggles. The core sees toggles flip and takes them as arrivals of old entries, which the crossing check rejects and the 64-cycle drop removes. A core reset clears the refusals, the outputs, the counters and the recorded slack, but not the arrival flags or ``offset_slack``, and the next measurement after the reset is recorded again. A read made in the reset or in the two cycles before it gives no strobe, since its strobe would fall in a cycle with ``rst`` high or in the first cycle after it, and a read in the first cycle after the reset gives its strobe two cycles later. The memories have no reset and start at zero after configuration.

Resources and timing
--------------------

``flow/ooc.sh align_buffer 160 build/lnk/ooc/align_buffer_160 rtl/pkg/tf_pkg.sv rtl/link/align_buffer.sv`` times both clocks at 160 MHz and gives 187.51 MHz for the core clock and 286.20 MHz for the write clock on commit 73ec408, with 305 LUT4, 77 CCU2C, 4 DPR16X4, 2 DP16KD and 376 flip-flops. The runs are recorded in ``runs/ooc/link_rx.md``.
