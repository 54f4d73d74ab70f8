Interface
=========

The board is seen through its pins, its four status outputs and its registers, which the host reaches with the register protocol over UDP. Everything needed to verify the image from outside is given here or in the documents named. The frames are defined in Link format, the pins and I/O settings in Pin and bank plan, the timing at the pins in Interface timing budgets, and the register protocol in Register protocol. The register map with every field is in Specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 20 50

   * - Port
     - Dir
     - Standard
     - Function
   * - ``bx_clk_p``
     - in
     - LVDS, 100 ohm on chip
     - 40 MHz crossing clock, reference of the rx, tx and core PLLs
   * - ``link_rx_p[29:0]``
     - in
     - LVDS, 100 ohm on chip
     - station links, ``link_rx_p[n]`` is pair ``n mod 6`` of link ``n / 6``, input frames of Link format
   * - ``link_tx_p[7:0]``
     - out
     - LVDS
     - output link to the sorter, output frames of Link format
   * - ``bc0``
     - in
     - LVCMOS25, pull-down
     - high for one crossing per orbit, synchronous to the crossing clock
   * - ``resync``
     - in
     - LVCMOS25, pull-down
     - high for one or more crossings, synchronous to the crossing clock
   * - ``status[3:0]``
     - out
     - LVCMOS25, slow
     - busy, ready, error, link_ok
   * - ``osc_clk``
     - in
     - LVCMOS25
     - 125 MHz control clock, within the frequency tolerance of gigabit Ethernet
   * - ``sram_a_*``, ``sram_b_*``
     - out, inout
     - LVCMOS25, fast
     - address, data, clock, CE#, WE#, ADV/LD#, OE# and ZZ of the two pipelined SRAMs. The clocks stay low while the sram domain is in reset, and ADV/LD# and ZZ are held low
   * - ``rgmii_rxc``, ``rgmii_rxd[3:0]``, ``rgmii_rx_ctl``
     - in
     - LVCMOS25
     - RGMII receive, clock delayed by the PHY
   * - ``rgmii_txc``, ``rgmii_txd[3:0]``, ``rgmii_tx_ctl``
     - out
     - LVCMOS25, fast
     - RGMII transmit, clock edge aligned, delayed by the PHY. ``rgmii_txc`` runs at 125 MHz from the control clock (Ethernet unit document)
   * - ``mdc``, ``mdio``
     - out, inout
     - LVCMOS25, ``mdio`` pull-up
     - PHY management, clause 22 at 1.95 MHz, ``mdio`` released between frames (Ethernet unit document)
   * - ``phy_reset_n``
     - out
     - LVCMOS25, slow
     - PHY reset, low while the control domain is in reset and for 2,097,152 control cycles (16.8 ms) after
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - LVCMOS33
     - configuration flash, ``flash_cs_n`` held high and ``flash_mosi`` low in user mode
   * - ``board_addr[3:0]``
     - in
     - LVCMOS33, pull-up
     - board address straps, read in ``board``

Link behaviour at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input link is expected to send the training pattern in its orbit gap and continuously while it is in training mode, and frames in every other crossing. A link arrives up to one crossing after the earliest of the five. A link that sends nothing, or sends frames that fail their checks, contributes no stubs.

The output link sends, for every input crossing N, one frame in local crossing N + ``latency`` (reset value 20). The first bit leaves 7 bit periods (12.5 ns) after the marker edge that starts the crossing, on the same edge clock edge after every lock. The link sends the training pattern in the frame slots of input crossings 3444 to 3563, in every crossing while its crossing number is not valid, and in every crossing while ``force_training`` is set. A frame whose entry is missing from the TX buffer, or holds another crossing, is sent with its header, three zero tracks and a valid CRC, and from 32 crossings after the link came up it sets ``late`` or ``bx_error``. A track whose Pt word is missing is sent with valid set and charge, quality and pt zero. While the tx domain is in reset, and during each attempt of the launch alignment, the output pairs are driven low.

bc0 and resync
~~~~~~~~~~~~~~

The crossing in which bc0 is high gets orbit position ``bc0_preset`` when the counter is armed, and is compared with it when it is not. Each crossing in which resync is sampled high re-arms the counter. Both are sampled on the falling edge of the crossing reference clock, in the middle of the crossing, and Interface timing budgets gives the margins for a source that changes them up to 6 ns after the crossing clock edge.

Status outputs
--------------

The status outputs are driven from registers of the control domain and are asynchronous to the crossing clock. Their meaning and the state table are in Specification. For verification:

* during the control domain's power-up reset the outputs are busy high and the others low, and none is ever unknown after configuration,
* busy rises within 2.2 µs of the last edge of a stopped crossing clock, within about 40 ns of a PLL lock drop, and within four control cycles of a cause that comes from another domain,
* busy and link_ok follow their causes with no hold time, so a cause shorter than a control cycle may not show,
* error rises within four control cycles of a fault and falls 16,777,216 control cycles (134.2 ms) after the last one, whatever ``error_cause`` holds,
* ready is high exactly while the sequencer is in its running state.

Register access
---------------

Requests are executed one at a time in the order in which they reach the board, and each reply carries the data that its own request wrote or read at execution. The sessions, the replay entries and the status codes are those of Register protocol. Of its statuses, this document uses only the bus error status, which a reply carries when an access was refused, and a block request stops at that word.

Registers are read and written in one of two ways:

* Configuration registers (held in control) are kept in the control domain and reach their unit as static levels. The register fabric holds them and takes their reset values below from parameters of ``sector_processor``. A write is executed also while the unit's domain is held in reset, except a write of ``mode`` or ``table_valid``, which passes the sram bridge and is refused while the sram domain is in reset. The value survives every reset except the control domain's own.
* Every other register, and the tables, memories and SRAM words, is reached through the bridge of its domain. The bridge refuses the access with the bus error status while the domain is in reset or its release has not yet been seen in the control domain, and ends it with the bus error status when the target does not answer within 128 control cycles (1.02 µs).

Note that a configuration value reaches its domain as a static level, so a write while the domain runs can be seen as a mix of old and new bits for one cycle of that domain's clock. The settings used every cycle (``read_offset``, ``arrival_offset``, the slack limits and ``latency``) are therefore written with their domain held, or while busy may be raised.

Reset values and side effects
-----------------------------

Held says where a register lives: in the control domain (control) or in its unit's domain (domain). Cleared by names the reset that returns the register to its reset value. Counters saturate at their largest value, and reading a register never changes it.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``id``, ``map_version``
     - ``0x44544631``, 1
     - control
     - constant
     - none
   * - ``board``
     - straps
     - control
     - live
     - none
   * - ``status``
     - busy and its causes set
     - control
     - live
     - none, bits [3:0] equal the status pins
   * - ``sequencer``
     - hold state, flags 0
     - control
     - control reset
     - ``recovery_count`` counts every full recovery. ``lock_timeout`` is set when the locks are not steady within 20 ms and cleared by the next steady lock. ``launch_failed`` is set when the launch phase is not aligned 1 ms after the alignment started, and cleared when it is or a recovery starts
   * - ``recovery_cause``
     - 0
     - control
     - control reset
     - the bit of its cause is set when a full recovery starts, a write of 1 clears it
   * - ``error_cause``
     - 0
     - control
     - control reset
     - each bit is set by its fault and cleared by a write of 1. A sticky fault (bits 6, 7 and 9) sets its bit again until its domain is reset, and every other fault of the core or sram domain only in a later crossing in which it occurs again. Clearing it does not shorten the error output
   * - ``domain_hold``
     - 0
     - control
     - control reset
     - each set bit holds its domain in reset, in addition to the sequencer's own holds. Holding the crossing domain looks like a lost crossing clock. Bit 6 clears itself after 1024 control cycles
   * - ``bridge``
     - 0
     - control
     - control reset
     - a refused bit is set by a bridge timeout and cleared when the sequencer has asserted and released the domain's reset

SRAM read trims
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``trim_a[b]``, ``trim_b[b]``
     - 0
     - control
     - control reset
     - a write changes the held value only. The calibration writes the values it finds
   * - ``trim_load``
     - reads 0
     - domain
     -
     - loads both sets into the delay cells in 516 sram cycles (3.2 µs), during which no lookup runs. Refused with the bus error status in lookup mode, while a test or calibration runs, or while the sram domain is in reset. ``sram_port`` loads the trims by itself after every release of the sram domain

Crossing counter
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``bc0_preset``
     - 0
     - control
     - control reset
     - used by the next load and the next compare
   * - ``read_offset``
     - 19
     - control
     - control reset
     - moves the buffer reads at once
   * - ``arrival_offset[l]``
     - 127
     - control
     - control reset
     - moves the gap window of link ``l`` from the next crossing at which no window edge can move (Top level, Window offsets). The value 127 places the window from the link's recorded slack
   * - ``counter_command``
     - reads 0
     - domain
     -
     - bit 0 arms the counter and clears ``bc0_mismatch`` and ``recovery_request``. A bc0 seen in the same core cycle does not disarm it, so the next bc0 sets the counter
   * - ``counter_status``
     - ``bx_valid`` 0, armed 1
     - domain
     - core reset
     - none
   * - ``bc0_mismatch_count``, ``bc0_missing_count``, ``resync_count``
     - 0
     - domain
     - core reset
     - none

Links and alignment buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``probe_taps``
     - 8
     - control
     - control reset
     - used from the next probe
   * - ``ui_taps``
     - 71
     - control
     - control reset
     - used from the next one-UI move
   * - ``crc_error_limit``, ``crossing_error_limit``
     - 4, 4
     - control
     - control reset
     - used from the next frame
   * - ``lock_frames``
     - 8
     - control
     - control reset
     - used from the next lock
   * - link status registers
     - 0, state idle
     - domain
     - rx reset
     - none
   * - ``slack_margin``
     - 2
     - control
     - control reset
     - used from the next slack measurement
   * - ``slack_low``, ``slack_high``
     - 1, 12
     - control
     - control reset
     - used from the next slack measurement
   * - buffer status and counters
     - 0
     - domain
     - core reset
     - the recorded slack is taken again at the first arrival after the link is aligned in the core view, and after every bc0 that sets the counter to another value

With ``arrival_offset`` at 127 the gap window of a link runs 9 core cycles behind the counter until the link's slack is recorded, and ``read_offset`` − recorded slack − 7 cycles behind it from then on, ahead of it where that is negative (down to 35 cycles), which places it over the link's training frames at every arrival phase and at every slack recorded after the counter has been set one crossing behind. A link that stays aligned through a core reset keeps the slack that places its window, and the first bc0 after the reset moves that slack and the window with the counter when it sets the counter to another value than before, so the window stays over the training frames from that bc0 on. Any other value is used as written.

The reset values of the slack limits accept every arrival phase of links up to one crossing apart. A read schedule one crossing late is caught by ``slack_margin`` while the recorded slack stands, and once the slack has been recorded again only by limits set to the commissioning value of the link's recorded slack, less one and plus one (Specification, Write-to-read slack).

Spy and playback
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``spy_control``
     - 0
     - domain
     - rx reset
     - a write of 1 to bit 0 clears ``spy_status`` and starts a capture of 1024 entries, from the frame that bits 1 and 2 select (below). Bit 0 falls when the capture is done. A write of 0 to bit 0 stops the capture, and ``spy_status`` shows what was written
   * - ``spy_start``
     - 0
     - control
     - control reset
     - used by the next capture
   * - ``spy_status``
     - 0
     - domain
     - rx reset
     - none
   * - ``playback_control``
     - 0
     - control
     - control reset
     - bit 0 set replaces the link's received frames from the next orbit, as described below
   * - ``playback_start``, ``playback_count``
     - 0, 1024
     - control
     - control reset
     - used from the next orbit
   * - spy and playback memories
     - zero after configuration
     - domain
     - never
     - none, their contents survive every reset

A capture started with bits 1 and 2 of ``spy_control`` clear takes as its first entry the first frame after the write. With bit 1 set it starts at the first frame of an aligned link whose frame count equals ``spy_start``. With bit 2 set it starts at the first frame that is counted in ``crc_error_count`` or ``crossing_error_count``, which is a frame of an aligned link, outside its gap window and outside crossings 3444 to 3563 of its frame count, that fails its CRC or carries a wrong crossing field. With both bits set the first frame that meets either condition starts it. Every following frame of the link, training and gap included, fills the next entry until 1024 are written, and bit 2 of ``spy_status`` is set while the capture waits for its first entry. A write of 0 to bit 0 keeps ``done`` and the number of entries, and bits 1 and 2 take the written value.

With playback enabled, the link's alignment buffer takes only playback writes, and the received frames are not written. In every orbit each local crossing ``v`` from 0 to 3443 is written once. It gets playback entry ``k`` = (``v`` − ``playback_start``) modulo 3564 when ``k`` is less than ``playback_count`` and less than 1024, and an empty entry otherwise, which gives no stubs and is neither late nor an error. Crossings 3444 to 3563 are not written, so entries that fall in the orbit gap are skipped. A playback frame is checked like a received one, so a bad CRC or a crossing field other than ``v`` modulo 16 gives an error entry.

The local crossing of the playback is counted in the rx word domain from the rise of the link's gap window, and each write falls in the word cycle in which the link writes its own frame of that crossing when ``arrival_offset`` places the window from the recorded slack. The read side, the slack check and the latency are therefore those of a received frame. With any other ``arrival_offset`` the writes follow the window, and the slack can differ from that of the received frames. Playback needs a set crossing counter but not an aligned link. On a link that is not aligned the played crossings are read as usual, no slack is recorded, no late entry is counted and busy stays raised. The three playback registers are taken together once per orbit, at local crossing 3504 in the middle of the gap, so a change applies from the next orbit and never to part of one.

Tables
~~~~~~

The angle and compression tables hold the contents of ``rtl/tables/`` after configuration. No reset changes them, so a written word stays until it is written again or the device is configured again. The table windows are write only, and a read answers with the bus error status.

Pt lookup, memory test and SRAM words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``mode``
     - 1 (access)
     - control
     - control reset
     - any value but 0 stops the lookups on both SRAMs and gives them to the maintenance port. A write of 2 starts the memory test and a write of 3 the calibration. Any write while a test or calibration runs ends it as aborted and starts nothing, so a further write of 2 or 3 starts the next one. Refused with the bus error status while the sram domain is in reset
   * - ``table_valid``
     - 0
     - control
     - control reset
     - cleared by the start of a memory test or calibration. Refused with the bus error status while a test or calibration runs, or while the sram domain is in reset
   * - ``lookup_status``
     - locks as left, errors 0
     - domain
     - core reset (core phase, strobe phase and sequence errors), sram reset (sram phase error and trims)
     - the phase locks have no reset and keep their state through every reset. A set error keeps the error output high until its reset
   * - ``lookup_count``, ``missing_count``
     - 0
     - domain
     - core reset
     - none
   * - ``check_error_count``
     - 0
     - domain
     - sram reset
     - none
   * - test and calibration results
     - 0
     - domain
     - sram reset, start of a test
     - a reset during a test or calibration ends it with ``aborted`` set and every other result cleared, and it does not restart
   * - SRAM words
     - not defined
     - SRAM
     - never
     - read and written only in access mode, otherwise refused with the bus error status. The broadcast window writes both SRAMs, and a read of it is refused. A write cut short by a reset of the sram domain leaves its word undefined

Output link
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - Register
     - Reset value
     - Held
     - Cleared by
     - Side effects
   * - ``latency``
     - 20
     - control
     - control reset
     - valid from 20 to 34. A write moves the launch at once
   * - ``force_training``
     - 0
     - control
     - control reset
     - bit 0 sends the training pattern in every crossing
   * - ``output_status``
     - 0
     - domain
     - tx reset (late, entry of another crossing), tx marker reset (publish error)
     - none, the three error bits are sticky
   * - output spy registers and memory
     - as for a link spy
     - as for a link spy (``spy_start`` in control, the others in the core domain)
     - core reset, control reset for ``spy_start``
     - as for a link spy, capturing one entry for every frame written into the TX buffer, which excludes input crossings 3444 to 3563. ``spy_control`` has no bit 2, and ``spy_start`` is compared with the input crossing

Requests that meet
------------------

Each case gives the outcome, or says that the order is free and what the possible outcomes are.

Table write during lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to an angle or compression table reaches the unit's table port in one core cycle. A lookup in that cycle returns the old word, and every lookup in a later cycle returns the new word. Every crossing that reaches the converters or the track builders after the write's reply has left the board uses the new word, and every crossing converted before the request reached the board uses the old one. For a crossing in between the order is free. The angle converter looks up stubs 0 and 2 of a link in its strobe cycle and stub 1 in the cycle after, so such a crossing can use the old word for stubs 0 and 2 and the new one for stub 1. The three track builders look up CA, CB and CT in one cycle, so the three tracks of one crossing see the same contents.

A table port holds one pending write. Two writes less than two core cycles apart can lose the first, which the bridge never issues because each write waits for its acknowledge.

Table load against lookups on one SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM words can be written only in access mode, and every mode but lookup takes both SRAMs from the lookups, so a table load never meets a lookup on either SRAM. A write to the SRAM words in any other mode is refused and changes nothing. While the lookups are off, every track leaves with its Pt word missing (valid set, charge, quality and pt zero), ``missing_count`` counts and error is high, while busy and ready are not changed by the mode. The sram side checks the mode in each read cycle, and track 2 is read one sram cycle after tracks 0 and 1. A crossing whose reads come before the mode write reaches the sram domain gets its words, one whose reads come after it gets missing words, and for the crossing in between the order is free for each track. After the mode returns to lookup, the next crossing taken into the sram domain is looked up.

Memory test against lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test runs only in mode 2, so it never meets a lookup, and every track leaves with its Pt word missing while it runs. It runs on both SRAMs and overwrites the table, and ``table_valid`` is cleared when it starts. SRAM word accesses and writes of ``table_valid`` are refused while it runs. A write of ``mode``, of any value, ends the test as aborted and enters the written mode. A reset of the sram domain also ends it as aborted.

Two clients writing one register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writes are executed in the order in which their requests arrive at the board, and the register keeps the later value. Each reply carries the value that its own request wrote. A read by either client after both replies returns the later value. A retransmission of a request that was already executed is answered from its client's replay entry and is not executed again, as Register protocol defines, so it can never overwrite the other client's newer value.

Access to a domain in reset or without its clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================================  ================================================================================================
Situation                                                Outcome
=======================================================  ================================================================================================
Domain held in reset, or its release not yet seen        refused with the bus error status at once, not executed
Domain running but its clock stopped                     timed out 128 control cycles (1.02 µs) after it was issued, the domain reset, then ended with the bus error status, not executed, counted in ``bridge``
Any access to a domain refused after a timeout           refused at once until the domain's reset, which the timeout asserts, has been released and the release seen
Access in the first cycle after a reset ends             refused until the control domain has seen the release (two target clock cycles and two control cycles after the release), executed normally after it
Configuration register of a domain in reset              executed, since it is held in the control domain, except a write of ``mode`` or ``table_valid`` while the sram domain is in reset
=======================================================  ================================================================================================

No access that was answered with the bus error status is executed later, and no acknowledge of an earlier access completes a later one. To this end a timeout resets its domain alone, as a hold of 1024 control cycles (8.2 µs) that takes effect at once with the clock stopped and ends on the domain's own clock, with the effects of that domain's reset in Clock and reset plan (Resets). The timed-out access is answered only after that reset has been seen asserted. The configuration held in control is kept. The reply leaves within the bridge time above plus the processing time of Register protocol. With the fabric answering an access that runs into the timeout within 150 control cycles, that is at most 32 + 128 × 151 = 19,360 control cycles (155 µs) for a request of 128 words that each take the full bridge time.

Spy capture against playback on one link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both can run at the same time on one link. The spy always records the frames received at the pins, with their flags, and never the playback frames. The alignment buffer takes only the playback frames. A read of a spy entry while the capture runs returns the entry as stored at that moment, and for an entry being written in the same cycle the order is free. A write to a playback entry while playback runs is free in order against the playback of that entry, and since an entry has three words, a frame played between the writes of its words can mix old and new words. Playback is therefore changed with playback disabled.

Resync during recovery
~~~~~~~~~~~~~~~~~~~~~~

Until the sequencer releases the crossing reference domain, resync is not sampled. The core comes out of its reset armed, so a resync between that release and the first bc0 changes nothing, and the first bc0 sets the counter. A resync after the counter is set re-arms it, the next bc0 sets it again, and when bc0 has not moved the counter, the reads and the latency stay the same.

bc0 shifted by one crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================================  ====================================================================================================
Case                                                         Outcome
===========================================================  ====================================================================================================
bc0 early or late once, while running                        mismatch counted, busy until the next bc0 agrees, error for 134.2 ms, counter and latency unchanged
bc0 early or late in two consecutive orbits, while running   a full recovery, after which the case below applies
Armed bc0 one crossing early in recovery (counter ahead)     every read comes one crossing before its frame, every entry is late (error), no stubs, and the slack leaves its window (busy, no link_ok) until the counter is set again by a recovery, a resync or ``arm``
Armed bc0 one crossing late in recovery (counter behind)     reads one crossing after their frames, and the slack is moved 3 cycles larger at the load, with the gap windows placed from it at once, and then recorded again at that value. If later bc0s arrive where they were before, two mismatches start another recovery. If every bc0 stays shifted, busy rises on a link whose slack limits are set from its commissioning value, and also where the slack recorded again lies above ``slack_high``, as it does on the earliest links with the reset limits. Otherwise the latency grows by one crossing unseen. No frame is lost
===========================================================  ====================================================================================================

The last case is the limit of the scheme. It needs a bc0 that reaches the board a crossing off, since the sampling itself has 6.0 ns of setup and 11.9 ns of hold margin in Interface timing budgets. An ``arm`` in running whose bc0 sets the counter one crossing behind has the same outcome. The crossing read last before the setting is read again after it, both reads with its stubs, and the output link sends without training the crossing that it launches when it takes up the setting twice, and every later crossing one crossing later, so the sorter receives one crossing twice. At ``latency`` 20 a bc0 that sets the counter to 3399 in place of 3400 has the buffers read crossing 3395 twice and the output send crossing 3385 twice (``top.bc0_behind``).

The first bc0 after a core hold that sets the counter one crossing behind its setting before the hold moves the slacks and the gap windows in the same way, wherever it falls in the orbit, so every crossing that the output link sends once busy has fallen carries the stubs of every link, one crossing later than before the hold (``top.core_hold_gap``, ``top.core_hold_gap_end``).

Configuration writes in running
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``bc0_preset`` in running makes the following bc0s mismatch, and after two of them the full recovery sets the counter with the new value. A write of ``read_offset`` moves the reads at once. The crossings around the change can be read twice or not at all, entries turn late and the slack leaves its recorded value, so busy stays high until the links are aligned again in the core view, for example after a core reset. A write of ``arrival_offset`` moves the gap window from the next crossing at which no window edge can move. A write of ``latency`` moves the launch at once, so frames around the change are sent twice or not at all. A write of ``domain_hold`` adds to the sequencer's own holds, and a domain is released only when both have released it.
