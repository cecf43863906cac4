#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/flow}
mkdir -p "$build"
export TMPDIR=/tmp

SYNTH_ROOT=$root SYNTH_FILES=${FILES:-$root/rtl/files.f} SYNTH_BUILD=$build \
  yosys -q -l "$build/synth.log" -c "$root/flow/synth.tcl"
