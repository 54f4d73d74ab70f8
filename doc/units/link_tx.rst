Output link
===========

``link_tx`` sends one 112-bit frame per crossing on eight pairs. The core side builds the frame of each input crossing N from its three tracks, with ``N[7:0]`` as header and the CRC-8 over bits 111:8, and writes it into a TX buffer of 16 entries indexed by ``N[3:0]``. The tx word domain reads, for the local crossing M in which a frame is to leave, the entry of input crossing N = M − L and hands it to eight ODDR71B cells, word 0 first. The launch is tied to the tx marker, so the first bit of every frame leaves on the same edge clock edge after the marker edge of its crossing. ``tx_launch`` aligns the tx word clock to the marker after every start of the tx clocks, and ``tx_serializer`` holds the serializers.

The CRC is computed as one XOR per CRC bit over a mask of the 104 payload bits. The masks are derived at elaboration from the serial definition of the link format, starting from 0xFF.

Frame schedule
--------------

The tx word clock has two rising edges per crossing, d and d + 7 VCO periods (1.786 ns each) after the marker edge, and the launch alignment keeps d at 4, 5 or 6. The word cycle that starts at d is the first word cycle of the crossing. For a frame leaving in local crossing M:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word cycle
     - Step
   * - second of crossing M − 2
     - input crossing N = M − L computed from the crossing number
   * - first of crossing M − 1
     - entry of N read and checked, word 0 into the serializer register, word 1 held
   * - second of crossing M − 1
     - word 1 into the serializer register, word 0 taken by the ODDR71B cells on the edge that ends this cycle
   * - first of crossing M
     - word 0 on the pairs, its first bit one VCO period after the edge, d + 1 periods after the marker (12.5 ns for d = 6)

Pair j carries frame bit 111 − (56w + 7j + i) in word w at position i, position 0 first. The serializer words are zero, and the pairs low, until ``launch_ok`` has passed its two-flop synchronizer into the word domain (``launch_seen``). The synchronizer and both word registers are cleared together with the serializers by ``word_rst`` and ``tx_div_reset``, because the word clock stops while the divider is held and would otherwise restart with the words of before the stop. After that, training words are sent in the slot of an input crossing in the orbit gap (3444 to 3563), while ``training`` is set, and while the crossing number is not valid. The training words are those of ``tf_pkg`` on every pair.

The local crossing number reaches the word domain through the marker domain. The core registers ``bx_counter`` on the edge that ends core phase 0, 8.333 ns after the crossing reference edge, and the marker samples it on its rising edge. The marker domain checks that the number advances by one per crossing, sets ``publish_error`` if it does not, and passes the number of the crossing now starting to the word domain, which takes it on its first word clock edge. The crossing number is valid after four consistent crossings. A bc0 load that moves the running counter flips ``bx_moved``, which the core publishes with the new number, and a break that comes with a flip of it keeps the number valid without an error, so a counter set one crossing behind launches the repeated crossing twice. The core publishes ``bx_valid`` with the number. A number that is not valid, before the counter's first bc0 load or in a core reset, clears the count without an error, so the load at bring-up is no publish error.

TX buffer
---------

The buffer is distributed RAM with the write port on the core clock and the read in the word domain. Each entry holds the frame and ``N[11:8]``. On the edge that writes an entry, the core also writes the entry's tag (``written_tag_xfer_q``), a valid bit and the lap of the crossing, ``N[5:4]`` in Gray code. While the crossing counter is not valid (``bx_valid`` low, before the first bc0 and in a core reset) every valid bit is cleared, so an entry written before a core hold is never taken after it. The tags reach the word domain through two-flop synchronizers. The read of crossing N takes the entry when the synchronized tag of its slot is valid and shows the lap of N, and the entry holds crossing N.

* An entry whose tag is not valid or shows another lap is sent as an empty frame (header of N, three zero tracks, CRC) and sets ``late``.
* An entry whose tag shows the lap of N but which holds another crossing is sent as an empty frame and sets ``bx_error``.
* The read keeps nothing of earlier reads, so after a pause of the reads of any length, as in a word domain reset or a restart of the launch alignment, every entry written on time is taken. A write that lands after its read is never sent, and the next lap's entry is taken once its own tag has passed the synchronizers. A write that lands while its read is in progress is not taken either, because the synchronized tag still shows the previous lap.
* ``late`` and ``bx_error`` count once a read outside the gap has found its tag valid after the link came up, because the core may start to write well after the tx side is up.

Writes one lap apart change the tag in one bit. The first write after a clear, or after laps without a write, can change several bits, and the synchronizers can then show a mix of the old and the new tag for one word cycle. A mix with the valid bit set can only be sampled after the write, so the entry has settled by the read and holds the crossing of that write, and the check of the crossing number refuses it unless it is N.

Input crossings in the gap are not written. The last entries written before the gap (crossings 3428 to 3443) show laps 2 and 3, and crossings 0 to 15 show lap 0, so the first frames of an orbit are taken as usual. While the counter is valid every input crossing outside the gap is written, so a slot shows the lap of N with an older entry only after four laps without a write, which needs a move of the crossing counter. That entry is refused by its crossing number.

Latency
-------

The core side writes the entry, with its CRC, and its tag on the edge that samples ``in_strobe``. The tag must reach the first synchronizer flop before the word clock edge 1.79 ns ahead of the marker edge that opens crossing M − 1 (for d = 6), the second flop takes it one word cycle later, and the first bit leaves 12.5 ns after the marker edge of M.

=======================================================  =======================
Step                                                     ns
=======================================================  =======================
edge that samples the strobe, entry and tag written      0.0
tag at the first synchronizer flop                       2.0 (route, assumed)
first bit of the frame                                   41.3
=======================================================  =======================

The last line adds 1.79 + 12.5 + 25.0, from the synchronizer edge to the marker of crossing M − 1, through one crossing, to the first bit in crossing M. With the marker on the crossing reference edge (assumed), a strobe sampled on the edge that ends core phase 0 or 1 of crossing K may launch in crossing K + 2, and one that ends phase 2 in crossing K + 3. With the crossing bound of 8.33 ns on the tag route in place of the assumed 2.0 ns, the figure becomes 47.6 ns. A unit simulation with the models of ``sim/ecp5`` placed the limit between 37.5 ns (late frames) and 45.8 ns (every frame on time), against 39.3 ns derived without a route. ``launch_latency`` must leave at least this time and at most 15 crossings more, the depth of the buffer.

Launch alignment
----------------

``tx_launch`` restarts the tx edge clock and divider until the tx word clock rises exactly ``LAUNCH_PHASE`` bit periods after the marker edge, as read by the sampler below. The frame of a crossing is launched from the word cycle that opens it, so its first bit then leaves on the same edge clock edge after every lock, ``LAUNCH_PHASE`` + 1 bit periods (12.5 ns) after the marker edge in simulation.

The word domain flips ``word_toggle_q`` on every rising word clock edge and copies it into ``word_copy_xfer_q`` on the next, and the marker domain flips ``marker_toggle_xfer_q`` on every marker edge. The copy and its sampler ``word_sample_q`` carry BEL attributes that place them in neighbouring tiles (X6/Y20 and X7/Y20), so the route between them is the same in every build, and the phase that the sampler reads does not move with the placement (Clock and reset plan, Launch phase sampling). The sample domain runs on ``tx_sample_clk`` (280 MHz, 0.446 ns after each edge clock edge, Clock and reset plan, Launch phase sampling) and holds 18 flip-flops and one LUT:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Function
   * - ``marker_sample_q``, ``marker_last_q``
     - marker toggle on the first sample edge after the marker edge, and one sample later
   * - ``capture_q``
     - set for the sample period after a change of the marker toggle, the one LUT of the domain
   * - ``word_sample_q``, ``word_history_q[6:0]``
     - copy of the word toggle on every sample edge, then the last seven samples
   * - ``word_pattern_xfer_q[6:0]``
     - the seven samples of the crossing, loaded while ``capture_q`` is set

Bit j of the pattern holds the sample taken 1.25 − 2j bit periods after the marker edge, counted modulo a crossing, so sample k of the crossing, taken 1.25 + 2k bit periods after the marker edge, is bit (7 − k) mod 7. The pattern is reloaded with the same value every crossing while the divider keeps its phase. It reaches the control domain through two-flop synchronizers and is decoded there. A change of the toggle between samples k − 1 and k is marked on sample k. The toggle changes twice per crossing, 7 bit periods apart, so a valid pattern has exactly two changes, three samples apart one way round and four the other. The change that opens the gap of three sits on sample a = 4d mod 7 for a word clock rising d bit periods after the marker edge, and the measured phase is 2a mod 7, which is d in simulation. Any other pattern is invalid, as is the constant pattern of a stopped divider.

The control domain runs one attempt after another:

========  =====================================================================================================================
State     Action
========  =====================================================================================================================
STOP      ``tx_eclk_stop`` and ``tx_div_reset`` asserted for ``STEP_CYCLES``, ``launch_ok`` cleared, ``launch_attempts`` counted
START     edge clock released, ``STEP_CYCLES``
RELEASE   divider reset released from the control clock, which is unrelated to the tx VCO and gives a random phase. ``SETTLE_CYCLES``
MEASURE   back to STOP when the pattern has read the same for ``DECIDE_CYCLES`` with a phase other than ``LAUNCH_PHASE`` or invalid, or after ``TIMEOUT_CYCLES``. On to LOCKED when it has read ``LAUNCH_PHASE`` for ``MEASURE_CYCLES``
LOCKED    ``launch_ok`` set. Any change of the synchronized pattern clears ``launch_ok`` and goes back to STOP
========  =====================================================================================================================

A rejected attempt takes 84 control cycles (0.67 µs) and the accepted one 324 (2.6 µs). The divider phase is uniform over the seven values, so the alignment takes seven attempts and 6.6 µs on average. ``launch_attempts`` counts the attempts since ``align_enable`` rose and stops at 255.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Parameter
     - Default
     - Use
   * - ``STEP_CYCLES``
     - 16
     - control cycles of STOP and of START
   * - ``SETTLE_CYCLES``
     - 32
     - control cycles from the divider release to the first decision, at least 10 crossings
   * - ``DECIDE_CYCLES``
     - 16
     - unchanged reads before a wrong phase is rejected
   * - ``MEASURE_CYCLES``
     - 256
     - unchanged reads of the chosen phase before ``launch_ok``, 82 crossings
   * - ``TIMEOUT_CYCLES``
     - 4095
     - limit of one MEASURE
   * - ``LAUNCH_PHASE``
     - 6
     - chosen phase in bit periods after the marker edge, as the sampler reads it

The chosen phase must keep the first word clock edge of a crossing 4 to 6 bit periods after the marker edge, where the marker toggle and the crossing number reach the word domain with at least one bit period of margin. On the board the sampler is assumed to read one bit period late (Clock and reset plan, Launch phase sampling), so phase 6 puts the word clock 6 bit periods after the marker edge in simulation and 5 on the board.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Launch
     - Capture
     - Method
   * - ``marker_toggle_xfer_q``, marker
     - sample, ``marker_sample_q``
     - same VCO, bound 1.93 ns
   * - ``word_copy_xfer_q``, word
     - sample, ``word_sample_q``
     - sampled as data from the neighbouring tile, bounds 0.52 and 1.19 ns
   * - ``word_pattern_xfer_q``, sample
     - control, ``pattern_sync1``
     - two-flop synchronizers, used only after 16 unchanged reads, bound 3.57 ns
   * - ``marker_toggle_xfer_q``, marker
     - word, ``rise_sample_q``
     - first word clock edge of the crossing, bound 1.49 ns
   * - ``tx_eclk_stop``, ``tx_div_reset``, control
     - ``clock_gen``
     - inputs of ECLKSYNCB and CLKDIVF, asynchronous

``tx_launch`` timed alone with ``flow/ooc.sh`` uses 199 TRELLIS_COMB cells and 97 flip-flops. At 374 MHz, a third above 280 MHz, the sample clock reaches 487.6 MHz, and at 167 MHz the control clock reaches 193.1 MHz, the word clock 591.7 MHz and the marker 1154.7 MHz. The copy reaches the sampler in 0.79 to 0.85 ns (run record ``runs/ooc/tx_launch.md``).

Parameters and ports
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Name
     - Dir
     - Function
   * - ``DEPTH``
     - param
     - TX buffer entries, 16
   * - ``core_clk``, ``core_rst``
     - in
     - core domain
   * - ``in_strobe``, ``in_bx``, ``in_tracks[2:0]``
     - in
     - tracks on the crossing bus, track 0 best
   * - ``bx_counter``, ``bx_phase``
     - in
     - local crossing counter and core phase, phase 0 starting on the crossing reference edge
   * - ``bx_valid``
     - in
     - the counter has been loaded by bc0, low in a core reset
   * - ``spy_strobe``, ``spy_bx``, ``spy_frame``
     - out
     - each frame as written into the buffer, for the output spy memory
   * - ``control_clk``, ``control_rst``, ``align_enable``
     - in
     - alignment sequence, started by ``align_enable`` once the tx PLL is locked
   * - ``launch_ok``, ``launch_attempts``
     - out
     - control domain status
   * - ``launch_latency``, ``training``
     - in
     - L in crossings, and training on every crossing. Held while running
   * - ``tx_edge_clk``, ``tx_word_clk``, ``tx_marker_clk``
     - in
     - tx clocks from ``clock_gen``
   * - ``word_rst``, ``marker_rst``
     - in
     - tx word and marker domain resets
   * - ``tx_eclk_stop``, ``tx_div_reset``
     - out
     - to ``clock_gen``
   * - ``crossing_aligned``, ``late``, ``bx_error``
     - out
     - word domain status, flags cleared by ``word_rst``
   * - ``publish_error``
     - out
     - marker domain, cleared by ``marker_rst``
   * - ``tx_pairs[7:0]``
     - out
     - serializer outputs, to the LVDS buffers of ``link_tx_p``

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Launch
     - Capture
     - Method and window
   * - ``written_tag_xfer_q``, core
     - word, ``tag_sync1``
     - two-flop synchronizers per entry. An entry is taken only when its synchronized tag is valid and shows the lap of the crossing read, a word cycle or more after the write that set it
   * - ``bx_publish_xfer_q``, ``bx_publish_valid_xfer_q``, core, 8.333 ns
     - marker, ``bx_marker_q``, ``bx_marker_valid_q``
     - changes once per crossing. With the marker within 4 ns of the crossing reference edge (assumed) the sample sees at least 10.7 ns of setup (2 ns route assumed) and 4.3 ns of hold. Bound 8.33 ns
   * - ``crossing_xfer_q``, ``crossing_valid_xfer_q``, marker
     - word, first word clock edge
     - same VCO, d periods of setup (at least 7.14 ns) and 7 − d of hold (at least 1.79 ns)
   * - ``launch_ok``, control
     - word, ``launch_sync1``
     - two-flop synchronizer, cleared while the divider is held
   * - ``tx_div_reset``, control
     - word, serializer words and ``launch_sync1``, ``launch_seen``
     - asynchronous clear. ``launch_ok`` is low whenever it is released, so every cleared register loads zero at the first word clock edges
   * - launch alignment
     - sample, word and control
     - as in the table of Launch alignment

Resets
------

A core reset writes nothing more, and the valid bits of the tags are cleared until its counter is valid again. The counter is not valid meanwhile, so the tx domains see no valid crossing number and send training until the counter has been loaded again and four crossings have agreed. A word domain reset takes the link down, clears ``late`` and ``bx_error`` and holds the pairs low. After it, training is sent until the crossing number is valid again. A control domain reset restarts the alignment, and the pairs stay low through every attempt.

Resources and timing
--------------------

The ODDR71B cells cannot be placed out of context, so the out-of-context runs replace ``tx_serializer`` by fabric registers (run record ``runs/ooc/path.md``). With ``flow/ooc.sh link_tx 107`` the unit uses 1,091 TRELLIS_COMB cells, 690 flip-flops and no block RAM, and routes at 137.9 MHz on the tx word clock, 139.6 MHz on the marker and 187.7 MHz on the control clock against 107 MHz. The tags and their synchronizers take 144 flip-flops. The CRC and the buffer write start from the input ports, which an out-of-context run does not time, so the core clock was timed behind a register on every input, as the Pt lookup feeds it, and routes at 183.8 MHz against 160 MHz (run record ``runs/ooc/tx_buffer.md``). The estimate was 900 LUT4s and 8 block RAMs with the spy memory, which is not built yet. In the placed build with the SRAM controllers all eight ODDR71B cells sit on their A sites in bank 7.

Verification
------------

``tb/link/tb_link_tx.sv`` drives ``clock_gen``, ``link_tx`` and ``tx_launch`` with the models of ``sim/ecp5``, an ideal 40 MHz crossing clock, a 125 MHz control clock and one frame per crossing on the core side with ``launch_latency`` 5. It decodes every frame on the eight pairs and requires each data frame to leave with its first bit 77 bit periods after the start of its input crossing (5 crossings and 7 bit periods), or one crossing later or earlier where a case moves the counter. It compares the outcome at that position, a data frame or an empty frame, with the case for every crossing in a window, and records for every launch slot whether it carried a data frame, an empty frame or training. Each case is selected with ``+case=NAME`` and prints ``RESULT link_tx.NAME PASS`` or ``FAIL``. The two break cases print one result for each of their groups, ``outcome`` and ``slots``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - Content
   * - ``restarts``
     - the tx PLL and the alignment restarted 16 times. In restarts 0 to 6 each divider release is held until a chosen edge clock edge, so that the attempts of restart k start the divider on phases k to 6, and every forced attempt must measure its own phase in 7 − k attempts. Restarts 7 to 15 release the divider at a random instant. Every crossing outside the gap in a window of 300 crossings after each restart is sent, and the flags stay clear
   * - ``late_read``
     - one crossing written 8.3 ns into crossing N + 5, after its read. It leaves empty and sets ``late``, and every other crossing of the 110 around it, the same slot one and two laps later included, is sent
   * - ``race``
     - as ``late_read``, and the same slot's next write lands 16.7 ns into crossing N + 20, inside its read cycle. Both leave empty, and the lap after is sent
   * - ``bringup``
     - the tx side up first, the crossing counter loaded 150 crossings later and written from then on. Every crossing of a window from 30 crossings after the load is sent, and ``late``, ``bx_error`` and ``publish_error`` stay clear
   * - ``counter_behind``
     - the counter moved one crossing back in running, as by an ``arm`` whose bc0 sets it one crossing behind, while every crossing is written. The core side writes the crossing of the repeated local crossing twice. That crossing leaves at the latency and one crossing later, both times with its own entry, and every later crossing leaves one crossing late. No slot of the 131 around the move carries training or an empty frame, ``crossing_aligned`` stays high, and ``late``, ``bx_error`` and ``publish_error`` stay clear
   * - ``counter_ahead``
     - the counter moved one crossing ahead. The core side never writes the crossing of the skipped local crossing, which never leaves, and every later crossing leaves one crossing early, with the other checks of ``counter_behind``
   * - ``publish_missed``
     - the counter keeps running, and one crossing shows phase 1 in place of phase 0, so it publishes no number. The group ``outcome`` requires ``crossing_aligned`` to fall, at least four consecutive training slots, ``publish_error``, no ``late`` or ``bx_error``, and the own crossing in every slot launched before the break and after the training. The group ``slots`` requires the own crossing or training in every slot of the window
   * - ``counter_late_change``
     - as ``publish_missed``, with the counter changing one core cycle after the start of phase 0 in one crossing, so the same number is published twice. The counter is never loaded and its numbers follow each other

The bench builds in 45 s with one Verilator job, as the link test runner builds it, and runs all four cases in 2 s (run record ``runs/ooc/crossings.md``). With the previous TX buffer, whose read toggle was copied only from an entry that was taken, ``late_read`` sent the slot's next lap empty, ``race`` sent the write that landed during its read, and ``bringup`` ended with ``late`` and ``publish_error`` set. Four copies of ``tx_launch`` with the phase compare or the sampler broken on purpose each fail ``restarts``.

With the eight cases the bench built in 19 s and ran in about 1 s. A copy whose marker domain ignores ``bx_moved_xfer_q`` (``planted.link_tx_move_ignored`` of ``tests/link/run.py``) fails ``counter_behind`` and ``counter_ahead`` with training in four slots, ``publish_error`` and one fall of ``crossing_aligned``, as the unit did before it published moves. Three groups fail on the unit as it stands and are listed in ``tests/link/expected_misses.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Outcome
   * - ``publish_missed.slots``
     - The marker domain checks a number one marker cycle after it has passed it on, so the word domain takes the number that breaks the sequence as valid once. The slot of crossing 508 carries crossing 507 a second time and crossing 508 is never sent, ahead of the training in slots 509 to 513.
   * - ``counter_late_change.outcome``
     - The core side flips ``bx_moved_xfer_q`` whenever the number it publishes does not follow the previous one, so a number published twice by a counter that changes late is taken as a move. No training is sent and ``publish_error`` stays clear. The unit as it was before ``bx_moved_xfer_q`` passes this group.
   * - ``counter_late_change.slots``
     - For the same reason crossing 507 is sent twice and crossing 508 never, with ``crossing_aligned`` high throughout.

Open points
-----------

* ``bx_counter`` must change on the edge that starts core phase 0, and the marker must rise within 4 ns of the crossing reference, for the crossing number to reach the marker domain with the margins above. Both are assumptions about other units and the PLLs.
* The placement of the launch sampler uses nextpnr 0.11.1 bel names. Another version may name them differently, and the build then stops with an unknown bel.
* A second write of the same crossing, which only a move of the crossing counter causes, leaves its tag unchanged, so a read that falls on that write is not guarded by the tag.
* The launch takes up a move of the counter four crossings after the counter, because the crossing number passes two marker samples and the launch crossing is computed two crossings ahead. In ``counter_behind`` the counter shows 508 again in crossing 509 of the time base, and crossing 507 leaves in crossings 512 and 513. The crossing sent twice is therefore the one that the core writes twice only when the latency is four crossings more than the distance from a crossing to the local crossing in which it is written, which is one in the bench. Built with ``-GLATENCY=7`` and ``-GLATENCY=9``, ``counter_behind`` sends crossing 505 or 503 twice in place of 507, and the crossings from there to 506 leave one crossing late although they were written before the move. With ``-GLATENCY=4`` crossing 508 is launched at the old latency, 37.5 ns after its write, so it leaves empty and sets ``late``. These builds are not run by the link test runner.
* The spy memory is ``output_spy`` (Spy and playback unit document), fed by this port with each frame as written.
