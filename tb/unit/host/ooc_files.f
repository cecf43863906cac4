rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/bus_synchronizer.sv
rtl/rgmii_receiver.sv
rtl/mac_receiver.sv
rtl/mac_transmitter.sv
rtl/rgmii_transmitter.sv
rtl/host_protocol.sv
rtl/command_engine.sv
rtl/host_port.sv
tb/unit/mac/fabric_ddr.sv
