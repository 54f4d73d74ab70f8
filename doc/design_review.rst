Design review
=============

The plan was reviewed against the requirements before design work, for ordinary operation, for limits, errors and mode changes, and for budgets. A second pass over the plan added cases S1 to S5. Each row gives the failing case, its severity, the fix, and the test or run that covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tx word divider can start on any of seven edge-clock phases and the tx side saw the crossing start only through a synchronizer, so a restart could move the output by one crossing without notice.
     - serious
     - A 40 MHz marker from the tx PLL (VCO / 14). After each lock the divider is restarted until the word clock sits on the chosen marker phase, frames launch from the marker, and busy stays up until the check passes. The output link sends training in its gap.
     - A bench of the launch logic with the cell models restarted the tx clocks 16 times, seven forced through every divider phase and nine at random instants, and put the first bit of all 4,828 frames on the same bit period (``runs/ooc/tx_launch.md``). The committed bench ``link_tx.restarts`` in ``tests/link/run.py`` restarts the tx clocks through the launch alignment and requires the same launch edge. The top-level test ``top.tx_restart``, at release length, passed on commit bf3d0d6 with the first bit on bit 7 and latency 20 after every restart and 10,782 crossings equal to the model, and ``top.main`` restarts the tx divider once at CI length.
   * - R2
     - A bc0 one crossing off (a glitch, or a relock sampling bc0 near its edge) re-set the crossing counter and moved every read by one crossing without any late entry.
     - serious
     - bc0 sets the counter only when armed (power-up, resync, recovery). In running it is compared, a mismatch is counted and raises busy, and the counter stays. Each link's write-to-read slack is recorded at alignment and checked in a two-sided window.
     - ``bx_counter`` benches in ``tests/link/run.py``: bc0 one crossing early or late in running is counted and flagged with the counter unchanged, and two consecutive mismatches raise the recovery request. ``top.main`` shifts bc0 one crossing late and then early in running: the frames and the latency stay those of the model, and busy rises and falls as the specification gives. A bc0 that sets the counter one crossing behind keeps every gap window over the training frames wherever it falls: ``top.bc0_behind_gap``, ``top.bc0_behind_gap_end``, ``top.bc0_behind_after_gap`` and ``top.bc0_behind_before_gap`` set it inside the gap, in its last crossing, in the second crossing after it and 13 crossings before it, with no window error and every frame equal to the model one crossing later, and the gap window check of every top-level scenario refuses a window that opens twice in one gap. ``bx_counter.move_sweep`` sets it one crossing behind and one ahead at every orbit position with the offsets moved as the top level moves them, and every window keeps its place in time.
   * - R3
     - Buffer slots indexed by a 4-bit crossing number replayed a frame 16 crossings old after a CRC drop, and the 120-crossing gap either replayed stale frames or sent every link back to training.
     - serious
     - Written flag per entry, set by the write's arrival in the core and cleared by the read, kept through a core reset and dropped when no read takes it within 64 core cycles of the link's last arrival. A CRC failure writes an empty error entry into its predicted slot. A per-link gap window masks the checks, runs the eye probe and passes empty frames without a late flag.
     - ``align_buffer`` benches in ``tests/link/run.py``: a dropped frame, a CRC-error entry, a link stopped longer than the buffer depth, the gap window with a frame written inside it, core holds of 40 to 240 crossings with every read after the release delivered (``core_hold_*``), a link stopped through a core hold longer than an orbit (``stopped_link_*``), and two orbits in the front-end bench. At the top level ``top.main`` drops single frames, replaces the first frames after two gaps by training and stops one link past the buffer depth, and every compared frame equals the model. ``top.core_hold`` holds the core five times for 40 to 240 crossings in mid-traffic and compares every crossing read after busy falls, the first two buffer laps included.
   * - R4
     - The latency table booked 4 crossings from arrival to buffer read, while the latest link needs 5 to 6, which spent the reserve before the matcher was built.
     - major
     - Front end booked at 6 crossings, Pt lookup with output at 5, reserve 1. Every stage is derived in nanoseconds in the specification with its assumed figures marked.
     - The top-level bench measures the latency at the earliest and latest arrival phase (``top.same.arrival``, ``top.same.launch``): 20 crossings in both runs, first bit on the same bit period, and ``top.main`` and ``top.late`` equal the model on every one of 19,756 and 17,673 compared crossings (``doc/test_plan.rst``, Results).
   * - R5
     - One stored reply keyed on the sequence number alone executed a reordered retransmission twice, dropped the first write of a restarted tool and let two clients overwrite each other's reply.
     - major
     - One replay entry for each of four clients, keyed by source address and port. Next number executes, last number replays, any other number gets a status reply with the expected number. A session request returns an epoch that changes at every control-domain reset.
     - ``make model``: the message model and the pipeline model finish without error, and 17 planted rule bugs are each caught. The top-level tests ``top.protocol.*`` play the 19 cases of ``tests/cases/protocol/`` through the RGMII PHY model and the real pins, with loss, duplication, reordering, a reordered duplicate write (``replay-after-newer-write``), two clients writing one register and a client restart, and check every reply field. All 19 passed at CI length on commit 6ff5a93 (``doc/test_plan.rst``, Results). ``make -C murphi cases`` runs the same cases against the reference of the rules and catches each of its 16 planted bugs.
   * - R6
     - A write that timed out while its target domain had no clock was executed when the domain came back, and its acknowledge completed the next access with wrong data.
     - major
     - Tagged bridge transactions with echoed tags. After a timeout the domain is refused until the sequencer has reset both bridge halves. A target accepts requests only after its reset release is seen in the control domain.
     - The top-level tests ``top.registers`` and ``top.links`` hold the sram, core, rx word and tx word clocks low between request and acknowledge, with and without a domain reset before the clock returns, and require the bus error status, no late execution and the next access's own data. They passed on the shared tree of commit 6439576, after the fabric was made to reset a domain on every bridge timeout (Register bus unit document). The block bench ``bridge`` checks tags, the timeout, refusal until both halves are reset and refusal until the release is seen, and lists the bridge alone executing a stopped write when its clock returns without any reset (``bridge.*.late_write_no_reset``), which the fabric's reset rules out. An access in the first cycle after a reset ends cannot be aimed at from the pins (README, Known issues).
   * - R7
     - A memory test writing one value per cell passes a bit stuck at that value, and data taken from the low address bits hides a stuck A18 to A21.
     - minor
     - Test data depends on every address bit, and the whole test runs with that data and with its complement.
     - Block bench ``sram_short`` of ``tests/blocks/run.py`` at CI length (4,096 words): a clean pair passes, a stuck data bit and a stuck A10 are each reported with their first address and failing bits, with the data and with the complement. At release length the same bench ran all 4,194,304 words of both SRAMs: clean in 209.7 ms, a stuck data bit 5 and a stuck A20 each with 8,388,608 errors and the correct first address, on the maintenance RTL of the same session before its last pipelining (``doc/unit_benches.rst``). The top-level test ``top.recovery`` runs the test through the pins over 1,024 addresses with a stuck data bit and a stuck address bit planted in the SRAM models.
   * - R8
     - Core and sram share a 480 MHz VCO, so some launch and capture edges are 2.08 ns apart, and nextpnr times no path between two PLL outputs.
     - serious
     - Transfers only on the wide phase pairs (core to sram from core phases 0 and 1, sram to core from sram phases 0, 2 and 3). A crossing check bounds these routed paths, hold included with PLL output skew.
     - ``scripts/timing_check.py`` bounds every routed crossing against ``constraints/crossings.csv``. It fails on the planted reports of ``tests/cases/timing/`` (a path over its bound, an unlisted pair of domains, an sram to capture path and a delay-line control over its period), which ``tests/constraints/run.py`` runs in CI. On the four seeds of commit a88f037 every crossing was inside its bound but one marker to word transfer on seed 1, 1.607 ns against 1.49 (``runs/pnr_a88f037/README.md``).
   * - R9
     - Bank 3 holds 13 of the 30 input pairs, and a second edge clock or divider gives an edge-to-word skew set by two unrelated routes that no timing data here covers.
     - serious
     - The edge clock bridge drives ECLK0 of banks 2 and 3 from the rx PLL and one divider makes the word clock for both. Every build checks the bridge selection in the text configuration. The skew stays an assumed figure and a known issue.
     - ``scripts/check_bridge.py`` passed on every routed run of the full image, and fails on the must-fail case of ``tests/cases/constraints/``.
   * - R10
     - No CI step read a constraint, so a core clock changed to 100 MHz, speed grade 6 or a pin moved within its bank survived every check.
     - major
     - A constraints check compares every pin, I/O standard, frequency, PLL and divider parameter and flow setting with the pin and clock tables, and the pins with the package data.
     - ``tests/constraints/run.py`` in CI with its must-fail cases (core clock at 100 MHz, speed grade 6, a pin moved within its bank, a PLL divider changed), and fault 1 of ``tests/faults/faults.csv`` (a pin moved in the LPF), which the constraints check catches.
   * - R11
     - PHY reset in bank 8 follows the flash voltage, which is either above the PHY's absolute maximum or below its input high level.
     - minor
     - PHY reset moves to the free 2.5 V pin of bank 6.
     - ``scripts/check_pins.py`` compares each pin's bank voltage with its standard and device, and fails on the must-fail case with the PHY reset in bank 8.
   * - S1
     - Only this board loses its crossing clock. Upstream boards send training only in the gap, but recovery retrained the links before bc0 had set the counter, so the tap scan compared data with the training pattern and never finished.
     - serious
     - The armed bc0 sets the crossing counter before link training. Links train only inside their gap windows and carry the tap scan over successive orbits.
     - Front-end bench ``link_rx.bringup`` in ``tests/link/run.py``: with upstream links that send training only in the gap, no training happens before the armed bc0 sets the counter, and every link aligns inside its gap windows, within 6 of them (``link_rx.*.training_time``). The top-level scenario ``clock_loss`` runs the recovery with upstream links that send training only in the gap, and passed at release length on commit bf3d0d6.
   * - S2
     - Read calibration after a clock loss either wrote its pattern over live Pt table words (the table fills the SRAM) or was skipped with the trims lost in the reset domain.
     - major
     - The trims are held in the control domain and reloaded into the delay cells during recovery. The pattern calibration runs only before a table load, never in clock recovery.
     - Block bench runs ``sram.load`` and ``sram_late.late_data``: the calibration stores its trims in the held trims, and after a reset of the sram domain every delay is back at its held trim with no new calibration and the table intact. The top-level test ``top.recovery`` interrupts the crossing clock after a table load and trim writes and reads the table, the trims and ``table_valid`` back unchanged after the recovery (commit 6ff5a93). With the simulation models every tap reads correctly, so only the late-data build makes the calibration find a window edge.
   * - S3
     - A crossing clock that misses a few edges relocks the PLLs before the monitors see a loss, and the counter, now off, is never re-armed, so busy stays up until a resync.
     - serious
     - Full clock recovery starts on any loss of PLL lock, latched in the control domain, and on two consecutive bc0 mismatches.
     - The ``bx_counter`` bench covers the recovery request on two consecutive mismatches. At CI length ``top.recovery`` removes one edge of the crossing clock, which changes nothing on the status pins, and then two edges, after which the full recovery brings busy down again with frames equal to the model at latency 20 (commit 6ff5a93). At release length ``clock_loss`` interrupts the crossing clock with 1, 2, 3, 10 and 1000 missing edges and a 1 ms stop, and passed on commit bf3d0d6 with 15,198 crossings equal to the model. The one missing edge relies on the PLL model's assumed ride-through.
   * - S4
     - A frame that arrives just after its read time sets its written flag, and the read one buffer lap later takes its stubs for a newer crossing.
     - serious
     - Each entry stores the full crossing number extended from the frame count, and a read accepts an entry only when that number equals the crossing being read.
     - ``align_buffer`` benches ``late_frame`` and ``wrong_crossing_entry`` in ``tests/link/run.py``: a frame arriving just after its read is flagged late and never used one buffer lap later.
   * - S5
     - A control program restarted from new ports fills all four replay entries with dead clients, and the plan did not say what a fifth session request gets.
     - major
     - A session request replaces the least recently used entry when all are taken. A request from a client without an entry gets a no-session reply and is never executed.
     - ``murphi/protocol.m`` with two clients sharing one entry, so that the replacement happens. The top-level tests ``top.protocol.lru-replacement`` and ``top.protocol.restart-until-displaced`` (a control program restarted from new ports until a fifth port takes an entry, whose old client then gets the no-session reply and is never executed) passed through the pins on commit 6ff5a93.
