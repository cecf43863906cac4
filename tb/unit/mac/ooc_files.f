rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/bus_synchronizer.sv
rtl/rgmii_receiver.sv
rtl/mac_receiver.sv
rtl/mac_transmitter.sv
rtl/rgmii_transmitter.sv
tb/unit/mac/fabric_ddr.sv
tb/unit/mac/mac_layer.sv
