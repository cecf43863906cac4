#!/usr/bin/env bash
# Proves that converter_training in the working tree has the same outputs in
# every cycle as the one of a reference commit (release 1.1 by default), by
# k-induction over the matched registers (yosys equiv_induct). Registers that
# the reference lacks are left free, so their relation to the others must
# follow from the induction depth.
set -u
cd "$(dirname "$0")/../../.."
export TMPDIR=/tmp

REFERENCE=${REFERENCE:-72d435b}
DEPTH=${DEPTH:-4}
BUILD=${BUILD:-build}/capture/equivalence
mkdir -p "$BUILD"

extract() {
  awk '/^module converter_training/{keep=1} keep{print} /^endmodule/{if (keep) exit}'
}
if ! git show "$REFERENCE:rtl/converter_port.sv" > "$BUILD/reference_port.sv"; then
  echo "FAIL no converter_port.sv at $REFERENCE"
  echo "0 passed, 1 failed"
  exit 1
fi
extract < "$BUILD/reference_port.sv" | sed 's/^module converter_training/module converter_training_reference/' \
  > "$BUILD/reference.sv"
extract < rtl/converter_port.sv > "$BUILD/current.sv"

passed=0
failed=0

# the image's training, and the shared-eye training of the unit testbench
for parameters in "" "-G LANE_TRAINING=0 -G SWEEP_DWELL=128"; do
  name=${parameters:+shared}
  name=${name:-lane}
  if yosys -q -l "$BUILD/$name.log" -p "
      read_slang $parameters $BUILD/reference.sv $BUILD/current.sv \
        --top converter_training_reference --top converter_training
      proc
      opt_clean
      async2sync
      equiv_make converter_training_reference converter_training equiv
      hierarchy -top equiv
      equiv_simple -seq $DEPTH
      equiv_induct -seq $DEPTH
      equiv_status -assert" > /dev/null 2>&1; then
    echo "PASS $name: $(grep -m1 -o 'Of those cells .*' "$BUILD/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -m1 -o 'Of those cells .*\|ERROR.*' "$BUILD/$name.log") (see $BUILD/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
