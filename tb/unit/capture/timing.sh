#!/usr/bin/env bash
# Out-of-context place and route of the capture path units. The capture domain
# runs at 150 MHz in the image and is held here to 200 MHz, the array-side
# logic to 133 MHz. Related-clock crossings are checked against the clock and
# reset plan by timing_check.py.
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

BUILD=${BUILD:-build}/capture/timing
SEED=${SEED:-1}
mkdir -p "$BUILD"
SOURCES="rtl/ussuri_pkg.sv rtl/sync_bit.sv rtl/sync_reset.sv rtl/converter_port.sv rtl/capture_crossing.sv rtl/clock_supervisor.sv rtl/element_front_end.sv"
BLACKBOXES=$(yosys-config --datdir)/ecp5/cells_bb.v
failed=0
passed=0

UNITS="converter_training:capture_clk=200
       capture_crossing:capture_clk=200,array_clk=133,array_clk_90=133
       element_front_end:array_clk=133
       clock_supervisor:array_clk=133"

# where each unit sits in the image, so the crossing table's register names apply
declare -A INSTANCES=(
  [converter_training]="converter_path[0].port.training"
  [capture_crossing]="converter_path[0].crossing"
  [element_front_end]="front_end[0].front_end"
  [clock_supervisor]="converter_path[0].supervisor")

# the units named on the command line, or all
for unit in $UNITS; do
  top=${unit%%:*}
  clocks=${unit#*:}
  if [ $# -gt 0 ] && [[ " $* " != *" $top "* ]]; then
    continue
  fi
  mkdir -p "$BUILD/$top"

  : > "$BUILD/$top/clocks.py"
  for clock in ${clocks//,/ }; do
    echo "ctx.addClock(\"${clock%%=*}\", ${clock#*=})" >> "$BUILD/$top/clocks.py"
  done

  if ! yosys -q -l "$BUILD/$top/synth.log" -p "
      read_slang -v $BLACKBOXES $SOURCES --top $top
      synth_ecp5 -top $top -nowidelut -json $BUILD/$top/$top.json
      tee -q -o $BUILD/$top/synth_stat.txt stat" > /dev/null 2>&1; then
    echo "FAIL synth $top (see $BUILD/$top/synth.log)"
    failed=$((failed + 1))
    continue
  fi

  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$BUILD/$top/$top.json" --pre-pack "$BUILD/$top/clocks.py" \
    --placer static --seed "$SEED" --threads "${THREADS:-1}" \
    --report "$BUILD/$top/report.json" --log "$BUILD/$top/pnr.log" > "$BUILD/$top/pnr.out" 2>&1
  pnr_status=$?

  python3 tb/unit/capture/timing_check.py --log "$BUILD/$top/pnr.log" --clocks "$clocks" \
    --clock-plan doc/clock_reset.rst --netlist "$BUILD/$top/$top.json" --instance "${INSTANCES[$top]}" \
    "$BUILD/$top/report.json" > "$BUILD/$top/timing.txt"
  check_status=$?
  echo "$top:"
  sed 's/^/  /' "$BUILD/$top/timing.txt"
  if [ $pnr_status -eq 0 ] && [ $check_status -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "FAIL timing $top (nextpnr status $pnr_status, check status $check_status)"
    failed=$((failed + 1))
  fi
done

echo "capture_timing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
