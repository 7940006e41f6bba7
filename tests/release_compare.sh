#!/bin/bash
# Cycle compare of a design under test against release 1.3's RTL.
#
# Usage: tests/release_compare.sh DUT
#        tests/release_compare.sh --bench DUT
#        tests/release_compare.sh --self-test [NETLIST]
# DUT is "rtl" for the checkout's RTL, or an IHP netlist whose top is diopside
# (build/diopside_f160/synth.v, or the final build/diopside_f160/views/diopside.v
# with STITCHED=1, which leaves scan_out out of the comparison since the
# stitched chains drive it in functional mode).
#
# The default mode plays one random stream from tests/compare_stream.py (WORDS
# word records, 1,000,000 by default, from SEED) into release 1.3's RTL and the
# DUT side by side, and stops at the first output that differs. Start state:
# every flip-flop and SRAM word of both designs random, drawn separately for
# each design from Verilator's random start seeded with SEED. The SRAMs are
# therefore not loaded alike, and we rely on the register-file clear after
# each core reset to keep their start contents from the ports (a leak would
# show as a difference). Nothing is compared before both resets have acted.
#
# --bench runs the ten runs of designs/diopside_f160.json's bench on the DUT
# with release 1.3's RTL beside it (tests/netlist_compare.sh with
# REFERENCE=release-1.3), from three random starts and from all ones.
#
# --self-test delays one register of NETLIST (build/diopside_f160/synth.v by
# default) by a clock cycle in a copy, and passes when a stream of SELF_TEST_WORDS
# words passes on NETLIST and fails on the copy.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/release_compare}
WORDS=${WORDS:-1000000}
SEED=${SEED:-1}
THREADS=${THREADS:-4}
PERIOD_NS=6.25
SELF_TEST_WORDS=${SELF_TEST_WORDS:-100000}
SELF_TEST_REGISTER=${SELF_TEST_REGISTER:-g_lane[1].fma.e6_significand[10]_reg}
# shellcheck source=tests/compare_sources.sh
source "$ROOT/tests/compare_sources.sh"

fail() {
  echo "release_compare: FAIL ($1)"
  exit 1
}

usage() {
  sed -n '4,6p' "$0" | sed 's/^# //'
  exit 2
}

# The folder of one DUT's build: rtl, or the netlist's path below the checkout
build_folder() {
  local dut=$1 name
  if [ "$dut" = rtl ]; then
    name=rtl
  else
    name=$(realpath -ms --relative-base="$ROOT" "$dut" | sed -E 's|^/||; s|\.v$||; s|[^A-Za-z0-9_.-]+|_|g')
  fi
  echo "$BUILD/$2_$name"
}

# stream WORDS SEED: the stimulus file, made again when the generator or the model changed
stream_file() {
  local words=$1 seed=$2 file
  file=$BUILD/streams/stream_${words}_${seed}.txt
  mkdir -p "$BUILD/streams"
  if [ ! -f "$file" ] || [ "$ROOT/tests/compare_stream.py" -nt "$file" ] || \
      [ "$ROOT/tests/gen_cases.py" -nt "$file" ] || [ "$ROOT/model/diopside_model.py" -nt "$file" ]; then
    python3 "$ROOT/tests/compare_stream.py" "$file" --words "$words" --seed "$seed" \
      > "$BUILD/streams/stream_${words}_${seed}.log" || { cat "$BUILD/streams/stream_${words}_${seed}.log"; return 1; }
  fi
  echo "$file"
}

# build_stream DUT FOLDER: the stream testbench with release 1.3's RTL and the DUT
build_stream() {
  local dut=$1 folder=$2 begin
  mkdir -p "$folder"
  dut_sources "$dut" "$folder" || return 1
  release13_sources "$folder" || return 1
  begin=$(date +%s)
  if ! verilator "${COMPARE_VERILATOR_FLAGS[@]}" -j "$THREADS" --threads "$THREADS" \
      --top-module release_compare_tb +define+COMPARE_REFERENCE=release13_diopside \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
      "${dut_files[@]}" "${release13_files[@]}" \
      "$ROOT/tests/compare_pair.sv" "$ROOT/tests/release_compare_tb.sv" \
      --Mdir "$folder/obj" -o vsim > "$folder/build.log" 2>&1; then
    grep -E '%Error' "$folder/build.log" | head -n 10 || true
    echo "build, see $folder/build.log"
    return 1
  fi
  echo "release_compare: built $folder in $(( $(date +%s) - begin )) s"
}

# run_stream FOLDER STREAM LOG: prints the result line, returns 0 on COMPARE PASS
run_stream() {
  local folder=$1 stream=$2 log=$3 begin stitched=() result
  [ "${STITCHED:-0}" = 1 ] && stitched=(+stitched)
  begin=$(date +%s)
  "$folder/obj/vsim" +stream="$stream" +period_ns="$PERIOD_NS" "${stitched[@]}" \
    +verilator+rand+reset+2 +verilator+seed+"$SEED" > "$log" 2>&1 || true
  grep -E '^stream:' "$log" || true
  result=$(grep -E '^(COMPARE|STREAM) (PASS|FAIL)' "$log" | head -n 1 || true)
  echo "${result:-no result in $log} ($(( $(date +%s) - begin )) s)"
  [[ "$result" == "COMPARE PASS"* ]]
}

mode=stream
case ${1:-} in
  --bench) mode=bench; shift ;;
  --self-test) mode=self-test; shift ;;
  -h|--help) usage ;;
esac
mkdir -p "$BUILD"

case $mode in
  stream)
    [ "$#" -eq 1 ] || usage
    dut=$1
    [ "$dut" = rtl ] || dut=$(realpath -ms "$dut")
    folder=$(build_folder "$dut" stream)
    stream=$(stream_file "$WORDS" "$SEED") || fail "stream generation"
    build_stream "$dut" "$folder" || fail "build of $folder"
    run_stream "$folder" "$stream" "$folder/run.log" || fail "see $folder/run.log"
    echo "release_compare: PASS"
    ;;

  bench)
    [ "$#" -eq 1 ] || usage
    dut=$1
    [ "$dut" = rtl ] || dut=$(realpath -ms "$dut")
    folder=$(build_folder "$dut" bench)
    REFERENCE=release-1.3 BUILD=$folder JOBS=$THREADS bash "$ROOT/tests/netlist_compare.sh" "$dut" \
      || fail "see $folder/logs"
    echo "release_compare: PASS"
    ;;

  self-test)
    [ "$#" -le 1 ] || usage
    netlist=$(realpath -ms "${1:-$ROOT/build/diopside_f160/synth.v}")
    [ -f "$netlist" ] || fail "no netlist $netlist"
    delayed=$BUILD/self_test/delayed.v
    mkdir -p "$BUILD/self_test"
    python3 "$ROOT/tests/delay_register.py" "$netlist" "$SELF_TEST_REGISTER" "$delayed" || fail "no delayed copy"
    stream=$(stream_file "$SELF_TEST_WORDS" "$SEED") || fail "stream generation"

    folder=$(build_folder "$netlist" stream)
    build_stream "$netlist" "$folder" || fail "build of $folder"
    echo "release_compare: the netlist as it is"
    run_stream "$folder" "$stream" "$BUILD/self_test/netlist.log" || fail "the netlist as it is fails, see $BUILD/self_test/netlist.log"

    folder=$BUILD/self_test/stream_delayed
    build_stream "$delayed" "$folder" || fail "build of $folder"
    echo "release_compare: the netlist with $SELF_TEST_REGISTER one cycle late"
    if run_stream "$folder" "$stream" "$BUILD/self_test/delayed.log"; then
      fail "the compare passes a netlist with a register one cycle late"
    fi
    grep -q '^COMPARE FAIL .* cycle [0-9]' "$BUILD/self_test/delayed.log" \
      || fail "no COMPARE FAIL line for the delayed register, see $BUILD/self_test/delayed.log"
    echo "release_compare: PASS (the delayed register is found)"
    ;;
esac
