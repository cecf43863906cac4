#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/flow}
mkdir -p "$build"
export TMPDIR=/tmp

files=${FILES:-$root/rtl/files.f}
sources=$(sed "s|^|$root/|" "$files" | tr '\n' ' ')
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$build/synth.log" -p "
  read_slang -v $cells $sources --top ussuri_bf_top
  synth_ecp5 -top ussuri_bf_top -nowidelut -json $build/ussuri_bf.json
  tee -q -o $build/synth_stat.txt stat
  write_verilog -noattr $build/ussuri_bf_netlist.v
"
