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
``errors``        ``core_phase_error``, ``sequence_error``, ``strobe_phase_error`` and ``sram_phase_error`` stay low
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
* ``sram_io`` takes its sites as an unpacked array of strings, which Icarus 13 does not accept, so the bench runs in Verilator only and ``sram_model`` contention is not counted.
* The write benches take the commit cycle from the unit documents. A lookup after a write that a reset drops is never seen in the outputs, because every crossing that could see it is in flight when the reset comes.
* In an earlier version of the stimulus, Verilator 5.046 folded to zero a task argument passed from a local variable of an ``always`` block, so the first strobes after a reset were not marked. The stimulus keeps its decisions for each cycle in module variables, and every core reset run prints how many first strobes it checked.
