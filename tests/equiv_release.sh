#!/bin/bash
# Formal equivalence of the memory port, control and operand stage with release 1.3's RTL.
#
# Usage: tests/equiv_release.sh [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ to check (the repository by default), so that a
# modified copy can be checked the same way. Each miter in tests/equiv puts a
# unit beside release 1.3's, renamed with the suffix _release in a copy made
# under BUILD, and asserts that every output matches once the pipeline is
# full. SBY proves it with k-induction, or with PDR where the condition stacks
# hold state that no output shows. A proof that times out fails.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
SOURCE_ROOT=$(cd "${1:-$ROOT}" && pwd)
RELEASE=$ROOT/reference/release-1.3/rtl
BUILD=${BUILD:-$ROOT/build/equiv_release}
TIME_LIMIT=${TIME_LIMIT:-900}
export TMPDIR=/tmp

fail() {
  echo "equiv_release: FAIL ($1)"
  exit 1
}

command -v sby > /dev/null || fail "no sby"
command -v yices-smt2 > /dev/null || fail "no yices-smt2"
rm -rf "$BUILD"
mkdir -p "$BUILD"

# Release 1.3's module renamed, from its own file
release_copy() {
  local module=$1
  local copy=$BUILD/release/${module}_release.sv
  mkdir -p "$BUILD/release"
  sed -E "s/^module $module \(/module ${module}_release (/" "$RELEASE/$module.sv" > "$copy"
  [ "$(grep -c "^module ${module}_release (" "$copy")" -eq 1 ] || fail "cannot rename $module"
  echo "$copy"
}

# Submodules that both sides share must be release 1.3's
same_as_release() {
  local file
  for file in "$@"; do
    cmp -s "$SOURCE_ROOT/rtl/$file" "$RELEASE/$file" || fail "rtl/$file differs from release 1.3"
  done
}

# One proof: name, engine, depth, then the files
prove() {
  local name=$1 engine=$2 depth=$3
  shift 3
  local job=$BUILD/$name
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo "timeout $TIME_LIMIT"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang --top ${name}_equiv $(for file in "$@"; do basename "$file"; done | tr '\n' ' ')"
    echo "prep -top ${name}_equiv"
    echo
    echo "[files]"
    printf '%s\n' "$@"
  } > "$job.sby"
  local start
  start=$(date +%s)
  sby -f -d "$job" "$job.sby" > "$job.log" 2>&1 || true
  local status
  status=$(cat "$job/status" 2>/dev/null || echo "NO STATUS")
  printf '%-10s %-14s %4s s  %s\n' "$name" "${engine%% *}" "$(( $(date +%s) - start ))" "$status"
  [[ "$status" == PASS* ]] || fail "$name, see $job.log"
}

CHECK=$ROOT/tests/equiv/equiv_check.sv
same_as_release hsiao_pkg.sv secded_encode.sv secded_decode.sv

prove mem_port "smtbmc yices" 5 \
  "$SOURCE_ROOT/rtl/hsiao_pkg.sv" "$SOURCE_ROOT/rtl/secded_encode.sv" "$SOURCE_ROOT/rtl/secded_decode.sv" \
  "$SOURCE_ROOT/rtl/mem_port.sv" "$(release_copy mem_port)" "$CHECK" "$ROOT/tests/equiv/mem_port_equiv.sv"

prove control "smtbmc yices" 18 \
  "$SOURCE_ROOT/rtl/control.sv" "$(release_copy control)" "$CHECK" "$ROOT/tests/equiv/control_equiv.sv"

prove condition "abc pdr" 1 \
  "$SOURCE_ROOT/rtl/operand_stage.sv" "$SOURCE_ROOT/rtl/cond_stack.sv" \
  "$(release_copy operand_stage)" "$(release_copy cond_stack)" "$CHECK" "$ROOT/tests/equiv/condition_equiv.sv"

echo "equiv_release: PASS"
