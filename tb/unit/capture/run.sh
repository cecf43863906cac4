#!/usr/bin/env bash
# Builds and runs the capture path unit testbenches. Every run must end with
# its own "N passed, N failed" line; a missing line counts as a failure.
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

BUILD=${BUILD:-build}/capture
JOBS=${JOBS:-3}
mkdir -p "$BUILD"

RTL="rtl/ussuri_pkg.sv rtl/sync_bit.sv rtl/sync_reset.sv rtl/converter_port.sv rtl/capture_crossing.sv rtl/clock_supervisor.sv"
TB="tb/unit/capture/capture_tb_pkg.sv tb/unit/capture/converter_stimulus.sv tb/unit/capture/capture_path_tb.sv"
VERILATOR="verilator --binary --timing -j $JOBS --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style"

build() {
  local name=$1
  shift
  if ! $VERILATOR -Mdir "$BUILD/obj_$name" "$@" > "$BUILD/build_$name.log" 2>&1; then
    echo "FAIL build $name (see $BUILD/build_$name.log)"
    return 1
  fi
}

build path --top-module capture_path_tb -o capture_path_tb \
  $RTL sim/ecp5/ecp5_primitives.v $TB || exit 1
build full --top-module capture_path_tb -GFULL_SIZE=1 -o capture_path_tb \
  $RTL sim/ecp5/ecp5_primitives.v $TB || exit 1
build front --top-module element_front_end_tb -o element_front_end_tb \
  rtl/ussuri_pkg.sv rtl/element_front_end.sv tb/unit/capture/element_front_end_tb.sv || exit 1

if ! iverilog -g2012 -o "$BUILD/element_front_end_tb.vvp" -s element_front_end_tb \
     rtl/ussuri_pkg.sv rtl/element_front_end.sv tb/unit/capture/element_front_end_tb.sv > "$BUILD/build_front_icarus.log" 2>&1; then
  echo "FAIL build front_icarus (see $BUILD/build_front_icarus.log)"
  exit 1
fi

total_passed=0
total_failed=0

run() {
  local name=$1
  local binary=$2
  shift 2
  local log="$BUILD/$name.log"
  timeout 1200 "$binary" "$@" > "$log" 2>&1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary line (see $log)"
    total_failed=$((total_failed + 1))
    return
  fi
  local passed=${summary%% passed*}
  local failed=${summary#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  echo "$name: $summary"
  grep -E '^FAIL' "$log" | sed "s/^/  $name: /"
}

run divider_early "$BUILD/obj_path/capture_path_tb" +divider_mode=0 +seed=1
run divider_late "$BUILD/obj_path/capture_path_tb" +divider_mode=1 +seed=1
run divider_random "$BUILD/obj_path/capture_path_tb" +divider_mode=2 +seed=4
run tpd_low "$BUILD/obj_path/capture_path_tb" +divider_mode=2 +seed=2 +tpd_a=3500 +tpd_b=6000
run tpd_high "$BUILD/obj_path/capture_path_tb" +divider_mode=2 +seed=3 +tpd_a=4500 +tpd_b=7000
run full_size_training "$BUILD/obj_full/capture_path_tb" +divider_mode=2 +seed=5
run front_end "$BUILD/obj_front/element_front_end_tb"
run front_end_four_state vvp -n "$BUILD/element_front_end_tb.vvp"

# every converter must have locked in both divider start phases over the suite
for converter in 0 1; do
  phases=$(cat "$BUILD"/divider_*.log "$BUILD"/tpd_*.log 2>/dev/null |
           sed -n "s/.*converter $converter locked: .*divider phase \([01]\)$/\1/p" | sort -u | tr -d '\n')
  if [ "$phases" = "01" ]; then
    echo "divider phases of converter $converter over the suite: 0 and 1"
    total_passed=$((total_passed + 1))
  else
    echo "FAIL divider phases of converter $converter over the suite: '$phases'"
    total_failed=$((total_failed + 1))
  fi
done

echo "capture: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
