#!/usr/bin/env bash
# Synthesizes each capture path module alone for the LFE5U-85F and prints its cell counts.
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

BUILD=${BUILD:-build}/capture/synth
mkdir -p "$BUILD"
COMMON="rtl/ussuri_pkg.sv rtl/sync_bit.sv rtl/sync_reset.sv"
BLACKBOXES=$(yosys-config --datdir)/ecp5/cells_bb.v
failed=0
passed=0

for top in converter_port capture_crossing element_front_end clock_supervisor; do
  if yosys -l "$BUILD/$top.log" -p "read_slang --empty-blackboxes -v $BLACKBOXES --top $top $COMMON rtl/$top.sv; synth_ecp5 -top $top; tee -o $BUILD/$top.stat stat" > /dev/null 2>&1 &&
     grep -qE "^ +[0-9]+ cells$" "$BUILD/$top.stat"; then
    passed=$((passed + 1))
    echo "$top:"
    grep -E "^ +[0-9]+ +[A-Z0-9_]+$|^ +[0-9]+ cells$" "$BUILD/$top.stat" | sed 's/^/  /'
  else
    echo "FAIL synth $top (see $BUILD/$top.log)"
    failed=$((failed + 1))
  fi
done

echo "capture synthesis: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
