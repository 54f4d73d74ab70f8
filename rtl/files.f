# packages
rtl/pkg/tf_pkg.sv
rtl/pkg/patterns_pkg.sv

# control domain
rtl/control/sync_bits.sv
rtl/control/reset_sync.sv
rtl/control/lock_watch.sv
rtl/control/crossing_monitor.sv
rtl/control/reset_sequencer.sv
rtl/control/status.sv
rtl/control/register_bridge.sv
rtl/control/register_bus.sv
rtl/control/register_protocol.sv

# clocks
rtl/top/clock_gen.sv

# input links
rtl/link/link_rx_pair.sv
rtl/link/link_rx.sv
rtl/link/align_buffer.sv
rtl/link/rx_frontend.sv

# track finder
rtl/core/bx_counter.sv
rtl/core/stub_converter.sv
rtl/core/match_roads.sv
rtl/core/match_merge.sv
rtl/core/match_select.sv
rtl/core/match_stubs.sv
rtl/core/zone_matcher.sv
rtl/core/ghost_cancel.sv
rtl/core/track_builder.sv

# pt lookup
rtl/sram/sram_io.sv
rtl/sram/sram_port.sv
rtl/sram/pt_lookup.sv

# output link
rtl/link/tx_launch.sv
rtl/link/tx_serializer.sv
rtl/link/link_tx.sv

# ethernet
rtl/ethernet/ethernet_crc.sv
rtl/ethernet/ethernet_pins.sv
rtl/ethernet/ethernet_receive.sv
rtl/ethernet/ethernet_fifo.sv
rtl/ethernet/ethernet_parse.sv
rtl/ethernet/ethernet_transmit.sv
rtl/ethernet/ethernet_mdio.sv
rtl/ethernet/ethernet.sv

# register targets of the other domains
rtl/core/core_registers.sv
rtl/link/rx_registers.sv
rtl/link/tx_registers.sv
rtl/link/link_spy.sv
rtl/link/output_spy.sv
rtl/sram/sram_maintenance.sv
rtl/sram/sram_registers.sv

# top
rtl/top/sector_processor.sv
