#!/bin/bash
# The FMA against release 1.3's, cycle by cycle on biased random operands, in Verilator.
#
# Usage: tests/fma_compare.sh [FMA_SOURCE]
# FMA_SOURCE is the fma.sv under test (rtl/fma.sv by default). CYCLES sets the
# number of compared cycles (10000000 by default) and SEED the random start (1).
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FMA_SOURCE=$(realpath -m "${1:-$ROOT/rtl/fma.sv}")
BUILD=${BUILD:-$ROOT/build/verif/fma_compare}
CYCLES=${CYCLES:-10000000}
SEED=${SEED:-1}
REFERENCE=$ROOT/reference/release-1.3/rtl/fma.sv

fail() {
  echo "fma_compare: FAIL ($1)"
  exit 1
}

[ -f "$FMA_SOURCE" ] || fail "no file $FMA_SOURCE"
mkdir -p "$BUILD"

# Release 1.3's module renamed, in a copy. Both use the seed table of rtl/.
sed -E 's/^module fma \(/module fma_reference (/' "$REFERENCE" > "$BUILD/fma_reference.sv"
[ "$(grep -c '^module fma_reference (' "$BUILD/fma_reference.sv")" -eq 1 ] || fail "no module fma in $REFERENCE"

start=$(date +%s)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -O3 \
    --top-module fma_compare_tb \
    "$ROOT/rtl/seed_rom.sv" "$ROOT/rtl/seed_table.sv" "$FMA_SOURCE" "$BUILD/fma_reference.sv" \
    "$ROOT/tests/fma_compare_tb.sv" \
    --Mdir "$BUILD/obj" -o vsim > "$BUILD/build.log" 2>&1; then
  grep -E '%(Error|Warning)' "$BUILD/build.log" | head -n 10 || true
  fail "build, see $BUILD/build.log"
fi
echo "fma_compare: built in $(( $(date +%s) - start )) s"

start=$(date +%s)
status=0
"$BUILD/obj/vsim" +cycles="$CYCLES" +seed="$SEED" > "$BUILD/run.log" 2>&1 || status=$?
grep -E '^fma_compare: ' "$BUILD/run.log" || true
echo "fma_compare: ran in $(( $(date +%s) - start )) s"
summary=$(grep -E '^fma_compare: [0-9]+ passed, [0-9]+ failed$' "$BUILD/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$summary" != "fma_compare: $CYCLES passed, 0 failed" ]; then
  fail "exit $status, see $BUILD/run.log"
fi
echo "fma_compare: PASS"
