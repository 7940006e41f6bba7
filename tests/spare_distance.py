"""Distance from every register to its nearest complete spare cluster, against SPARE_BOUND.

Run inside OpenROAD: openroad -python -no_init -no_splash -exit tests/spare_distance.py [--figures] [DATABASE]
DATABASE is build/diopside_f160/final.odb by default. A cluster's distance is that of its farthest mix member,
tie cells aside, between bounding-box centres. A cluster is complete while none of its cells is used, that is
while every input is on a tie cell and no output drives a load. With --figures, for a patched layout, the
clusters that a patch used and the registers left beyond the bound are reported and do not fail.
"""
import math
import re
import sys
from collections import Counter
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
from spare_use import in_use  # noqa: E402

SETTINGS = ROOT / "flow/settings.mk"
CLUSTER = re.compile(r"^spare_(\d{3})_")
SHOWN = 5


def verdict(findings):
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print("spare_distance: FAIL")
        sys.exit(1)
    print("spare_distance: PASS")


# Backslash continuations are joined first, since SPARE_MIX spans two lines
def settings():
    values = {}
    text = SETTINGS.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^export\s+(\w+)\s*:=\s*(.*)$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = " ".join(match.group(2).split())
    return values


def spare_mix(text):
    fields = text.split()
    if not fields or len(fields) % 2 or not all(count.isdigit() and int(count) > 0 for count in fields[1::2]):
        verdict([f"SPARE_MIX is not master and count pairs: {text!r}"])
    mix = Counter()
    for master, count in zip(fields[0::2], fields[1::2]):
        mix[master] += int(count)
    return mix


def centre(inst, scale):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


def main():
    arguments = sys.argv[1:]
    figures = "--figures" in arguments
    arguments = [argument for argument in arguments if argument != "--figures"]
    if len(arguments) > 1:
        sys.exit("usage: openroad -python -no_init -no_splash -exit tests/spare_distance.py [--figures] [DATABASE]")
    path = Path(arguments[0]) if arguments else ROOT / "build/diopside_f160/final.odb"
    print(f"spare_distance: {path}")
    if not SETTINGS.is_file():
        verdict([f"no settings file {SETTINGS}"])
    config = settings()
    missing = [name for name in ("SPARE_MIX", "SPARE_BOUND", "TIE_LOW") if name not in config]
    if missing:
        verdict([f"{', '.join(missing)} not found in {SETTINGS}"])
    mix = spare_mix(config["SPARE_MIX"])
    bound = float(config["SPARE_BOUND"])
    tie = config["TIE_LOW"].split()[0]
    if not path.is_file():
        verdict([f"no database {path}"])

    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    if database.getChip() is None or database.getChip().getBlock() is None:
        verdict([f"{path} holds no block"])
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    # Spares by cluster, registers by their scan pin
    clusters, registers, strays = {}, [], []
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            match = CLUSTER.match(name)
            if match:
                clusters.setdefault(match.group(1), []).append(inst)
            else:
                strays.append(name)
        elif inst.findITerm("SCD") is not None:
            registers.append(inst)

    # Complete clusters only
    findings = []
    spares = sum(len(members) for members in clusters.values()) + len(strays)
    ties = sum(inst.getMaster().getName() == tie for members in clusters.values() for inst in members)
    complete = {}
    taken = {}
    for index, members in sorted(clusters.items()):
        cells = [inst for inst in members if inst.getMaster().getName() != tie]
        used = sorted(inst.getName() for inst in cells if in_use(inst, tie))
        if used:
            taken[index] = used
            continue
        counts = Counter(inst.getMaster().getName() for inst in cells)
        short = [f"{mix[master] - counts[master]} {master}" for master in mix if counts[master] < mix[master]]
        extra = sorted(master for master in counts if counts[master] > mix[master])
        unplaced = [inst.getName() for inst in members if not inst.isPlaced()]
        if short:
            findings.append(f"cluster spare_{index} lacks {', '.join(short)}")
        if extra:
            findings.append(f"cluster spare_{index} holds more than the mix of {', '.join(extra)}")
        if unplaced:
            findings.append(f"cluster spare_{index} has unplaced cells, e.g. {unplaced[0]}")
        if not (short or extra or unplaced):
            complete[index] = [centre(inst, scale) for inst in cells]
    if strays:
        findings.append(f"{len(strays)} spare cells belong to no cluster, e.g. {sorted(strays)[:3]}")
    for index, names in sorted(taken.items()):
        print(f"used: cluster spare_{index}, {len(names)} cells ({', '.join(names)})")
        if not figures:
            findings.append(f"cluster spare_{index} has {len(names)} used cells")
    print(f"clusters: {len(complete)} complete of {len(clusters)}")
    print(f"spare cells: {spares} ({spares - ties} of the mix, {ties} tie-low)")
    print(f"registers: {len(registers)}, bound {bound:g} um")
    if not clusters:
        findings.append("no spare cells in the layout")
    if not registers:
        findings.append("no registers in the layout")
    if not complete or not registers:
        verdict(findings)

    # The farthest member is no nearer than the members' mean, which orders the search
    means = {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
             for index, points in complete.items()}
    reaches = []
    for inst in registers:
        x, y = centre(inst, scale)
        best, nearest = math.inf, None
        for lower, index in sorted((math.hypot(x - mx, y - my), index) for index, (mx, my) in means.items()):
            if lower >= best:
                break
            farthest = max(math.hypot(x - px, y - py) for px, py in complete[index])
            if farthest < best:
                best, nearest = farthest, index
        reaches.append((best, inst.getName().replace("\\", ""), nearest))

    reaches.sort(reverse=True)
    distance, name, index = reaches[0]
    print(f"worst register: {name} at {distance:.1f} um from cluster spare_{index}")
    beyond = [reach for reach in reaches if reach[0] > bound]
    for distance, name, index in beyond[:SHOWN]:
        findings.append(f"{name} is {distance:.1f} um from its nearest complete cluster spare_{index}, bound {bound:g} um")
    if len(beyond) > SHOWN:
        findings.append(f"... and {len(beyond) - SHOWN} more registers beyond {bound:g} um")
    if figures:
        print(f"beyond {bound:g} um: {len(beyond)} registers")
        for line in findings:
            print(f"figure: {line}")
        print("spare_distance: figures only, no verdict")
        return
    verdict(findings)


main()
