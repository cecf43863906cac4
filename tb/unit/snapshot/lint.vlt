`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/ussuri_pkg.sv"
