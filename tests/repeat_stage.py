#!/usr/bin/env python3
"""Run one flow stage several times from one saved input and compare the checksums of what it writes.

    tests/repeat_stage.py STAGE --from BUILD --work DIR [--variants plain,aslr_off,path,empty] [--jobs N]

BUILD is a build folder (build/diopside_f160 or a copy) that holds the stage's inputs: the outputs and stamps
of every earlier stage. Each variant gets a folder of its own under DIR with copies of those inputs, and
make builds the stage there from this checkout's flow, with IHP= set to that folder.

The variants are:

    plain      as the session runs it
    aslr_off   under setarch -R, so that addresses do not change from run to run
    path       from a build folder under a longer, other path
    empty      in an empty environment but for PATH, PDK_ROOT and FLOW_HOME, with an empty HOME

A variant may be named more than once. The check passes only when every run finished and every output
file has the same MD5 in every run, and in the --from build where it holds that output; it prints one row
a run and output. A run that fails, a missing output or an unknown stage fails the check. SPEF files are
compared without the *DATE line of their header, which is the only dated line that the flow writes.
"""
import argparse
import concurrent.futures
import hashlib
import os
import platform
import shutil
import subprocess
import sys
import time
from pathlib import Path

VIEWS = [f"views/{name}" for name in (
    "diopside.v", "diopside_power.v", "diopside_func.sdc", "diopside_shift.sdc", "diopside.lef",
    "diopside_slow.lib", "diopside_typ.lib", "diopside_fast.lib", "slow.spef", "typ.spef", "fast.spef",
    "pins_south.csv", "pins_north.csv", "pins_west.csv", "spares.csv")]
SPEF = ["parasitics/slow.spef", "parasitics/typ.spef", "parasitics/fast.spef"]

# Stage order, the make target of each stage and the files it writes, relative to the build folder
STAGES = [
    ("synth", "synth.v", ["synth.v"]),
    ("floorplan", "floorplan.odb", ["floorplan.odb"]),
    ("scan", "scan.odb", ["scan.odb"]),
    ("pdn", "pdn.odb", ["pdn.odb"]),
    ("place", "place.odb", ["place.odb"]),
    ("cts", "cts.odb", ["cts.odb"]),
    ("grt", "grt.odb", ["grt.odb"]),
    ("route", "route.odb", ["route.odb"]),
    ("eco1", "eco1.odb", ["eco1.odb"]),
    ("final", "final.odb", ["final.odb"]),
    ("gds", "final.gds", ["final.def", "final.gds"]),
    ("parasitics", "parasitics/slow.spef", SPEF),
    ("views", "views/diopside_slow.lib", VIEWS + ["views/layout_checksum.txt"]),
]

NAMES = [stage[0] for stage in STAGES]
CHECKOUT = Path(__file__).resolve().parent.parent


def lookup(stage):
    """Stage table that holds STAGE, and the stage's index in it."""
    return STAGES, NAMES.index(stage)


def stage_inputs(stage):
    """Files and stamps of every stage before STAGE, which make then takes as up to date."""
    table, index = lookup(stage)
    files, stamps = [], []
    for name, _target, outputs in table[:index]:
        if stage == "parasitics" and name == "gds":
            continue
        if stage == "gds" and name == "parasitics":
            continue
        files += outputs
        stamps.append(f"stamps/{name}.sha")
    return files + stamps


def md5(path):
    """MD5 of a result; a SPEF file counts without its *DATE line, the one line that OpenROAD's writer
    dates, which the check's output then says."""
    if str(path).endswith(".spef"):
        digest = hashlib.md5()
        with open(path, "rb") as handle:
            for line in handle:
                if not line.startswith(b"*DATE "):
                    digest.update(line)
        return digest.hexdigest()
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "md5").hexdigest()


def prepare(source, folder, items):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for item in items:
        origin = source / item
        if not origin.is_file():
            sys.exit(f"repeat_stage: input {origin} is missing")
        target = folder / item
        target.parent.mkdir(parents=True, exist_ok=True)
        # Times kept, so that make takes each earlier stage as built after its stamp
        shutil.copy2(origin, target)


def command(variant, make, home):
    if variant in ("plain", "path"):
        return make, None
    if variant == "aslr_off":
        return ["setarch", platform.machine(), "-R"] + make, None
    if variant == "empty":
        env = {
            "PATH": os.environ["PATH"],
            "PDK_ROOT": os.environ["PDK_ROOT"],
            "FLOW_HOME": os.environ["FLOW_HOME"],
            "HOME": str(home),
        }
        return ["env", "-i"] + [f"{key}={value}" for key, value in env.items()] + make, env
    raise SystemExit(f"repeat_stage: unknown variant {variant}")


def run(number, variant, source, work, stage):
    table, index = lookup(stage)
    _name, target, outputs = table[index]
    base = work / f"{number}_{variant}"
    if variant == "path":
        folder = base / "another" / "build" / "folder" / "diopside"
    else:
        folder = base / "diopside"
    home = base / "home"
    make = ["make", "-C", str(CHECKOUT), f"IHP={folder}"]
    prepare(source, folder, stage_inputs(stage))
    home.mkdir(parents=True, exist_ok=True)
    argv, _env = command(variant, make + [f"{folder}/{target}"], home)
    start = time.time()
    with open(base / "make.log", "w") as log:
        result = subprocess.run(argv, stdout=log, stderr=subprocess.STDOUT,
                                env=None if variant != "empty" else {})
    minutes = (time.time() - start) / 60
    sums = {}
    for output in outputs:
        path = folder / output
        sums[output] = md5(path) if result.returncode == 0 and path.is_file() else None
    return number, variant, result.returncode, minutes, sums, base / "make.log"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage", choices=NAMES)
    parser.add_argument("--from", dest="source", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--variants", default="plain,aslr_off,path,empty")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    source = args.source.resolve()
    work = args.work.resolve()
    variants = [name for name in args.variants.split(",") if name]
    if not variants:
        sys.exit("repeat_stage: no variant given")
    table, index = lookup(args.stage)
    _name, _target, outputs = table[index]

    reference = {}
    for output in outputs:
        path = source / output
        reference[output] = md5(path) if path.is_file() else None
    print(f"repeat_stage {args.stage}: from {source}, {len(variants)} runs, {args.jobs} at a time")
    if any(output.endswith(".spef") for output in outputs):
        print("  SPEF files are compared without their *DATE line")
    for output in outputs:
        print(f"  reference {output}: {reference[output] or 'not in the input build'}")

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, number, variant, source, work, args.stage)
                   for number, variant in enumerate(variants, 1)]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())
    results.sort()

    failures = 0
    for number, variant, code, minutes, sums, log in results:
        if code != 0:
            print(f"  FAIL run {number} {variant}: make exited {code} after {minutes:.1f} min, see {log}")
            failures += 1
            continue
        for output in outputs:
            value = sums[output]
            if value is None:
                print(f"  FAIL run {number} {variant}: {output} was not written")
                failures += 1
                continue
            if reference[output] is None:
                reference[output] = value
            same = value == reference[output]
            failures += not same
            print(f"  {'same' if same else 'DIFF'} run {number} {variant:8s} {minutes:5.1f} min {output} {value}")
    if failures:
        print(f"repeat_stage {args.stage}: FAIL, {failures} runs or outputs differ or failed")
        return 1
    print(f"repeat_stage {args.stage}: PASS, {len(results)} runs agree on every output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
