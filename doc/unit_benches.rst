Unit benches of the Pt lookup and the table writes
==================================================

Two kinds of bench cover units that the unit runner of ``tests/run_tests.py`` leaves out. ``tb/sram/tb_pt_lookup.sv`` runs ``pt_lookup`` with both SRAM controllers on the cell models of ``sim/ecp5`` and two ``sram_model`` memories. ``tb/unit/stub_converter_write_tb`` and ``tb/unit/track_builder_write_tb`` write the angle and compression tables through their write ports while crossings look them up. All checks are taken from the unit documents (Pt lookup, Stub converter, Track builder), Interface, Core schedule and unit interfaces, Clock and reset plan and Specification, and they use the port names of the RTL and nothing else of it.

``python3 tests/sram/run.py`` builds the model, the Pt table and every bench in ``build/sramtest/`` and runs them with at most four processes. It prints one line per test and closes with ``N passed, N failed``.

Pt lookup bench
---------------

The bench instantiates ``clock_gen`` with its PLL models, as the top level does, and feeds it a 40 MHz crossing clock. Only the core PLL runs, and the link PLLs are held in reset. The core, sram, sram capture and crossing reference clocks therefore have the phases of the clock table, with the sram capture clock 1.5625 ns after the sram clock. Both memories are ``sram_model`` instances with the default board delays of ``tb/top/tb_top.sv``, and both are loaded with the table that ``tfmodel pttable`` writes. The bench loads the same file as its reference.

After the PLL locks, the bench releases the core reset and then the sram reset, in the order of the reset sequencer. Strobes start in the first core cycle after the core reset, so the first crossings are strobed before the locks and the trims are in place. Each strobe carries a crossing number that counts crossing slots, three random 22-bit addresses and a valid bit per track that is set with probability 7/8, and one crossing in eight has no valid track at all. The data holds for the strobe cycle and the two cycles after it and is random in every other cycle. The core phase of each cycle is taken from the time since the last crossing reference edge.

Every output strobe is matched with its input strobe and checked against these rules.

* It comes LATENCY core cycles after the input strobe, with LATENCY 9 for ``STROBE_PHASE`` 0 and 11 for ``STROBE_PHASE`` −1, and ``out_bx`` equals ``in_bx``. The unit's own ``LATENCY`` must have the same value.
* ``out_strobe``, ``out_bx``, ``out_words`` and ``out_missing`` stay unchanged for the two cycles after the strobe.
* A track that is not valid leaves as a zero word with ``out_missing`` low.
* A valid track whose word is present carries the table word of its SRAM: A for track 0, B for track 1, and for track 2 A on an even and B on an odd ``in_bx``.
* A missing word is zero.

Whether a valid word may be missing is decided from the lookup window of its crossing, from one crossing before the strobe to the output strobe. Lookups are allowed while ``core_locked``, ``sram_locked`` and both ``trim_done`` bits are high, ``maint_enable`` is low and the sram reset is released. A word must be present when lookups were allowed over the whole window, and it must be missing when they were not allowed from one crossing before the strobe until two crossings after it. In between the outcome is free, as Interface, Table load against lookups on one SRAM, leaves it for the crossing that meets a mode change. A present word must equal the table in every case.

Runs
~~~~

The bench is built twice, with ``STROBE_PHASE`` 0 as at the top level (``p0``) and with the default of −1 (``any``). Each run starts from power-up.

====================  ==========  ====================================================================================
Run                   Crossings   Stimulus
====================  ==========  ====================================================================================
``p0.steady``         3,000       strobes three cycles apart in core phase 0
``p0.gaps``           3,000       as steady, with 1 to 6 crossings left out after one crossing in five
``p0.core_reset``     3,000       a core reset every 40 to 160 crossings, from any cycle of a crossing in flight, 1 to
                                  8 cycles long so that the first cycle after it is in phase 0, and a strobe in that
                                  cycle
``p0.sram_reset``     3,000       every 300 to 500 crossings either an sram reset of 1 to 20 cycles, asserted at a
                                  random time and released on an sram edge, or a ``trim_apply`` pulse on both ports
``p0.maint``          3,000       maintenance windows, described below
``p0.strobe_phase``   1,000       one strobe moved to core phase 1 halfway, then a core reset
``p0.trim60``         1,000       as steady, with every trim at 60 taps and bit 5 of SRAM B at 127
``p0.seed2``          2,000       as steady, with the power-up register contents of Verilator seed 2 (the other runs
                                  use the seed of the runner, 1 unless given)
``any.phase0`` to     2,000 each  as steady, in core phase 0, 1 or 2
``any.phase2``
``any.core_reset``    3,000       as ``p0.core_reset`` with resets of 1 to 6 cycles, the strobes going on in whatever
                                  phase follows the reset
====================  ==========  ====================================================================================

Maintenance windows alternate between two kinds. In the first, ``maint_enable`` is raised and both ports write 16 words, two cycles apart and one word in four to the same address on both, then read them back from three cycles after the last write, write once more two cycles after the last read and read that word three cycles later. Each read must give ``maint_read_valid`` exactly ``CAPTURE_EDGE`` + 3 = 5 sram cycles after its command with the word last written, and ``sram_model`` must hold the words. The next crossings read the written words on all three tracks. In the second kind, the sram domain is reset while ``maint_enable`` is high. A write issued during the reset must not reach either memory, and a write issued in the first cycle after the release must reach both. The trims must then reload as after any sram reset, and both words are read back through the port.

Groups of checks
~~~~~~~~~~~~~~~~

Each run reports one test per group, named ``pt_lookup.<run>.<group>``. A group passes when it made at least one check and none failed.

================  ================================================================================================
Group             Checks
================  ================================================================================================
``lock``          ``core_locked`` rises after 4 to 6 crossing reference edges from the first one, ``sram_locked``
                  3 to 6 crossings after it, and neither falls again through any reset. Both ``trim_done`` bits
                  stay low until 516 sram cycles after the edge that releases the sram reset and are high one cycle
                  later. The SRAM clocks stay low and CE# high from the second sram cycle of the power-up reset.
                  ``trim_limit`` is zero, or shows SRAM B when one of its bits is trimmed to tap 127
``words``         every present word equals the table, and 2,000 words of both memories equal the file after loading
``missing``       the window rule above, outside the windows of an sram reset, a trim load or a maintenance window
``latency``       latency, ``out_bx``, the two-cycle hold, no output strobe without a lookup in flight, every lookup
                  out by the end
``idle``          tracks that are not valid
``errors``        ``core_phase_error``, ``sequence_error``, ``strobe_phase_error`` and ``sram_phase_error`` stay low,
                  and ``check_error_count`` is zero at the end (not judged in the maintenance runs, which look up
                  random words, nor in the strobe phase runs)
``sram_model``    no timing violation or contention in either memory, reads in both, and no write outside the
                  maintenance runs
``core_reset``    no output strobe while ``core_rst`` is high or in the cycle after it, no lookup strobed before a
                  reset comes out after it, the strobe of the first cycle after every reset is looked up, and
                  ``core_locked`` stays high
``sram_reset``    while the sram reset is held the SRAM clocks are low, CE# is high, no SRAM read happens,
                  ``trim_done`` is low and ``sram_locked`` stays high. The trims load in 516 cycles after the release
                  and after a ``trim_apply`` pulse, and the window rule holds around each reset
``maint``         the maintenance reads and writes above, the later lookups of written words, and the window rule
                  around each maintenance window
``strobe_phase``  ``strobe_phase_error`` is set by the strobe in phase 1, stays set, and is cleared with
                  ``sequence_error`` and ``core_phase_error`` by the next core reset
================  ================================================================================================

Maintenance bench
-----------------

``tb/sram/tb_sram_maintenance.sv`` runs ``pt_lookup`` without lookups, together with ``sram_registers``, on the same clocks, cell models and memories as the Pt lookup bench, with the memories cleared to zero. It drives the target bus as the sram half of the register bridge does, one access at a time, and acts as the control domain: it keeps ``mode`` as written when the access is answered without error, and it stores the calibration trims in the held trims when ``calibration_toggle`` changes. The memory test is shortened to 4096 words (``TEST_ADDRESS_BITS`` 12). Build ``narrow`` sets the clock to data time of both memories to 4.5 ns, which makes the read window narrower than the delay range.

========================  ====================================================================================
Run                       Stimulus
========================  ====================================================================================
``maint.words``           in access mode 40 writes to SRAM A, SRAM B or both, each read back, a read of the
                          broadcast window, eight accesses back to back, then every refusal of Registers in the
                          Pt lookup unit document in lookup mode
``maint.test``            a memory test, with ``table_valid`` and a word write tried while it runs
``maint.stuck_data``      as ``maint.test``, with bit 5 of SRAM A stuck at 1
``maint.stuck_address``   as ``maint.test``, with A10 of SRAM B stuck at 0
``maint.abort``           a test ended by a mode write in its ordered read step, one ended by an sram reset in the
                          same step, and a calibration ended by a mode write
``maint.calibration``,    a calibration, the pattern read back in access mode, then an sram reset and two words
``narrow.calibration``    read back after it
========================  ====================================================================================

Each run reports ``sram_maintenance.<run>.<group>``.

===============  ===========================================================================================
Group            Checks
===============  ===========================================================================================
``words``        every answer within 32 cycles, words read and held as written, refusals as listed, no
                 timing violation or contention in either memory
``test``         the test takes 8 × 4096 sram cycles and up to 40 more, ends done in the complement pass of
                 the random step, a clean SRAM has no error, and SRAM B holds the complemented words after it
``stuck``        a stuck data bit gives ``error_bits`` of that bit, 2 × 4096 errors and the first address
                 whose word differs from the stuck value. A stuck address bit gives address 0 as the first
                 error, expected 0, read the word of the address with that bit set
``abort``        ``aborted`` after each abort, the results cleared by the reset, ``mode`` read back from the
                 control copy after the reset, and the delays back at the held trims after the aborted
                 calibration
``calibration``  both SRAMs done without failure, one result taken by the control domain, every delay at its
                 found trim, trims from 11 to 116 taps, the 32 pattern words read back right, and every trim
                 equal to the one that the bench places by the rule of the Pt lookup unit document from its
                 own sweep (each tap loaded with ``trim_load`` and the 32 words read from each SRAM)
``reload``       after the sram reset every delay at the held trim, no new result, no calibration status,
                 and both words read back
===============  ===========================================================================================

The full memory test (``TEST_ADDRESS_BITS`` 22) is not a run of the runner, because it takes about 50 minutes in Verilator. It is built with ``-GTEST_ADDRESS_BITS=22`` and run with ``+run=test``, and the model parameters ``STUCK_ADDRESS_BIT`` and ``STUCK_DATA_BIT`` of the bench plant a stuck A20 or a stuck data bit through ``sram_model`` parameters.

Table write benches
-------------------

The expected output comes from the model itself. ``model/convert.cc`` and ``model/track.cc`` are compiled into the bench together with ``tb/unit/written_tables.cc``, which gives them the tables that the bench has written instead of the model's own. The tables start as the files of ``rtl/tables/``, which is what the RTL loads, and which ``make tables-check`` compares with the model. Before any simulation the bench runs every crossing of its stimulus through these functions with the unwritten tables and requires ``stubs.txt``, or ``address.txt`` and the valid, phi and theta fields of ``tracks.txt``, for every instance. The track builder bench leaves the Pt word out, so the Pt fields are zero as in the partial track of the RTL.

The wrappers ``tb/unit/stub_converter_write_tb.sv`` and ``tb/unit/track_builder_write_tb.sv`` hold the five converters and the three builders with one write port each. The C++ harness in ``tb/unit/table_writes.h`` drives the crossing bus as ``tb/unit/bench.h`` does, with random register contents at power-up (``--x-initial unique``, with a Verilator context per session whose random reset values follow from ``--seed``), data held for three cycles and noise otherwise, and checks each output strobe in the same way.

The bench keeps the tables as each lookup must see them, following the rule of the unit documents and of Interface, Table write during lookups.

* A lookup returns the entry as written by every write of an earlier cycle, and a lookup in the cycle of a write returns the old entry. The converter reads stubs 0 and 2 in the strobe cycle and stub 1 in the cycle after it, and the builder reads its three tables in the cycle after the strobe.
* A write is committed one cycle after it is issued. The converter waits one more cycle when that cycle is a strobe cycle, and the builder when it is the lookup cycle after a strobe.
* A write issued while ``rst`` is high is not taken, and a reset in the cycle of the commit or before it drops the pending write.
* No reset changes the tables (Interface, Tables).

Writes on one port are at least two cycles apart. The encodings are those of the ports tables: bit 12 of the converter address selects theta, and the builder has CA at 0x000, CB at 0x400 and CT at 0x800, with the data masked to the width of each table.

Each bench runs one traffic session and eight power-up sessions, each from a new model instance. The traffic session takes 2,000 crossings of ``tfmodel gen --crossings 2000 --seed 4 --load mixed --first-orbit-pos 3300``. A core reset comes every 30 to 180 crossings at any cycle of a crossing, for 1 to 6 cycles, with a strobe in the first cycle after it. Around every reset each port writes in the cycle before it, in its second cycle when it lasts three cycles or more, and in the first cycle after it to an entry that the crossing strobed there reads in its second cycle. Two crossings in three then get a write aimed at one of the entries they read, from four cycles before its lookup to one cycle after it, and further writes go to random entries every 5 to 25 cycles. A sweep follows that reads every entry of every table once the writes have stopped: 1,366 crossings in which every phi entry is read at least once and every theta entry at least four times, or 1,024 candidates with stations 1 to 3 in equal phi steps, so that CA and CB read every entry and CT every entry eight times. The power-up sessions run the sweep alone, with no write, after four reset cycles.

Each output is judged in the group of the entries that its lookups read.

===============  ==========================================================================================
Group            Checks
===============  ==========================================================================================
``model``        the model with the tables of ``rtl/tables/`` gives the stage files of the stimulus
``traffic``      outputs that read no written entry, LATENCY 3 against the unit documents, ``out_bx``, the
                 hold, no strobe in or just after a reset, no strobe without a crossing in flight
``written``      outputs that read an entry written before, and at least one output changed by a write
``reset``        outputs that read an entry written around a reset or whose write a reset dropped
``unwritten``    sweep outputs of the traffic session that read only entries never written
``powerup``      sweep outputs of the power-up sessions, which must equal the tables as loaded
===============  ==========================================================================================

Bad inputs
----------

Each check is seen to fail once. A selfcheck test runs a bench with one bad input and passes only when the named group fails, and when that group passes in the clean run.

====================================================  ================================================================
Test                                                  Bad input
====================================================  ================================================================
``selfcheck.pt_lookup.word``                          one word of SRAM B inverted after the load, at the address that
                                                      track 1 of crossing 300 reads
``selfcheck.pt_lookup.latency``, ``any_latency``      LATENCY expected one cycle later
``selfcheck.pt_lookup.missing``                       words expected present before the trims are loaded
``selfcheck.pt_lookup.idle``                          tracks that are not valid expected to carry the table word
``selfcheck.pt_lookup.lock``                          trims expected to load in 517 cycles
``selfcheck.pt_lookup.errors``                        one strobe moved to core phase 1 in a steady run
``selfcheck.pt_lookup.sram_model``                    CE# of SRAM A inverted 0.75 ns before an sram edge
``selfcheck.pt_lookup.core_reset``                    lookups in flight kept in the bench through a core reset
``selfcheck.pt_lookup.sram_reset``                    the sram reset of the bench withheld from the unit
``selfcheck.pt_lookup.maint``                         maintenance reads expected one cycle later
``selfcheck.pt_lookup.strobe_phase``                  no strobe moved, and the flag still expected
``selfcheck.pt_lookup.check``                         bit 14 of one looked-up word flipped in both memories and in
                                                      the reference, so that only its check nibble is wrong
``selfcheck.sram_maintenance.maint_words``            one word of SRAM A changed between its write and its read
``selfcheck.sram_maintenance.maint_stuck``            bit 3 of SRAM B stuck at 1 in a run judged as clean
``selfcheck.sram_maintenance.maint_calibration``      bit 3 of SRAM B stuck at 1 during a calibration
``selfcheck.tables.<unit>.latency``                   LATENCY expected to be 4
``selfcheck.tables.<unit>.order``                     every write applied one cycle late, so that the lookup of the
                                                      next cycle expects the old entry
``selfcheck.tables.<unit>.reset``                     writes during a reset expected to be taken, and pending writes
                                                      to survive it
``selfcheck.tables.<unit>.unwritten``                 one entry of the expected tables changed and never written
``selfcheck.tables.stub_converter.powerup``           a write after the power-up reset left out of the expectation
``selfcheck.tables.<unit>.model``                     one digit changed in ``stubs.txt`` or ``address.txt``
====================================================  ================================================================

A missing tool, a failed build, a crash, a time-out or a missing result line fails every test of the bench concerned. A test listed in ``tests/sram/expected_misses.txt`` with its reason is reported as ``MISS``. The run exits non-zero when any other test fails, when a listed test passes and when a listed name is not a test.

Results
-------

With the maintenance bench and the check nibble, ``python3 tests/sram/run.py --jobs 2`` gave ``144 passed, 0 failed`` in 306 s of wall time with two processes, of which the two calibration runs took 17 and 19 s, each maintenance test run 3 s, and every Pt lookup run 4 to 7 s. The maintenance logs report a test of 32,800 sram cycles for 4096 words, calibrated trims of 64 taps on every bit (35 in build ``narrow``), and answers at most 11 sram cycles after ``target_valid``. The earlier figures below are from the run before those benches.

``python3 tests/sram/run.py --build DIR`` with an empty folder ``DIR`` gave ``120 passed, 3 failed`` in 112 s of wall time with four processes on a shared machine. The three failures are the listed misses below, so the run exited with status 0. Each Pt lookup run took 5 to 7 s, and each table write bench 1 to 3 s. Lines from its logs:

=================================  ======================================================================================
Log                                Line
=================================  ======================================================================================
``pt_p0.steady.log``               ``3000 crossings strobed, 3000 compared, 355 without a valid track, 6702 words found,
                                   296 missing``
``pt_p0.steady.log``               ``core_locked after 5 reference edges, sram_locked 127.1 ns later``
``pt_p0.core_reset.log``           ``28 core resets, 28 first strobes after them``
``pt_p0.sram_reset.log``           ``5 sram resets, 7 trim loads``
``pt_p0.maint.log``                ``2 sram resets, 3 trim loads, 110 maintenance reads, 144 lookups of maintenance writes``
``tables_stub_converter.log``      ``2000 crossings and a sweep of 1366, 5569 writes taken, 136 dropped by 18 resets,
                                   10581 outputs changed by a write``
``tables_track_builder.log``       ``2000 crossings and a sweep of 1024, 2554 writes taken, 107 dropped by 20 resets,
                                   4947 outputs changed by a write``
``tables_track_builder.log``       ``powerup0: 8 lookups of the sweep differ from the tables``
=================================  ======================================================================================

Every word of the Pt lookup matched the table, or was missing where the window rule allows it, in every run. The 296 missing words of the steady run belong to the crossings strobed before the trims were loaded. The selfcheck tests all passed, so each group failed on its bad input. The runner itself was seen to fail the run with a misses file that listed a passing test (``PASS (listed as a miss ...)``) and a name that is not a test, both with exit status 1, and a bench started without ``+pttable`` or with a missing data folder gave no passing result line.

==================================  ====================================================================================
Listed miss                         Cause
==================================  ====================================================================================
``tables.track_builder.powerup``    In five of the eight power-up sessions one entry of CA, CB or CT no longer holds its
                                    value of ``rtl/tables/``. ``track_builder`` commits a pending write in every cycle
                                    that is not a lookup cycle, also while ``rst`` is high, so at the first clock edge of
                                    the power-up reset the pending register writes its start contents into a table.
                                    Stub converter, Table writes, describes this hazard and holds the commit back during
                                    a reset, and Track builder, Table writes, gives the same rule. The stub converter
                                    passes all eight sessions.
``pt_lookup.p0.seed2.lock``         ``core_locked`` rises after 3 crossing reference edges. ``ref_sample_q`` and
                                    ``ref_previous_q`` have no reset and start random, which counts as one consistent
                                    crossing before the first reference edge.
``pt_lookup.p0.seed2.sram_model``   Both memories report a command inside their ZZ recovery at the first sram edge
                                    (1.729 µs). That edge forwards the random start value of ``clock_on_q``, whose
                                    asynchronous reset has not acted in the simulation before it, and the memories take
                                    the random CE# of the I/O registers. Pt lookup, SRAM port, states that the SRAM sees
                                    no edge during the sram reset.
==================================  ====================================================================================

The same Pt lookup runs (steady, core reset, sram reset and maintenance, 2,000 crossings each) passed every group with bench and Verilator seeds 3 and 4. The table write benches passed every group but the track builder power-up group with bench seeds 2 to 5, and with seed 2 the power-up write of the track builder also shows in the ``written`` group of its traffic session.

Open points
-----------

* All three misses come from registers that start random, which is how every bench of the project starts. The device gives every flip-flop a defined value at configuration, and whether those values avoid the three cases was not checked here. The benches test the rules of the unit documents, not a device behaviour.
* Verilator 5.046 does not apply an asynchronous reset that is high from the first evaluation until the first clock edge, which is where all three misses arise. Verilator 5.032 cannot build the Pt lookup bench (``PROCASSINIT`` is an unknown lint code there) and shows random output strobes in the first reset cycle of the write benches, so the benches need Verilator 5.046.
* The Pt lookup runs keep ``CAPTURE_EDGE`` at 2 and use the cell models, which have no delay, so the read window of the interface budget (trim placed from the setup edge) is not exercised. Trims of 0 and 60 taps, and 127 taps on one bit, capture correctly with the model delays, and no other trim was run.
* The benches use associative arrays and classes that Icarus 13 does not accept, so they run in Verilator only and ``sram_model`` contention is not counted. The RTL of the unit itself now elaborates in Icarus.
* The write benches take the commit cycle from the unit documents. A lookup after a write that a reset drops is never seen in the outputs, because every crossing that could see it is in flight when the reset comes.
* In an earlier version of the stimulus, Verilator 5.046 folded to zero a task argument passed from a local variable of an ``always`` block, so the first strobes after a reset were not marked. The stimulus keeps its decisions for each cycle in module variables, and every core reset run prints how many first strobes it checked.

Block benches
=============

Four more benches cover the SRAM maintenance logic, the register bridge, the spy and playback memories and the Ethernet MAC, each unit alone on its own clocks. Their checks come from Specification, Interface, Register protocol (Transport), Clock and reset plan and the unit documents Pt lookup, Register bus, Spy and playback and Ethernet MAC. They use the port names of the RTL and, where a port carries a level held in control, play the part of the control fabric as Register bus describes it.

``python3 tests/blocks/run.py`` builds every bench in Verilator 5.046 (``--binary --timing``, one compile job per build) and runs the cases of ``tests/cases/blocks/runs.txt``, three processes at a time unless ``--jobs`` says otherwise. It prints one line per test and closes with ``N passed, N failed``. ``tests/run_tests.py`` calls it as the test ``blocks``, with ``--full`` at release length, so ``make ci`` and ``make release`` run it. A case line is ``run`` (CI length), ``release`` (only with ``--full``) or ``bad``, and the runner stops on any line it cannot read.

Memory test, SRAM words and table load
--------------------------------------

``tb/sram/tb_memory_test.sv`` holds ``pt_lookup`` and ``sram_registers`` on ``clock_gen`` with its PLL model, as the Pt lookup bench does, and two ``sram_model`` memories with the board delays of the top level. It drives the sram target bus one access at a time and keeps the control copies: ``mode`` follows a write that is answered without error, a mode of 2 or 3 clears ``table_valid``, and the trims take the calibration result when ``calibration_toggle`` changes. The trims reach ``pt_lookup`` from these copies. In the runs with lookups the core side strobes one crossing every three cycles with three valid tracks, whose addresses are those of the table load once it has run.

The stuck faults are planted with the ``set_stuck_data`` and ``set_stuck_address`` tasks of ``sram_model``.

========================  ================  ============================================================================
Run                       Build             Stimulus
========================  ================  ============================================================================
``clean``                 ``sram_short``    memory test of 4096 words per SRAM (``TEST_ADDRESS_BITS`` 12)
``stuck_data``            ``sram_short``    as ``clean``, with data bit 5 of SRAM B stuck at 1
``stuck_address``         ``sram_short``    as ``clean``, with A10 of SRAM A stuck at 0
``access``                ``sram``          words in access mode, refusals in lookup mode and during a test,
                                            ``trim_load``, tests ended by mode writes and by an sram reset, and a
                                            broadcast write in the first cycle after an sram reset
``load``                  ``sram``          calibration, broadcast load of 64 words, ``table_valid``, lookups across
                                            mode changes and refused writes in lookup mode, then an sram reset under
                                            lookups
``late_data``             ``sram_late``     as ``load`` with 3 ns data traces, so that tap 127 reads wrong, starting
                                            with every trim at 127
``calibration_faults``    ``sram_late``     held trims of 20 taps, a calibration ended by a mode write, then one with
                                            data bit 3 of SRAM B stuck at 1
release ``clean``         ``sram``          memory test of all 4,194,304 words per SRAM
release ``stuck_data``    ``sram``          as ``stuck_data`` over all words
release ``stuck_a20``     ``sram``          as ``clean``, with A20 of SRAM A stuck at 0
========================  ================  ============================================================================

The full test takes 26 to 48 minutes of Verilator time per run (209.7 ms of simulated time at 75 to 134 µs a second in the release runs below), so CI runs it over the low 12 address bits. A stuck address bit above the tested range is invisible there, which is why CI plants A10 and the release run plants A20.

======================  ==========================================================================================
Group                   Checks
======================  ==========================================================================================
``target``              every access answered within 10 cycles of ``target_valid`` (Pt lookup, Registers)
``answer_time``         every register other than an SRAM word answered two cycles after ``target_valid``
``memtest``             the test runs through all three steps of both passes, ends done and not aborted, neither
                        SRAM fails without a fault, no SRAM timing violation or contention
``pattern``             after the write step of the first pass no two addresses one bit apart hold the same word,
                        and after the test every word is the complement of its first-pass word, in both SRAMs
``duration``            the test takes 8 × 4096 sram cycles (per pass a write every two cycles and two reads of one
                        a cycle, Specification, Pt table memory), within the polling step of the bench
``stuck``               the faulty SRAM reads failed with exactly 2 × 4096 errors, errors in the first pass and with
                        the complement, first expected and read words that differ. A stuck data bit gives
                        ``error_bits`` of that bit alone, a read word with the stuck value, the first-pass word that
                        the SRAM held at the first error address, and (when both SRAMs were written alike) the first
                        address whose word differs from the stuck value. A stuck address bit gives address 0. The
                        other SRAM passes
``words``               writes of the A, B and broadcast windows land in the right memories, reads return the held
                        word, a read of the broadcast window is refused, eight write and read pairs back to back
``refusals``            word accesses refused and the memories unchanged in lookup mode and during a test,
                        ``trim_load`` refused in lookup mode and during a test and taken in access mode,
                        ``table_valid`` refused during a test, writes of result registers refused
``abort``               a mode write ends a test as aborted on both SRAMs. A write of 2 during a test ends it and
                        starts nothing, and the next write of 2 starts a test
``sram_reset``          a test cut by an sram reset ends with ``aborted``, cleared results, no restart and no SRAM
                        write after the release. The trims reload in 516 cycles, the broadcast write of the first
                        cycle after the release reaches both memories. Under lookups, the reset keeps the held trims
                        and the 64 table words and the lookups resume with the right words
``reset_inflight``      at most the writes already issued complete after the release of an sram reset cut into a test.
                        Interface leaves such a word undefined, so SRAM timing faults in that reset are reported and
                        left out of ``words``
``table_load``          every word found equals the memory of its track (A, B, A or B by the parity of the
                        crossing), words are found in lookup mode and missing in every other mode, outside eight
                        crossings around a mode change, an sram reset or a trim load, the broadcast words reach both
                        memories
``calibration``         both SRAMs done, not failed and not aborted, one result taken, every trim 64 when every tap
                        passes (Pt lookup, Read calibration), equal trims on bits of equal timing, ``trim_load``
                        taken. In ``late_data`` words read wrong with trims of 127 before, and right after
``calibration_abort``   the aborted calibration reads aborted on both SRAMs, sends no result, loads the held trims
                        again, and words then read right
``calibration_fail``    SRAM B reads failed and SRAM A not, no result is sent, the held trims are loaded again and
                        words read right once the fault is removed
======================  ==========================================================================================

Register bridge
---------------

``tb/unit/tb_register_bridge.sv`` connects ``register_bridge_control`` on a 125 MHz control clock to ``register_bridge_target`` on a target clock that the bench can stop, and puts a block of sixteen registers behind the target bus that answers after 0 to 32 cycles and refuses any higher address. The domain reset comes from a ``reset_sync`` on the target clock. The four runs use the sram (6.25 ns), core (8.333 ns), word (12.5 ns) and crossing reference (25 ns) periods.

=========================  ===================================================================================
Group                      Checks
=========================  ===================================================================================
``target``                 one ``target_valid`` per access, address and data held until ``target_ready``
``protocol``               one ``done`` per request, at least one cycle after it and at most 132 cycles
``access``                 300 random reads and writes give the data written, missing registers their error
``reset_refusal``          while the domain is in reset an access is refused within two cycles and never reaches
                           the target, and a write cut by the reset ends with an error and is not executed
``release``                after each release accesses are refused until the release is seen, the first accepted
                           one gives its own data within two target cycles and six control cycles of the release
``timeout``                a write to a domain whose clock stops ends with an error 128 to 130 cycles after the
                           request, the domain is then refused at once until its reset, with the clock stopped, in
                           reset and after the clock returns
``late_write``             with a reset before the clock returns, the write that timed out is never executed and
                           the next accesses get their own data
``late_write_no_reset``    the same when the clock returns without a reset (the case of design review R6 and of
                           Interface, Access to a domain in reset or without its clock)
``wrong_tag``              an answer with another tag leaves the access waiting, and the answer with its own tag
                           ends it with that answer's data
=========================  ===================================================================================

Spy and playback
----------------

``tb/link/tb_spy.sv`` runs one ``link_spy`` on an 80 MHz word clock and the ``output_spy`` on a 120 MHz core clock set 1 ns off the word edges. The bench drives the spy port of the link with a frame every second word cycle, frame counts through the orbit and the flags of Spy and playback, and the output spy port with one frame per crossing outside the gap. A core counter drives the gap window over crossings 3444 to 3563 and ``bx_valid``.

=====================  ========================================================================================
Group                  Checks
=====================  ========================================================================================
``registers``          every link spy request answered two word cycles after ``target_valid`` and every output spy
                       request three core cycles after it, answers zero outside ``target_ready``, writes of
                       status and spy entries refused, addresses of registers held in control refused
``capture``            a capture started at once fills 1024 entries with consecutive frames from the write on,
                       every word of every entry as in Specification, then done and bit 0 low
``capture_count``      captures from frame count 1234 and 3500 start at the first aligned frame of that count
``capture_error``      a capture with bit 2 starts at the first aligned frame with a CRC or crossing error outside
                       the window and the gap
``stop``               a write of 0 stops the capture and keeps the count of entries
``reset``              an rx reset clears ``spy_control`` and ``spy_status`` and keeps the memory
``playback_memory``    every playback entry written by register, words 0 to 2 read back, word 3 zero
``playback``           over six orbits every crossing 0 to 3443 is written exactly once, in order, in word cycle
                       r + 2 (v − 3444) + 1 after the window rise r, with entry (v − ``playback_start``) modulo 3564
                       and its CRC and crossing checks, or an empty entry outside the played range. Settings changed
                       in mid-orbit apply from the next one, a count of 0 plays nothing, and ``playback_enable``
                       falls when playback is turned off
``playback_reset``     after an rx reset no playback write until the next window rise, and the orbit then plays
``output_capture``,    output spy captures at once and from input crossing 2000, 1024 entries with the frame and
``output_count``       its input crossing
=====================  ========================================================================================

Ethernet MAC
------------

``tb/unit/tb_ethernet.sv`` connects ``ethernet`` (with ``PHY_RESET_CYCLES`` 300) to ``sim/board/rgmii_phy.sv``, whose clock starts with ``phy_reset_n``. The bench plays the protocol engine on the payload stream, the transmit buffer and the management target port, and the PHY on MDIO (clause 22, a register file of 32 words). The rgmii rx reset comes from a ``reset_sync`` on ``rgmii_rxc``. Run ``board11`` has the PHY clock 50 ppm fast and run ``board0`` 100 ppm slow.

==================  =========================================================================================
Group               Checks
==================  =========================================================================================
``phy_reset``       ``phy_reset_n`` low in the control reset and high ``PHY_RESET_CYCLES`` to 4 more cycles after it
``stream``          ``rx_first`` opens and ``rx_last`` closes every payload, one ``rx_commit`` or ``rx_abort`` a
                    cycle or more after ``rx_last``, no byte outside a payload, nothing left open
``udp``             datagrams of 1 to 1472 bytes, with and without a UDP checksum, to the board and broadcast
                    MAC, and four frames at the shortest gap, each committed once with its payload and source
``fcs``             frames with a bad FCS give one ``mac_drop`` and no commit, a broadcast IPv6 frame too, and
                    one for another MAC nothing
``length``          runts of 50 and 63 bytes, oversize frames of 1519 and 1546 bytes and a frame shorter than
                    its IPv4 length dropped, a frame of 64 bytes accepted
``ipv4``            bad header checksum, a 24-byte header, more fragments, a fragment offset, a bad UDP checksum
                    and a UDP length short of the IPv4 length dropped. No DF flag is accepted
``ignore``          another MAC, IPv4 address, UDP port or EtherType gives nothing
``arp``             requests for the board, broadcast and unicast, answered with the reply of Ethernet MAC, ARP.
                    Requests for another address and ARP replies give nothing
``transmit``        replies of 0 to 532 bytes leave as Ethernet MAC, Transmit path, gives them: FCS and preamble,
                    padding to 60 bytes, every header field, the IPv4 checksum, UDP checksum 0 and the payload.
                    One ``tx_done`` per reply, the frame at the PHY by then, no gap below 12 bytes, a reply and an
                    ARP reply at once both sent intact
``rx_reset``        three rgmii rx resets of 1 to 20 cycles inside a 600-byte frame: the frame is not committed,
                    at most one ``mac_drop``, and the next frame is committed
``rx_reset_close``  the cut frame's payload is closed before the next frame, and that frame gives one payload
``mdio``            write and read frames with the fields of Management interface, MDC period at least 400 ns
                    with both halves at least 160 ns, MDIO changed only while MDC is low, released in the read
                    turnaround, ``busy`` and its refusal, answers in the cycle after ``mdio_target_valid``
``control_reset``   a control reset in mid-reply and mid-frame: PHY reset, MDC low and MDIO released in it, no
                    ``tx_done`` for the cut reply, ``mdio_status`` zero, then a datagram, an ARP request and a reply
                    handled as before
==================  =========================================================================================

Bad inputs of the block benches
-------------------------------

Each ``bad`` case runs a bench with a wrong expectation, and passes only when the named group fails and passes in the clean run.

===================================  ===========================================================================
Test                                 Bad input
===================================  ===========================================================================
``selfcheck.ethernet.udp``           one payload byte of the sixth datagram changed in the expectation
``selfcheck.ethernet.fcs``           the first bad-FCS frame sent with a good FCS, still expected dropped
``selfcheck.ethernet.arp``           the ARP sender address expected one higher
``selfcheck.ethernet.transmit``      the first payload byte of each reply expected inverted
``selfcheck.ethernet.mdio``          the read data expected to be zero
``selfcheck.sram_short.stuck``       one more error expected for the stuck data bit
``selfcheck.sram_short.pattern``     one first-pass word changed in the bench's copy
``selfcheck.sram.words``             the sixth word expected inverted
``selfcheck.sram.table_load``        the hundredth word found expected inverted
``selfcheck.sram.calibration``       trims of 63 expected
``selfcheck.bridge.wrong_tag``       the data of the answer with the wrong tag expected
``selfcheck.bridge.access``          one write recorded inverted in the bench's model
``selfcheck.bridge.timeout``         the timeout expected three cycles later
``selfcheck.spy.capture``,           one bit of one expected entry changed
``selfcheck.spy.capture_error``
``selfcheck.spy.playback``           one bit of playback entry 7 changed in the expectation
``selfcheck.spy.output_count``       the input crossing of one expected output entry inverted
===================================  ===========================================================================

A failed build, a crash, a time-out or a missing result line fails every test of the bench concerned. Tests listed in ``tests/blocks/expected_misses.txt`` are reported as ``MISS``, and the run fails when any other test fails, when a listed test passes and when a listed name that the run reaches is not a test.

Results of the block benches
----------------------------

``python3 tests/run_tests.py --short --only '^blocks$'`` on the working tree that followed commit 6a0b9ec, which runs ``tests/blocks/run.py`` with two processes, gave 120 passed and 4 listed misses, with no other failure, in 419 s. Almost all of it goes to the seven Verilator builds (944 s on one process), and no simulation takes more than 9 s.

=============  ======  ======  =============  ==================================================================
Bench          Tests   Passed  Listed misses  Runs
=============  ======  ======  =============  ==================================================================
Ethernet MAC   31      31      0              ``board11``, ``board0`` and five bad inputs
SRAM           39      39      0              seven runs (three memory tests of 4096 words) and five bad inputs
Bridge         39      35      4              four target clocks and three bad inputs
Spy            15      15      0              one run of six played orbits and four bad inputs
=============  ======  ======  =============  ==================================================================

==========================================  ==================================================================
Listed miss                                 Cause
==========================================  ==================================================================
``bridge.<run>.late_write_no_reset``        The write that timed out on a stopped target clock is executed when
(all four target clocks)                    the clock returns without a domain reset, because the target half
                                            still sees the request toggle. Interface, Access to a domain in reset
                                            or without its clock, says that no access answered with the bus
                                            error status is executed later. Register bus, Refusal rules, states
                                            the case as a limitation
==========================================  ==================================================================

The release runs of the memory test over all 4,194,304 words of both SRAMs (``python3 tests/blocks/run.py --full --only '^sram\.(clean|stuck)'``) took 2,826 to 2,888 s each in Verilator, at about 75 µs of simulated time a second, and all 13 tests passed. A later run of ``clean`` and ``stuck_a20`` on changed maintenance logic passed again (2,705 and 2,674 s, 9 tests). ``make release`` of f89e342 ran ``clean``, ``stuck_data`` and ``stuck_a20`` again on the present maintenance logic, in 1,562 to 1,623 s each at about 130 µs of simulated time a second, and all 13 tests passed, 209.741 ms for the test of each run (``runs/release_f89e342/README.md``).

====================  =============================================================================================
Run                   Result
====================  =============================================================================================
``sram.clean``        33,558,519 sram cycles (209.741 ms), no error on either SRAM, no two first-pass words one
                      address bit apart equal, every second-pass word the complement of the first
``sram.stuck_data``   SRAM B failed with 8,388,608 errors (2 × 4,194,304) in both passes, ``error_bits`` 0x00020,
                      first error at the first address whose word has bit 5 clear. SRAM A passed
``sram.stuck_a20``    SRAM A failed with 8,388,608 errors in both passes and the first error at address 0. SRAM B
                      passed
====================  =============================================================================================

Open points of the block benches
--------------------------------

* The full memory test runs only at release length, and CI plants A10 in its 4096-word test instead of A20. No other high address bit and no address bit stuck at 1 was run at full length.
* The spy bench checks the playback timing against the rule of Spy and playback in ``link_spy`` alone. The write of a played frame into a real alignment buffer, next to the frame that ``link_rx`` would have written, is not simulated here.
* The bridge bench runs the two halves of one bridge. The fabric around them (``bus_domain``, the ``bridge`` register and its timeout count, the refusal of four cycles) is not run here.
* ``rgmii_phy`` cannot send RX_ER or a short preamble, so the receive-error status and preambles other than seven bytes are not run, and the 9 to 11 cycles from RX_DV to ``rx_commit`` given by Ethernet MAC are not checked. The PHY model has no reset, so the bench clears its half-collected frame after a control reset.
* The calibration runs check the trims found by their rule (64 when every tap passes, equal on bits of equal timing) and by reading words with them, not against a sweep of the read window.
* The benches use classes and queues and run in Verilator only.
