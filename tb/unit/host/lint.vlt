`verilator_config

// the receive buffer's reset state is not needed by the host port
lint_off -rule UNUSEDSIGNAL -file "*rtl/host_port.sv" -match "*'receive_in_reset'*"

// the MAC stand-ins share one file
lint_off -rule DECLFILENAME -file "*tb/unit/host/mac_stand_ins.sv"

// the command engine takes the Ethernet reset as data through its own synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/host_port.sv" -match "*'ethernet_reset'*"
