#!/usr/bin/env bash
# Lints the capture path RTL with Verilator -Wall, slang and Icarus.
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

BUILD=${BUILD:-build}/capture/lint
mkdir -p "$BUILD"
COMMON="rtl/ussuri_pkg.sv rtl/sync_bit.sv rtl/sync_reset.sv"
BLACKBOXES=$(yosys-config --datdir)/ecp5/cells_bb.v
failed=0
passed=0

for top in converter_port capture_crossing element_front_end clock_supervisor; do
  if verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module $top \
       tb/unit/capture/lint.vlt $COMMON rtl/$top.sv sim/ecp5/ecp5_primitives.v > "$BUILD/verilator_$top.log" 2>&1; then
    passed=$((passed + 1))
  else
    echo "FAIL verilator $top"; sed 's/^/  /' "$BUILD/verilator_$top.log" | head -20
    failed=$((failed + 1))
  fi

  yosys -l "$BUILD/slang_$top.log" -p "read_slang --empty-blackboxes -v $BLACKBOXES --top $top $COMMON rtl/$top.sv" > /dev/null 2>&1
  if grep -q "Build succeeded: 0 errors, 0 warnings" "$BUILD/slang_$top.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL slang $top"; grep -i "error\|warning" "$BUILD/slang_$top.log" | head -20
    failed=$((failed + 1))
  fi

  iverilog -g2012 -o "$BUILD/icarus_$top.vvp" -s $top $COMMON rtl/$top.sv sim/ecp5/ecp5_primitives.v > "$BUILD/icarus_$top.log" 2>&1
  if [ $? -eq 0 ] && [ ! -s "$BUILD/icarus_$top.log" ]; then
    passed=$((passed + 1))
  else
    echo "FAIL icarus $top"; sed 's/^/  /' "$BUILD/icarus_$top.log" | head -20
    failed=$((failed + 1))
  fi
done

echo "capture lint: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
