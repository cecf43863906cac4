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

build lane --top-module capture_path_tb -o capture_path_tb \
  $RTL sim/ecp5/ecp5_primitives.v $TB || exit 1
build shared --top-module capture_path_tb -GLANE_TRAINING=0 -o capture_path_tb \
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

# runs go side by side, JOBS at a time, and are summed in order afterwards
names=()
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 1
  done
  timeout 1200 "$@" > "$BUILD/$name.log" 2>&1 &
  names+=("$name")
}

# lane skews against the frame clock at the assumed limit (0.6 ns, both signs)
# or random within it, with the assumed eye closure (0.6 ns) or the ideal eye
LIMIT="+skew_mode=1 +eye_closure=600"
RANDOM_SKEW="+skew_mode=0 +eye_closure=600"
start lane_limit_early "$BUILD/obj_lane/capture_path_tb" +divider_mode=0 +stop_late_mode=0 +seed=1 $LIMIT
start lane_limit_late "$BUILD/obj_lane/capture_path_tb" +divider_mode=1 +stop_late_mode=1 +seed=2 $LIMIT
start lane_random "$BUILD/obj_lane/capture_path_tb" +divider_mode=2 +stop_late_mode=2 +seed=4 $RANDOM_SKEW
start tpd_low "$BUILD/obj_lane/capture_path_tb" +divider_mode=2 +stop_late_mode=2 +seed=2 +tpd_a=3500 +tpd_b=6000 $RANDOM_SKEW
start tpd_high "$BUILD/obj_lane/capture_path_tb" +divider_mode=2 +stop_late_mode=2 +seed=3 +tpd_a=4500 +tpd_b=7000 +skew_mode=0 +eye_closure=30
start drift_rule "$BUILD/obj_lane/capture_path_tb" +scenario=drift +divider_mode=2 +stop_late_mode=2 +seed=6 $RANDOM_SKEW
start shared_tap_fails "$BUILD/obj_shared/capture_path_tb" +scenario=shared_tap +seed=1 $LIMIT
start shared_tap_nominal "$BUILD/obj_shared/capture_path_tb" +divider_mode=2 +stop_late_mode=2 +seed=7 +skew_limit=300 +eye_closure=30
# frame clock two bits off the lanes, from a split restart of converter B's
# edge clocks or from frame clocks two bits early
start split_frame_late "$BUILD/obj_lane/capture_path_tb" +scenario=split +offset_b=2 +divider_mode=2 \
  +stop_late_mode=1 +stop_late_match=frame_edge_clock +seed=8 $RANDOM_SKEW
start split_lanes_late "$BUILD/obj_lane/capture_path_tb" +scenario=split +offset_b=2 +divider_mode=2 \
  +stop_late_mode=1 +stop_late_match=converter[1].port.edge_clock +seed=9 $LIMIT
start frame_lead "$BUILD/obj_lane/capture_path_tb" +scenario=split +offset_a=1 +offset_b=1 +frame_shift_ps=-3333 \
  +divider_mode=2 +stop_late_mode=2 +seed=10 $RANDOM_SKEW
start join_in_sync "$BUILD/obj_lane/capture_path_tb" +scenario=join_in_sync +divider_mode=2 +stop_late_mode=2 +seed=11 $RANDOM_SKEW
start full_size_first_pass "$BUILD/obj_full/capture_path_tb" +scenario=first_pass +divider_mode=2 +stop_late_mode=2 +seed=5 $LIMIT
start front_end "$BUILD/obj_front/element_front_end_tb"
start front_end_four_state vvp -n "$BUILD/element_front_end_tb.vvp"
wait

for name in "${names[@]}"; do
  log="$BUILD/$name.log"
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "FAIL $name: no summary line (see $log)"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=${summary%% passed*}
  failed=${summary#*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  echo "$name: $summary"
  grep -E '^FAIL' "$log" | sed "s/^/  $name: /"
done

# every converter must have locked in both divider start phases over the suite
for converter in 0 1; do
  phases=$(cat "$BUILD"/lane_*.log "$BUILD"/tpd_*.log 2>/dev/null |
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
