#!/bin/sh
# Build and run unit testbenches in Verilator
#
# Usage: tests/unit/run.sh BENCH [PLUSARGS...]
# BENCH names tests/unit/BENCH.sv, and tests/unit/BENCH.f lists its design
# files, one a line, relative to the repository. Output goes to
# $UNIT_BUILD (default build/unit). Exit status is that of the bench.
set -eu

bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}/$bench
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

# Collect the design files
files=""
for file in $(grep -v '^#' "$root/tests/unit/$bench.f"); do
    files="$files $root/$file"
done

# Build
echo "unit: building $bench"
mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-initial unique --x-assign unique \
    --Mdir "$build" --top-module "$bench" -o "$bench" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    $files "$root/tests/unit/$bench.sv" >"$build/build.log" 2>&1 || {
    tail -20 "$build/build.log"
    echo "unit: $bench did not build"
    exit 1
}

# Run from a random start state
echo "unit: running $bench $*"
cd "$root"
timeout 120 "$build/$bench" +verilator+rand+reset+2 "$@"
