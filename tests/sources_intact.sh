#!/bin/bash
# Two sources that nothing may change by hand: the ten bench cases, which tests/gen_cases.py must write
# byte for byte from the model, and the release 1.3 reference folder, which must match its MD5SUMS. Each
# check also runs once on a copy with one byte changed, where it must fail.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tests/sources_intact}
REFERENCE=reference/release-1.3
CASES=(apb arith clear cond forward link memport noops resets workload)
failed=0

rm -rf "$BUILD"
mkdir -p "$BUILD"
cd "$ROOT"

# Cases written again from the model, compared with a case folder
cases_match() {
  local folder=$1 name
  for name in "${CASES[@]}"; do
    cmp -s "$BUILD/generated/$name.hex" "$folder/$name.hex" || return 1
  done
}

reference_matches() {
  (cd "$1" && md5sum --check --quiet --strict MD5SUMS) > /dev/null 2>&1
}

expect() {
  local outcome=$1 name=$2
  shift 2
  local status=0
  "$@" || status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -ne 0 ]; }; then
    echo "sources_intact: $name: as expected, $outcome"
  else
    echo "sources_intact: $name: expected to $outcome"
    failed=1
  fi
}

python3 tests/gen_cases.py --out "$BUILD/generated" "${CASES[@]}" > "$BUILD/gen_cases.log"
expect pass cases cases_match tests/cases

mkdir -p "$BUILD/cases_edited"
cp tests/cases/*.hex "$BUILD/cases_edited/"
sed -i '10y/0123456789abcdef/123456789abcdef0/' "$BUILD/cases_edited/cond.hex"
expect fail cases_edited cases_match "$BUILD/cases_edited"

expect pass reference reference_matches "$REFERENCE"

cp -r "$REFERENCE" "$BUILD/reference_edited"
sed -i '0,/1/s//2/' "$BUILD/reference_edited/rtl/fma.sv"
expect fail reference_edited reference_matches "$BUILD/reference_edited"

[ "$failed" -eq 0 ] && echo "sources_intact: PASS" || echo "sources_intact: FAIL"
exit $failed
