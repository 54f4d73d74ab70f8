Test plan
=========

The testbenches check the RTL against the model and against the rules of the specification, never against the RTL itself. The model (``build/model/tfmodel``) writes the expected output of every stage for generated events and for the directed link files of ``tests/cases/``. The unit testbenches drive one unit on the crossing bus and compare each of its output crossings with the model's stage file. The top-level testbench drives the pins of ``sector_processor`` through the board and primitive models of ``sim/`` and compares every output frame with ``frames.txt``.

``tests/run_tests.py`` builds and runs everything into ``build/tb/`` from the committed files and the model, so nothing in ``build/`` has to exist beforehand. It prints one line per test and closes with ``N passed, N failed`` (and ``, N skipped`` when a scenario runs only at release length).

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

``tb/top/tb_top.sv`` instantiates ``sector_processor`` with its reset values and the board around it: ``bx_clock_source`` for the crossing clock, bc0 and resync, five ``link_source`` models with per-link delay, per-pair skew, jitter and drift, a ``link_sink`` on the output pairs, two ``sram_model`` memories loaded with the table of ``tfmodel pttable``, and a 125 MHz oscillator. The RGMII receive clock is a plain 125 MHz clock on the oscillator's edges, with no frames, because the MAC is not built. The time base starts crossing 0 at 10 ns, orbit position 0, with bc0 in every crossing of position 0, so ``bc0_preset`` 0 makes the local crossing number equal to the model's crossing index. The sources send line N of the model's ``links.txt`` in crossing N.

The testbench only drives and records. It writes every received output crossing with the time of its first bit, every frame sent with the time of its earliest first bit, every change of ``status`` and every scenario event. ``tb/top/check_top.py`` then judges the records.

* Each output data frame with a good CRC is assigned to the latest input crossing N, at most 63 crossings back, whose orbit position modulo 256 equals its header. Its latency is the crossing of its first bit at the output pins less the crossing in which the earliest of the five input frames of N reached the input pins. All frames of the compared windows must show one latency, at most ``latency_max`` (20, the limit of the specification).
* The first output bit must sit on one bit position of its crossing in every compared frame, so a launch that moves by one edge clock edge or by one crossing fails. The position, in bit periods from the crossing start, must lie in the ``launch_bits`` range. Interface (Link behaviour at the pins) puts the first bit 7 bit periods (12.5 ns) after the marker edge that starts the crossing, and in the testbench the marker rises on the crossing start, because the PLL models align their 0° outputs with the reference edge, so every scenario gives ``launch_bits 7 7``.
* For every input crossing N of a compare window, exactly one record must lie in output crossing N + latency, it must equal line N of the model's ``frames.txt`` (a training mark where the model has ``T``), and the sink must find its CRC good. A missing, extra or different frame fails.
* Status expectations name a signal (busy, ready, error, link_ok), a window and a level or an edge. An unknown status value fails.

``top.same.<group>`` then requires the same latency and first-bit position in every run of a group, which compares the earliest and the latest arrival phase (``arrival``) and every tx clock restart (``launch``).

Scenarios are the files of ``tests/cases/top/``. ``tb/top/top_tests.py`` generates each scenario's stimulus with ``tfmodel gen``, applies its corrupted frames to ``links.txt`` and runs ``tfmodel run`` on the result, and, for a scenario with an absent link, runs the model once more with that link's fields replaced by ``T``. In an ``alternative`` window the output must equal that second model, and in an ``either`` window it may equal either, which covers the crossings at the edge of an event.

==============  ====  ===================================================================================
Scenario        CI    Content
==============  ====  ===================================================================================
``main``        yes   mixed load with bursts, links early in their crossing and one crossing apart, jitter
                      and drift. Single dropped frames (CRC and crossing number, two in a row), training
                      instead of the first two or three frames after two gaps, bc0 one crossing late in one
                      orbit and early in a later one, a tx divider restart, then link 2 silent for 40
                      crossings
``late``        yes   every link late in its crossing and one crossing apart. Link 4 is then moved one
                      crossing later in each of four orbit gaps (73.5 to 148.5 ns), so its frames come
                      after their read time. Each output frame must equal the model with or without link 4,
                      never a mix with an older crossing, and after the last step the model without it
``tx_restart``  no    the tx divider restarted at each of the seven edge clock phases after the marker and
                      at two release instants off the edge grid. Every restart raises busy, which must fall
                      again before the next compare window
``retrain``     no    link 1 silent for 60 crossings, then trained again in its gap windows. The output must
                      equal the model without link 1 until it has trained, and the model with it at the end
``clock_loss``  no    the crossing clock interrupted by 1, 2, 3, 10 and 1000 missing edges and by a stop
                      of 1 ms, 40 orbits apart (52 after the stop). One missing edge must change nothing.
                      Every other case must raise busy and clear ready and link_ok within 100 crossings,
                      run the full recovery and come back running, with frames equal to the model at the
                      same latency and launch position. The sources send training only in the gap
                      throughout, as the upstream boards of S1 (Design review) do
==============  ====  ===================================================================================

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
crossing clock interrupted: busy rises, ready  Specification, Clock loss and recovery (causes and steps) and Status
and link_ok fall, error stays high, running    outputs (state Recovery, error for 134.2 ms after a recovery starts),
again with the counter set by the armed bc0    Interface, Status outputs (busy within 2.2 µs of the last edge and
                                               about 40 ns of a lock drop)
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
``launch_bits LOW HIGH``                              bit periods from the crossing start to the first output bit
``group NAME``                                        runs that must agree on latency and launch position
====================================================  ===============================================================

``restart_tx`` holds the tx divider reset (``tx_div_reset`` of the top level) high for the hold time and releases it PHASE edge clock edges after the next marker edge, or at once for a negative PHASE. This is the one place where the testbench reaches inside the design, because no port or register restarts the tx clocks alone yet. A link delay changed by exactly one crossing inside an orbit gap keeps the bit and word boundaries of the training pattern, and the link takes its frame count again from the first good frame after the gap, which is how ``late`` moves link 4 without losing its alignment.

Bring-up
~~~~~~~~

Before tracks flow the design runs its bring-up: crossing clock present, PLL locks, launch alignment, the armed bc0 and the tap scans of the links, which end within 6 gap windows. The links train only in their gap windows, so in ``main`` busy falls at 0.713 ms of simulated time (orbit 8). The testbench sets ``CLOCK_PRESENT_CYCLES`` to 12,500 (100 µs) instead of 125,000 for the short length, and keeps the reset value at release length. No other parameter differs from its reset value.

``up`` is orbit 10 (crossing 35,640) at CI length, two orbits after busy falls. The release length waits 0.9 ms (10.1 orbits) longer for the crossing clock and keeps its earlier margin, so ``up`` is orbit 38 (crossing 135,432) there, and every scenario is written relative to ``up`` so that its events keep their orbit positions at both lengths.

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
``top.main``                           57,024 crossings simulated, 19,756 compared      156,804 simulated, 19,744 compared
``top.late``                           53,412 simulated, 17,673 compared                199,204 simulated, 63,673 compared
``top.tx_restart``                     not run                                          165,204 simulated, 10,782 compared
``top.retrain``                        not run                                          239,204 simulated, 103,673 compared
``top.clock_loss``                     not run                                          901,792 simulated, 15,198 compared
=====================================  ==============================================  ==============================================

``main`` runs the same events at both lengths. ``clock_loss`` does not fit in CI, because every one of its recoveries ends with the link training after the armed bc0. A simulation is stopped as failed after its length in crossings divided by 50 seconds, and never before 2,400 s, which ends a hung run while a loaded machine (80 to 240 crossings per second in the runs below, 158 for ``clock_loss``) still finishes.

The short top-level run of the results below took 925 s with three jobs: about 8 minutes for the build with six compile jobs, and about 400 s for each scenario at about 140 crossings per second, of which the bring-up up to orbit 10 takes about 36,000 crossings. The unit run took 861 s with four jobs of three compile jobs each, most of it in the zone matcher builds.

Results
-------

The unit benches and lint were last run with ``python3 tests/run_tests.py --only 'unit\.|selfcheck\.(?!top)|cases\.|lint' --jobs 4 --compile-jobs 3`` on commit 4a8dddf, in 861 s: every unit instance matched the model on every crossing (12,015 to 12,056 crossings each, zone matchers 11,957), in all three schedules and with both pattern counts, and every checker failed on its bad input. The only miss of that run, the VARHIDDEN lint warning, went with the zone matcher rework of the next commits, whose eight matcher instances again matched on every crossing (runs/ooc/zone_matcher.md).

The top-level tests were last run with ``python3 tests/run_tests.py --only 'top\.|selfcheck\.top' --jobs 3 --compile-jobs 6`` on commit c5a3481 with the testbench and scenario changes of the following commit, before the zone matcher rework. It gave ``7 passed, 0 failed, 3 skipped`` in 925 s, about 8 minutes of it for the build.

=========================  ======  ==========================================================================================
Test                       Result  Figures
=========================  ======  ==========================================================================================
``top.main``               pass    19,756 crossings compared with no difference, at latency 20, first bit 7 bit periods into
                                   the crossing. Every busy, ready and link_ok expectation holds
``top.late``               pass    17,673 crossings compared with no difference, at latency 20, first bit 7. Every status
                                   expectation holds
``top.same.arrival``       pass    2 runs at latency 20, first bit 7
``top.same.launch``        pass    2 runs at latency 20, first bit 7
``selfcheck.top.bit``      pass    the changed frame of crossing 35,640 of ``main`` reported
``selfcheck.top.latency``  pass    bound 20 accepted, bound 19 refused
``selfcheck.top.launch``   pass    range 7 to 7 accepted, 8 to 8 refused
``top.tx_restart``,        skip    release length only
``top.retrain``,
``top.clock_loss``
=========================  ======  ==========================================================================================

In ``main`` busy fell at 0.713 ms (crossing 28,527), once every link had trained, and followed both bc0 shifts, the tx restart and the stopped link as the scenario expects. Each scenario took about 400 s for its 53,000 to 57,000 crossings.

Three causes kept the top level from matching the model before, each shown by this bench. The SRAM models were filled with zeros after the testbench had loaded the table, so every track left with its Pt word zero. The slack window of the top level was 1 to 8 cycles, and the earliest links of ``main`` record a slack of 10, so busy never fell. A gap window offset of 9 cycles for every link put the first one or two frames after each gap of the earliest links inside the window, so they were written as error entries. ``link_sink`` also delivered only every other training crossing, which a standalone check of the sink now covers (``tests/simmodels``).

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

In every case busy fell 0.58 to 0.60 ms (6.5 to 6.7 orbits) after ready rose, which agrees with the training bound of 6 gap windows (Specification, Link alignment, and Clock loss and recovery). The busy windows of the scenario were written for the slower training of about 25 orbits and are looser than that bound.

Planned tests
-------------

These tests wait for units that are not built yet. Each will be a unit or top-level test in the runner.

=========================================  =================================================================================
Test                                       Content and pass condition
=========================================  =================================================================================
Spy                                        capture started at once and at ``spy_start``, every entry equal to the frame sent at
                                            the pins with its flags, including training words and the gap
Playback                                   played frames replace the received ones at the alignment buffer for
                                            ``playback_count`` frames from ``playback_start``, the spy still records the pins, and
                                            the tracks equal the model run on the played frames
Memory test (R7)                           the test on both SRAM models, once clean and once with a stuck data bit and once with
                                            a stuck A20 (``set_stuck_data``, ``set_stuck_address``). Clean passes, each fault is
                                            reported with ``failed``, its first address and ``error_bits``
Register protocol                          the cases of ``tests/cases/protocol/`` from the Murphi models played over the RGMII PHY
                                            model, with replies equal to the case file. Includes a reordered duplicate write and a
                                            client restart (R5)
Fifth client (S5)                          five clients open sessions, the least recently used entry is replaced and its client
                                            gets a no-session reply and is never executed
Reset of one domain (specification,        each domain of ``domain_hold`` held alone in mid-traffic, with the effect of its row in
Clock domains and resets)                  the specification, and a register access in the first cycle after the release, which
                                            is refused until the release is seen and executed after it
Clock loss in an access (R6)               for each domain, its clock stopped between request and acknowledge, with and without a
                                            reset, then an access in the first cycle after its reset ends. The access ends with
                                            the bus error status, is never executed later, and no late acknowledge completes the
                                            next access
SRAM read trims (S2)                       trims written, a crossing clock loss and recovery, then the trims read back unchanged
                                            and the lookups bit-exact, with no calibration pattern written into the table
bc0 shifted in recovery (R2)               the armed bc0 one crossing early and one late after a recovery, with the outcomes of
                                            the interface chapter
=========================================  =================================================================================
