#!/usr/bin/env python3
"""Run the bench at many core clock periods, with pclk at 20 ns, and tabulate the results.

    tests/period_sweep.py [--periods 5.00:12.00:0.05 | --periods 6.25,7.14] [--jobs 6] [--cores 1]
                          [--out build/period_sweep] [--csv FILE]

Each period's design is designs/diopside_f160.json with another period and target for clk. A period passes when signoff exits
0, its report shows design and bench passed, and the apb run's log has the clear race line with every
count above 0. A run that times out, crashes or leaves no readable report fails.
"""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

CHECKOUT = Path(__file__).resolve().parent.parent
DESIGN = "designs/diopside_f160.json"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
RACE = re.compile(r"clear race on STATUS bit 5: (\d+) trials, event edge at clear edge "
                  r"-1 in (\d+), 0 in (\d+), \+1 in (\d+)(?:, (\d+) phases of pclk)?")
COLUMNS = ["period_ns", "ratio", "phases_q", "bench", "failing_runs", "race_trials", "race_minus_1",
           "race_0", "race_plus_1", "race_phases", "seconds"]


def periods_from(text):
    if ":" in text:
        first, last, step = (Decimal(part) for part in text.split(":"))
        values = []
        value = first
        while value <= last:
            values.append(value)
            value += step
        return values
    return [Decimal(part) for part in text.split(",") if part]


def write_inputs(folder, period):
    design = json.loads((CHECKOUT / DESIGN).read_text())
    design["clocks"][0]["period_ns"] = float(period)
    design["clocks"][0]["target_ns"] = float(period)
    folder.mkdir(parents=True, exist_ok=True)
    design_path = folder / "design.json"
    design_path.write_text(json.dumps(design, indent=1) + "\n")
    config = folder / "sweep.toml"
    config.write_text(f'kind = "block"\nkit = "ihp-sg13g2"\ndesign = "{design_path.relative_to(CHECKOUT)}"\n'
                      f'\n[[macro]]\nname = "{MACRO}"\n')
    return config


def judge(period, folder, returncode, seconds, problem):
    pclk = Fraction(str(json.loads((folder / "design.json").read_text())["clocks"][1]["period_ns"]))
    ratio = pclk / Fraction(period)
    row = {"period_ns": f"{period:.2f}", "ratio": f"{ratio.numerator}/{ratio.denominator}",
           "phases_q": ratio.denominator, "bench": "fail", "failing_runs": "", "race_trials": "",
           "race_minus_1": "", "race_0": "", "race_plus_1": "", "race_phases": "", "seconds": f"{seconds:.0f}"}
    failures = [problem] if problem else []

    # Report of the run
    report_path = folder / "out" / "report.json"
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
        for group in ("design", "bench"):
            if checks[group]["status"] != "pass":
                items = [item for item in checks[group]["items"] if item["status"] != "pass"]
                texts = [f"{item['name']}: {item['text']}" for item in items]
                failures += texts or [f"{group}: {checks[group]['status']}"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        failures.append(f"no readable report ({error.__class__.__name__})")
    if returncode != 0 and not failures:
        failures.append(f"signoff exited {returncode}")

    # Clear race counts of the apb run
    found = None
    for path in (folder / "out" / "bench").glob("run.test=apb*.log"):
        found = RACE.search(path.read_text(errors="replace")) or found
    if found is None:
        failures.append("apb run: no clear race line")
    else:
        trials, before, same, after, phases = found.groups()
        row.update(race_trials=trials, race_minus_1=before, race_0=same, race_plus_1=after, race_phases=phases or "")
        if min(int(before), int(same), int(after)) == 0:
            failures.append("apb run: the clear race missed a cycle")

    # The log paths that signoff adds lead into the build folder, which the table leaves out
    if not failures:
        row["bench"] = "pass"
    texts = (" ".join(text.split()).split("; see /")[0] for text in failures)
    row["failing_runs"] = " | ".join(dict.fromkeys(texts))
    return row


def run(period, args):
    folder = args.out / f"{period:.2f}"
    config = write_inputs(folder, period)
    command = ["signoff", "run", str(config.relative_to(CHECKOUT)), "--only", "design,bench", "-j", str(args.cores),
               "--out", str((folder / "out").relative_to(CHECKOUT))]

    # An old report must not stand for a run that ends before signoff empties the folder
    shutil.rmtree(folder / "out", ignore_errors=True)
    start = time.time()
    problem = None
    returncode = -1
    with open(folder / "signoff.log", "w") as log:
        with subprocess.Popen(command, cwd=CHECKOUT, stdout=log, stderr=subprocess.STDOUT,
                              start_new_session=True) as process:
            try:
                returncode = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                problem = f"signoff timed out after {args.timeout} s"
    return judge(period, folder, returncode, time.time() - start, problem)


def crashed(period, error):
    row = {column: "" for column in COLUMNS}
    row.update(period_ns=f"{period:.2f}", bench="fail",
               failing_runs=f"period_sweep: {error.__class__.__name__}: {error}")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--periods", default="5.00:12.00:0.05", help="FIRST:LAST:STEP or a list with commas, in ns")
    parser.add_argument("--jobs", "-j", type=int, default=6, help="periods run at once")
    parser.add_argument("--cores", type=int, default=1, help="cores of each signoff run")
    parser.add_argument("--out", type=Path, default=Path("build/period_sweep"))
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each signoff run")
    args = parser.parse_args()
    # Paths stay below the checkout, since build/ may be a link and signoff takes them from the root
    args.out = CHECKOUT / args.out
    args.csv = CHECKOUT / args.csv if args.csv else args.out / "periods.csv"
    periods = periods_from(args.periods)
    if not periods:
        sys.exit("period_sweep: FAIL (no period given)")
    args.out.mkdir(parents=True, exist_ok=True)

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run, period, args): period for period in periods}
        for future in concurrent.futures.as_completed(futures):
            try:
                row = future.result()
            except Exception as error:
                row = crashed(futures[future], error)
            rows.append(row)
            print(f"{row['period_ns']:>6} ns  {row['ratio']:>7}  q {row['phases_q']:>3}  {row['bench']}  "
                  f"race {row['race_minus_1'] or '-'}/{row['race_0'] or '-'}/{row['race_plus_1'] or '-'}  "
                  f"{row['seconds']} s  {row['failing_runs']}", flush=True)
    rows.sort(key=lambda row: Decimal(row["period_ns"]))

    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# Generated by tests/period_sweep.py from signoff run --only design,bench on {DESIGN}\n")
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    failed = [row["period_ns"] for row in rows if row["bench"] != "pass"]
    table = args.csv.relative_to(CHECKOUT) if args.csv.is_relative_to(CHECKOUT) else args.csv
    print(f"period_sweep: {len(rows) - len(failed)} of {len(rows)} periods passed, table in {table}")
    if failed:
        print(f"period_sweep: FAIL at {', '.join(failed)} ns")
        return 1
    print("period_sweep: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
