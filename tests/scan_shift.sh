#!/bin/bash
# Scan shift check of the layout: every chain passes an alternating and a random pattern.
#
# Usage: tests/scan_shift.sh [DATABASE]
# DATABASE is build/diopside_f160/final.odb by default, or place.odb before routing.
# NETLIST=FILE simulates that netlist in place of the one written from the
# database, with the chain lengths still taken from the database, so that an
# edited copy can be checked against the layout's chains.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/dft/scan_shift}
SEED=${SEED:-1}
SRAM=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

database=${1:-}
if [ -z "$database" ]; then
  database=$ROOT/build/diopside_f160/final.odb
  [ -f "$database" ] || database=$ROOT/build/diopside_f160/place.odb
fi
[ -f "$database" ] || fail "no database $database"
echo "scan_shift: $database"

# Work on a copy, since the flow may rewrite the database meanwhile
mkdir -p "$BUILD"
cp "$database" "$BUILD/layout.odb"
if ! SCAN_DB="$BUILD/layout.odb" SCAN_NETLIST="$BUILD/netlist.v" SCAN_TABLE="$BUILD/chains.txt" \
    openroad -exit -no_init -no_splash "$ROOT/tests/scan_chains.tcl" > "$BUILD/chains.log" 2>&1; then
  grep -E '^(Error|\[ERROR)' "$BUILD/chains.log" || true
  fail "chain trace, see $BUILD/chains.log"
fi
grep -E '^(Chain|All)' "$BUILD/chains.log"

netlist=${NETLIST:-$BUILD/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$netlist" = "$BUILD/netlist.v" ] || echo "scan_shift: simulating $netlist"

"$ROOT/tests/ihp_cell_models.sh" "$BUILD/ihp_cells.sv" || fail "cell models, see $BUILD/ihp_cells.sv.log"

# Zero-delay netlist: Verilator settles the clock tree and gates before any flip-flop takes its edge
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique \
    --top-module scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    +define+FUNCTIONAL "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$BUILD/ihp_cells.sv" "$netlist" "$ROOT/tests/scan_shift_tb.sv" \
    --Mdir "$BUILD/obj" -o vsim > "$BUILD/build.log" 2>&1; then
  grep -E '%Error' "$BUILD/build.log" | head -n 10 || true
  fail "build, see $BUILD/build.log"
fi

# Flip-flops and SRAMs start from random values
status=0
"$BUILD/obj/vsim" +chains="$BUILD/chains.txt" +seed="$SEED" \
  +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$BUILD/run.log" 2>&1 || status=$?
grep -E '^chain ' "$BUILD/run.log" || true
result=$(grep -E '^SCAN_SHIFT (PASS|FAIL)' "$BUILD/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [[ "$result" != "SCAN_SHIFT PASS"* ]]; then
  fail "${result:-no result}, exit $status, see $BUILD/run.log"
fi
echo "scan_shift: PASS"
