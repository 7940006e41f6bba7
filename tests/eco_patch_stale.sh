#!/bin/bash
# The ECO's patch must apply exactly: eco/apply_patch.py passes on the checkout, and fails on a patch whose
# context no longer matches and on sources in which the patched lines have moved.
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tests/eco_patch_stale}
PATHS=(rtl model tb tests/cases tests/gen_cases.py doc/interface.rst flow/rtl_ihp.f flow/rtl_sky130.f)
failed=0

rm -rf "$BUILD"
mkdir -p "$BUILD/sources"
cd "$ROOT"
tar -cf - "${PATHS[@]}" | tar -xf - -C "$BUILD/sources"

expect() {
  local outcome=$1 name=$2 patch=$3
  local status=0
  (cd "$BUILD/sources" && python3 "$ROOT/eco/apply_patch.py" "$patch" "$BUILD/copy_$name" "${PATHS[@]}") \
    > "$BUILD/$name.log" 2>&1 || status=$?
  if { [ "$outcome" = pass ] && [ "$status" -eq 0 ]; } || { [ "$outcome" = fail ] && [ "$status" -ne 0 ]; }; then
    echo "eco_patch_stale: $name: as expected, $outcome ($(tail -n 1 "$BUILD/$name.log"))"
  else
    echo "eco_patch_stale: $name: expected to $outcome, exit $status, see $BUILD/$name.log"
    failed=1
  fi
}

# The committed patch on the frozen sources
expect pass exact "$ROOT/eco/diopside_eco1.patch"

# A context line of the first hunk changed, as after an edit of the frozen file
awk 'done == 0 && /^@@/ { hunk = 1; print; next }
     hunk == 1 && done == 0 && /^ ./ { print " " substr($0, 2) " (edited)"; done = 1; next }
     { print }' "$ROOT/eco/diopside_eco1.patch" > "$BUILD/stale_context.patch"
expect fail stale_context "$BUILD/stale_context.patch"

# A line added at the top of the patched RTL, so that every hunk of it would apply at an offset
sed -i '1i // moved' "$BUILD/sources/rtl/apb_regs.sv"
expect fail moved_lines "$ROOT/eco/diopside_eco1.patch"

if [ "$failed" -ne 0 ]; then
  echo "eco_patch_stale: FAIL"
  exit 1
fi
echo "eco_patch_stale: PASS"
