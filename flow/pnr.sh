#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/flow}
seed=${SEED:-1}
threads=${THREADS:-3}
export CLOCK_SITES="$build/clock_sites.txt"

# pack only: resource and constraint check without placement
if [ "${1:-}" = "--pack-only" ]; then
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$build/ussuri_bf.json" \
    --lpf "$root/constraints/ussuri_bf.lpf" \
    --pack-only --write "$build/packed.json" \
    --log "$build/pack.log" > "$build/pack.out" 2>&1
  exit $?
fi

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$build/ussuri_bf.json" \
  --lpf "$root/constraints/ussuri_bf.lpf" \
  --placer static --seed "$seed" --threads "$threads" \
  --pre-place "$root/flow/floorplan.py" \
  --report "$build/report.json" \
  --placed-svg "$build/placed.svg" \
  --textcfg "$build/ussuri_bf.config" \
  --write "$build/routed.json" \
  --sdf "$build/routed.sdf" \
  --post-route "$root/flow/clock_sites.py" \
  --log "$build/pnr.log" > "$build/pnr.out" 2>&1
pnr_status=$?

# crossing paths of the routed design; a stale table must not survive a failed run
rm -f "$build/crossings.tsv" "$build/crossing_extremes.tsv"
python3 "$root/flow/crossing_paths.py" --netlist "$build/ussuri_bf.json" \
  --routed "$build/routed.json" --sdf "$build/routed.sdf" --output "$build/crossings.tsv" \
  --extremes "$build/crossing_extremes.tsv"

# minimum delays, dual-clock memories and synchronizer inputs
python3 "$root/flow/crossing_check.py" --clock-plan "$root/doc/clock_reset.rst" \
  --netlist "$build/ussuri_bf.json" --extremes "$build/crossing_extremes.tsv" > "$build/crossing_check.txt"
crossing_status=$?
cat "$build/crossing_check.txt"

# the excerpt is written for failed runs too
python3 "$root/scripts/timing_report.py" --log "$build/pnr.log" \
  --clock-plan "$root/doc/clock_reset.rst" --crossings "$build/crossings.tsv" \
  "$build/report.json" > "$build/timing.txt"
report_status=$?
cat "$build/timing.txt"

# worst ten register paths of the array and Ethernet clocks, with their span on the die
python3 "$root/flow/domain_paths.py" --netlist "$build/ussuri_bf.json" --routed "$build/routed.json" \
  --sdf "$build/routed.sdf" --report "$build/report.json" --clock array_clk --clock ethernet_clk \
  > "$build/domain_paths.txt" || report_status=1

# pin to register and register to pin delays of every pad, for the interface budgets
python3 "$root/scripts/io_timing.py" --routed "$build/routed.json" --sdf "$build/routed.sdf" \
  --output "$build/io_timing.tsv" || report_status=1

if [ -f "$build/routed.json" ]; then
  python3 "$root/scripts/placement_png.py" "$build/routed.json" "$build/placement.png" || report_status=1
fi

if [ $pnr_status -ne 0 ] || [ $report_status -ne 0 ] || [ $crossing_status -ne 0 ]; then
  echo "pnr: nextpnr status $pnr_status, timing report status $report_status, crossing check status $crossing_status" >&2
  exit 1
fi

ecppack --compress "$build/ussuri_bf.config" "$build/ussuri_bf.bit"
