rtl/sync_reset.sv
rtl/host_crossing.sv
rtl/host_executor.sv
rtl/register_arbiter.sv
tb/unit/crossing/host_path.sv
