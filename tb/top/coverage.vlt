`verilator_config

// coverage counts the RTL only
coverage_off -file "*/sim/ecp5/*"
coverage_off -file "top/*"
