`verilator_config

// the held Ethernet reset is also sampled by the crossing's handshake, which
// must see it through a synchronizer before it lets the reset go, and by the
// command engine's own synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/ussuri_bf_top.sv" -match "*'ussuri_bf_top.ethernet_reset'*"

// the snapshot buffer and the power monitor keep state through an array
// reset, so they take the reset as data through a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/ussuri_bf_top.sv" -match "*'ussuri_bf_top.array_reset'*"

// both beams carry the same schedule, so the framer reads beam 0's copy
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_subband'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_bank'\[1\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_epoch'\[15:8\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_switched'\[1\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/output_framer.sv" -match "*'beam_tag'\[58\]*"

// the framer's schedule needs only the low byte of the epoch count
lint_off -rule UNUSEDSIGNAL -file "*rtl/output_framer.sv" -match "*'epoch_cycle'*"

// the training engine is kept beside its port so both are timed together
lint_off -rule DECLFILENAME -file "*rtl/converter_port.sv" -match "*converter_training*"

// the edge clock start sequencer is kept beside the bank 3 cells it starts
lint_off -rule DECLFILENAME -file "*rtl/lvds_transmitter.sv" -match "*edge_clock_start*"

// the lanes' long history is read only by per-lane training
lint_off -rule UNUSEDSIGNAL -file "*rtl/converter_port.sv" -match "*'long_history'*"

// the receive buffer's reset state is watched only by the testbench
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_port.sv" -match "*'receive_in_reset'*"
