`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/ussuri_pkg.sv"
lint_off -rule DECLFILENAME -file "*rtl/converter_port.sv" -match "*converter_training*"
