"""Hold the final layout's clk latency spread to the specification's core-domain skew.

Reads the clock spread reports that flow/sta.tcl writes for each corner and fails when one is
missing, unreadable, or shows a spread above the limit. Usage: python3 tests/check_skew.py [REPORT ...]
"""
import re
import sys
from pathlib import Path

SKEW_LIMIT_NS = 0.6
DEFAULT_REPORTS = ["build/diopside_f160/reports/final_slow_clock_spread.rpt",
                   "build/diopside_f160/reports/final_fast_clock_spread.rpt"]


def spread(path):
    text = Path(path).read_text()
    sinks = re.search(r"^sinks (\d+), SRAM clock pins (\d+)$", text, re.M)
    figures = re.search(r"^min ([\d.]+)\s+mean ([\d.]+)\s+max ([\d.]+)\s+spread ([\d.]+)$", text, re.M)
    if not sinks or not figures:
        raise ValueError(f"{path}: no sink count or spread line")
    if int(sinks.group(2)) != 16:
        raise ValueError(f"{path}: {sinks.group(2)} SRAM clock pins, expected 16")
    return int(sinks.group(1)), [float(value) for value in figures.groups()]


failed = 0
for report in sys.argv[1:] or DEFAULT_REPORTS:
    try:
        sinks, (low, mean, high, width) = spread(report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        failed += 1
        continue
    verdict = "pass" if width <= SKEW_LIMIT_NS else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict} {report}: {sinks} clk sinks, latency {low:.3f} to {high:.3f} ns (mean {mean:.3f}), "
          f"spread {width:.3f} ns, limit {SKEW_LIMIT_NS} ns")
print(f"check_skew: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
