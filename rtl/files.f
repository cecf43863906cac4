rtl/ussuri_pkg.sv
rtl/generated/prototype_pkg.sv
