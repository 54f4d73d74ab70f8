Register bus
============

The register fabric ``register_bus`` sits in the control domain between the protocol engine and every register of the map. It takes one access at a time, decodes its word address, and answers it in one of four ways: from the registers it holds itself, through one of the two control-domain targets (the engine registers and the management interface of the MAC), through the bridge of another clock domain, or at once with the bus error status when the address holds no register. The fabric holds the control and status block, the SRAM read trims, the bridge status and every configuration register that Interface lists as held in control, and it drives the configuration registers to their units as static levels.

Each of the core, sram, rx word and tx word domains has one bridge. Its control half (``register_bridge_control``) is part of the fabric, and its target half (``register_bridge_target``) runs on the domain's clock and drives a target bus to the domain decoder. The decoders are ``core_registers`` (core), ``rx_registers`` (rx word), ``tx_registers`` (tx word) and ``sram_registers`` (sram). A decoder answers the registers of its domain and passes the address ranges of the spy memories, the output spy and the SRAM words on to their units over the same target bus.

Register bus port
-----------------

The engine is the only master. It raises ``bus_request`` for one cycle and holds the address and write data until ``bus_done``.

========================  =====  ==========================================================================================
Signal                    Dir    Meaning
========================  =====  ==========================================================================================
``bus_request``           in     one-cycle pulse that starts an access, never raised again before ``bus_done``
``bus_write``             in     valid with ``bus_request``
``bus_address[23:0]``     in     word address, held until ``bus_done``
``bus_write_data[31:0]``  in     held until ``bus_done``
``bus_done``              out    one-cycle pulse, exactly one per request, at least one cycle after it
``bus_read_data[31:0]``   out    valid with ``bus_done``, zero for a write and for an error
``bus_error``             out    valid with ``bus_done``, the access was refused or has no register
``bus_domain[2:0]``       out    valid with ``bus_error``, the refusing domain as its bit in ``domain_hold`` (2 core, 3 sram, 4 rx, 5 tx), or 0 when the address refused the access
========================  =====  ==========================================================================================

Target bus
----------

Every decoder and every block behind it implements the same port, on the clock of its domain. The engine registers and the management interface use it in the control domain, with the prefixes ``engine_`` and ``mdio_``.

============================  =====  ==========================================================================================
Signal                        Dir    Meaning
============================  =====  ==========================================================================================
``target_valid``              in     one-cycle pulse per access, decoded by address range for each block
``target_write``              in     valid with ``target_valid``
``target_address[23:0]``      in     full word address, held until ``target_ready``
``target_write_data[31:0]``   in     held until ``target_ready``
``target_ready``              out    one-cycle pulse, exactly one per ``target_valid``, in the same cycle or up to 32 cycles later
``target_read_data[31:0]``    out    valid with ``target_ready``
``target_error``              out    valid with ``target_ready``, no such register, or refused by the block's own rules
============================  =====  ==========================================================================================

A decoder gives each block behind it its own ``target_valid`` and ORs the answers, since only one access is ever in flight.

Address decode
--------------

The fabric decodes every register of the map exactly, so that an address that holds no register never crosses a bridge and always answers with domain 0. A write to a read-only register is refused in the same way, with the bus error status and domain 0, and changes nothing. Reads of the write-only windows (angle and compression tables, SRAM broadcast window) answer with the bus error status and domain 0.

.. list-table::
   :header-rows: 1
   :widths: 30 36 20 14

   * - Addresses
     - Registers
     - Answered by
     - Domain code
   * - ``0x000000`` to ``0x000008``
     - control and status
     - fabric
     - 0
   * - ``0x000100`` to ``0x000131``
     - ``trim_a``, ``trim_b``
     - fabric
     - 0
   * - ``0x00013F``
     - ``trim_load``, write
     - sram bridge
     - 3
   * - ``0x010000`` to ``0x010006``, ``0x020000`` to ``0x020004``, ``0x030000``, ``0x030100 + 0x100*l`` + 0 and 1
     - crossing counter, link and slack settings
     - fabric
     - 0
   * - ``0x010008`` to ``0x01000C``, ``0x030100 + 0x100*l`` + 2 to 6
     - counter command and status, buffer status
     - core bridge
     - 2
   * - ``0x020100 + 0x100*l`` + 0 to 4, 0x10 to 0x15
     - link status
     - rx bridge
     - 4
   * - ``0x040000 + 0x4000*l`` + 1, 8, 9, 0xA
     - ``spy_start``, ``playback_control``, ``playback_start``, ``playback_count``
     - fabric
     - 0
   * - ``0x040000 + 0x4000*l`` + 0, 2, 0x1000 to 0x2FFF
     - spy control and status, spy and playback entries
     - rx bridge, ``link_spy``
     - 4
   * - ``0x100000 + 0x2000*l`` + 0 to 0x13FF, ``0x110000`` to ``0x11087F``
     - angle and compression tables, write only
     - core bridge
     - 2
   * - ``0x120000``, ``0x120001``
     - ``mode``, ``table_valid``: read from the fabric, write through the sram bridge
     - fabric, sram bridge
     - 3
   * - ``0x120002`` to ``0x120004``
     - lookup status and counters
     - core bridge
     - 2
   * - ``0x120005``, ``0x120100 + 0x100*s`` + 0 to 6
     - check counter, memory test
     - sram bridge
     - 3
   * - ``0x130000``, ``0x130001``
     - ``latency``, ``force_training``
     - fabric
     - 0
   * - ``0x130002``
     - ``output_status``
     - tx bridge
     - 5
   * - ``0x130008`` to ``0x13000A``, ``0x131000`` to ``0x131FFF``
     - output spy
     - core bridge, ``output_spy``
     - 2
   * - ``0x140000`` to ``0x14001F``, ``0x140100`` to ``0x1401FF``
     - engine registers
     - ``register_protocol``
     - 0
   * - ``0x140020`` to ``0x14002F``
     - management interface
     - ``ethernet``
     - 0
   * - ``0x400000`` to ``0xFFFFFF``
     - SRAM words, broadcast window write only
     - sram bridge
     - 3

Link ``l`` runs from 0 to 4 and SRAM ``s`` from 0 to 1. The domain code is what ``bus_domain`` carries when a bridge refuses the access, times it out, or passes on an error from its target, since an error from a target behind a bridge means that a block rule refused it (an SRAM word outside access mode, for example).

Three registers combine bits of two domains. ``output_status`` is read from the tx word domain, and the fabric adds ``launch_ok`` and the launch attempts (control domain) and the publish error (tx marker domain, synchronized in control). ``lookup_status`` is read from the core domain, and the fabric adds the sram-domain bits (phase lock and error, trims loaded and at their limit), synchronized in control. Writes of ``mode`` and ``table_valid`` go through the sram bridge to the sram-domain block, which starts or refuses the test and calibration, and the fabric's copy, which the units use, changes only when that write is answered without error. A ``mode`` of 2 or 3 taken this way also clears ``table_valid``, since the test and the calibration overwrite the table.

Configuration registers
-----------------------

The configuration registers take their reset values from the parameters of ``sector_processor`` and are cleared only by the control-domain reset. A write is executed whatever the state of the unit's domain.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Level
     - Register
     - Used by
   * - ``cfg_bc0_preset``, ``cfg_read_offset``
     - ``bc0_preset``, ``read_offset``
     - ``bx_counter``, gap window offsets
   * - ``cfg_arrival_offset[l]``
     - ``arrival_offset[l]``
     - gap window offsets
   * - ``cfg_probe_taps``, ``cfg_ui_taps``, ``cfg_crc_error_limit``, ``cfg_crossing_error_limit``, ``cfg_lock_frames``
     - link settings
     - ``rx_frontend``
   * - ``cfg_slack_margin``, ``cfg_slack_low[l]``, ``cfg_slack_high[l]``
     - alignment buffer settings
     - ``rx_frontend``
   * - ``cfg_spy_start[l]``, ``cfg_playback_enable[l]``, ``cfg_playback_start[l]``, ``cfg_playback_count[l]``
     - ``spy_start``, ``playback_control``, ``playback_start``, ``playback_count`` of link ``l``
     - ``link_spy``
   * - ``cfg_output_spy_start``
     - ``spy_start`` of the output link
     - ``output_spy``
   * - ``cfg_mode``
     - ``mode``
     - ``sram_registers``
   * - ``cfg_table_valid``
     - ``table_valid``
     - read back only
   * - ``cfg_trim_a[b]``, ``cfg_trim_b[b]``
     - ``trim_a[b]``, ``trim_b[b]``
     - ``pt_lookup`` delay cells
   * - ``cfg_latency``, ``cfg_force_training``
     - ``latency``, ``force_training``
     - ``link_tx``
   * - ``domain_hold``
     - ``domain_hold``
     - ``reset_sequencer``

Bit 6 of ``domain_hold`` clears itself 1024 control cycles after the write that set it. The read calibration returns the trims it finds with a toggle, and the fabric copies them into ``trim_a`` and ``trim_b`` once the toggle has passed its two-flop synchronizer.

Bridges
-------

The control half takes an access from the fabric when its domain is accepting, that is when its reset has been seen released and no timeout has refused it. It stores the address, write flag, data and a new tag (1 to 7, never 0) in registers that drive the crossing, and flips the request toggle one cycle later, so that all of them are stable before the toggle can be seen. The target half synchronizes the toggle in two flip-flops, copies address, data and tag into its own registers when it sees a change, and raises ``target_valid`` on the next edge. It keeps the tag, and on ``target_ready`` it registers the read data, the error and the tag and flips the answer toggle on the same edge. The control half synchronizes the answer toggle in two flip-flops and ends the access when it sees a change whose tag is that of the access in flight. A change with any other tag, or with no access in flight, is discarded.

Both halves keep their toggles low while the domain is in reset, the target half through the domain's reset and the control half from the synchronized reset level, so that a domain leaving reset never sees an old request. The answer tag resets to 0, which no access carries, so the change of the answer toggle that a reset may cause never ends an access.

Timing of an access
~~~~~~~~~~~~~~~~~~~

Figures from the testbench described under Verification, in control cycles from the cycle in which ``bus_request`` is high to the cycle in which ``bus_done`` is high, with targets that answer one cycle after ``target_valid``:

==========================================================  ==========
Access                                                      Cycles
==========================================================  ==========
register of the fabric, or address without a register       2
engine registers (target answering in one cycle)            4
refused by a bridge                                         4
sram domain (160 MHz)                                       11 to 12
core domain (120 MHz)                                       13 to 14
rx word or tx word domain (80 MHz)                          16
target that does not answer                                 132
==========================================================  ==========

The timeout counts 128 control cycles (1.02 µs) from the cycle in which the control half takes the access, which comes two cycles after ``bus_request``. A control-domain target that does not answer within the same 128 cycles ends the access with the bus error status and domain 0. Every access is therefore answered within 132 control cycles, well inside the engine's watchdog of 256.

Refusal rules
~~~~~~~~~~~~~

=====================================================  ==================================================================================
Situation                                              Outcome
=====================================================  ==================================================================================
domain in reset, or its release not yet seen           refused at once, 4 cycles, nothing crosses
domain reset while an access is in flight               ended with the bus error status once the reset is seen, the answer is never taken
no answer within 128 cycles                            ended with the bus error status, the timeout count in ``bridge`` [15:8] counts it (saturating at 255), and the domain's bit in ``bridge`` is set
domain refused after a timeout                         refused at once until its reset has been seen asserted and then released, after which the bit in ``bridge`` clears
=====================================================  ==================================================================================

The release of a domain is seen in control two control cycles after the domain's own reset synchronizer has released it, and the decision is taken when the control half takes the access, two cycles after ``bus_request``. An access requested in the first cycle after the release is therefore executed when the release has been seen by then, and refused otherwise. The refusal after a timeout does not end when the reset is only asserted, so ``bridge`` shows the domain refused for as long as the reset lasts.

Only the reset of the domain clears a request that its target half may still hold. A domain whose clock stops after the request toggle has reached its first synchronizer flip-flop, and then runs again with no reset, executes that access late. A stopped crossing clock always brings a full recovery, which resets every domain before its clock returns, so this case needs a clock that stops and restarts without the sequencer noticing. The tx word clock stops briefly at every attempt of the launch alignment, and the tx word domain holds only ``output_status``, which has no side effect on read.

Bring-up image
--------------

With ``TRACK_FINDER`` at 0, ``sector_processor`` leaves out the converters, zone matchers, ghost cancellation and track builders. The crossing strobe of the alignment buffers then passes through a delay of the same 24 core cycles to the Pt lookup, with no valid track, so that the output link still sends one frame with three empty tracks per crossing, and training in the gap. The angle and compression table windows then answer with the bus error status and domain 0.

Blocks left out
---------------

The fabric parameters ``LINK_SPY``, ``OUTPUT_SPY`` and ``SRAM_REGISTERS`` take the ranges of the link spies, the output spy and the sram-domain block out of the decode, so that they answer with the bus error status and domain 0 like blocks that are not built. ``sector_processor`` sets all three, and ``TRACK_FINDER`` does the same for the table windows.

Resources
---------

Each module synthesized alone with ``yosys`` (``read_slang``, ``synth_ecp5 -abc9 -nowidelut``, the options of ``flow/settings.mk``), not placed:

==========================  =====  =====  =====
Module                      LUT4   CCU2C  FF
==========================  =====  =====  =====
``register_bus``            1,919  59     1,235
``core_registers``          618    35     130
``rx_registers``            1,097  16     26
``tx_registers``            12     0      5
``register_bridge_target``  5      0      102
==========================  =====  =====  =====

The fabric's flip-flops are mostly the configuration registers (the 36 trims alone take 252) and the four control halves, each of which holds the address, data and tag of its access. The LUT4s of ``rx_registers`` are the read multiplexer over the status of five links and thirty pairs.

Verification
------------

The figures above come from a development testbench of the fabric with the four target halves and a target in each domain that answers after a chosen delay, run in Verilator. It is not kept in the repository. It checked every case of the refusal table, a target that answers after the timeout (answer discarded, domain refused until its reset), a core clock stopped in mid-access followed by reset, clock start and release (no late execution), the ``bridge`` register through a reset, the decode of the write-only windows and of addresses without a register, and the self-clearing hold bit. It did not run the domain decoders or the real engine and MAC.
