#!/bin/bash
# The testbench's runs on two designs side by side, every output compared in every cycle.
#
# Usage: tests/netlist_compare.sh [DUT [SKY130_NETLIST]]
#        REFERENCE=release-1.3 tests/netlist_compare.sh [DUT]
# DUT is an IHP netlist (the synthesis output by default) or "rtl" for the
# checkout's RTL. The bench drives it, and the design beside it is the sky130
# netlist (the sky130 synthesis output by default) or, with
# REFERENCE=release-1.3, release 1.3's RTL from reference/release-1.3. SEEDS
# lists the random starts (1 2 3 by default), and every run also starts once
# from all ones. STITCHED=1 leaves scan_out out of the comparison, for an IHP
# netlist whose scan chains are stitched: there scan_out shows the chains' last
# flip-flops in functional mode too, where the synthesized netlists tie it low.
# SOURCE_ROOT holds the tb/ and tests/cases/ that the designs are run with (the
# repository by default), so that a copy of the sources runs its own bench
# and cases. DESIGN names the design file whose bench runs are played.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SOURCE_ROOT=$(cd "${SOURCE_ROOT:-$ROOT}" && pwd)
BUILD=${BUILD:-$ROOT/build/dft/netlist_compare}
JOBS=${JOBS:-4}
SEEDS=${SEEDS:-1 2 3}
REFERENCE=${REFERENCE:-sky130}
DUT=${1:-$ROOT/build/diopside_f160/synth.v}
[ "$DUT" = rtl ] || DUT=$(realpath -m "$DUT")
SKY130_CELLS=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
# shellcheck source=tests/compare_sources.sh
source "$ROOT/tests/compare_sources.sh"

fail() {
  echo "netlist_compare: FAIL ($1)"
  exit 1
}

mkdir -p "$BUILD/logs"
cd "$ROOT"
dut_sources "$DUT" "$BUILD" || fail "design under test"
DUT_LABEL=ihp
[ "$DUT" = rtl ] && DUT_LABEL=rtl

case $REFERENCE in
  sky130)
    # Both designs on the IHP clock. The simulation has no delays, and the sky130 SRAM
    # model's read data arrives 3 ns after the falling edge, ahead of the next rising one.
    PERIOD_NS=${PERIOD_NS:-6.25}
    DESIGN=${DESIGN:-designs/diopside_f160.json}
    SKY130_NETLIST=$(realpath -m "${2:-$ROOT/build/diopside_sky130/synth.v}")
    [ -f "$SKY130_NETLIST" ] || fail "no netlist $SKY130_NETLIST"

    # The sky130 top renamed, in a copy
    sed -E 's/^module diopside\(/module diopside_sky130(/' "$SKY130_NETLIST" > "$BUILD/sky130_netlist.v"
    [ "$(grep -c '^module diopside_sky130(' "$BUILD/sky130_netlist.v")" -eq 1 ] || fail "no top module diopside in $SKY130_NETLIST"
    if grep -q '^module diopside(' "$BUILD/sky130_netlist.v"; then
      fail "top module not renamed in $BUILD/sky130_netlist.v"
    fi

    # The sky130 SRAM model prints every access unless VERBOSE is 0
    sed -E 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$SKY130_SRAM" > "$BUILD/sky130_sram.v"
    grep -q 'parameter VERBOSE = 0 ;' "$BUILD/sky130_sram.v" || fail "cannot quieten $SKY130_SRAM"

    # Verilator's sequential UDPs update in place, so a flip-flop can pass its new value to
    # the next one on the same edge: the kit's sequential primitives are replaced by
    # tests/models, and the guard macros keep the kit's own out.
    reference_files=(+define+COMPARE_REFERENCE=diopside_sky130)
    for guard in DFF_P DFF_PR DFF_PS DFF_NSR DLATCH_P DLATCH_PR DLATCH_LP; do
      reference_files+=("+define+SKY130_FD_SC_HD__UDP_${guard}_V")
    done
    reference_files+=("$ROOT"/tests/models/sky130_udp_*.sv
                      "$SKY130_CELLS/primitives.v" "$SKY130_CELLS/sky130_fd_sc_hd.v"
                      "$BUILD/sky130_sram.v" "$BUILD/sky130_netlist.v")
    ;;
  release-1.3)
    PERIOD_NS=${PERIOD_NS:-6.25}
    DESIGN=${DESIGN:-designs/diopside_f160.json}
    release13_sources "$BUILD" || fail "release 1.3's RTL"
    reference_files=(+define+COMPARE_REFERENCE=release13_diopside "${release13_files[@]}")
    ;;
  *)
    fail "REFERENCE is sky130 or release-1.3, not $REFERENCE"
    ;;
esac

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
[ "${#runs[@]}" -gt 0 ] || fail "no runs in $DESIGN"

start=$(date +%s)
if ! verilator "${COMPARE_VERILATOR_FLAGS[@]}" -j 4 \
    --top-module netlist_compare_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "${dut_files[@]}" "${reference_files[@]}" \
    "$SOURCE_ROOT/tb/diopside_bench.sv" "$ROOT/tests/compare_pair.sv" "$ROOT/tests/netlist_compare_tb.sv" \
    --Mdir "$BUILD/obj" -o vsim > "$BUILD/build.log" 2>&1; then
  grep -E '%Error' "$BUILD/build.log" | head -n 10 || true
  fail "build, see $BUILD/build.log"
fi
echo "netlist_compare: built in $(( $(date +%s) - start )) s"

# One job a run and start: +verilator+rand+reset 2 gives random values, 1 all ones.
# A random start also reseeds the data that the player drives on idle ports.
jobs_file="$BUILD/jobs.txt"
: > "$jobs_file"
rm -f "$BUILD"/logs/*.log "$BUILD"/logs/*.seconds
for run in "${runs[@]}"; do
  name=${run#+test=}
  for seed in $SEEDS; do
    echo "$name random$seed $run +cases=$SOURCE_ROOT/tests/cases +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed" >> "$jobs_file"
  done
  echo "$name ones $run +cases=$SOURCE_ROOT/tests/cases +verilator+rand+reset+1" >> "$jobs_file"
done

run_one() {
  local name=$1 start_state=$2
  shift 2
  local log="$BUILD/logs/$name.$start_state.log"
  local begin
  begin=$(date +%s)
  local stitched=()
  [ "${STITCHED:-0}" = 1 ] && stitched=(+stitched)
  "$BUILD/obj/vsim" "$@" "${stitched[@]}" +period_ns="$PERIOD_NS" +dut_label="$DUT_LABEL" \
    +reference_label="$REFERENCE" > "$log" 2>&1 || true
  echo "$(( $(date +%s) - begin ))" > "$log.seconds"
}
export -f run_one
export BUILD PERIOD_NS STITCHED DUT_LABEL REFERENCE

start=$(date +%s)
xargs -P "$JOBS" -L 1 bash -c 'run_one "$@"' _ < "$jobs_file"
echo "netlist_compare: $(wc -l < "$jobs_file") runs in $(( $(date +%s) - start )) s"

failed=0
while read -r name start_state _; do
  log="$BUILD/logs/$name.$start_state.log"
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  compare=$(grep -E '^COMPARE (PASS|FAIL)' "$log" | tail -n 1 || true)
  seconds=$(cat "$log.seconds" 2>/dev/null || echo "?")
  printf '%-9s %-8s %4s s  %-12s %s\n' "$name" "$start_state" "$seconds" "${bench:-no bench result}" "${compare:-no compare result}"
  if [ "$bench" != "BENCH PASS" ] || [[ "$compare" != "COMPARE PASS"* ]]; then
    grep -E '^COMPARE (differ|[a-z_]+ differs)' "$log" | head -n 3 || true
    failed=1
  fi
done < "$jobs_file"

if [ "$failed" -ne 0 ]; then
  fail "see $BUILD/logs"
fi
echo "netlist_compare: PASS"
