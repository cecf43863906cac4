`verilator_config

// receive side and Ethernet clock wait for the host port
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'rgmii_r*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'ethernet_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'reset_request'\[5:4\]*"

// the raw tap waits for the snapshot buffer
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'raw_*"

// both beams carry the same schedule, so the framer reads beam 0's copy
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_subband'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ussuri_bf_top.sv" -match "*'beam_bank'\[1\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/output_framer.sv" -match "*'beam_tag'\[58\]*"

// the framer's schedule needs only the low byte of the epoch count
lint_off -rule UNUSEDSIGNAL -file "*rtl/output_framer.sv" -match "*'epoch_cycle'*"

// the training engine is kept beside its port so both are timed together
lint_off -rule DECLFILENAME -file "*rtl/converter_port.sv" -match "*converter_training*"

// the lanes' long history is read only by per-lane training
lint_off -rule UNUSEDSIGNAL -file "*rtl/converter_port.sv" -match "*'long_history'*"

// the receive buffer's reset state is watched only by the testbench
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_port.sv" -match "*'receive_in_reset'*"
