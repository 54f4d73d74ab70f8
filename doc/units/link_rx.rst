Link receiver
=============

The link receiver takes the 30 LVDS pairs of the five station links and delivers, for every crossing, three stubs per link to the core on the crossing bus, all five links in the same core cycle. ``rx_frontend`` holds a DELAYF and an IDDR71B for every pair, one ``link_rx`` per link and one ``align_buffer`` per link. ``link_rx`` contains six ``link_rx_pair`` datapaths and the training control that drives them. The crossing counter, the read schedule and the gap windows come from ``bx_counter`` in the core.

======================  =================================  =====================================================================
Module                  Clock                              Function
======================  =================================  =====================================================================
``rx_frontend``         rx edge, rx word, core             the 30 pair cells, five links, five buffers
``link_rx``             rx word                            training, tracking, scan record, frame assembly and checks, frame count, spy port
``link_rx_pair``        rx word                            bit slip and word delay, delay steps, looks, word of the longest run
``align_buffer``        rx word, core                      see Alignment buffer
``bx_counter``          core, crossing reference           see Crossing counter
======================  =================================  =====================================================================

Port ``link_rx_p[n]`` is pair ``n mod 6`` of link ``n / 6``. Each pin drives its DELAYF, and the DELAYF drives the IDDR71B, whose ECLK is the rx edge clock and whose SCLK is the rx word clock. Both clocks are made in ``clock_gen``. ALIGNWD is tied low, because the word boundary is found in the fabric for each pair. The RST input of every IDDR71B is ``iddr_rst``, which the reset sequencer drives together with the reset of the rx divider.

Pair datapath
-------------

Q0 of the IDDR71B holds the first of the seven bits of a word, and the fabric carries every word with its first bit in the most significant position. A bit slip of 0 to 6 takes seven bits out of the last two raw words, in three shifts of one, two and four bits, and the slipped word and the one before it form a crossing word. A word delay of 0 to 2 picks which of them the pair takes: with 0 it takes the crossing word on the link strobe, with 1 one cycle before the strobe, and with 2 the word it took on the strobe before. Slip and delay together give the pair's age, 0 to 20 bits, which is how many bits the last bit of the crossing word lies before the newest bit received. The link reads a crossing word from every pair in the cycle after its strobe, every second word clock cycle. The link works the age out into slip and delay and loads it into the pair, which keeps the age for its status.

The frame is assembled without logic, word 0 of pair ``j`` in frame bits ``83 - 7j`` down to ``77 - 7j`` and word 1 in bits ``41 - 7j`` down to ``35 - 7j``, as Link format places them.

Training
--------

Training needs the link's gap window, so it needs a counter set by bc0 and waits for ``bx_valid``. The window is synchronized into the rx word domain, and its rising edge starts a count of the crossings in the gap (the position, 0 to 119) and sets a local view of the crossing (3444) that advances every second word clock cycle. Every delay step is taken only while the window is open, and a look takes its words only from positions 4 to 115, so four crossings are left at each end of the gap for the uncertainty of the window edges. A look that does not fit before position 115 waits for the next gap.

A look takes 8 crossing words from every pair at once, and a pair passes it when the 8 words are equal. Its first word waits for the delay lines and the word pipeline to settle (derivation below). All pairs step together, one MOVE pulse every second word clock cycle, and a pair can also move on its own towards a tap of its own.

#. All pairs load tap 0 and age 0.
#. In the coarse scan all pairs look at taps 7, 15, 23 up to 127, 16 taps 8 apart. Each pair keeps the longest run of coarse taps that show the same stable word, and the first of equal runs. The 8-tap step to the next coarse tap starts as soon as the fifth word of a look is taken, because the last three words are then already inside the pipeline. A pair without any stable coarse tap restarts the scan, since an eye of 8 taps or more always holds a coarse tap.
#. In the fine scan each pair looks at the seven taps on each side of its run, between the run and the coarse taps on either side of it. It starts from the nearer end of the range, so a pair whose run is in the lower half (first plus last coarse index at most 14) reloads tap 0 and goes up, and the others come down from 127. The side it reaches first is looked at from outside towards the run and the other from the run outwards, one tap per look, and each pair counts the taps next to the run that show the run's word.
#. The run and the counts give the eye. Its width is 8 × (last − first) + 1 + below + above taps, and its centre, the middle of the run as in a scan of every tap, is 4 × (first + last) + 7 − below + (below + above) / 2, rounded down. A centre closer than ``probe_taps`` to either end of the delay range is moved by ``ui_taps`` into the next eye, which lies in range because 2 × ``probe_taps`` + ``ui_taps`` is at most 127. An eye narrower than 8 taps, or a centre that cannot be moved into range, restarts the scan. All pairs then move to their centres.
#. All pairs try the ages 0 to 13 together, one look of 2 words per age, until every pair has seen word 0 followed by word 1. Each pair records the first age at which it saw them. The next age is set as soon as the last word of a look is registered. A pair without a match restarts the scan.
#. The link places the pairs against pair 0. Because the pattern repeats every 14 bits, a pair's age is known only modulo 14, and the pair is placed from 6 bits before to 7 bits after pair 0. The range holds for the skew at the pins plus the distance between the pair's sampling point and that of pair 0, which can reach 1.8 unit intervals when the pairs centre in different eyes. The offset is kept as the pair's age less that of pair 0, plus 7 (0 to 13), which makes it a sum modulo 14. The link then chooses the youngest age of pair 0 that keeps every pair at least 2 bits from either end of the age range, and moves the strobe by one word when that age lies an odd number of words from the one found. The pairs may therefore differ by at most 10 bits. A link that does not fit starts training again. The aligned ages are loaded one pair per cycle.

After the ages are set and have settled, the link waits for the first frame that is not training and passes its CRC outside the window. That frame sets the frame count (below). The link is aligned after ``lock_frames`` good frames in a row, counting the first one. A frame that fails its CRC or carries the wrong crossing field before that starts the count again from the next good frame. Frames taken while the ages are still being loaded are not counted, because a training that ends at the end of a gap would otherwise see several bad frames and start again.

Scan record
~~~~~~~~~~~

The decisions of the training handle one pair at a time, so what they read is kept by the link in a scan record of six entries, one per pair, and not in the pairs. An entry holds the current coarse run (its length and first coarse tap), the longest run (its length, first and last coarse tap, and whether a stable tap was seen), the fine counts of both sides, the fine scan order, copies of the pair's point and age, and the pair's offset against pair 0. The record moves by one entry for every pair that a step handles, and every step handles all six, so the entry at the head is that of the pair being handled and no multiplexer selects a pair.

A pair reports three bits after each look: the look was stable, its first word equals the first word of the look before (in the coarse scan, the word of the run so far), and in the fine scan the look showed the word of the longest run. The pair keeps only that word, loaded when the record finds a longer run. The record takes these bits when the look ends and updates one entry per cycle over the next six cycles, well before the next look ends. The update after the last coarse look and after the last fine look is made in the turns of the step that follows (the fine starts and the centres), and that step reads the head with the update applied, so neither step waits and every step starts in the same cycle as it would with the counts kept in the pairs.

Settling
~~~~~~~~

The DELAYF takes a step on the falling MOVE edge at word clock edge ``f``. The IDDR71B presents at each word clock edge the samples of the seven edge clock edges before it, so the word of edge ``f + 1`` mixes both delays and the word of ``f + 2`` is the first clean one. A crossing word taken at edge ``e`` holds the raw words of edges ``e − 2`` and ``e − 1`` at age 0, and goes back to edge ``e − 5`` at a word delay of 2 with a slip. It is therefore clean for ``e ≥ f + 4`` at age 0, which is the case in the scans, and for ``e ≥ f + 7`` at any age. A look waits 6 word clock cycles after the last step in the scans and 9 otherwise. The two extra cycles cover one more cycle of IDDR71B output latency than the simulation model has (assumed, as in Latency below) and the settling of the delay cell after the MOVE edge (assumed). An age change is fabric only and needs 4 cycles, the time the slipped word takes through the aligned words and the held crossing word.

The next step may start while a look still runs, as long as its MOVE edge comes at or after the edge that registers the last word, since that word holds raw words up to the edge before it. Requested when the fifth of 8 words is taken, the first MOVE edge of the next step comes 6 or 7 cycles later, at or after the eighth word.

Training time
~~~~~~~~~~~~~

The figures below count crossings of the gap (positions), one crossing word each, and one delay step per position. They follow from the settling above and the control, and the positions of every look were checked in a simulation of the link bench.

=======================================  ===========================================================================
Step                                     Positions
=======================================  ===========================================================================
coarse look                              17 apart: 8 words, an 8-tap step from the fifth word on, 3 to settle
first coarse look                        first word at position 10, after the step from tap 0 to 7
coarse scan, 16 looks                    6 in the first gap, 7 in the second and 3 in the third, ending at 46
fine scan                                6 for the first starts and the order, then the move to the first side
                                         (m1, the longest of the six pairs) and 3 to settle, 7 looks 10 apart, the
                                         move to the second side (m2), 7 looks: m1 + m2 + 146 in all
centre                                   15 to work out the six centres, then the move to them, at most half the
                                         eye and 7 taps
age search                               5 to settle after that move, then 4 per age (2 words, 4 cycles for the
                                         next age), at most 14 ages
=======================================  ===========================================================================

A pair whose run spans coarse taps ``first`` to ``last`` moves ``m1`` = min(8 × first, 113 − 8 × last) taps to its first side and ``m2`` = 8 × (last − first) + 2 taps to its second. For eyes of 48 to 71 taps (one UI is 71 taps, and the eyes of the link bench are 55 to 60) ``m1`` is at most 36 and ``m2`` at most 66 positions. After the coarse scan, which ends at position 46 of the third gap, the training then needs at most 36 + 66 + 146 + 15 + 35 + 5 + 56 = 359 positions, and at most three looks lose up to 8 positions each where a gap ends. That is 383 positions against the 70 left in the third gap and 112 in each later one, so the training ends in the sixth gap. The link locks in the data that follows it.

The training time is therefore at most 6 gap windows, counted from the first gap after the counter is set or after a drop to training. The link aligns in the data after the sixth, with ``lock_frames`` 8 at most 5 orbits and 131 crossings after the start of the first (17,951 crossings, 449 µs). The link bench measures it for every link (``link_rx.*.training_time``): 5 gap windows for link 0, whose moves are short, and 6 for the other links, which align exactly that long after the start of their first training gap. Before, every tap was looked at and the scan alone took about 23 orbits (2.0 ms).

Tracking
--------

While the link is locking or aligned, its pairs probe the eye once in every gap, at window position 4. All pairs move ``probe_taps`` to one side, look at 8 words, return to the centre and look again. The side changes from gap to gap. The look at the centre must show the training pattern on every pair, or the link drops to training. A pair whose probe failed moves its centre one tap away from that side. When that tap would leave the range between ``probe_taps`` and 127 − ``probe_taps``, the pair is instead marked for a move of ``ui_taps`` in the opposite direction at the start of the next gap. The move changes the pair's age by one bit, down for a move to more delay and up for a move to less, and the look after the move must show the pattern. The strobe and so the write time of the link do not change. The decisions for the centre of an eye in training and for a failed probe take the same arithmetic.

A pair can therefore follow a drift of one tap every two orbits, 12.5 ps per orbit (0.14 ps/µs). A probe with its return, both looks and the corrections takes about 120 word clock cycles (60 crossings) from position 4, and a move of 71 taps with the new ages and its look about 185 (93 crossings), so both end inside the gap. The link bench follows a drift of 300 ps this way (``link_rx.tracking.tracking``).

Frame count and checks
----------------------

The frame count numbers the frames by their crossing. The first good frame after the gap and after the ages have settled gets the crossing whose low four bits equal its crossing field and which lies within 8 below and 7 above the local view. The count then advances by one per frame. The view lags the local counter by ``arrival_offset``, so the link's own delay falls inside that range as long as the offset is set to within a few crossings.

Every frame is checked in the cycle its crossing word is registered, and the entry is written in the next edge.

* A frame whose count lies in 3444 to 3563 is training and is not written, and its checks are masked.
* Every other frame of an aligned link is written into the slot of its count. It is written as an error entry when its CRC fails, when its crossing field differs from the low four bits of its count, or when the gap window is open (counted in ``window_error_count``). Its stubs are written as received, and the buffer never reads out the stubs of an error entry.
* The CRC is computed as eight parity trees, one per CRC bit, with the masks worked out at elaboration from ``crc8_step``.
* ``crc_error_limit`` CRC failures in a row, or ``crossing_error_limit`` wrong crossing fields in a row among frames that pass their CRC, send the link back to training. A limit of 0 disables it. A pair that fails its look at the centre does the same.

A link in training writes nothing, so its reads are late and its busy stays up.

The window edge reaches the link through a synchronizer, and the link writes every second word clock cycle at a phase that is set at every lock. ``arrival_offset`` is in core cycles, so the window can always be set to open and close between two writes. The recorded slack gives the setting as ``arrival_offset = read_offset - slack_recorded - 7``, since the write becomes visible in the core ``read_offset - slack_recorded`` cycles after its crossing starts and the window edge reaches the link about four cycles after it leaves the counter.

Spy and playback ports
----------------------

The spy and playback memories sit in ``link_spy`` (Spy and playback unit document). ``link_rx`` drives a spy write port with every crossing word pair, training and gap included, and takes a playback port that is not connected inside.

=====================  =====  =========================================================================
Port                   Dir    Function
=====================  =====  =========================================================================
``spy_valid``          out    one cycle per crossing word pair
``spy_frame``          out    [83:0] the frame as received
``spy_crossing``       out    [11:0] frame count of the frame
``spy_flags``          out    [5:0] aligned, window, gap by count, training, CRC error, crossing error
``playback_enable``    in     not connected yet: replaces the received frames before the checks
``playback_valid``     in     not connected yet: a playback frame is present
``playback_frame``     in     not connected yet: [83:0] the playback frame
=====================  =====  =========================================================================

Ports of rx_frontend
--------------------

===============================================  =====  ========  ===================================================
Port                                             Dir    Clock     Function
===============================================  =====  ========  ===================================================
``link_rx_p[29:0]``                              in     pins      true pins of the LVDS pairs
``rx_edge_clk``, ``rx_word_clk``                 in               ECLK and SCLK of every IDDR71B
``rx_rst``                                       in     rx word   reset of the links and the buffer write sides
``iddr_rst``                                     in     any       RST of every IDDR71B
``core_clk``, ``core_rst``                       in     core      read side of the buffers
``gap_window[4:0]``, ``bx_valid``                in     core      from ``bx_counter``, synchronized in each link
``read_valid``, ``read_bx``, ``read_phase``      in     core      read schedule from ``bx_counter``
``probe_taps``                                   in     static    [4:0], reset value 8
``ui_taps``                                      in     static    [6:0], reset value 71
``crc_error_limit``, ``crossing_error_limit``    in     static    [3:0] each, reset value 4
``lock_frames``                                  in     static    [3:0], reset value 8
``slack_margin``, ``slack_low``, ``slack_high``  in     static    see Alignment buffer
``stubs[l][s]``, ``stub_strobe``, ``stub_bx``    out    core      crossing bus, all links in one cycle
``link_late``, ``link_error``, ``link_gap``      out    core      per link, with the strobe
``link_gap_write``                               out    core      per link, with the strobe
``link_busy``                                    out    core      not aligned, slack outside its window, or late
``core_aligned`` and the buffer status           out    core      per link, see Alignment buffer
``aligned``, ``link_state``                      out    rx word   per link, states 0 idle, 1 train, 2 ages, 3 lock,
                                                                  4 confirm, 5 aligned
``pair_found``, ``pair_tracking``                out    rx word   per pair
``pair_tap``, ``pair_age``, ``pair_eye_width``   out    rx word   per pair
``crc_error_count``, ``crossing_error_count``    out    rx word   per link, [15:0], saturating
``window_error_count``                           out    rx word   per link, [15:0], saturating
``retrain_count``, ``jump_count``                out    rx word   per link, [7:0], saturating, one-UI moves in
                                                                  ``jump_count``
spy and playback ports                           both   rx word   per link, as above
===============================================  =====  ========  ===================================================

Static inputs are configuration registers held in the control domain. The training settings are used from the next training or probe.

Resets
------

A reset of the rx word domain stops every link, clears the counters and the written toggles, and the links train again in their gap windows. A core reset alone leaves the links aligned. The gap windows close while the counter is not set, so probes pause and training waits, and the buffers record their slack again once the counter runs. The tap scan needs the gap window, so a link can never train against ordinary data while the counter is unset.

Latency
-------

The table follows the latest link from the start of its arrival crossing R, with its first bit at the pins at the very end of crossing R+1 (one crossing of link skew). Figures marked assumed come from no data sheet or measurement here.

================================================  ========  ==============================================================
Event                                             ns        Figure added
================================================  ========  ==============================================================
first bit at the pins                             50.0      one crossing of skew, end of the crossing (assumed worst case)
last bit sampled                                  77.6      13.5 UI of 1.786 ns, input buffer 0.5 ns (assumed), DELAYF at
                                                            most 119 taps of 25 ps (assumed tap size)
strobe reaches the crossing word                  91.9      age at most 8 bits (2 bits of margin, 6 of strobe parity)
word out of the IDDR71B                           104.4     one word clock cycle (assumed, the simulation model takes 1.8 ns)
crossing word registered                          116.9     one word clock cycle
entry and written toggle written                  129.4     one word clock cycle, checks in the same cycle
toggle at the first synchronizer flop             131.4     route 2.0 ns (assumed, bounded at 8.33 ns by the crossing check)
earliest read that sees the toggle                148.1     two core cycles, one for a metastable first capture
read cycle, ``read_offset`` 18                    150.0     phase 0 of R+6, 1.9 ns of margin
read cycle, ``read_offset`` 19 (reset value)      158.3     phase 1 of R+6, 10.2 ns of margin
stub strobe                                       175.0     two core cycles after a read at 158.3 ns
================================================  ========  ==============================================================

The plan books 6 crossings (150 ns) from the first bit at the pins to the buffer read of the latest link. The derivation meets that only with ``read_offset`` 18, and its 1.9 ns do not cover a sample point that drifts by a unit interval (1.8 ns) before the one-UI move. The reset value 19 reads in the seventh crossing. A one-UI move changes the age, not the strobe, so it does not move the write.

Resources and timing
--------------------

==============================================  ==========  =======  =====  ==========  ======  ================
Run                                             LUT4        CCU2C    FF     LUT RAM     EBR     Fmax (target)
==============================================  ==========  =======  =====  ==========  ======  ================
``link_rx``, one link                           1671        208      1556   0           0       139.2 (106) MHz
``align_buffer``, one link                      235         67       367    4 DPR16X4   2       164.3 (160) MHz
one ``link_rx`` with its ``align_buffer``                                                       138.8 (106) and
                                                                                                172.7 (160) MHz
``rx_frontend``, all five links                 9726        1339     9367   20 DPR16X4  10      not placed
==============================================  ==========  =======  =====  ==========  ======  ================

The first two lines come from ``flow/ooc.sh`` on seed 1 (``link_rx`` reaches 148.0 MHz on seed 2), and the third from a placement of both units with the rx word clock at 106 MHz and the core clock at 160 MHz, which was made before the scan record and not repeated. The runs are recorded in ``runs/ooc/link_rx.md``. The last line comes from ``yosys -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top rx_frontend rtl/pkg/tf_pkg.sv rtl/link/link_rx_pair.sv rtl/link/link_rx.sv rtl/link/align_buffer.sv rtl/link/rx_frontend.sv; synth_ecp5 -top rx_frontend -abc9 -nowidelut; stat"``. A CCU2C takes two LUT4 sites, so the five links use about 12,400 LUT4 sites without the spy and playback memories, against the plan's estimate of 7,000 with them. With the hierarchy kept, a pair datapath takes 147 sites and the control, scan record, CRC and frame checks of one link about 1,260. The EBR count is 10 of the 65 estimated, and the spy and playback memories are still to come.

Known limitations
-----------------

* The pair skew at the pins plus the distance between the pair's sampling point and that of pair 0 must stay within 6 bits before and 7 bits after pair 0, and within 10 bits between the earliest and latest pair, or the link does not align. The sampling points can lie up to 1.8 unit intervals apart, so every eye choice serves a skew at the pins from 5 bits before to 6 bits after pair 0, with at most 9 bits between the earliest and latest pair.
* ``ui_taps`` must match the tap size of the device. The RTL does not measure it, and a wrong value leaves the sample point off centre after a one-UI move until the probes walk it back.
* A frame that arrives after its read costs that crossing and the same slot one lap later.
* The 6 crossings booked for the front end hold only with ``read_offset`` 18 and 1.9 ns of margin.
* The coarse scan picks the longest run by its number of coarse taps, and only that run is measured to the tap. Of two eyes whose widths differ by less than about 14 taps, for example two whole eyes one unit interval apart in the 128 taps, either can be chosen where a scan of every tap would take the wider or the first. Both centres lie in an eye of about the same width, and the age search then places the word on either.
* The fine scan takes the taps between two coarse taps of a run as part of it. An unstable tap inside an eye, which a scan of every tap would take as the end of a run, is not seen.
* The check for a pair without any stable coarse tap is made before the look at tap 127 is counted, so a pair whose only stable coarse tap is 127 restarts the scan.
* The centre of pair 0 is worked out before the last look of its second fine side is counted. When the first six taps of that side all show the run's word, the seventh is missed, so the width of pair 0 is one tap short and its centre can be one tap off.
* The training time of 6 gap windows holds for eyes of 48 to 71 taps. A narrower eye can need longer moves to the fine scan sides, and a training that restarts (no eye, a narrow eye, no word boundary) starts again from the coarse scan.
* The gap window bench finds links that take 7 gap windows at some arrival delays and word clock phases (``gap_phase.training_time``, a listed miss), so the bound of 6 is not met in every case.
