#!/bin/bash
# The flow's constraints must follow release 1.3's at the core period: flow/sdc_period.py --check passes on the
# checkout, and fails once either file is edited alone.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tests/sdc_period_drift}
FILES=(reference/release-1.3/flow/diopside.sdc reference/release-1.3/flow/diopside_shift.sdc flow/diopside.sdc flow/diopside_shift.sdc)
failed=0

expect() {
  local outcome=$1 name=$2
  local status=0
  (cd "$BUILD/$name" && python3 "$ROOT/flow/sdc_period.py" 6.25 --check) > "$BUILD/$name.log" 2>&1 || status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -ne 0 ]; }; then
    echo "sdc_period_drift: $name: as expected, $outcome"
  else
    echo "sdc_period_drift: $name: expected to $outcome, exit $status, see $BUILD/$name.log"
    failed=1
  fi
}

copy() {
  mkdir -p "$BUILD/$1"
  (cd "$ROOT" && cp --parents "${FILES[@]}" "$BUILD/$1/")
}

rm -rf "$BUILD"
copy committed
expect pass committed

# A budget of release 1.3's constraints changed, and the flow's file not generated again
copy released_edited
sed -i 's/-max 2.9 \$torus_in/-max 3.0 $torus_in/' "$BUILD/released_edited/reference/release-1.3/flow/diopside.sdc"
expect fail released_edited

# The flow's file edited by hand
copy derived_edited
sed -i 's/-max 2.19 \$memory_in/-max 2.0 $memory_in/' "$BUILD/derived_edited/flow/diopside.sdc"
expect fail derived_edited

# A crossing bound of the shift constraints changed
copy shift_edited
sed -i '0,/-ignore_clock_latency 7.14/s//-ignore_clock_latency 8.0/' "$BUILD/shift_edited/reference/release-1.3/flow/diopside_shift.sdc"
expect fail shift_edited

[ "$failed" -eq 0 ] && echo "sdc_period_drift: PASS" || echo "sdc_period_drift: FAIL"
exit $failed
