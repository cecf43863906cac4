#!/bin/sh
set -u
if [ $# -ne 2 ]; then
  echo "usage: ooc.sh MODULE MHZ" >&2
  exit 2
fi
module=$1
mhz=$2
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/ooc}/$module
mkdir -p "$build"
export TMPDIR=/tmp

files=${FILES:-$root/rtl/files.f}
sources=$(sed "s|^|$root/|" "$files" | tr '\n' ' ')
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$build/synth.log" -p "
  read_slang -v $cells $sources --top $module
  synth_ecp5 -top $module -nowidelut -json $build/$module.json
  tee -q -o $build/synth_stat.txt stat
" || exit 1

# every clock of the block is held to the one target frequency. One thread by
# default: with three, the static placer gave the same host_port netlist
# 166.69 MHz in one run and 170.47 MHz in another on seed 1.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$build/$module.json" --freq "$mhz" \
  --placer static --seed "${SEED:-1}" --threads "${THREADS:-1}" \
  --report "$build/report.json" \
  --log "$build/pnr.log" > "$build/pnr.out" 2>&1
pnr_status=$?

python3 "$root/scripts/timing_report.py" --log "$build/pnr.log" "$build/report.json" > "$build/timing.txt"
report_status=$?
cat "$build/timing.txt"

if [ $pnr_status -ne 0 ] || [ $report_status -ne 0 ]; then
  echo "ooc: $module nextpnr status $pnr_status, timing report status $report_status" >&2
  exit 1
fi
