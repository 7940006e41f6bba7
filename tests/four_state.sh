#!/bin/bash
# Four-state check in Icarus: no output is X or Z once the resets have acted.
#
# Usage: tests/four_state.sh [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ folder that flow/rtl_ihp.f names (the repository
# by default), so that a modified copy of the RTL can be checked the same way.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SOURCE_ROOT=$(cd "${1:-$ROOT}" && pwd)
BUILD=${BUILD:-$ROOT/build/verif/four_state}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$BUILD"
sources=()
while read -r file; do
  [ -n "$file" ] && sources+=("$SOURCE_ROOT/$file")
done < "$ROOT/flow/rtl_ihp.f"

# The kit's cell models carry specify blocks that Icarus skips with a
# "sorry" note, so only the build's exit code decides.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$BUILD/four_state.vvp" \
    "${sources[@]}" \
    "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$ROOT/tests/four_state_tb.sv" > "$BUILD/build.log" 2>&1; then
  grep -v "sorry:" "$BUILD/build.log" || true
  echo "four_state: FAIL (build, see $BUILD/build.log)"
  exit 1
fi

status=0
vvp -n "$BUILD/four_state.vvp" > "$BUILD/run.log" 2>&1 || status=$?
grep -E '^(error|unknown)' "$BUILD/run.log" | head -n 20 || true
result=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$BUILD/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$result" != "FOUR_STATE PASS" ]; then
  echo "four_state: FAIL (${result:-no result}, exit $status, see $BUILD/run.log)"
  exit 1
fi
echo "four_state: PASS"
