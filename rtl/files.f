rtl/ussuri_pkg.sv
rtl/generated/prototype_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/converter_port.sv
rtl/capture_crossing.sv
rtl/clock_supervisor.sv
rtl/element_front_end.sv
rtl/polyphase_filter.sv
rtl/dft_core.sv
rtl/dft_rotator.sv
rtl/real_dft.sv
rtl/weight_block.sv
rtl/beamformer.sv
rtl/crc32_linear.sv
rtl/frame_buffer.sv
rtl/output_sequencer.sv
rtl/output_reader.sv
rtl/output_framer.sv
rtl/lvds_transmitter.sv
rtl/control.sv
rtl/jtag_register_bridge.sv
rtl/bus_synchronizer.sv
rtl/host_protocol.sv
rtl/command_engine.sv
rtl/ussuri_bf_top.sv
