"""Supply grid current density against the technology LEF's DC limits, from sign-off's IR currents.

Run inside OpenROAD: openroad -python -exit tests/current_density.py build/signoff/diopside/ir
"""
import argparse
import math
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")
TILE = 5000
SHOWN = 5
LEFT_OUT = """\
Not judged:
- signal and clock nets; only VDD and VSS are checked,
- AC, peak and RMS currents; only the average DC limit at sign-off's workload, on its typical corner,
- the inside of the SRAMs: their supply pins are sinks of the grid, and the Metal4 segments that the
  solver runs along them are counted above but not judged,
- temperature: the kit's process specification gives these limits for 11 years at 105 C; the LEF
  states no temperature, and the kit has no derating for the slow corner's 125 C,
- feed current: sign-off feeds each net over its TopMetal1 pins along the whole strap, so the straps
  carry next to no current here, and the current of a real pad or bump feed is not judged."""


class Problems:
    def __init__(self):
        self.kinds = defaultdict(list)

    def add(self, kind, detail):
        self.kinds[kind].append(detail)

    def __bool__(self):
        return bool(self.kinds)

    def lines(self):
        text = []
        for kind, details in self.kinds.items():
            text.append(f"FAIL {kind}: {len(details)}")
            text += [f"  {detail}" for detail in details[:SHOWN]]
            if len(details) > SHOWN:
                text.append(f"  ... {len(details) - SHOWN} more")
        return text


def dc_limits(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    limits = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        statements = re.findall(r"\bDCCURRENTDENSITY\b[^;]*;", body)
        if not statements:
            continue
        match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", statements[0])
        if len(statements) > 1 or not match:
            raise ValueError(f"{path}: layer {name}: unread limit '{' '.join(statements)}'")
        limits[name] = float(match.group(1))
    if not limits:
        raise ValueError(f"{path}: no DCCURRENTDENSITY on any layer")
    return limits


def tiles(box, margin=0):
    for x in range((box[0] - margin) // TILE, (box[2] + margin) // TILE + 1):
        for y in range((box[1] - margin) // TILE, (box[3] + margin) // TILE + 1):
            yield x, y


def merge_reach(layer, dbu):
    # The solver merges nodes within half its node pitch (ten tracks, at most 10 um), so the two
    # ends of a via in its current file may lie that far from the via's cuts.
    return min(10 * dbu, 10 * max(1, layer.getPitch())) // 2


class Grid:
    def __init__(self, block, net):
        self.metal = defaultdict(list)
        self.macro = defaultdict(list)
        self.vias = []
        self.via_tiles = defaultdict(list)
        self.reach = {}
        self.dbu = block.getDbUnitsPerMicron()
        for layer in block.getTech().getLayers():
            if layer.getRoutingLevel():
                self.reach[layer.getName()] = merge_reach(layer, self.dbu)

        # Special wiring and the vias' metal
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    kind = box.getWireShapeType().lower()
                    self.add(self.metal, box.getTechLayer().getName(), box, kind)

        # Block pins: sign-off turns them into wires
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add(self.metal, box.getTechLayer().getName(), box, "block pin")

        # Cell pins are part of the solver's mesh; the SRAMs' pins are kept apart
        for term in net.getITerms():
            inst = term.getInst()
            if not inst.isPlaced():
                continue
            sram = inst.getMaster().isBlock()
            for layer, rect in term.getGeometries():
                if layer.getRoutingLevel():
                    if sram:
                        self.add(self.macro, layer.getName(), rect, inst.getName())
                    else:
                        self.add(self.metal, layer.getName(), rect, "cell pin")

    @staticmethod
    def add(index, layer, shape, kind):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), kind)
        for x, y in tiles(box):
            index[layer, x, y].append(box)

    def add_via(self, box):
        shapes = box.getViaBoxes([])
        metal = [shape for shape in shapes if shape.getTechLayer().getRoutingLevel()]
        cuts = [shape for shape in shapes if not shape.getTechLayer().getRoutingLevel()]
        for shape in metal:
            self.add(self.metal, shape.getTechLayer().getName(), shape, "via metal")
        levels = sorted((shape.getTechLayer().getRoutingLevel(), shape.getTechLayer().getName())
                        for shape in metal)
        bottom, top = levels[0][1], levels[-1][1]
        area = (min(cut.xMin() for cut in cuts), min(cut.yMin() for cut in cuts),
                max(cut.xMax() for cut in cuts), max(cut.yMax() for cut in cuts))
        via = len(self.vias)
        self.vias.append((bottom, top, cuts[0].getTechLayer().getName(), len(cuts), area))
        for x, y in tiles(area, self.reach[bottom]):
            self.via_tiles[bottom, top, x, y].append(via)

    def holding(self, index, layer, point):
        x, y = point
        return [box for box in index.get((layer, x // TILE, y // TILE), ())
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]

    def segment_width(self, layer, start, end):
        """Line width of the net's metal under a segment, its kind, or None for an SRAM pin."""
        at_start = self.holding(self.metal, layer, start)
        both = [box for box in at_start if box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]]
        if both:
            box = max(both, key=line_width)
            return line_width(box), box[4]
        if any(box[0] <= end[0] <= box[2] and box[1] <= end[1] <= box[3]
               for box in self.holding(self.macro, layer, start)):
            return None

        # A step from one shape into another, such as a rail into a cell's pin finger: the narrower end counts
        at_end = self.holding(self.metal, layer, end)
        if at_start and at_end and any(touch(first, second) for first in at_start for second in at_end):
            first = max(at_start, key=line_width)
            second = max(at_end, key=line_width)
            return min((line_width(first), first[4]), (line_width(second), second[4]))
        raise LookupError(f"no {layer} metal holds {um(start, self.dbu)} to {um(end, self.dbu)}")

    def via_at(self, bottom, top, start, end):
        tile = (bottom, top, start[0] // TILE, start[1] // TILE)
        found = []
        for via in self.via_tiles.get(tile, ()):
            area = self.vias[via][4]
            if near(area, start, self.reach[bottom]) and near(area, end, self.reach[top]):
                found.append(via)
        if not found:
            raise LookupError(f"no {bottom}-{top} via near {um(start, self.dbu)} and {um(end, self.dbu)}")
        return found


def line_width(box):
    return min(box[2] - box[0], box[3] - box[1])


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def near(area, point, reach):
    return area[0] - reach <= point[0] <= area[2] + reach and area[1] - reach <= point[1] <= area[3] + reach


def um(point, dbu):
    return f"({point[0] / dbu:.3f}, {point[1] / dbu:.3f})"


def read_currents(path, dbu, problems):
    with open(path) as lines:
        if lines.readline().rstrip("\n") != HEADER:
            problems.add("unread current file", f"{path}: header is not the solver's")
            return
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                start = (round(float(fields[1]) * dbu), round(float(fields[2]) * dbu))
                end = (round(float(fields[4]) * dbu), round(float(fields[5]) * dbu))
                current = abs(float(fields[6]))
                if not math.isfinite(current):
                    raise ValueError
            except (ValueError, OverflowError):
                problems.add("unparsed line", f"{path}:{number}: {line.strip()}")
                continue
            yield fields[0], start, fields[3], end, current


class Worst:
    def __init__(self):
        self.count = 0
        self.over = 0
        self.ratio = -1.0

    def see(self, ratio, *where):
        self.count += 1
        self.over += ratio > 1
        if ratio > self.ratio:
            self.ratio = ratio
            self.where = where


def check_net(block, name, path, limits, problems):
    net = block.findNet(name)
    if net is None:
        problems.add("missing net", f"{name} is not in the database")
        return []
    dbu = block.getDbUnitsPerMicron()
    tech = block.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel()}
    grid = Grid(block, net)
    wires = defaultdict(Worst)
    sram = Worst()
    unlimited = defaultdict(float)
    via_currents = defaultdict(float)
    joined = {}
    rows = 0

    def root(via):
        while joined.get(via, via) != via:
            via = joined[via]
        return via

    # Segments
    for first, start, second, end, current in read_currents(path, dbu, problems):
        rows += 1
        if first not in levels or second not in levels:
            problems.add("unknown layer", f"{path}: {first} to {second}")
            continue
        if first == second:
            try:
                found = grid.segment_width(first, start, end)
            except LookupError as error:
                problems.add(f"{name} segment without metal", str(error))
                continue
            if found is None:
                sram.see(current, first, start, end, current)
                continue
            if first not in limits:
                unlimited[first] = max(unlimited[first], current)
                continue
            # The solver threads a rail's current through nodes in the cells' pin fingers. Those links are
            # judged at the finger's width and listed apart, so that the rails' own margin stays visible.
            width, kind = found
            limit = limits[first] * 1e-3 * width / dbu
            key = (first, "cell pins" if kind == "cell pin" else "")
            wires[key].see(current / limit, start, end, current, limit, f"{width / dbu:.3f} um {kind}")
        else:
            (_, bottom, low), (_, top, high) = sorted([(levels[first], first, start), (levels[second], second, end)])
            try:
                vias = grid.via_at(bottom, top, low, high)
            except LookupError as error:
                problems.add(f"{name} via without cuts", str(error))
                continue
            group = root(vias[0])
            for other in vias[1:]:
                other = root(other)
                if other != group:
                    joined[other] = group
            via_currents[vias[0]] += current

    if not rows:
        problems.add("empty current file", str(path))

    # Vias: a via's current is the sum of its rows, as the solver splits a wide array between nodes
    groups = defaultdict(lambda: [0.0, 0, 0])
    for via, current in via_currents.items():
        groups[root(via)][0] += current
    for via, (_, _, _, cuts, _) in enumerate(grid.vias):
        if root(via) in groups:
            groups[root(via)][1] += cuts
            groups[root(via)][2] += 1
    missing = len(grid.vias) - sum(members for _, _, members in groups.values())
    if missing:
        problems.add("database does not match the currents", f"{missing} vias of {name} have no current row")
    cut_worst = defaultdict(Worst)
    for head, (current, cuts, members) in groups.items():
        cut_layer, area = grid.vias[head][2], grid.vias[head][4]
        if cut_layer not in limits:
            unlimited[cut_layer] = max(unlimited[cut_layer], current)
            continue
        centre = ((area[0] + area[2]) // 2, (area[1] + area[3]) // 2)
        limit = limits[cut_layer] * 1e-3 * cuts
        shared = f" in {members} vias" if members > 1 else ""
        cut_worst[cut_layer, ""].see(current / limit, centre, None, current, limit, f"{cuts} cuts{shared}")
    for layer, current in unlimited.items():
        if current > 0:
            problems.add("missing limit", f"{layer} carries up to {current:.3e} A on {name}")

    # Results per layer, bottom up
    results = []
    order = {layer.getName(): layer.getNumber() for layer in tech.getLayers()}
    for (layer, part), worst in sorted([*wires.items(), *cut_worst.items()],
                                       key=lambda item: (order[item[0][0]], item[0][1])):
        start, end, current, limit, basis = worst.where
        place = f"{um(start, dbu)} to {um(end, dbu)}" if end else um(start, dbu)
        where = f"{layer} {part}".strip()
        unit = "segments" if end else "vias"
        over = f", {worst.over} over the limit" if worst.over else ""
        line = (f"{name:4} {where:17} {worst.ratio:6.3f}  {current * 1e3:.4f} mA of {limit * 1e3:.4f} mA "
                f"({basis}) at {place}, {worst.count} {unit}{over}")
        results.append((worst.ratio, f"{name} {where}", line))
        if worst.ratio > 1:
            problems.add("over the limit", line)
    if sram.count:
        layer, start, end, current = sram.where
        where = f"{layer} SRAM pins"
        results.append((None, f"{name} {where}", f"{name:4} {where:17} not judged: {sram.count} segments, largest "
                        f"{current * 1e3:.4f} mA at {um(start, dbu)} to {um(end, dbu)}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid from sign-off's IR currents")
    parser.add_argument("ir", nargs="?", default="build/signoff/diopside/ir", help="sign-off's ir folder")
    parser.add_argument("--odb", help="database the currents were solved on (default: IR/../layout/final.odb)")
    parser.add_argument("--lef", default=os.environ.get("TECH_LEF", os.path.expandvars(
        "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")), help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--report", help="also write the result to this file")
    args = parser.parse_args()
    began = time.time()
    problems = Problems()
    ir = Path(args.ir)
    database = Path(args.odb) if args.odb else ir.parent / "layout" / "final.odb"

    # Inputs
    try:
        import odb
    except ImportError:
        print("current_density: FAIL (no odb module: run it under openroad -python)")
        return 1
    limits = {}
    try:
        limits = dc_limits(args.lef)
    except (OSError, ValueError) as error:
        problems.add("no limits", str(error))
    currents = {name: ir / f"{name}.current.csv" for name in NETS}
    for path in [database, *currents.values()]:
        if not path.is_file():
            problems.add("missing file", str(path))

    results = []
    if database.is_file() and limits:
        db = odb.dbDatabase.create()
        odb.read_db(db, str(database))
        block = db.getChip().getBlock()
        for name, path in currents.items():
            if path.is_file():
                results += check_net(block, name, path, limits, problems)

    # Report
    judged = [(ratio, where) for ratio, where, _ in results if ratio is not None]
    if not judged and not problems:
        problems.add("nothing judged", f"no segment or via of {' or '.join(NETS)} in {ir}")
    worst = " (worst ratio {:.3f}, {})".format(*max(judged)) if judged else ""
    verdict = f"current_density: {'FAIL' if problems else 'PASS'}{worst}, {time.time() - began:.0f} s"
    text = [f"current_density: {' and '.join(NETS)} from {ir}, database {database}, limits from {args.lef}",
            "net  layer              ratio  current and limit",
            *(line for _, _, line in results), LEFT_OUT, *problems.lines(), verdict]
    print("\n".join(text))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(text) + "\n")
    return 1 if problems else 0


sys.exit(main())
