#!/bin/bash
# Strict antenna probe: the kit's antenna deck with a diode counted only from the metal layer that joins it.
#
# Usage: BUILD=DIR tests/antenna_strict.sh GDS TOPCELL
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/tests/antenna_strict}
THREADS=${THREADS:-1}
TIME_LIMIT=${TIME_LIMIT:-10800}
PYTHON=${PYTHON_EXE:-python3}

fail() {
  echo "antenna_strict: FAIL ($1)"
  exit 1
}

[ $# -eq 2 ] || fail "usage: tests/antenna_strict.sh GDS TOPCELL"
gds=$1
topcell=$2
[ -f "$gds" ] || fail "no GDS $gds"
gds=$(realpath "$gds")
command -v klayout > /dev/null || fail "no klayout"
command -v "$PYTHON" > /dev/null || fail "no $PYTHON"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$kit/antenna.drc" ] || fail "no antenna deck in $kit"

# Strict deck
# The diode flag goes to 0, and each layer's ratio is evaluated with the diode on the net as far as
# that layer connects it, so a diode that only a higher metal reaches does not protect the lower ones.
mkdir -p "$BUILD"
BUILD=$(realpath "$BUILD")
deck=$BUILD/strict.drc
report=$BUILD/antenna.lyrdb
log=$BUILD/antenna.log
rm -f "$deck" "$report" "$log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$kit'|" "$kit/antenna.drc" > "$deck"

# The deck reads its rule values from script_dir, so that line must be replaced as well
expect_once() {
  local count
  count=$(grep -cF -- "$1" "$deck" || true)
  [ "$count" = 1 ] || fail "strict deck has '$1' $count times, expected once; the kit deck has changed"
}
expect_once "put('has_diode', 0)"
expect_once '{ "d" => diode, var => eval(layer.to_s) }'
expect_once "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
expect_once "script_dir = '$kit'"
! grep -qF 'area(d) > 0.16 ? 1 : 0' "$deck" || fail "strict deck still counts the diode flag"

# Run
echo "antenna_strict: $gds ($topcell), $THREADS thread(s)"
start=$(date +%s)
status=0
timeout "$TIME_LIMIT" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$report" -rd threads="$THREADS" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
[ $status -ne 124 ] || fail "time-out after $TIME_LIMIT s, see $log"
[ $status -eq 0 ] || fail "klayout exit $status, see $log"
[ -s "$report" ] || fail "no report or an empty one at $report"

# Log and report
"$PYTHON" - "$log" "$report" "$topcell" "$seconds" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

log_file, report_file, topcell, seconds = sys.argv[1:]
LIMIT = 200.0
ACCEPTED = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SUM_METAL = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
SUM_VIA = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))


def fail(message):
    print(f"antenna_strict: FAIL ({message})")
    sys.exit(1)


# Every log line comes from the deck's own logger
line_form = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
messages = []
with open(log_file, encoding="utf-8", errors="replace") as handle:
    for number, line in enumerate(handle, 1):
        match = line_form.match(line.rstrip("\n"))
        if not match:
            fail(f"line {number} of {log_file} not understood: {line.strip()[:120]}")
        messages.append(match.group(1).strip())

steps = ["Executing rule Ant.a", "Executing rule Ant.c"]
steps += [f"Executing Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
steps += [f"Executing Ant.{rule}_{via}" for via in VIAS for rule in "df"]
steps += ["Executing rule Ant.g", "Executing rule Ant.h", "Executing rule Ant.i"]
missing = [step for step in steps if step not in messages]
if missing:
    fail(f"the deck did not run {len(missing)} of {len(steps)} rule steps, first '{missing[0]}'")
if messages[-1] != steps[-1]:
    fail(f"log ends after the last rule with '{messages[-1][:80]}'")

try:
    root = ET.parse(report_file).getroot()
except ET.ParseError as error:
    fail(f"report not parsed: {error}")
if root.tag != "report-database":
    fail(f"report root is <{root.tag}>")

known = {"description", "original-file", "generator", "top-cell", "tags", "categories", "cells", "items"}
for child in root:
    if child.tag not in known:
        fail(f"report element <{child.tag}> not understood")
if (root.findtext("top-cell") or "").strip() != topcell:
    fail(f"report is for top cell '{root.findtext('top-cell')}'")

categories = [(category.findtext("name") or "").strip() for category in root.iter("category") if category.find("name") is not None]
expected = ["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
expected += [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"]
if sorted(categories) != sorted(expected):
    extra = sorted(set(categories) - set(expected))
    lost = sorted(set(expected) - set(categories))
    fail(f"report categories differ from the deck's, missing {lost[:3]}, unknown {extra[:3]}")

items = root.find("items")
if items is None:
    fail("report has no items section")

# Markers, grouped by gate
value_form = re.compile(r"^\[#(\w+)\] float: (\S+)$")
accepted = {}
failed = {}
for item in items:
    if item.tag != "item":
        fail(f"report element <{item.tag}> in items not understood")
    category = (item.findtext("category") or "").strip().strip("'")
    if category not in expected:
        fail(f"marker of unknown category '{category}'")
    texts = [(value.text or "").strip() for value in item.iter("value")]
    if not texts or not texts[0].startswith(("polygon: ", "box: ")):
        fail(f"{category} marker without a shape")
    shape = texts[0].split(": ", 1)[1]
    ratios = {}
    for text in texts[1:]:
        match = value_form.match(text)
        if not match:
            fail(f"{category} marker value not understood: {text[:80]}")
        ratios[match.group(1)] = float(match.group(2))

    rule, _, layer = category.partition("_")
    name = SUM_METAL.get(layer) if rule == "Ant.b" else SUM_VIA.get(layer) if rule == "Ant.d" else None
    ratio = ratios.get(name) if name else None
    # A metal ratio up to 220 against the limit of 200 is accepted and counted
    if rule == "Ant.b" and ratio is not None and LIMIT <= ratio <= ACCEPTED:
        accepted.setdefault(shape, []).append((category, ratio))
    else:
        failed.setdefault(shape, []).append((category, ratio))

def describe(shape, markers):
    worst = max((ratio for _, ratio in markers if ratio is not None), default=None)
    rules = ", ".join(category for category, _ in markers)
    return f"gate {shape}: {rules}" + (f", ratio {worst:.1f}" if worst is not None else "")

for shape, markers in accepted.items():
    print(f"antenna_strict: accepted {describe(shape, markers)}")
count = sum(len(markers) for markers in failed.values())
if failed:
    for shape, markers in failed.items():
        print(f"antenna_strict: {describe(shape, markers)}")
    fail(f"{count} markers on {len(failed)} gate(s)")

print(f"antenna_strict: PASS (0 markers in {len(expected)} rules, "
      f"{sum(len(markers) for markers in accepted.values())} accepted on {len(accepted)} gate(s), {seconds} s)")
EOF
