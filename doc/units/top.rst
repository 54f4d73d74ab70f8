Top level
=========

``sector_processor`` is the top module of the image. Its ports are those of ``constraints/pins.csv``, with the true side only of every LVDS pair (``bx_clk_p``, ``link_rx_p[29:0]``, ``link_tx_p[7:0]``). It holds the clock cells, the control domain with its reset sequencer, status outputs, Ethernet MAC, protocol engine and register fabric, the bridges and register decoders of the other domains, the whole track-finding path at full size, the spies and the SRAM maintenance. Beyond wiring it contains only the configuration reset values, the gap window offsets, the merge of the Pt words into the tracks, the MDIO driver and the latency checks.

The ordered list of synthesizable files is ``rtl/files.f``, packages first. The Makefile and the testbenches read it.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 18 22 36

   * - Instance
     - Module
     - Clocks
     - Function
   * - ``clocks``
     - ``clock_gen``
     - all PLL outputs
     - PLLs, edge clock bridge, edge clock syncs and dividers
   * - ``sequencer``
     - ``reset_sequencer``
     - control and every domain clock
     - power-up reset, crossing clock monitor, PLL and rx edge clock restart, domain resets, recovery
   * - ``counter``
     - ``bx_counter``
     - core, crossing reference
     - local crossing counter, bc0 and resync, read schedule, gap windows
   * - ``receivers``
     - ``rx_frontend``
     - rx edge, rx word, core
     - 30 DELAYF and IDDR71B, five ``link_rx`` and five ``align_buffer``
   * - ``g_finder.g_convert[l].converter``
     - ``stub_converter``
     - core
     - angle tables of link ``l``, one output copy per zone matcher
   * - ``g_finder.g_zone[z].matcher``
     - ``zone_matcher``
     - core
     - road matching in zone ``z`` with ``NUM_PATTERNS`` patterns
   * - ``g_finder.cancel``
     - ``ghost_cancel``
     - core
     - cancellation of the 12 candidates and best three
   * - ``g_finder.g_build[t].builder``
     - ``track_builder``
     - core
     - Pt address and partial track of track ``t``
   * - ``lookup``
     - ``pt_lookup``
     - core, sram, sram capture, crossing reference
     - Pt lookup on both SRAMs through two ``sram_port``
   * - ``transmitter``
     - ``link_tx``
     - core, tx edge, tx word, tx marker, tx sample, control
     - TX buffer, launch-phase alignment, eight ODDR71B
   * - ``status_outputs``
     - ``status``
     - control
     - ``status[3:0]``
   * - ``mac``
     - ``ethernet``
     - control, rgmii rx
     - RGMII MAC, ARP, IPv4 and UDP, management interface, PHY reset
   * - ``engine``
     - ``register_protocol``
     - control
     - register protocol, master of the register bus
   * - ``registers``
     - ``register_bus``
     - control
     - register fabric, control halves of the four bridges, control and status registers, configuration registers
   * - ``core_bridge``, ``sram_bridge``, ``rx_bridge``, ``tx_bridge``
     - ``register_bridge_target``
     - core, sram, rx word, tx word
     - target halves of the bridges
   * - ``core_side``, ``sram_side``, ``rx_side``, ``tx_side``
     - ``core_registers``, ``sram_registers``, ``rx_registers``, ``tx_registers``
     - core, sram, rx word, tx word
     - register decoders of the domains, ``sram_registers`` with the SRAM maintenance
   * - ``g_spy[l].spy``, ``out_spy``
     - ``link_spy``, ``output_spy``
     - rx word, core
     - spy and playback memories of link ``l``, output spy

Every PLL and divider output is carried on a top-level net of the name in Clock and reset plan (``core_clk``, ``sram_clk``, ``sram_capture_clk``, ``crossing_ref_clk``, ``rx_edge_clk``, ``rx_word_clk``, ``tx_edge_clk``, ``tx_word_clk``, ``tx_marker_clk``, ``tx_sample_clk``), which is where the ``FREQUENCY NET`` lines of the LPF apply. The control clock is the ``osc_clk`` port and the crossing clock the ``bx_clk_p`` port. The crossing clock monitor clocks its divider from ``bx_clk_p`` directly.

Crossing bus
------------

The units are joined on the crossing bus of Core schedule and unit interfaces. The parallel instances of a unit run in lock step, so the strobe and crossing number of instance 0 drive the next stage.

* The three stubs of converter ``l`` become entries ``3l`` to ``3l + 2`` of the 15 stubs that every zone matcher takes.
* The three candidates of matcher ``z`` become entries ``3z`` to ``3z + 2`` of the 12 candidates of ``ghost_cancel``.
* Track ``t`` of ``ghost_cancel`` goes to track builder ``t``, and the three addresses and valid bits go to ``pt_lookup``.
* The tracks go to ``link_tx`` on the strobe of ``pt_lookup``.

The partial tracks of the track builders are delayed by the latency of ``pt_lookup`` in a shift register, so they meet their Pt words in the cycle of the ``pt_lookup`` strobe and stay with them for the two cycles after it. A track is sent with the valid bit of its partial track, charge, quality and pt from its Pt word, and phi and theta from the partial track. A missing Pt word arrives as zero from ``pt_lookup``, so its track is sent with valid set and charge, quality and pt zero. The delay is the booked lookup latency of the next section, which the stage timing check holds against the unit in simulation. The merge is one level of logic in front of the CRC of ``link_tx``, which writes the TX buffer on the edge that samples the strobe.

Configuration
-------------

Every configuration register held in control takes its reset value from a parameter of ``sector_processor``, and ``register_bus`` drives it to its unit (Register bus). The counter and link values are the reset values of their unit documents.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 42

   * - Parameter
     - Value
     - Unit port
     - Meaning
   * - ``NUM_PATTERNS``
     - 10
     - ``zone_matcher``
     - patterns per zone, 11 after the planned growth
   * - ``TRACK_FINDER``
     - 1
     - none
     - 0 leaves out the converters, zone matchers, ghost cancellation and track builders, for the bring-up image
   * - ``TABLE_DIR``
     - ``rtl/tables``
     - ``stub_converter``, ``track_builder``
     - folder of the table contents, relative to the folder of the tool run
   * - ``LATENCY``
     - 20
     - ``latency``
     - L in crossings, derived below
   * - ``BC0_PRESET``
     - 0
     - ``bc0_preset``
     - orbit position of the crossing in which bc0 is high
   * - ``READ_OFFSET``
     - 19
     - ``read_offset``
     - core cycles from the start of local crossing N to the buffer read of N
   * - ``ARRIVAL_OFFSET``
     - 127 for every link
     - ``arrival_offset``, through the window offsets below
     - core cycles by which the gap window of each link lags the counter, 127 to derive them from the slack
   * - ``PROBE_TAPS``
     - 8
     - ``rx_frontend``
     - eye probe offset in taps
   * - ``UI_TAPS``
     - 71
     - ``rx_frontend``
     - taps of a one-UI move
   * - ``CRC_ERROR_LIMIT``, ``CROSSING_LIMIT``
     - 4, 4
     - ``rx_frontend``
     - consecutive bad frames that send a link back to training
   * - ``LOCK_FRAMES``
     - 8
     - ``rx_frontend``
     - good frames before a link is aligned
   * - ``SLACK_MARGIN``
     - 2
     - ``rx_frontend``
     - allowed drift of the slack from its recorded value, core cycles
   * - ``SLACK_LOW``, ``SLACK_HIGH``
     - 1, 12 for every link
     - ``rx_frontend``
     - slack window in core cycles
   * - ``CLOCK_PRESENT_CYCLES``
     - 125,000
     - ``reset_sequencer``
     - 1 ms of crossing clock before the PLLs are released
   * - ``LOCK_TIMEOUT_CYCLES``
     - 2,500,000
     - ``reset_sequencer``
     - 20 ms for the three locks
   * - ``PHY_RESET_CYCLES``
     - 2,097,152
     - ``ethernet``
     - 16.8 ms of PHY reset after the control reset
   * - ``ERROR_HOLD_CYCLES``
     - 16,777,216
     - ``status``
     - 134.2 ms of error after the last fault
   * - ``TEST_ADDRESS_BITS``
     - 22
     - ``sram_registers``
     - address bits of the memory test, which a testbench may shorten

The four cycle counts are times of the control domain (8 ns cycles), which a testbench may shorten. ``LOOKUP_PHASE`` and the latency check below are worked out from the parameter ``READ_OFFSET``, not from the register, so a ``read_offset`` written with another value modulo 3 puts the lookup strobe in another phase, which ``pt_lookup`` flags as a strobe phase error.

The slack window of 1 to 12 cycles is the one of the specification, which accepts every arrival phase of links up to one crossing apart. The earliest links of the top-level testbench record a slack of 10, outside the 1 to 8 that the top level set before.

Window offsets
--------------

The gap window of a link must lie over its training frames as the link sees them, and that place moves with the arrival phase of the link by up to two crossings (Specification, Alignment buffers). A single reset value cannot serve every phase: with 9 cycles, the earliest links of the top-level testbench saw the first one or two data frames after every gap inside the window and wrote them as error entries. The top level therefore keeps one window offset per link. A link whose ``ARRIVAL_OFFSET`` is 127 starts at 9 cycles for its training, whose looks all lie between window positions 4 and 115, and after its slack is recorded takes ``READ_OFFSET`` − slack − 7 cycles, the setting that the link receiver document derives. A slack above ``READ_OFFSET`` − 7 (12 cycles) gives a negative offset, a window ahead of the counter, and ``bx_counter`` takes offsets down to −35 cycles, which covers every slack up to 24 at every ``read_offset``. A slack above 24 cycles is a read before its write and gives 9 cycles. Any other value is used as given. The slack that places the window (``offset_slack`` of the alignment buffer) is recorded and moved with the recorded slack, but a core reset keeps it while the link stays aligned, so such a link keeps its offset through the reset. A link returns to 9 cycles only when it is not aligned. ``pt_lookup`` gets ``STROBE_PHASE`` from the read offset, as described below, and ``bx_counter`` gets ``arm`` from ``counter_command``.

The offsets change only while the counter is not set, or while it lies in local crossings 44 to 3428 or 3488 to 3548. An offset from −35 to 127 cycles puts a window edge between 12 crossings before and 43 crossings after the gap edge, so in these ranges every window is closed, or every window is open, whatever the offset. A new offset reaches the windows five core cycles after the range is sampled, which keeps it inside the range. A slack recorded after a bc0 has set a counter that was not set therefore places the window from the next gap on. Only a gap that begins within twenty crossings of that bc0 opens its window at the previous offset, and closes it at the new one.

A bc0 load that moves a set counter changes the offsets at once, wherever the counter lies. ``bx_counter`` flags the load (``counter_moved``, with ``moved_by``, the move in crossings modulo 16). In the next cycle every alignment buffer moves its recorded slack by −3 cycles per crossing of the move, modulo 48, and one cycle later every link at 127 with a recorded slack takes the offset derived from the moved slack. For the five cycles that this offset takes to reach the window bounds, ``bx_counter`` keeps the windows on the counter as it would have run without the load. Every window edge therefore stays where it was in time, inside the gap, at its edges and in its last crossing alike, and the slack recorded again at the next arrival equals the moved one. A link with a fixed offset keeps it, so its window moves with the counter. A moved slack above 24 cycles gives 9 cycles at once.

A core reset clears the counter, but ``bx_counter`` keeps a copy of it that runs on from the crossing marker while the core is held. The first bc0 after the release that sets the counter to another value than that copy is a move in the same way, with the windows kept on the copy until the moved offsets reach them, so every window lies over the training frames from the setting on, wherever in the orbit the setting falls. A marker out of its phase or a missing one ends the copy, because its count then no longer names the crossings of the frames. The first load after that, like the first load after power-up, moves no slack, and the windows follow a slack recorded after it from the next gap on, as described above.

With the counter set one crossing behind, the slack of every link is moved, and then recorded again, 3 cycles larger, 13 to 15 cycles on the earliest links, and their windows move ahead of the counter by 1 to 3 cycles. The window then lies over the training frames exactly as before the setting, one crossing later in the counter's view.

The rx word clock divider starts on a new phase only in a full recovery, which resets the core as well. Every lock therefore trains with the start value of 9 cycles and places its windows from a slack of its own.

Placement
~~~~~~~~~

A frame is inside the window when the first synchronizer flop of its link took the window high 25 ns (two word clock cycles) before the edge that writes the entry of the frame. Let δ be the time from that write to the core clock edge at which the first synchronizer flop of the align buffer takes the written toggle, so that 0 < δ ≤ 8.33 ns. The slack is set by that edge, and the derived offset then raises the window δ after the sample of the last data frame before the gap and drops it 25 ns − δ before the sample of the first data frame after it. A route r₁ of the toggle into the core and a route r₂ of the window into the link move both edges later by r = r₁ + r₂, so the window holds exactly the training frames while

  0 < r + δ < 25 ns.

δ depends on the word clock phase and on which of the two word cycles of a crossing writes the frame, so over all phases the nearer data frame is at least min(r, 16.67 ns − r) away. With the assumed route of 2 ns for the toggle (Specification, Latency derivation) and the same for the window, that is 4 ns. An offset of ``READ_OFFSET`` − slack − 6 would move both edges one core cycle later and leave 8.33 ns − r, which is better only while r stays below 4.17 ns. Whatever the routes, the two worst distances add up to 16.67 ns, because δ and the 8.33 ns step of the offset take the rest of the 25 ns between two frames, so no constant in this rule leaves more than 8.33 ns on both sides.

Test
~~~~

``tb/link/tb_gap_phase.sv`` runs ``rx_frontend`` and ``bx_counter`` on the clock cells and primitive models of ``sim/ecp5`` as the link bench does, and places the windows with a copy of the rule above. ``gap_phase.offset_rule`` fails when the lines of that rule in ``sector_processor`` read otherwise. The bench starts the divider on a chosen phase, with the rising word clock edges 0 to 6 bit periods (0 to 10.71 ns) after the crossing reference edge, and checks the phase it measures. Each link arrives at a set time after the start of its crossing, its earliest pair within 50 ps of that time and the others up to 0.6 ns later, with 100 to 150 ps of jitter. The bench takes every frame of every link from its spy port and checks the window bit against the window that the first synchronizer flop saw. In every gap while a link is aligned, the window must cover exactly the 120 frames that the link counts in the gap, with no data frame inside and no training frame outside, the offset of the rule, and both edges clear of the frame samples. From 40 crossings after the alignment the crossing bus must carry every frame with no late or error flag, ``window_error_count`` and ``gap_write_count`` must stay zero, the other counters must not move, the slack must stay inside its window, and the link must not train again.

The arrivals run from 0 to 50 ns, the earliest link at the start of its crossing to the latest one crossing later at its very end (Specification, Latency derivation). ``python3 tests/link/run.py`` runs both ends of the word clock phase with arrivals 12.5 ns apart. With ``--full`` it also runs every phase with arrivals 1.25 ns apart. Two release-length runs (``--full``), one with the link receiver of commit 6a0b9ec and one with the link receiver committed with this bench, each with 287 arrivals and two gaps watched on every link, gave the same slack, offset and window edges for every arrival. No window held a data frame or missed a training frame, and no run counted a window error, a written slot in the gap, or a late or error entry:

=================  =============  ==========  ===============================  ===============================
Word clock phase   Slack          Offset      Window after last data frame     Window before first data frame
=================  =============  ==========  ===============================  ===============================
0 ns               4 to 10        2 to 8      4.17 or 8.33 ns                  20.83 or 16.67 ns
1.79 ns            4 to 10        2 to 8      2.38 or 6.55 ns                  22.62 or 18.45 ns
3.57 ns            4 to 10        2 to 8      0.60 or 4.76 ns                  24.40 or 20.24 ns
5.36 ns            3 to 11        1 to 9      2.98 or 7.14 ns                  22.02 or 17.86 ns
7.14 ns            5 to 11        1 to 7      1.19 or 5.36 ns                  23.81 or 19.64 ns
8.93 ns            4 to 10        2 to 8      3.57 or 7.74 ns                  21.43 or 17.26 ns
10.71 ns           4 to 10        2 to 8      1.79 or 5.95 ns                  23.21 or 19.05 ns
=================  =============  ==========  ===============================  ===============================

Each figure is δ with no route, as derived above. The same bench with the window delayed on its way to the links (``+window_route_ps``) moved every edge by exactly that delay: 4 ns left 4.60 ns at the phase of 3.57 ns, and 17 ns put the first data frame after each gap into the window of the links whose δ is 8.33 ns, which the window checks and ``window_error_count`` reported. With one cycle added to every derived offset (``+offset_error=1``, the constant 6) the seven phases at the five arrivals of the short run left 8.33 to 12.50 ns on the nearer side, with no window error. These runs were made with the bench outside the test runner. The toggle route r₁ cannot be set in this bench.

``gap_phase.drift`` trains two links with ``probe_taps`` 27, so that a probe fails after one or two taps of drift, and then makes both arrive later by 12 ps per orbit for 10 orbits (0.135 ps/µs, under the 0.14 ps/µs that the probes follow). Every pair followed the drift by 1 to 4 taps, one pair of each link moved by one unit interval, no link trained again, and the windows of all 10 gaps of the drift stayed exact with their placement unchanged, since a one-UI move keeps the write time.

At the start value of 9 cycles the window of every arrival lay 0 to 62.5 ns later than the exact one, which keeps the looks of the training, at window positions 4 to 115, inside the 120 training frames. The training is nevertheless not within its bound. Trainings took 7 gap windows in 231 of the 287 arrivals of the release-length run, against the 6 of Link receiver, Training time, while every window after the training was exact. One link alone at start values of 0 to 12 cycles took 5 to 7 windows, in no order of the value, so the start value is not the only cause (``gap_phase.training_time``, a listed miss).

Latency
-------

Local crossing N is the crossing in which the first bit of the earliest of the five frames of input crossing N reaches the pins. The read offset of 19 core cycles places the buffer read after the entry of the latest link is usable (Specification, Latency derivation). From there every stage adds the ``LATENCY`` of its unit, and the strobes fall as below, counted in core cycles from the start of local crossing N.

=========================================  ==========  ==================  ======================================
Event                                      Core cycle  Crossing, phase     Figure added
=========================================  ==========  ==================  ======================================
Buffer read of crossing N                  19          N + 6, 1            ``READ_OFFSET``
Stubs to the converters                    21          N + 7, 0            ``align_buffer``, 2
Converted stubs                            24          N + 8, 0            ``stub_converter``, 3
Zone candidates                            36          N + 12, 0           ``zone_matcher``, 12
Tracks                                     42          N + 14, 0           ``ghost_cancel``, 6
Pt addresses and partial tracks            45          N + 15, 0           ``track_builder``, 3
Pt words and tracks to ``link_tx``         54          N + 18, 0           ``pt_lookup``, 9 for a strobe in phase 0
TX buffer entry and toggle written         55                              ``link_tx``, 1
Toggle handed to the tx word domain        57                              2, see below
TX buffer read for L = 20                  57          N + 19              first word cycle of N + L − 1
First output bit                                       N + 20              12.5 ns after the crossing start
=========================================  ==========  ==================  ======================================

``link_tx`` reads the entry of crossing N in the word cycle that opens its crossing N + L − 1. With its launch phase of 6 that cycle starts on the word clock edge 6 bit periods (10.7 ns) after the marker. The toggle must have passed the first synchronizer flop one word cycle before, 1.8 ns ahead of the crossing start, after a route that the crossing check bounds at 8.33 ns. The toggle must therefore flip 10.1 ns, rounded up to two core cycles, before the crossing starts, which leaves 6.5 ns with the marker on the crossing reference edge. The top level checks at elaboration that

  ``READ_OFFSET`` + 26 + pt lookup latency + 1 + 2 ≤ 3 (``LATENCY`` − 1)

where 26 is the sum of the stages from the buffer read to the Pt addresses, and stops with an error otherwise. With the defaults the left side is 57, and the right side is 57 for L = 20 and 54 for L = 19, so 20 is the smallest L that works and meets the 20 crossings of the specification with no cycle to spare. ``pt_lookup`` is given ``STROBE_PHASE`` (``READ_OFFSET`` + 26) mod 3, which is 0 with the default, and the check takes its latency for that phase (9, 11 or 10 for phase 0, 1 or 2). A read offset of 18 gains nothing, because it moves the lookup strobe to phase 2 and the lookup takes one cycle more. A latency above the specification's 20 crossings raises a warning in lint and simulation, which synthesis cannot show.

The front end takes 7 crossings against the 6 of the plan, and the stages from the Pt addresses to the first output bit take 5, as planned. The reserve crossing of the plan is used up.

Simulation checks the booking on every strobe. Once the counter has run without a jump for 70 core cycles, the crossing carried by each stage must have been read exactly the booked number of cycles earlier (2 for the stubs, then 5, 17, 23, 26 and 35), the parallel instances must strobe together with equal crossing numbers, and any other case stops the simulation with ``$error``. These checks are inside ``ifndef SYNTHESIS`` and cost no logic. A frame that misses its TX buffer read sets the sticky ``late`` flag of ``link_tx``.

Reset sequencer
---------------

``reset_sequencer`` runs in the control domain on ``osc_clk``, which never stops. Its own reset comes from a counter of 1024 cycles that starts at configuration. It drives every other reset. Each domain reset is asserted at once and released by a two-flop ``reset_sync`` on the domain's clock, so a domain whose clock is stopped stays in reset until the clock has run for two cycles. The holds reach the synchronizers from registers, to keep glitches off the asynchronous inputs.

========  ===========================================================================================================
State     Action
========  ===========================================================================================================
HOLD      PLLs, rx edge clock and divider, tx launch alignment and all domains held. Left when the crossing clock has been present for ``CLOCK_PRESENT_CYCLES`` and the state has lasted 1024 cycles
LOCK      PLL resets released. Left when all three locks have been high for 1024 cycles, or back to HOLD after ``LOCK_TIMEOUT_CYCLES`` with ``lock_timeout`` set
RX_START  rx divider and deserializer reset released after 8 cycles, rx edge clock started 8 cycles later
LAUNCH    tx word and marker domains released and ``align_enable`` raised. Left when ``link_tx`` reports ``launch_ok``, with ``launch_failed`` set if that takes more than 1 ms
RELEASE   crossing reference, core, sram and rx word domains released in that order, 16 cycles apart
RUN       ``released`` high, nothing held
========  ===========================================================================================================

The rx divider and the IDDR71B cells leave reset while the edge clock is stopped, so that they all start on its first edge. ``link_tx`` restarts the tx edge clock and divider itself, and ``clock_gen`` takes ``tx_eclk_stop`` and ``tx_div_reset`` from it. The tx word and marker domains are released before the launch alignment, and not after the rx word domain as in the order of Clock and reset plan, because ``tx_launch`` measures the word clock phase in those two domains. The output link sends training until its crossing counter has seen an orbit mark, so the early release puts nothing on the pairs.

A full recovery starts from any state after HOLD on any of these, and takes the sequencer back to HOLD with every domain held:

* the crossing clock lost, as the monitor reports it,
* any PLL lock lost after LOCK, caught by ``lock_watch``,
* ``recovery_request`` of ``bx_counter`` while running (two consecutive bc0 mismatches).

``lock_watch`` sets its flag asynchronously while a lock input is low, so that a drop shorter than a control cycle is still caught, and passes it through a two-flop synchronizer. The flag is cleared only in LOCK. ``recovery_count`` counts the recoveries. A lost launch phase in RUN is aligned again by ``link_tx`` without a recovery, and busy shows it.

After the release the core is armed, the first bc0 sets the counter, and the links train in their gap windows, which open only once the counter is valid. The sequencer does not wait for either, and busy stays up until both are done.

``domain_hold`` holds single domains for the register bus (bit 0 crossing, 1 crossing reference, 2 core, 3 sram, 4 rx word, 5 tx word and marker, 6 rgmii rx). It comes from the ``domain_hold`` register of ``register_bus``. The sequencer also gives its state, the steady level of the crossing clock and the lock drops to the ``sequencer`` register.

Crossing clock monitor
~~~~~~~~~~~~~~~~~~~~~~

``crossing_monitor`` divides the crossing clock by 8 in a counter that the crossing reset clears, so its top bit changes every fourth crossing (100 ns). The control domain takes that bit through a two-flop synchronizer and counts its changes.

* The clock is silent when no change has come for 256 cycles (2.05 µs). Loss is therefore seen within 2.2 µs of the last crossing clock edge.
* The rate is good when a window of 4096 cycles (32.8 µs) holds 307 to 348 changes, against 327.7 at 40 MHz.
* The clock is present when it is not silent and the last window was good, and steady when it has been present for ``CLOCK_PRESENT_CYCLES``.

Status outputs
--------------

``status`` drives the four outputs from registers in the control domain, so they stay valid without the crossing clock. The levels of the other domains reach it through two-flop synchronizers.

=====  ===========  ===================================================================================================================
Bit    Name         High when
=====  ===========  ===================================================================================================================
0      ``busy``     ``link_ok`` is low, ``pt_lookup`` has lost its core or sram phase lock, or ``bx_counter`` is busy (no bc0 yet, a bc0 mismatch or a recovery request)
1      ``ready``    the sequencer is in RUN
2      ``error``    a fault has occurred in the last ``ERROR_HOLD_CYCLES``
3      ``link_ok``  the sequencer is in RUN, ``launch_ok`` is high, the output link has seen its orbit mark, and every input link is aligned in the core view and reads inside its slack window
=====  ===========  ===================================================================================================================

A fault is any of: the crossing clock lost after it was first present, the start of a recovery, a lock lost, a lock timeout, a failed launch alignment, and while the sequencer is in RUN a bc0 mismatch, a phase error of ``bx_counter``, a phase, strobe phase or sequence error of ``pt_lookup``, a missing Pt word, a Pt word whose check nibble does not match its address, an sram phase error, or a late or error entry on a link that is aligned and inside its slack window. The phase and sequence errors of ``pt_lookup`` are sticky, so error then stays high until the core or sram domain is reset. The other faults of the core domain last for the crossing in which they occur: ``bx_counter`` raises ``bc0_mismatch_event`` from the marker of the bc0 to the next one, ``pt_lookup`` raises ``missing`` for the crossing of its output strobe, and the late and error flags of a link stand from one buffer read to the next. The ``late``, ``bx_error`` and ``publish_error`` flags of ``link_tx`` are sticky as well and are left to the register bus.

======================================  ======  =======  ==========  =========
State                                   busy    ready    error       link_ok
======================================  ======  =======  ==========  =========
Control reset                           1       0        0           0
Bring-up after power-up                 1       0        0           0
Recovery                                1       0        1           0
Running, waiting for bc0 or links       1       1        as faults   0
Running, every link aligned             0       1        as faults   1
One link lost or out of its window      1       1        as faults   0
======================================  ======  =======  ==========  =========

Bring-up image
--------------

With ``TRACK_FINDER`` at 0 the converters, zone matchers, ghost cancellation and track builders are left out. The strobe and crossing number of the alignment buffers reach ``pt_lookup`` through a delay of 24 core cycles, the same as the stages they replace, with no valid track, so the lookup, the output link and the stage timing check run as in the full image and every output frame carries three empty tracks. Every pin, PLL, link receiver, spy and playback, the Pt lookup with its maintenance, the output link, the Ethernet and the status outputs stay. The angle and compression table windows then answer with the bus error status and domain 0.

The configuration flash keeps ``flash_cs_n`` high and ``flash_mosi`` low, and ``flash_miso`` is unused. No USRMCLK is instantiated, so the flash clock stays with the configuration logic.

Lint
----

``make lint`` runs Verilator on the top with the models of ``sim/ecp5``. The top level waives two warnings:

* ``UNUSEDSIGNAL`` on the outputs of the units that no register reads yet (``resync_seen``, the gap flags and busy of each link), on ``flash_miso``, and on ``cfg_table_valid``, which only the register reads back,
* ``SYNCASYNCNET`` on ``control_rst``, ``core_rst`` and ``rx_rst``, which some units apply synchronously and others asynchronously, both legal after a synchronous release.

A configured latency above 20 crossings stops lint with the ``USERWARN`` of the latency limit, which is not waived.

Checks
------

====================================================  ======================================================================
Check                                                 Seen to fail
====================================================  ======================================================================
Latency check at elaboration                          ``-G LATENCY=19`` in Verilator lint and in ``read_slang``
Stage timing in simulation                            a top-level simulation with the lookup booked at 11 cycles, against 9
TX buffer reads in a top-level simulation             ``LATENCY`` 19 with the elaboration check removed, which gave late reads
Sequencer order, loss detection and recovery          a simulation with ``lock_watch`` sampling the lock synchronously, where a 2 ns lock drop started no recovery
====================================================  ======================================================================

The simulations were run outside the repository and are not part of the testbench yet. Their results are in ``runs/synth_first.md``.

Open points
-----------

* The latency of 20 crossings holds with no whole cycle to spare. It rests on the route bound of the TX buffer toggles and on the marker rising with the crossing reference, which is assumed.
* The tx word and marker domains are released before the crossing reference, core, sram and rx word domains, unlike the order of Clock and reset plan.
* The crossings from the core, sram and tx word domains into ``status`` are levels through two-flop synchronizers. Their pairs of domains are in the crossing list, but with the register bridge as method.
* The reset synchronizers of the crossing and tx marker domains make the pairs control to crossing and control to tx marker, which the crossing list lacks, so the crossing check of ``scripts/timing_check.py`` fails on them.
* The PLL lock time and the PHY reset time are assumed (15 ms and 10 ms), since no data sheet at hand gives them, and the timeout and hold above leave margin over both.
