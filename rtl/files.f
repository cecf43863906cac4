rtl/ussuri_pkg.sv
rtl/generated/prototype_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/sync_reset_next.sv
rtl/board_sync_copy.sv
rtl/converter_port.sv
rtl/capture_crossing.sv
rtl/clock_supervisor.sv
rtl/element_front_end.sv
rtl/filter_multiplier.sv
rtl/polyphase_filter.sv
rtl/dft_core.sv
rtl/dft_rotator.sv
rtl/real_dft.sv
rtl/weight_block.sv
rtl/beam_multiplier.sv
rtl/beamformer.sv
rtl/crc32_linear.sv
rtl/frame_buffer.sv
rtl/output_sequencer.sv
rtl/output_reader.sv
rtl/output_framer.sv
rtl/lvds_transmitter.sv
rtl/snapshot_buffer.sv
rtl/power_monitor.sv
rtl/control.sv
rtl/jtag_register_bridge.sv
rtl/bus_synchronizer.sv
rtl/rgmii_receiver.sv
rtl/mac_receiver.sv
rtl/mac_transmitter.sv
rtl/rgmii_transmitter.sv
rtl/host_protocol.sv
rtl/command_engine.sv
rtl/host_port.sv
rtl/host_crossing.sv
rtl/host_executor.sv
rtl/register_arbiter.sv
rtl/ussuri_bf_top.sv
