Test plan
=========

The testbenches check the RTL against the model and against the rules of the specification, never against the RTL itself. The model (``build/model/tfmodel``) writes the expected output of every stage for generated events and for the directed link files of ``tests/cases/``. The unit testbenches drive one unit on the crossing bus and compare each of its output crossings with the model's stage file. The top-level testbench drives the pins of ``sector_processor`` through the board and primitive models of ``sim/`` and compares every output frame with ``frames.txt``.

``tests/run_tests.py`` builds and runs everything into ``build/tb/`` from the committed files and the model, so nothing in ``build/`` has to exist beforehand. It prints one line per test and closes with ``N passed, N failed`` (and ``, N skipped`` when a scenario does not run at that length).

========================  ===========================================================================
Command                   Use
========================  ===========================================================================
``--short``               CI length, the default
``--full``                release length, with the release-only top-level scenarios
``--jobs N``              parallel builds and runs, 3 unless given (each job is one process)
``--seed N``              seed of the unit schedules and of the Verilator random initial values
``--only REGEX``          report only the matching tests (everything is still built and run)
========================  ===========================================================================

A test listed in ``tests/expected_misses.txt`` with its reason is run and reported as ``MISS``. The run fails when any other test fails, when a listed test passes, and when a listed name is not a test. A missing tool, file, model output or result line fails the test that needs it.

Unit testbenches
----------------

Each unit is wrapped in ``tb/unit/<unit>_tb.sv``, which flattens its ports into plain vectors, and driven by a C++ harness (``tb/unit/bench.h``) compiled with Verilator. The wrapper holds every instance that the sector uses: five converters (``LINK`` 0 to 4), four zone matchers (``ZONE`` 0 to 3, built once with ``NUM_PATTERNS`` 10 and once with 11), one ghost cancellation and three track builders. Each instance is one named test.

The harness drives the crossing bus of the core schedule. In the strobe cycle and the two cycles after it the data and ``in_bx`` hold the crossing, and in every other cycle they carry random values, so a unit that reads its inputs outside the three cycles fails. Registers start from random values (``--x-initial unique`` with ``+verilator+rand+reset+2``). Every output strobe is checked against these rules.

* The strobe comes exactly ``LATENCY`` cycles after its input strobe, for every crossing, and ``LATENCY`` equals the unit's exported localparam.
* ``out_bx`` equals the ``in_bx`` of the crossing, and data and ``out_bx`` stay unchanged for the two cycles after the strobe.
* No strobe comes while ``rst`` is high, in the first cycle after it falls, within three cycles of the previous one, or without a crossing in flight.
* Every crossing strobed in comes out, except those in flight when ``rst`` rises, which must never come out.
* The data equals the model's words. The track builder must give the model's Pt address, and a track word with the model's valid, phi and theta and with charge, quality and pt zero, as its unit document states.

Each generated stimulus set runs in three schedules. In the steady schedule strobes are three cycles apart throughout. In the gap schedule one crossing in five is followed by 1 to 6 skipped crossings. In the reset schedule ``rst`` rises every 10 to 160 crossings, in any cycle of a crossing, for 1 to 6 cycles, and the next strobe comes in the first cycle after it falls.

========================  =========================================================  ===========================================
Input                     Source                                                     Expected
========================  =========================================================  ===========================================
``stub_converter``        stub slots of ``links.txt``, empty for a frame that fails  ``stubs.txt``
                           its CRC or crossing check, training, or the orbit gap
``zone_matcher``          ``stubs.txt``                                              ``zones.txt``, the three words of its zone
``ghost_cancel``          ``zones.txt``                                              ``ghost.txt``
``track_builder``         ``ghost.txt``, word ``t`` for builder ``t``                ``address.txt`` and ``tracks.txt``
========================  =========================================================  ===========================================

=========================  ============================================================  ===============  ==================
Data set                   ``tfmodel`` command                                           Short            Full
=========================  ============================================================  ===============  ==================
mixed (three schedules)    ``gen --load mixed --seed 1 --first-orbit-pos 3300``          3,000 crossings  200,000 crossings
average (steady)           ``gen --load average --seed 2 --first-orbit-pos 0``           2,000            100,000
burst (steady)             ``gen --load burst --seed 3 --first-orbit-pos 1700``          1,000            50,000
directed cases (steady)    ``run --links tests/cases/unit/<case>.txt``                   all              all
=========================  ============================================================  ===============  ==================

The mixed set starts at orbit position 3300, so it crosses the orbit gap, the orbit boundary and about one orbit more. Every set is also generated with ``--num-patterns 11`` for the second zone matcher build.

Directed cases
~~~~~~~~~~~~~~

``tb/unit/make_cases.py`` writes the link files of ``tests/cases/unit/``. It finds the chamber, strip and wire group of each stub from the table formulas of the algorithm chapter, so a case can place a stub on a chosen phi and theta, and it computes the CRC of every frame. Each file carries ``# expect`` lines, which ``tb/unit/check_expect.py`` checks against the model's stage files (test ``cases.<case>``). The expectations follow from the algorithm chapter alone, so they check the model too, and they show that the case still reaches the corner it was written for. ``cases.regenerate`` fails when the committed files differ from the script's output.

================  ==============================================================================================
Case              Content
================  ==============================================================================================
``plateaus``      plateaus of equal rank (keys 40 to 42, 60 and 61, 57 and 58), equal peaks ordered by key, four
                  equal peaks of which the three lowest keys are kept
``stub_ties``     two stubs at equal distance from the road centre in both slot orders, a tie across links 0 and
                  1 of station 1, a nearer tied pair beside a farther stub with the lowest sid, three stubs on one
                  phi
``shared_stubs``  one road seen by two zones, a chain of three equal-rank candidates in zones 0 to 2 where the
                  cancelled middle one still cancels the third, a better zone 1 road cancelling a zone 0 road, five
                  overlapping roads of which the best three by index survive
``edges``         keys at bins 0 and 127 with all stations, windows clipped beyond bin 127 and below bin 0,
                  extreme angle differences for the compression tables
``burst``         24 crossings of fifteen stubs, every other one with a road in it
``bad_frames``    CRC-bad, wrong-crossing (by 1 and by 8), all-zero and training frames on the links of one road,
                  an invalid slot with its other bits set, frames sent into the orbit gap
================  ==============================================================================================

Top-level testbench
-------------------

``tb/top/tb_top.sv`` instantiates ``sector_processor`` with its reset values and the board around it: ``bx_clock_source`` for the crossing clock, bc0 and resync, five ``link_source`` models with per-link delay, per-pair skew, jitter and drift, a ``link_sink`` on the output pairs, two ``sram_model`` memories loaded with the table of ``tfmodel pttable``, a 125 MHz oscillator, and an ``rgmii_phy`` whose own clock runs 120 ppm slow and drifts by 40 ppm per ms between 90 and 150 ppm slow, so that it slides against the oscillator. The PHY model carries the frames of the register host below, and the board-address straps are 10 (``+board=N`` changes them). The time base starts crossing 0 at 10 ns, orbit position 0, with bc0 in every crossing of position 0, so ``bc0_preset`` 0 makes the local crossing number equal to the model's crossing index. The sources send line N of the model's ``links.txt`` in crossing N.

Apart from the register host, which checks every reply as it comes, the testbench only drives and records. It writes every received output crossing with the time of its first bit, every frame sent with the time of its earliest first bit, every change of ``status``, every change of the five gap windows and every scenario event. ``tb/top/check_top.py`` then judges the records.

* Each output data frame with a good CRC is assigned to the latest input crossing N, at most 63 crossings back, whose orbit position modulo 256 equals its header. Its latency is the crossing of its first bit at the output pins less the crossing in which the earliest of the five input frames of N reached the input pins. All frames of the compared windows must show one latency, at most ``latency_max`` (20, the limit of the specification).
* The first output bit must sit on one bit position of its crossing in every compared frame, so a launch that moves by one edge clock edge or by one crossing fails. The position, in bit periods from the crossing start, must lie in the ``launch_bits`` range. Interface (Link behaviour at the pins) puts the first bit 7 bit periods (12.5 ns) after the marker edge that starts the crossing, and in the testbench the marker rises on the crossing start, because the PLL models align their 0° outputs with the reference edge, so every scenario gives ``launch_bits 7 7``.
* For every input crossing N of a compare window, exactly one record must lie in output crossing N + latency, it must equal line N of the model's ``frames.txt`` (a training mark where the model has ``T``), and the sink must find its CRC good. A missing, extra or different frame fails.
* A crossing that lies both in a plain and in a shifted window, such as the one that the output sends twice when bc0 sets the counter one crossing behind, must be found once at each of the two latencies, and is left out of the latency measurement. In a ``training`` window exactly one record must lie in the output crossing of each input crossing, and it must be the training pattern.
* A ``compare_after_busy`` window starts at the first input crossing whose buffer read, the given number of core cycles after the start of the crossing, comes after the last fall of busy at the status pins in the window's first part. Busy must fall there and stay low to the end of the window, and every crossing from that one on is compared as in a plain window. The pins show the fall a few control cycles after the core, so no crossing read before busy fell is compared.
* In a ``resume`` window the output must first carry no data frame in some crossing (training, nothing or a bad CRC), which is the restart of the output, and then a data frame with a good CRC by the stated crossing. From that frame on, every input crossing of the window must equal the model at the latency of the line, one record with a good CRC in its output crossing.
* ``pairs_low`` samples the eight output pairs twice per bit period while the tx word or marker domain is in reset or ``launch_ok`` is clear, which is while a launch attempt runs (Interface, Link behaviour at the pins). A sample in the first crossing of such a window is not judged, because the serializer reset follows the fall of ``launch_ok`` by one control cycle. Any high sample fails, and so do a first window that does not start at power-up and fewer sampled windows than the line names.
* Status expectations name a signal (busy, ready, error, link_ok), a window and a level or an edge. An unknown status value fails.
* In every scenario the gap window of each link must open once per orbit gap while the counter stays set. The windows are taken from ``gap_window`` of ``bx_counter`` on every falling core clock edge, and only while ``bx_valid`` is set and the core is out of reset, from the first core reset on, because the counter starts from random values before its clock runs. A window that opens again within 3,000 crossings of its close fails, and so does one that closes within 100 crossings of its opening, except a window that is open from the setting of the counter. A link whose window does not open for 3,694 crossings (an orbit and 130 crossings) while the counter stays set also fails, and so does a missing or unreadable record. A stop of the core clock longer than 100 ns ends the judged stretch at the last edge before it, because the counter cannot move without its clock and a reset asserted in the stop shows only when the clock returns.

* The host's verdict (below) must be a pass, and the PHY model must have seen no RGMII setup or hold violation and no frame with a bad FCS, preamble or error.

``top.same.<group>`` then requires the same latency and first-bit position in every run of a group, which compares the earliest and the latest arrival phase (``arrival``) and every tx clock restart (``launch``).

Scenarios are the files of ``tests/cases/top/``. ``tb/top/top_tests.py`` generates each scenario's stimulus with ``tfmodel gen``, applies its corrupted frames to ``links.txt`` and runs ``tfmodel run`` on the result, and, for a scenario with an absent link, runs the model once more with that link's fields replaced by ``T``. In an ``alternative`` window the output must equal that second model, and in an ``either`` window it may equal either, which covers the crossings at the edge of an event.

=========================  ====  ===================================================================================
Scenario                   CI    Content
=========================  ====  ===================================================================================
``main``                   yes   mixed load with bursts, links early in their crossing and one crossing apart, jitter
                                 and drift. Single dropped frames (CRC and crossing number, two in a row), training
                                 instead of the first two or three frames after two gaps, bc0 one crossing late in one
                                 orbit and early in a later one, a tx divider restart, then link 2 silent for 40
                                 crossings
``late``                   yes   every link late in its crossing and one crossing apart. Link 4 is then moved one
                                 crossing later in each of four orbit gaps (73.5 to 148.5 ns), so its frames come
                                 after their read time. Each output frame must equal the model with or without link 4,
                                 never a mix with an older crossing, and after the last step the model without it
``tx_restart``             no    the tx divider restarted at each of the seven edge clock phases after the marker and
                                 at two release instants off the edge grid. Every restart raises busy, which must fall
                                 again before the next compare window
``retrain``                yes   average load, link 1 silent for 60 crossings in running. Busy must rise and link_ok
                                 fall within 200 crossings, the output must equal the model without link 1 until the
                                 link has trained again in its gap windows, and the model with it from one orbit
                                 after the bound of 6 gap windows on, at the latency of ``main`` and ``late``
``clock_loss``             no    the crossing clock interrupted by 1, 2, 3, 10 and 1000 missing edges and by a stop
                                 of 1 ms, 40 orbits apart (52 after the stop). One missing edge must change nothing.
                                 Every other case must raise busy and clear ready and link_ok within 100 crossings,
                                 run the full recovery and come back running, with frames equal to the model at the
                                 same latency and launch position. The sources send training only in the gap
                                 throughout, as the upstream boards of S1 (Design review) do
``registers``              yes   the identity and address registers read through the PHY. The rgmii rx domain held
                                 until its hold ends by itself, then the sram, tx and core domains each held in reset
                                 through ``domain_hold`` in mid-traffic, a refused access while held, and the release
                                 followed at once by a burst of reads. Each domain's clock then held low in an access
                                 (R6, an SRAM word write for sram), which must end with a bus error from it, leave the
                                 domain refused until the domain's reset, never execute, and leave the next access its
                                 own data. Last, the crossing reference domain held over one bc0, which must count in
                                 ``bc0_missing_count`` while busy stays low and the frames equal the model. The output
                                 pairs must stay low from power-up until ``launch_ok``, while the tx domain is held,
                                 and through the reset and launch attempts after the tx clock stop (``pairs_low``)
``recovery``               yes   while the links train, the memory test of both SRAMs over the first 1,024 addresses,
                                 clean, then with data bit 3 of SRAM A stuck at 1 and address bit 8 of SRAM B stuck at
                                 0 (R7), each of which must fail with its first address and bits, a test aborted by a
                                 mode write, the table loaded again through the broadcast window and read back from
                                 both SRAMs, a broadcast read refused, SRAM read trims and ``table_valid`` written. In
                                 running, one missing crossing clock edge, which must change nothing (S3), then two
                                 missing edges and the full recovery. The trims, ``table_valid`` and the table must be
                                 unchanged, ``recovery_cause`` must name the lock loss and clear on a write of 1, and
                                 the frames must equal the model at the same latency
``links``                  yes   the rx domain held and released with a burst, the rx word clock held low in a
                                 write of a playback entry (R6), every link trained again, four link spy entries read
                                 against the frames at the pins, then 16 frames of each link played from playback in
                                 every orbit. The output pins, and eight output spy entries read through the
                                 registers, must equal the model run on the played frames
``tx_buffer``              yes   the tx word and marker domains held through ``domain_hold`` while the core writes on,
                                 for 100 and for 132 crossings at latency 20, then with ``latency`` written as 32, 33
                                 and 34 during a hold. After each hold every crossing must equal the model at the
                                 configured latency from the first frame on, through two orbit gaps for each longer
                                 latency, and ``output_status`` must show neither ``late`` nor an entry of another
                                 crossing
``pt_missing``             yes   burst load, so that nearly every crossing has a track. ``mode`` 1 sets bit 8 of
                                 ``error_cause``, the core is held, and the bit, cleared by a write of 1, must still
                                 be clear 40 crossings later. After the release and ``mode`` 0 the frames must equal
                                 the model and the bit must clear
``rx_reset``               yes   ``crc_error_limit`` 0 and a bad CRC on every frame of every link from orbit position
                                 1000 on, which every link must write as error entries while it stays aligned. The
                                 rx domain is held 60 crossings later and released, and the error counters of every
                                 link read at once must be 0
``window``                 yes   links 8 to 32 ns into their crossing with ``arrival_offset`` 127. The core held with
                                 bc0 moved to orbit position 3400 and ``bc0_preset`` 3400, then ``bc0_preset`` 3399 and
                                 ``arm`` with ``slack_margin`` 3, the core held again with ``bc0_preset`` 3400, and
                                 ``bc0_preset`` 3399 and ``arm`` with ``slack_margin`` 2. Across each following gap
                                 ``window_error_count`` must not count and no fault be set, busy must stay low from
                                 20 to 30 crossings after the counter is set, and the frames must equal the model,
                                 one crossing later while the counter is behind. The first two buffer laps after a
                                 core release and the crossings read twice after an ``arm`` are not compared
                                 here, and ``core_hold`` and ``bc0_behind`` compare them
``bc0_behind``             yes   link 0 0.07 to 0.15 ns into its crossing and the others 5 to 18 ns, ``arrival_offset``
                                 127. A full recovery restarts the rx word clock on a phase at which link 0 records a
                                 slack of 11 cycles, which ``slack`` must show, and its armed bc0 sets the counter at
                                 orbit position 3400. ``bc0_preset`` 3399 and ``arm`` with ``slack_margin`` 3 then set
                                 it one crossing behind, and ``slack`` of link 0 must show 14 recorded and out of its
                                 window, with busy high and only link 0 named in ``status``. ``window_error_count`` must
                                 not count over the next two gaps on any link, ``late_count`` must not count and no
                                 late bit of ``error_cause`` be set. Every frame from the arm on is compared: at the
                                 plain latency up to the crossing that the output sends twice, that crossing at both
                                 latencies, and every later one one crossing later with no training, the frames after
                                 both gaps included. ``output_status`` must show no late entry, no entry of another
                                 crossing and no publish error after the second gap
``bc0_behind_gap``         yes   burst load, links 4 to 32 ns into their crossing with ``arrival_offset`` 127, whose
                                 slacks of 7 to 10 cycles at the bring-up ``slack`` must show. bc0 moved to orbit
                                 position 3500 with ``bc0_preset`` 3500, then ``bc0_preset`` 3499 and ``arm`` with
                                 ``slack_margin`` 3, so that the next bc0 loads the counter from 3501 back to 3500
                                 inside the gap. Every link must record its slack again 3 cycles larger,
                                 ``window_error_count`` and ``late_count`` must not count over the gap of the
                                 setting and the next one, no late or error bit of ``error_cause`` be set and
                                 ``output_status`` show no error. Every frame is compared, at the plain latency up
                                 to the crossing that the output sends twice and one crossing later from it, the
                                 first frames after the gap included
``bc0_behind_gap_end``     yes   the same with bc0 at 3563 and ``bc0_preset`` 3562, so that the load in the first
                                 crossing after the gap takes the counter from 0 back to 3563 and the counter passes
                                 the end of the gap a second time
``bc0_behind_after_gap``   yes   the same with bc0 at its reset position 0 and ``bc0_preset`` 3563, so that the load
                                 in the second crossing after the gap takes the counter from 1 back to 0 while the
                                 windows close
``bc0_behind_before_gap``  yes   the same with bc0 at 3430 and ``bc0_preset`` 3429, so that the load 13 crossings
                                 before the gap, where no new window offset is taken, takes the counter from 3431
                                 back to 3430
``core_hold_gap``          yes   burst load and the links of ``bc0_behind_gap``, with ``slack_low`` 1 and
                                 ``slack_high`` 24 on every link. bc0 moved to orbit position 3500 with ``bc0_preset``
                                 3500, then ``bc0_preset`` 3499 and the core held through ``domain_hold`` from orbit
                                 position 3300 to 3380, so that the bc0 at 3500 sets the counter one crossing behind
                                 its setting before the hold. Every link must record its slack again 3 cycles larger
                                 and busy must fall, ``window_error_count`` must not count over the gap of the setting
                                 and the next one, no late or error bit of ``error_cause`` be set, ``late_count`` read
                                 0 and ``output_status`` show no entry of another crossing and no publish error. The
                                 frames are compared at the plain latency up to 100 crossings before the hold, and
                                 one crossing later from the gap of the setting on, the first frames after the gap
                                 included
``core_hold_gap_end``      yes   the same with bc0 at 3563, ``bc0_preset`` 3562 and the core held from 3363 to 3443,
                                 so that the setting falls in the last crossing of the gap
``core_hold``              yes   burst load, bc0 at orbit position 3400 with ``bc0_preset`` 3400, and the core held
                                 through ``domain_hold`` five times, with waits of 40, 80, 120, 160 and 240 crossings
                                 between the two writes. After each release busy must fall before the gap and stay low,
                                 and every frame from the first crossing read after busy has fallen must equal the
                                 model up to the next hold (``compare_after_busy``), the first two buffer laps
                                 included. ``late_count`` of every link is read as busy falls, a different link first
                                 each time, and must not have risen by the next hold
``power_up``               yes   the five links silent from the start, eight seeds of random start values (below).
                                 Error must stay low and ``error_cause`` bit 8 clear after ready rises. No frames
``rx_power_up``            yes   the same with four seeds. Every link's error counters and retrain count must read 0
                                 after the first release of the rx domain, and its state idle, or training once the
                                 crossing counter is set. No frames
=========================  ====  ===================================================================================

The expectations rest on these sections.

=============================================  ======================================================================
Expectation                                    Source
=============================================  ======================================================================
busy low, ready and link_ok high once up       Specification, Status outputs (state table, running with all links
                                               aligned)
a CRC error, a wrong crossing field or a few   Specification, Alignment buffers (error entry without stubs), Link
training frames give no stubs, and busy stays  alignment (a link retrains only after ``crc_error_limit`` or
low                                            ``crossing_error_limit`` errors in a row) and Status outputs (a single
                                               late entry does not raise busy)
bc0 one crossing off once: busy until the      Interface, bc0 shifted by one crossing, and Specification, Crossing
next bc0 agrees, frames and latency unchanged  counter and bc0
tx divider restart: busy up until the launch   Specification, Output launch phase, and Interface, Link behaviour at
phase is aligned again, frames at the same     the pins
latency and bit position, ready high
a stopped link: link_ok falls, busy high,      Specification, Link alignment and Clock loss and recovery (the loss of
output equal to the model without the link     one link starts no recovery)
until it has trained again, ready high
a link moved past its read time: busy rises,   Specification, Write-to-read slack (a shift of 3 cycles leaves the
its stubs missing, never an older crossing     margin) and Alignment buffers (late entry, slot refused for one lap)
training in the frame slots of input           Interface, Link behaviour at the pins, and Link format, Output frame
crossings 3444 to 3563
latency at most 20 crossings and the same in   Specification, Fixed latency, and the limit of the requirements
every run
output pairs low in tx reset and in every      Interface, Link behaviour at the pins
launch attempt
every crossing sent after a tx hold, and at    Output link unit document, TX buffer (an entry written on time is
``latency`` 32 to 34                           taken) and Latency (up to 15 crossings above the least time, 34 with
                                               the figures of Specification, Latency derivation)
crossing clock interrupted: busy rises, ready  Specification, Clock loss and recovery (causes and steps) and Status
and link_ok fall, error stays high, running    outputs (state Recovery, error for 134.2 ms after a recovery starts),
again with the counter set by the armed bc0    Interface, Status outputs (busy within 2.2 µs of the last edge and
                                               about 40 ns of a lock drop)
``error_cause`` bit 8 set only by a track      Interface, Reset values and side effects (``error_cause``, each bit set
whose Pt word is missing                       by its fault and cleared by a write of 1) and Specification, Status
                                               outputs (the faults that raise error)
error low through the first bring-up           Specification, Status outputs (state table, bring-up at first power-up)
link status registers 0 after the rx reset,    Interface, Reset values and side effects (link status registers) and
and no frame of a training link counted        Spy and playback (the frames counted are those of an aligned link)
no data frame inside a gap window when the     Interface, Links and alignment buffers (``arrival_offset`` 127) and bc0
counter is set again, frames one crossing      shifted by one crossing, and Specification, Clock domains and resets
later with the counter one crossing behind     (core held alone, the links keep their alignment)
the slack of an early link recorded again 3    Interface, bc0 shifted by one crossing (counter behind), and
cycles larger when the counter is set one      Specification, Write-to-read slack (busy outside ``slack_low`` to
crossing behind, busy with that link's cause   ``slack_high``) and Register map (``status``)
the output sends training in the four          Specification, Crossing counter and bc0 (a break in the published
crossings after it repeats a crossing number   numbers clears ``crossing_aligned``) and Interface, Link behaviour
                                               at the pins (training while the crossing number is not valid)
every crossing read after busy has fallen      Specification, Clock domains and resets (core held alone) and
after a core hold carries its stubs, and       Alignment buffers (an entry is late only when it was not written in
``late_count`` does not rise                   time)
a core hold whose bc0 sets the counter one     Specification, Clock domains and resets (core held alone, the slack
crossing behind: slack 3 cycles larger, busy   recorded again) and Alignment buffers (a data frame inside the
falls, no window error, every crossing one     window is an error entry), and Interface, bc0 shifted by one
crossing later                                 crossing (counter behind, no frame is lost)
a gap window opens once per orbit gap and      Specification, Alignment buffers (the window is open while the
stays open over it                             counter, taken ``arrival_offset`` core cycles back, lies in 3444 to
                                               3563), and Interface, bc0 shifted by one crossing (no frame is lost)
bc0 setting the counter one crossing behind    Interface, bc0 shifted by one crossing (an ``arm`` in running, reads
anywhere in the orbit: slack 3 cycles larger,  one crossing after their frames, slack recorded again 3 cycles
no window error, every crossing sent one       larger, no frame lost), and Specification, Crossing counter and bc0
crossing later                                 (``bc0_preset`` names the orbit position of the bc0 crossing)
=============================================  ======================================================================

One missing edge leaves the PLL models locked, because they drop lock only when no reference edge has come for more than two periods (Simulation models, EHXPLLL), and the crossing clock monitor needs 256 silent control cycles. Nothing in the specification then starts a recovery, so the case must leave the output, the latency and the status unchanged. Whether a device PLL rides through one missing edge is not known here.

Scenario file
~~~~~~~~~~~~~

Every line is a key and its values, and ``#`` starts a comment. A crossing is a number of the time base, ``end`` (the length less 100) with an optional ``-N``, or ``up`` (the first crossing after the bring-up, below) with an optional ``+N`` or ``+O:P``, which is O orbits and P crossings later, so that P is the orbit position. A scenario that names a crossing after ``end`` fails before it runs, because its event would never happen and its check would see nothing.

====================================================  ===============================================================
Line                                                  Meaning
====================================================  ===============================================================
``runs short full``                                   lengths at which the scenario runs
``stimulus LOAD SEED``                                ``tfmodel gen --load LOAD --seed SEED --first-orbit-pos 0``
``length SHORT FULL``                                 crossings simulated at each length
``link L delay|skew|jitter|drift V...``               link settings at crossing 0 (delay in ps, skew pair and ps,
                                                       jitter peak in ps, drift in ps/µs and its bound in ps)
``corrupt L N crc|bx|training``                       frame N of link L with a bad CRC, a crossing field off by one
                                                       with a good CRC, or training, for the model and the sources
``absent L FIRST LAST``                               the second model has link L as training in the window
``event N ACTION V...``                               ``bc0_shift``, ``resync``, ``clock_stop``, ``drop_edges``,
                                                       ``restart_tx PHASE HOLD_PS``, or a link setting with the link
                                                       first (``silent L 1``)
``compare``, ``either``, ``alternative``              windows of input crossings, see above
``expect SIGNAL low|high|rises|falls FIRST LAST``     status expectation
``latency_max N``                                     latency bound in crossings
``resume FIRST UP_BY LAST LATENCY``                   the output stops after FIRST and carries a data frame again by
                                                       UP_BY, and from it to LAST equals the model at LATENCY
``pairs_low N``                                       output pairs low while the tx domain is in reset or a launch
                                                       attempt runs, in at least N sampled windows
``launch_bits LOW HIGH``                              bit periods from the crossing start to the first output bit
``group NAME``                                        runs that must agree on latency and launch position
``register N OP ...``                                 a register access of the host from crossing N on (Register host)
``playback LOAD WHEN SOURCE START COUNT``             playback of model frames on the five links, see below
``output_spy WHEN START ENTRIES``,                    a spy capture read back against the model
``link_spy WHEN LINK START ENTRIES``
``corrupt_range L FIRST LAST crc|bx|training``        ``corrupt`` on every frame of link L from FIRST to LAST, the
                                                       training of the gaps kept
``compare_shifted FIRST LAST N``                      a compare window whose frames leave N crossings after the
                                                       latency measured in the plain windows
``training FIRST LAST N``                             input crossings sent as the training pattern, N crossings
                                                       after the measured latency
``compare_after_busy FIRST BY LAST CYCLES``           busy falls between FIRST and BY and stays low to LAST, and
                                                       every crossing read after the fall, CYCLES core cycles after
                                                       its start, is compared up to LAST
``frames none``                                       no frame is compared, and at least one status expectation
                                                       is needed
``seeds S...``                                        one run for each seed, in ``build/tb/top/NAME/seedS/``, and
                                                       the test fails when any run fails
====================================================  ===============================================================

Every run starts the design with random values in the registers that have no reset (``+verilator+rand+reset+2``), drawn from the seed of ``--seed`` (1 by default) or of the scenario's ``seeds`` line. A scenario with ``frames none`` still needs its links file, which sets the length of the run, and its expectations start at crossing 1, since the status pins have no value before the first control clock edge.

``register CROSSING OP ...`` lines give the register accesses of a scenario, which the host makes through the PHY model one after the other in the order of their crossings, each once its crossing has come (Register host). ``playback LOAD WHEN SOURCE START COUNT`` loads the five links' frames of orbit positions START to START + COUNT − 1 of the orbit of SOURCE into their playback memories from crossing LOAD on, and enables playback at WHEN. The expected frames then come from the model run on links that carry those frames at those positions in every later orbit and training everywhere else, since a crossing that playback does not write has no stubs. ``output_spy WHEN START ENTRIES`` and ``link_spy WHEN LINK START ENTRIES`` start a capture at input crossing START (frame count START) of the orbit of WHEN and read the entries back 40 crossings after the last one, against the model's output frames or the frames sent on the link.

``restart_tx`` holds the tx divider reset (``tx_div_reset`` of the top level) high for the hold time and releases it PHASE edge clock edges after the next marker edge, or at once for a negative PHASE. The testbench reaches inside the design there, because no port or register restarts the tx clocks alone yet, for the windows of ``pairs_low``, which it takes from ``launch_ok``, ``tx_rst`` and ``marker_rst`` of the top level, because a register read cannot place the rise of ``launch_ok`` within a bit period, and for the gap windows, which it takes from ``gap_window``, ``bx_valid`` and ``core_rst`` of the top level, because only ``window_error_count`` shows a window from outside, and only where a data frame falls inside it. A link delay changed by exactly one crossing inside an orbit gap keeps the bit and word boundaries of the training pattern, and the link takes its frame count again from the first good frame after the gap, which is how ``late`` moves link 4 without losing its alignment.

Bring-up
~~~~~~~~

Before tracks flow the design runs its bring-up: crossing clock present, PLL locks, launch alignment, the armed bc0 and the tap scans of the links, which end within 6 gap windows. The links train only in their gap windows, so in ``main`` busy falls at 0.713 ms of simulated time (orbit 8). The testbench sets ``CLOCK_PRESENT_CYCLES`` to 12,500 (100 µs) instead of 125,000 for the short length, and keeps the reset value at release length. It sets ``PHY_RESET_CYCLES`` to 2,048 (16 µs) instead of 2,097,152 (16.8 ms) at both lengths, because a case cannot reach the board before the PHY leaves its reset, and ``TEST_ADDRESS_BITS`` to 10 where the top level has that parameter, so that the memory test covers the first 1,024 addresses. No other parameter differs from its reset value.

The Pt lookup leaves its reset in access mode with the lookups off (Interface, Pt lookup, memory test and SRAM words). Every scenario therefore starts with two register lines that ``top_tests.py`` adds once the register protocol is wired into ``sector_processor``: a poll of ``status`` until ready is high, and a write of 0 to ``mode``. The first track leaves about 0.5 ms later.

Ready rises at 0.155 ms of simulated time at CI length, once the sequencer has released every domain, and from then on the register path reaches every domain (Specification, Clock domains and resets). The links still train for about 6 orbits after that. Register work that needs no running track finder is therefore placed at crossing 0, so that the host starts it right behind the two lines above. ``recovery`` runs its memory tests, its table load and its trims there, and all of it ends before ``up``.

``up`` is orbit 9 (crossing 32,076) at CI length, one orbit after busy falls. The release length waits 0.9 ms (10.1 orbits) longer for the crossing clock and keeps its earlier margin, so ``up`` is orbit 38 (crossing 135,432) there, and every scenario is written relative to ``up`` so that its events keep their orbit positions at both lengths. Where a scenario waits for the links to train again, its windows allow the bound of 6 gap windows (Specification, Link alignment) and one orbit more.

Register host
~~~~~~~~~~~~~

``tb/top/host.cc`` is the host of the register protocol. The testbench calls it through DPI in every control cycle, hands it every frame that the PHY model received from the board, the status pins, ``phy_reset_n`` and the accesses of the register bus, and carries out the frames and commands that it returns. It builds Ethernet II frames with IPv4 (no fragments, header checksum) and UDP (checksum computed), padded to the 64-byte minimum, addressed to MAC 02:44:54:46:00:0b, IPv4 192.168.1.(16 + b) and port 50001 for straps b. Each client has the MAC address 02:00 followed by its IPv4 address. Every frame from the board must carry a good FCS and preamble, the board's MAC and IPv4 addresses, a correct IPv4 header checksum and total length, source port 50001, a UDP checksum of zero and the reply layout of Register protocol. The host routes each reply by its IPv4 address and port, and a frame that breaks any of these rules, or a reply to no client, fails the run.

The host plays the cases of ``tests/cases/protocol/`` by the directives of Register protocol (Testbench cases) and fails a case on any line it cannot parse. A case starts 5 µs after ``phy_reset_n`` rises. Its first directive that needs a domain besides control (an address in ``mode`` or the SRAM windows, ``domain``, ``clock`` or ``wait recovery``) waits until ready is high, and so does the first one after a control-domain reset. ``domain`` writes ``domain_hold`` with the bench's own client (port 50100 from 10.0.0.9), which opens its session when it is first needed and opens another after a no session status, and a release then reads a register of the domain every 2 µs until it answers: ``counter_status`` for core, ``test_status`` of SRAM A for sram, ``link_state`` of link 0 for rx and ``output_status`` for tx. ``wait recovery`` waits for ready and then reads each of the four. A case ends 100 µs after its last line, and a reply that no ``expect`` took then fails it.

The register lines of a scenario use the same client. Each operation below is one request unless said otherwise, and an access that does not answer with the ok status and every word fails the run, except where a refusal is expected.

=====================================  =================================================================================
Operation                              Meaning
=====================================  =================================================================================
``write ADDRESS VALUE``                write one word
``read ADDRESS``                       read one word and log it
``expect ADDRESS VALUE [MASK]``        read one word, which must equal VALUE under MASK
``expect_delta ADDRESS N``             read one word, which must equal the word last read from ADDRESS by ``read``,
                                       ``expect`` or ``expect_delta`` plus N. Without an earlier read it fails
``block ADDRESS WORDS``                write up to 128 words from ADDRESS on, WORDS separated by commas
``expect_block ADDRESS WORDS``         read them back, which must equal WORDS
``refused ADDRESS DOMAIN [write V]``   a read (or write) that must end with the bus error status from DOMAIN (``none``
                                       for a refusal by the address)
``poll ADDRESS VALUE MASK US``         read every 2 µs until the word equals VALUE under MASK, for at most US µs
``wait US``                            wait
``burst DOMAIN ADDRESS N``             clear the domain's bit of ``domain_hold`` and send N reads of ADDRESS behind
                                       that write at once, so that the first read reaches the register bus as soon
                                       after the reset ends as the engine allows. The replies must be some
                                       refusals from the domain followed by answers only, at least one. The host
                                       logs how many control cycles lay between the end of the release write and
                                       the first read on the register bus
``stop_clock DOMAIN ADDRESS [VALUE]``  hold the domain's clock low from the register bus request of this read (or
                                       write) until its reply, which must be the bus error status from the domain.
                                       With ``hold`` at the end the clock stays low until ``release_clock``
``load_table FIRST N``                 write words FIRST to FIRST + N − 1 of the Pt table file into the broadcast
                                       window in blocks of 128
``check_table pt_a|pt_b FIRST N``      read them back from one SRAM
``sram_fault CODE``                    stick a data or address bit of an SRAM model, [16] SRAM B, [12] address,
                                       [8] value, [4:0] bit (31 for none)
=====================================  =================================================================================

An address is a number or a register name of the register map, with its indices (``link_state[2]``, ``pair[1][5]``, ``playback_entry[0][5][0]`` for link, entry and word), and a value may be ``table`` or ``table^N``, the Pt table word of the SRAM address in the line, with N xored in. A domain is ``core``, ``sram``, ``rx`` or ``tx``, and ``burst`` also takes ``ref`` for the crossing reference domain, which has no bridge of its own, so its reads go to the core and are never refused. The rgmii rx domain (``domain_hold`` bit 6) has no burst, because the board does not receive the reads queued behind the write while the hold lasts.

The host reaches inside the design in three places, each where no pin can do it. It counts the writes of ``writes``, finds the first access of a block write for ``reset control during`` and measures the gap of a ``burst`` on the register bus of ``sector_processor`` (``bus_request``, ``bus_done``), it restarts the power-up reset of the control domain for ``reset control`` by clearing ``power_count`` of the reset sequencer, and ``stop_clock`` forces the domain's clock net of the top level (``core_clk``, ``sram_clk``, ``rx_word_clk`` or ``tx_word_clk``) low.

Each protocol case is a test of its own, ``top.protocol.<case>``, simulated alone with the five links silent. A case that reaches no domain besides control runs with the crossing clock stopped from the start, which the control domain must not notice and which makes the simulation about three times faster, and every other case with the crossing clock running. The test passes when the host passes the case and the PHY model saw no violation and no bad frame.

Checks of the checkers
----------------------

The comparisons with the model, the latency bound and the launch range are seen to fail on a bad input in every run of ``tests/run_tests.py``. These are tests of their own, which pass when the checker fails.

==============================  ========================================================================================
Test                            Bad input and pass condition
==============================  ========================================================================================
``selfcheck.<unit>.bit``        one hexadecimal digit changed in line 40 of an expected stage file (``stubs.txt``,
                                 ``zones.txt``, ``ghost.txt``, ``address.txt``). The instance owning the word must
                                 report exactly one mismatch more than on the unchanged files, in the steady schedule
``selfcheck.missing_file``      ``ghost.txt`` removed, the ghost cancellation binary must stop with an error (exit 2)
``selfcheck.cases``             an expectation of ``plateaus`` changed from key 40 to 41 must fail
``selfcheck.top.bit``           one bit changed in the model frame of a crossing that matched in the top-level run
                                 with the most matching crossings. The checker must report that crossing
``selfcheck.top.latency``       the same run's checks with ``latency_max`` at the measured latency, which must not
                                 fail on the bound, and one below it, which must
``selfcheck.top.launch``        the same run's checks with ``launch_bits`` on the measured bit position only, which
                                 must not fail on the launch, and on the next bit position only, which must
``selfcheck.top.resume``        one bit changed in a model frame near the end of a ``resume`` window that matched in
                                 the run. The checker must report that crossing
``selfcheck.top.pairs_low``     the records of a run with ``pairs_low`` with every sample low, which must not fail on
                                 the output pairs, and with one high sample in the power-up window, which must
``top.host.reference``          not a bad input: the host plays every protocol case against a board made of the
                                 rules of ``murphi/cases.py`` (``tb/top/host_selftest.py``), which parses its frames
                                 and answers them, and every case must pass
``selfcheck.top.host``          the same board with five bad cases (a wrong status, a wrong read value, an unknown
                                 field, a reply that no line expects, a wrong write count), each of which the host
                                 must fail, and a register script that must pass while its copy with one wrong
                                 expected value must fail
``selfcheck.top.delta``         the same board with a register script whose ``expect_delta`` holds, a copy whose
                                 delta is one too small and a delta without an earlier read, both of which must fail
``selfcheck.top.shift``         the run of ``selfcheck.top.bit`` with the second half of its first compare window as
                                 ``compare_shifted`` by 0, which must give the same result, and by 1, which must fail
``selfcheck.top.after_busy``    one bit changed in the model frame of the first matching crossing of a
                                 ``compare_after_busy`` window, which the checker must report, and the run's status
                                 records with busy held high from the start of that window, which must fail because
                                 busy never falls
``selfcheck.top.repeat``        the output record of a matching crossing that lies in a plain and a shifted window
                                 taken out at its shifted latency, and the checker must report that crossing
``selfcheck.top.training``      the training record of the first crossing of a ``training`` window replaced by the
                                 model frame of that crossing, which the checker must report
``selfcheck.top.gap_window``    the gap window records of a run whose windows passed, first with link 0 open for
                                 one crossing 200 crossings after its first whole window closed, then with that
                                 window closed 50 crossings after it opened. The checker must refuse each
==============================  ========================================================================================

Because each bad input is compared with the good one, a checker is shown to catch its fault also while the design fails other checks.

The bus rules of the unit harness were seen to fail once each on copies of a behavioural converter built against ``stub_converter_tb`` outside the repository: an output strobe in the first cycle after ``rst`` falls, an output strobe dropped once, data valid only in the strobe cycle, and one crossing at a latency of one cycle.

The output link sink is checked alone by ``tb_link_sink`` in ``tests/simmodels`` (Simulation models, Self-checks), which counts every crossing that it delivers.

Lint
----

``lint.sector_processor`` runs ``verilator --lint-only -Wall --timing`` on the files of ``rtl/files.f`` with the primitive models of ``sim/ecp5/``, and fails on any warning.

Lengths
-------

=====================================  ==============================================  ==============================================
Test                                   Short (CI)                                      Full (release)
=====================================  ==============================================  ==============================================
each unit instance                     about 12,000 crossings and the six cases         about 750,000 crossings and the six cases
``top.main``                           53,460 crossings simulated, 19,756 compared      156,804 simulated, 19,744 compared
``top.late``                           49,848 simulated, 17,673 compared                199,204 simulated, 63,673 compared
``top.tx_restart``                     not run                                          165,204 simulated, 10,782 compared
``top.retrain``                        58,624 simulated, 26,449 compared                239,204 simulated
``top.clock_loss``                     not run                                          901,792 simulated, 15,198 compared
``top.registers``                      47,432 simulated                                 150,788 simulated
``top.recovery``                       62,188 simulated, 2,402 compared                 171,072 simulated
``top.links``                          64,152 simulated, 5,193 compared                 167,508 simulated
``top.tx_buffer``                      57,424 simulated                                 not run
``top.pt_missing``                     37,100 simulated, 1,802 compared                 not run
``top.rx_reset``                       34,000 simulated, 1,051 compared                 not run
``top.window``                         47,432 simulated, 5,133 compared                 not run
``top.bc0_behind``                     72,380 simulated, 11,345 compared                not run
``top.core_hold``                      52,400 simulated, 15,705 compared                not run
``top.bc0_behind_gap``                 43,893 simulated, 11,719 compared                not run
``top.bc0_behind_gap_end``             43,893 simulated, 11,719 compared                not run
``top.bc0_behind_after_gap``           40,329 simulated, 8,155 compared                 not run
``top.bc0_behind_before_gap``          43,893 simulated, 11,719 compared                not run
``top.core_hold_gap``                  43,893 simulated, 11,475 compared                not run
``top.core_hold_gap_end``              43,893 simulated, 11,535 compared                not run
``top.power_up``                       9,000 simulated for each of 8 seeds              44,500 for each seed
``top.rx_power_up``                    9,000 simulated for each of 4 seeds              44,500 for each seed
``top.protocol.<case>``                until the case ends, at most 2,000,000           the same
=====================================  ==============================================  ==============================================

``main`` runs the same events at both lengths, and so does every scenario with ``short`` in its runs line, with ``up`` and its length at the release values. ``clock_loss`` does not fit in CI, because every one of its recoveries ends with the link training after the armed bc0, so its CI part is the one missing edge and the recovery from two missing edges in ``recovery``. A simulation is stopped as failed after its length in crossings divided by 50 seconds, and never before 2,400 s, which ends a hung run while a loaded machine (140 to 270 crossings per second in the runs below, 158 for ``clock_loss``) still finishes.

The top-level part of CI is sized for four jobs, with the build ahead of it. In the run of Top-level results at CI length it took 922 s: 468 s for the build (266 s of Verilator, 202 s of compilation with four compile jobs) and about 450 s for the six scenarios, the 19 protocol cases and the checks. The scenarios take 177 to 270 s each and start longest first, and the protocol cases (3 to 55 s) fill the jobs behind them. About 32,000 crossings of every scenario with traffic are the bring-up up to ``up``, so every further scenario costs at least that much. ``tx_buffer`` adds one scenario of 57,424 crossings, which took 154 s alone and 201 s in a run of two jobs. The power-up scenarios end 70 µs after ready rises at CI length, and with the links silent each of their runs takes about 5 s.

``bc0_behind`` and ``core_hold`` took 171 s and 169 s, run one after the other on one job, and the whole run with its build took 540 s. About eight orbits of the 72,380 crossings of ``bc0_behind`` are its full recovery and the training of the links after it.

The four scenarios of a counter setting at the orbit gap (``bc0_behind_gap``, ``bc0_behind_gap_end``, ``bc0_behind_after_gap`` and ``bc0_behind_before_gap``) need no recovery and no core hold, because a bc0 moved together with ``bc0_preset`` keeps the counter. Each runs 2.3 to 3.3 orbits past ``up``, 40,329 to 43,893 crossings in all, and took 160 to 169 s in a run of all top-level tests with six jobs, beside the other scenarios.

Verilator writes about 270 MB of C++ for ``tb_top``, half of it initial code that runs once. By default it groups the files into one unit per compile job, so with four jobs the build ended waiting for single units of 35 to 43 MB. ``top_tests.py`` therefore compiles the initial code with ``-O0`` and the model with ``-O2``, and groups each into 16 units. The builds below were measured beside other runs on the machine. The first row is ``python3 tests/run_tests.py --only '^top\.' --jobs 4 --compile-jobs 4`` on the tree before commit 6ff5a93, the second a ``make`` of that build's generated code with the new optimization levels in a copy of its folder, and the last the run of Top-level results at CI length on commit 6ff5a93, whose RTL differs from the first in three files of the control and sram domains.

==========================================  ===========  ===========  ==========================
Build of ``tb_top``                         Compile      Whole build  Simulated time per second
==========================================  ===========  ===========  ==========================
all ``-O1``, 4 units of each kind           283 s        540 s        3.50 µs
``-O2`` and ``-O0``, 4 units of each kind   271 s        not built    5.24 µs
``-O2`` and ``-O0``, 16 units of each kind  202 s        468 s        5.9 to 6.8 µs
==========================================  ===========  ===========  ==========================

The first and last rows used four compile jobs and the second three, and ``-O2`` and ``-O0`` stand for ``-O2`` on the model and ``-O0`` on the initial code. The two speeds of the first rows come from the first 16,000 crossings of ``main`` run on both binaries at the same time, 114 s against 77 s. With ``-O1`` for the model and ``-O0`` for initial code the compilation took 668 s of processor time, and with ``-O2`` 682 s, so ``-O2`` costs about 2 % more to compile. The last row is the run of Top-level results at CI length, on a less loaded machine, so its speed is not compared with the first two.

Results
-------

The unit benches and lint were last run with ``python3 tests/run_tests.py --only 'unit\.|selfcheck\.(?!top)|cases\.|lint' --jobs 4 --compile-jobs 3`` on commit 4a8dddf, in 861 s: every unit instance matched the model on every crossing (12,015 to 12,056 crossings each, zone matchers 11,957), in all three schedules and with both pattern counts, and every checker failed on its bad input. The only miss of that run, the VARHIDDEN lint warning, went with the zone matcher rework of the next commits, whose eight matcher instances again matched on every crossing (runs/ooc/zone_matcher.md).

Top-level results at CI length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level part was run with ``python3 tests/run_tests.py --only '^top\.|^selfcheck\.top' --jobs 4 --compile-jobs 4`` on commit 6ff5a93. It took 922 s, 468 s of it for the build, and gave ``30 passed, 2 failed, 2 skipped``, where both failures are the listed misses of ``top.registers`` and ``top.links``. The release length was not run on these scenarios.

==================================  ======  ======  ====================================================================
Test                                Result  Time    Figures
==================================  ======  ======  ====================================================================
``top.links``                       miss    270 s   5,193 crossings compared with no difference, at latency 20 and first
                                                    bit 7, with one orbit of playback on all five links, and the link
                                                    spy and output spy entries equal the model. The rx twin of the
                                                    ``top.registers`` miss
``top.recovery``                    pass    240 s   2,402 compared. Both memory test faults found, the table, trims,
                                                    ``table_valid`` and ``recovery_cause`` bit 1 as expected after the
                                                    recovery
``top.main``                        pass    222 s   19,756 compared, with its register lines (bc0 mismatch count 1 and
                                                    2, ``error_cause`` bit 5)
``top.retrain``                     pass    215 s   26,449 compared, link 1 absent and back at the same latency
``top.late``                        pass    186 s   17,673 compared
``top.registers``                   miss    177 s   6,568 compared with no difference. Every line holds but one: the
                                                    SRAM word write made with ``sram_clk`` held low is executed once the
                                                    clock returns before the domain reset. With the reset first it is not
``top.protocol.<case>``             pass    3-55 s  19 of 19 cases, ``reset-during-request`` the longest
``top.same.arrival``                pass            3 runs (``main``, ``late``, ``retrain``) at latency 20, first bit 7
``top.same.launch``                 pass            5 runs at latency 20, first bit 7
``top.host.reference``              pass            19 of 19 cases against ``murphi/cases.py``
``selfcheck.top.host``              pass            5 of 5 bad cases failed, the bad register script failed
``selfcheck.top.bit``               pass            the changed frame of crossing 32,076 of ``retrain`` reported
``selfcheck.top.latency``           pass            bound 20 accepted, bound 19 refused
``selfcheck.top.launch``            pass            range 7 to 7 accepted, 8 to 8 refused
==================================  ======  ======  ====================================================================

In every scenario ready rose at 0.155 ms and busy fell at 0.713 ms (orbit 8), so ``up`` at orbit 9 leaves one orbit. The lost link of ``retrain`` raised busy 9 crossings after it stopped, and busy fell at 1.337 ms (crossing 53,475), 5.95 orbits later, once link 1 had trained in its gap windows. In ``recovery`` the one missing edge at crossing 32,376 changed nothing on the status pins. The two missing edges at crossing 33,576 cleared ready, which rose again 941 crossings (23.5 µs) later, and busy fell 23,463 crossings (0.59 ms) after the event, in the last crossing of orbit ``up`` + 6. In ``links`` busy fell at crossing 53,477, in the sixth orbit after the last rx reset.

In ``recovery`` the memory test, the table load of 1,024 words, the read-back and the trims ran from 0.158 ms to 0.639 ms, before ``up`` at 0.802 ms. Each memory test over 1,024 addresses took about 50 µs of simulated time. With data bit 3 of SRAM A stuck at 1 it reported 2,048 mismatches (``error_count`` 0x800), ``error_bits`` 0x8 and first failing address 0 with 0 expected and 8 read. With address bit 8 of SRAM B stuck at 0 it reported 2,048 mismatches, ``error_bits`` 0x100 and first failing address 0. A mode write during the next test left ``test_status`` at 0x80 (aborted).

In ``registers`` the rgmii rx hold written at 823.3 µs ended by itself, and the read 11.6 µs later returned ``domain_hold`` 0. The crossing reference held over the bc0 of orbit ``up`` + 4 raised ``bc0_missing_count`` from 0 to 1 and left ``bc0_mismatch_count`` at 0, the counter valid, busy low and the frames equal to the model.

Every burst of eight reads behind a release of ``domain_hold`` (core, sram, rx and tx, 11 bursts) had all eight executed and none refused, and in each the first read reached the register bus 82 control cycles after the release write had ended. The control domain sees a release two target clock cycles and two control cycles after it (Interface, Access to a domain in reset or without its clock), so the refusal before that boundary is not reached from the pins. The engine answers the write, then parses and issues the next request, and no request that it accepts holds two operations. The burst shows only that the first access that the engine can make after a release is answered with its own data. Reaching the boundary needs a bench master on the register bus of the top level (Planned tests). The rgmii rx release is not aimed at either, because the host waits a fixed 10 µs after the hold is written.

A single-word access through the PHY model takes 1.6 to 2 µs from request to reply, and a block of 128 words about 25 µs, so the register lines of a scenario run behind their crossings whenever many come together. Every scenario places its events after the accesses they depend on with that in mind.

Three causes kept the top level from matching the model before, each shown by this bench. The SRAM models were filled with zeros after the testbench had loaded the table, so every track left with its Pt word zero. The slack window of the top level was 1 to 8 cycles, and the earliest links of ``main`` record a slack of 10, so busy never fell. A gap window offset of 9 cycles for every link put the first one or two frames after each gap of the earliest links inside the window, so they were written as error entries. ``link_sink`` also delivered only every other training crossing, which a standalone check of the sink now covers (``tests/simmodels``).

``bc0_behind`` and ``core_hold`` were written against the two faults of the README's known issues on gap windows after a counter setting and on crossings around a core release, and both fail on commit d9c1b75, which the RTL mends must turn into passes. With the other scenarios and the checks of the checkers they were run with ``python3 tests/run_tests.py --only '^top\.|^selfcheck\.top\.' --jobs 6 --compile-jobs 6``, which gave ``46 passed, 2 failed, 2 skipped`` in 499 s, the two failures being these scenarios. The times below are from a run of the two alone on one job, and the figures are the same in both runs. On d9c1b75 the output also sent training for the four input crossings after the one it sends twice, which ``bc0_behind`` then expected. Commit 0fc32f5 keeps the output sending data through the move, and ``bc0_behind`` now requires data there. On 0fc32f5 both scenarios pass with no difference (``top.bc0_behind`` 11,345 compared in 172 s, ``top.core_hold`` 15,705 in 171 s, in ``python3 tests/run_tests.py --only '^top\.(bc0_behind|core_hold|window|tx_buffer|tx_restart|registers|main)$|^selfcheck\.top\.' --jobs 6 --compile-jobs 6``, 16 passed and 2 skipped), and no scenario uses the ``training`` window any more, so ``selfcheck.top.training`` skips.

==================================  ======  ======  ====================================================================
Test                                Result  Time    Figures on commit d9c1b75
==================================  ======  ======  ====================================================================
``top.bc0_behind``                  fail    171 s   11,345 compared, 4 differ: input crossings 3395 and 3411 of the arm
                                                    orbit leave with no track, and crossing 0 after each of the two gaps
                                                    leaves without the stubs of link 0. ``slack`` of link 0 reads
                                                    0x70b0b before the arm and 0x50e0e after it, ``window_error_count``
                                                    of link 0 rises by 2 over the two gaps, ``late_count`` of every link
                                                    by 2 at the arm, and ``error_cause`` reads 0x7c00
``top.core_hold``                   fail    169 s   15,705 compared, 71 differ, 13 to 15 after each of the five
                                                    releases: input crossings 3405 to 3407 with no track, and 3412 to
                                                    3423 without the stubs of some links. Busy falls at the pins in
                                                    crossing 3410 each time, so the compare starts at 3405. The
                                                    ``late_count`` read first after each release rises by 4 to 7 before
                                                    the next hold
``selfcheck.top.after_busy``        pass            the changed frame of crossing 35,484 of ``core_hold`` reported, busy
                                                    held high refused
``selfcheck.top.repeat``            pass            crossing 67,537 of ``bc0_behind`` taken out at its shifted
                                                    latency reported
``selfcheck.top.training``          pass            a data frame in place of the training of crossing 67,538 of
                                                    ``bc0_behind`` reported
==================================  ======  ======  ====================================================================

The four scenarios of a counter setting at the orbit gap and the gap window check were run with every top-level test on commit fae3f63 (``python3 tests/run_tests.py --only '^top\.|^selfcheck\.top\.' --jobs 6 --compile-jobs 6``), which gave ``52 passed, 0 failed, 3 skipped`` in 754 s beside four full-image place-and-route runs. Every link recorded slacks of 10, 10, 8, 7 and 7 cycles (links 0 to 4) at the bring-up and 13, 13, 11, 10 and 10 after the setting in all four, ``window_error_count`` and ``late_count`` did not count on any link, and the gap window check passed on every scenario and seed.

==================================  ======  ======  ====================================================================
Test                                Result  Time    Figures on the RTL of fae3f63
==================================  ======  ======  ====================================================================
``top.bc0_behind_gap``              pass    156 s   11,719 compared with no difference
``top.bc0_behind_gap_end``          pass    172 s   11,719 compared with no difference
``top.bc0_behind_after_gap``        pass    153 s   8,155 compared with no difference
``top.bc0_behind_before_gap``       pass    162 s   11,719 compared with no difference
``selfcheck.top.gap_window``        pass            both planted windows of link 0 in ``bc0_behind`` refused
==================================  ======  ======  ====================================================================

The first version of the gap window check found no window of any link in the first 5,704 crossings of ``power_up`` and ``rx_power_up`` with seed 4, where the core reset and ``bx_valid`` start released and set from their random values while the core clock does not yet run, so the check starts at the first core reset.

``core_hold_gap`` and ``core_hold_gap_end`` were run on the RTL of a2f34c5 with ``python3 tests/run_tests.py --only '^top\.(core_hold_gap|core_hold_gap_end|bc0_behind_gap|bc0_behind_gap_end|core_hold)$' --jobs 5 --compile-jobs 4``, which gave ``3 passed, 2 failed`` in 484 s, 250 s of it for the build. Each ``domain_hold`` write reaches the register bus about 35 crossings after the host starts it, so the core went into reset in orbit position 3300 (3363 in ``core_hold_gap_end``), and the counter was set again in crossing 3501 (crossing 0 of the next orbit). Every link recorded its slack again at 13, 13, 11, 10 and 10 cycles, inside its window, busy fell at the pins 6 (9) crossings into the next orbit, ``late_count`` read 0 on every link, and every crossing from 3444 on but one equalled the model one crossing later. Only the window checks (``window_error_count`` and the entry bits of ``error_cause``) and the frame of input crossing 0 fail.

==================================  ======  ======  ====================================================================
Test                                Result  Time    Figures on the RTL of a2f34c5
==================================  ======  ======  ====================================================================
``top.core_hold_gap``               fail    164 s   11,475 compared, 1 differs: input crossing 0 after the gap of the
                                                    setting leaves with no track. ``window_error_count`` of every link
                                                    rises by 1 over that gap and not over the next, and ``error_cause``
                                                    reads 0x7c00
``top.core_hold_gap_end``           fail    168 s   the same, with 11,535 compared
==================================  ======  ======  ====================================================================

Copies of both scenarios with the stimulus seeds 101 to 106, each run with the Verilator seed of the same number and not kept, failed on the same checks and on no other. A core hold in mid-traffic sets the late bit of ``output_status`` on this RTL, also in ``core_hold``, which passes, because the frames in flight when the core is held leave empty (Output link, TX buffer). The two scenarios therefore judge only the entry of another crossing and the publish error there.

On the RTL of 53ec67b, with the counter and the window slack kept through the core reset, both scenarios and the twelve copies with stimulus seeds 101 to 106 passed (``14 passed, 0 failed`` in 599 s with seven jobs, 172 to 190 s each). Every link recorded 13, 13, 11, 10 and 10 cycles again, and every crossing from 3444 on equalled the model one crossing later, input crossing 0 with its tracks. The run of every top-level scenario and its self-checks on commit 4da22b7 (``python3 tests/run_tests.py --only '^top\.|^selfcheck\.top\.' --jobs 4 --compile-jobs 4``) gave ``54 passed, 0 failed, 3 skipped`` in 1,143 s beside two place-and-route runs. The top-level bench builds the full image only, so the bring-up image was not run with these scenarios.

Release-length results
~~~~~~~~~~~~~~~~~~~~~~

The release-length scenarios ``tx_restart`` and ``retrain`` were run with ``python3 tests/run_tests.py --full --only 'top\.(tx_restart|retrain)$' --jobs 2 --compile-jobs 6`` on commit bf3d0d6, in 1,878 s, and both passed. ``top.tx_restart`` compared 10,782 crossings with no difference, at latency 20 and with the first bit 7 bit periods into the crossing after every divider restart (790 s). ``top.retrain`` compared 103,673 crossings with no difference (1,401 s). ``clock_loss`` was run with ``python3 tests/run_tests.py --full --only 'top\.clock_loss' --build build/tbh/full3 --jobs 1 --compile-jobs 3`` on commit bf3d0d6, in 6,587 s (5,715 s for 901,792 crossings), and passed. It compared 15,198 crossings with no difference, at latency 20 and with the first bit 7 bit periods into the crossing in every window after a recovery, so the armed bc0 set the counter to the model's crossing number each time, and every status expectation held. The one missing edge at crossing 139,996 changed nothing on the status pins. Busy fell at 1.604 ms (crossing 64,167) after the bring-up, and the interruptions gave these times, counted from the crossing of the event.

=======================  ==========  ========================  ========================  ========================
Interruption             Crossing    busy high, ready low      ready high again          busy low again
=======================  ==========  ========================  ========================  ========================
2 missing edges          143,560     3 crossings (75 ns)       941 crossings (23.5 µs)   23,963 crossings (0.60 ms)
3 missing edges          286,120     3                         941                       23,963
10 missing edges         428,680     3                         941                       23,963
1000 missing edges       571,240     3                         43,740 (1.09 ms)          66,731 (1.67 ms)
stopped for 1 ms         713,800     3                         82,059 (2.05 ms)          105,935 (2.65 ms)
=======================  ==========  ========================  ========================  ========================

In every case busy fell 0.58 to 0.60 ms (6.5 to 6.7 orbits) after ready rose, which agrees with the training bound of 6 gap windows (Specification, Link alignment, and Clock loss and recovery). The busy windows of the scenario were written for the slower training of about 25 orbits and are looser than that bound. ``retrain`` ran then in its earlier form, with windows for that slower training, and ``recovery`` without the memory test, which was a scenario of its own. Neither has been run at release length in its present form.

The gap window bench of the link runner (``gap_phase.*``, Top level, Window offsets) was run at release length, the runs of ``python3 tests/link/run.py --full`` called through the runner's own function, once with the link receiver of commit 6a0b9ec and once with the one committed with the bench, in about 25 minutes each with two processes. Both runs placed the windows of all 287 arrivals (0 to 50 ns in steps of 1.25 ns at each of the seven word clock phases) in the same way, over exactly the training frames, with no window error, no written slot in the gap and no late or error entry. The nearest data frame was 0.60 ns from a window edge at the worst phase, the figure that the derivation of that section gives with no route delay. ``gap_phase.drift`` kept both of its links aligned through 120 ps of drift over 10 orbits, with every pair following by 1 to 4 taps and one one-UI move on each link. ``gap_phase.training_time`` is a listed miss, because 231 of the 287 trainings took 7 gap windows. The CI part (both ends of the word clock phase at five arrivals, the drift, ``gap_phase.offset_rule`` and ``selfcheck.gap_phase_offset``, whose derived offsets one crossing late must fail the window checks) took 153 s with two processes, 55 s of it for the build.

Four-state run
--------------

``tb/top/tb_fourstate.sv`` runs ``sector_processor`` in Icarus 13 (``iverilog -g2012``), where a value that nothing has set stays X at the pins instead of taking the random start value that Verilator gives it. The board is that of the top-level testbench at rest: the crossing clock source with bc0 at orbit position 0, five link sources that send training because they get no frames, both SRAM models with their start pattern, the PHY model idle and a pull-up on MDIO. No register access is made. ``CLOCK_PRESENT_CYCLES`` is 1,250 (10 µs), ``PHY_RESET_CYCLES`` 2,048, ``ERROR_HOLD_CYCLES`` 4,096 and ``TEST_ADDRESS_BITS`` 10. The run ends 20 µs after the reset sequencer has released every domain (``released``), and fails if that has not happened by 400 µs.

Every output that the board sees is watched from time 0, in the groups below, and looked at 1 ps after each change so that an X between delta cycles is not counted. From the release of the control reset on, any X or Z in a group fails it. The SRAM data buses and MDIO may float, so only an X fails them.

===================  ===========================================================================
Group                Signals
===================  ===========================================================================
``status``           ``status[3:0]``
``link_tx_p``        the eight output pairs
``sram_x_addr``      ``sram_a_addr``, ``sram_b_addr``
``sram_x_control``   CE#, WE#, ADV/LD#, OE# and ZZ of each SRAM
``sram_x_clk``       ``sram_a_clk``, ``sram_b_clk``
``sram_x_dq``        ``sram_a_dq``, ``sram_b_dq`` (X only)
``rgmii_*``          ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
``mdc``, ``mdio``    MDC, and the MDIO line with its pull-up (X only)
``mdio_enable``      the output enable of MDIO, and the value it drives while enabled (``mdio_out``)
``phy_reset_n``      PHY reset
``flash``            ``flash_cs_n`` and ``flash_mosi``
===================  ===========================================================================

``tests/fourstate/run.py`` (``make fourstate``, and ``flow/release.sh`` after the full-length tests) builds the bring-up image (``TRACK_FINDER`` 0) and the full image, runs each that builds, and reports for each image its build, a complete run, the release and one test per group. It fails when ``iverilog`` or ``vvp`` is missing, or when ``iverilog`` is not Icarus 13. Two planted runs of the bring-up image must fail: ``+bad=1`` forces bit 2 of ``status`` to X for 100 ns, 1 µs after the release (``selfcheck.fourstate.x_after_release``), and ``+bad=2`` ends the run at 5 µs, before the release (``selfcheck.fourstate.no_release``). Misses are listed in ``tests/fourstate/expected_misses.txt`` with their reasons.

The figures below come from ``python3 tests/fourstate/run.py --jobs 3`` on commit 6a1b2cd with this bench and the Icarus changes below added, which gave 20 passed and 5 listed misses in 139 s on a machine that ran other builds beside it (load average 13). The bring-up run itself took 103 s there, and 40 s in a run of an earlier version of the bench on a less loaded machine. The control reset was released at 8.196 µs and every domain at 64.892 µs. Before the control reset release these groups were X for a time: ``status``, MDC, MDIO, ``mdio_enable`` and ``phy_reset_n`` up to the first oscillator edge (4 ns), the SRAM data buses up to 12 ns, ``rgmii_txd`` and ``rgmii_tx_ctl`` for a time after a known start, and the SRAM addresses and controls (below). The output pairs, the SRAM clocks, ``rgmii_txc`` and the flash pins were never X.

======================  =======  ====================================================================================
Test                    Result   Cause
======================  =======  ====================================================================================
``sram_a_addr``,        miss     X from the release to the end of the run. The address register of ``sram_io`` has no
``sram_b_addr``                  reset and loads only with a command, and no SRAM access is made in the run
``sram_a_control``,     miss     CE# and WE# X from 8.196 µs to 52.619 µs. Their registers in ``sram_io`` have no reset
``sram_b_control``               and run on the falling sram clock edge, which first comes after the core PLL locks.
                                 ADV/LD#, OE# and ZZ are known throughout
``full.build``          miss     Icarus 13 does not elaborate a loop variable that indexes a packed array of
                                 structures or a two-dimensional packed array ahead of a member or part select
                                 (``ghost_cancel``, ``match_merge``, ``match_select``, ``match_stubs``, 23 lines), nor
                                 the mix of procedural and continuous drivers of ``key`` in ``match_select``
every other group       pass     no X or Z after the release
======================  =======  ====================================================================================

On the device every flip-flop starts from its initial value, so these X are 0 there. For CE# and WE# that is low, which selects the SRAM for a write until the first falling sram clock edge, so the first rising edge of the forwarded clock may take a write to address 0 at power-up, before any table is loaded. A reset or a start value of 1 on these registers would remove it. The full image was not run in Icarus, so its outputs are not checked here. The run is not part of CI, because the whole runner took more than two minutes of three processes and CI already takes longer than its 20-minute aim.

For the run of 6a1b2cd, ``patterns_pkg`` gave the pattern windows and priorities as functions (``pat_lo``, ``pat_hi``, ``pat_priority``), since Icarus 13 accepts neither unpacked nor packed array parameters and gave zeros for a packed one without an error. ``TABLE_DIR`` became an untyped parameter, since Icarus does not pass a ``string`` parameter on to another one, structure assignment patterns became member assignments or a concatenation in field order, and the variable indices followed by a member or part select in ``sector_processor`` and ``link_tx`` became generate indices or an intermediate signal. Icarus prints a warning for every constant select in an ``always_*`` process and makes the process sensitive to the whole vector, which changes no result.

On the present RTL neither image builds in Icarus 13, so the run checks nothing. ``patterns_pkg`` gives the pattern tables as array parameters again, because their function form took Verilator to 15 GB per build, and ``match_stubs`` (``cand``) and ``zone_matcher`` (``zone_stubs``) assign structures with named assignment patterns in continuous assignments. Icarus 13 stops with a syntax error on those two assignments, and with them written member by member, tried on a scratch copy and not committed, on the three unpacked array parameters of ``patterns_pkg`` (``sorry: unpacked array parameters are not supported yet``). Every image reads both files. The run of f89e342 in ``make release`` (``runs/release_f89e342/README.md``) gave ``fourstate.bringup.build`` failed with 4 error lines, the first ``rtl/core/match_stubs.sv:186: syntax error``, the listed miss ``fourstate.full.build`` on the same lines and the four SRAM misses listed but not run (``0 passed, 6 failed``), so the run fails (README, Known issues, Release checks). The runner now also reports both planted self-checks as failed when the bring-up image does not build, which gives ``0 passed, 8 failed`` on the same RTL.

Planned tests
-------------

The scenarios above cover the spy and playback, the memory test, the register protocol, the fifth client, the hold of every domain but the crossing domain, the clock held in an access and the trims through a recovery. These remain.

=========================================  =================================================================================
Test                                       Content and pass condition
=========================================  =================================================================================
Spy of the gap                             link spy entries of training words and of the orbit gap, with their flags
Memory test over all 4M words (R7)         the full 22-bit test with a stuck A20, which at 157 ms of simulated time is longer
                                            than any run here
bc0 shifted in recovery (R2)               the armed bc0 one crossing early and one late after a recovery, with the outcomes of
                                            the interface chapter
Access at the release boundary (R6)        a register access in each control cycle from the release of a domain's hold
                                            to a few cycles after the control domain has seen it, refused before and
                                            executed after (Interface, Access to a domain in reset or without its clock).
                                            The engine cannot issue an access that early (Top-level results at CI length), so
                                            this needs a bench master on the register bus of the top level, or a
                                            protocol request that carries two operations
Crossing domain hold                       bit 0 of ``domain_hold`` in running, which must raise busy within 2.2 µs and run
                                            the full recovery 1 ms after the hold ends. With the retraining that follows
                                            it takes about 20 orbits, so it belongs to the release length
rgmii rx release boundary                  a request whose first byte reaches the PHY pins in the first rgmii rx cycle
                                            after the hold ends by itself, which needs the host to time its frame from
                                            the release write on the register bus
=========================================  =================================================================================
