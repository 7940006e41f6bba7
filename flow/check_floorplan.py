"""Hold a placed Diopside database to the floorplan and scan targets of flow/settings.mk,
with legal macros, every supply pin connected, capture registers beside their SRAM pins and scan_out buffered.

Run inside OpenROAD: openroad -python -exit flow/check_floorplan.py build/diopside_f160/place.odb
The start utilization is read from scan.odb beside it (the netlist before placement adds buffers).
Exits nonzero with every finding listed.
"""
import re
import sys
from pathlib import Path

import odb

SETTINGS = Path("flow/settings.mk")
SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_LAYERS = {"Metal1", "Metal4", "Metal5", "TopMetal1"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie")
UTILIZATION_TOLERANCE = 0.03

findings = {}
SHOWN = 5


def fail(message):
    kind = re.sub(r"\S*[\[\]_\d\\]\S*", "*", message)
    findings.setdefault(kind, []).append(message)


def settings():
    values = {}
    for line in SETTINGS.read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*:=\s*(.*)$", line)
        if match and "$(" not in match.group(2):
            values[match.group(1)] = match.group(2).strip()
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def sram_slot(name, config):
    lane = re.search(config["SRAM_LANE_PATTERN"].replace("\\\\", "\\"), plain(name))
    index = re.search(config["SRAM_COPY_PATTERN"].replace("\\\\", "\\"), plain(name))
    if not lane or not index:
        return None, None
    copies = config["SRAM_COPY_NAMES"].split()
    return int(lane.group(1)), copies[int(index.group(1))]


def utilization(block):
    area = 0
    for inst in block.getInsts():
        box = inst.getMaster()
        area += box.getWidth() * box.getHeight()
    core = block.getCoreArea()
    return area / (core.dx() * core.dy())


def check_outline(block, config):
    die, core = block.getDieArea(), block.getCoreArea()
    size = [microns(block, die.dx()), microns(block, die.dy())]
    frozen = [float(value) for value in config["DIE_SIZE"].split()]
    if any(abs(built - wanted) > 0.001 for built, wanted in zip(size, frozen)) or die.xMin() or die.yMin():
        fail(f"die {size[0]:.2f} x {size[1]:.2f} um at ({die.xMin()}, {die.yMin()}), not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")
    margins = [core.xMin() - die.xMin(), core.yMin() - die.yMin(), die.xMax() - core.xMax(), die.yMax() - core.yMax()]
    if max(margins) - min(margins) > 0:
        fail(f"core margins differ: {[microns(block, m) for m in margins]} um")
    return die, core


def check_srams(block, core, config):
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs, not 8")
        return srams
    width = srams[0].getMaster().getWidth()
    height = srams[0].getMaster().getHeight()
    slots = {"c": core.xMin(), "a": core.xMin() + width, "b": core.xMax() - 2 * width, "s": core.xMax() - width}
    for inst in srams:
        lane, copy = sram_slot(inst.getName(), config)
        if lane is None:
            fail(f"SRAM {inst.getName()} has no lane or copy in its name")
            continue
        box = inst.getBBox()
        orient = "MX" if lane == 0 else "R0"
        row_y = core.yMin() if lane == 0 else core.yMax() - height
        if inst.getOrient() != orient:
            fail(f"SRAM {inst.getName()} (lane {lane}) is {inst.getOrient()}, not {orient}")
        if box.yMin() != row_y:
            fail(f"SRAM {inst.getName()} (lane {lane}) is not in its row along the {'south' if lane == 0 else 'north'} core edge")
        if box.xMin() != slots[copy]:
            fail(f"SRAM {inst.getName()} (copy {copy}) is at x {microns(block, box.xMin())}, not {microns(block, slots[copy])}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"SRAM {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    channel = microns(block, core.dx() - 4 * width)
    if channel < 0.5 * float(config["SRAM_CHANNEL"]):
        fail(f"SRAM channel {channel:.1f} um, planned {config['SRAM_CHANNEL']} um")
    return srams


def check_keepouts(block, srams, core, config):
    halo = round(float(config["SRAM_HALO"]) * block.getDbUnitsPerMicron())
    zones = []
    for inst in srams:
        box = inst.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, inst.getName()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1, name in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                fail(f"cell {inst.getName()} lies in the halo of {name}")
                break
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1, name in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                fail(f"row {row.getName()} runs through the halo of {name}")
                break
    soft = [b for b in block.getBlockages() if b.isSoft()]
    if len(soft) < 2:
        fail(f"{len(soft)} soft blockages over the SRAM channels, expected 2")


def pin_box(bterm):
    pins = list(bterm.getBPins())
    if len(pins) != 1:
        return None, None
    boxes = list(pins[0].getBoxes())
    return pins[0].getBBox(), {box.getTechLayer().getName() for box in boxes}


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_pins(block, die, core, srams, config):
    width = srams[0].getMaster().getWidth() if srams else 0
    height = srams[0].getMaster().getHeight() if srams else 0
    halo = round(float(config["SRAM_HALO"]) * block.getDbUnitsPerMicron())
    channel = (core.xMin() + 2 * width, core.xMax() - 2 * width)
    band = (core.yMin() + height + halo, core.yMax() - height - halo)
    groups = {"south": [], "north": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        box, layers = pin_box(bterm)
        if box is None:
            fail(f"port {name} has no single placed pin")
            continue
        if not layers <= SIGNAL_PIN_LAYERS:
            fail(f"port {name} is on {sorted(layers)}, not on {sorted(SIGNAL_PIN_LAYERS)}")
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if name.startswith("mem_"):
            side, within = box.yMin() == die.yMin(), channel[0] <= x <= channel[1]
            groups["south"].append((x, name))
            where = "the south edge in the south channel"
        elif name.startswith("tor_"):
            side, within = box.yMax() == die.yMax(), channel[0] <= x <= channel[1]
            groups["north"].append((x, name))
            where = "the north edge in the north channel"
        else:
            side, within = box.xMin() == die.xMin(), band[0] <= y <= band[1]
            where = "the west edge within the central band"
        if not (side and within):
            fail(f"port {name} is not on {where}")
    south = [name for _, name in sorted(groups["south"])]
    buses = ["mem_rdata", "mem_rcheck", "mem_wdata", "mem_wcheck", "mem_wstrb"]
    expected = sorted(south, key=lambda name: (buses.index(name.split("[")[0]), bit(name)))
    if south != expected:
        fail("memory port pins are not one group in bit order along the south edge")


def top_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    level = 0
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            level = max(level, layer.getRoutingLevel())
    return level


def check_layers(block, config):
    if not config["ROUTING_LAYERS"].endswith("Metal5"):
        fail(f"signal routing layers {config['ROUTING_LAYERS']} do not end at Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia() and wire.getTechLayer().getName() not in SUPPLY_LAYERS:
                        fail(f"supply net {net.getName()} has a wire on {wire.getTechLayer().getName()}")
                        break
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    for box in pin.getBoxes():
                        if box.getTechLayer().getName() != "TopMetal1":
                            fail(f"supply pin {bterm.getName()} is on {box.getTechLayer().getName()}, not TopMetal1")
        elif net.getWire() is not None and top_level(net.getWire()) > 5:
            fail(f"signal net {net.getName()} is routed above Metal5")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not any(bterm.getBPins() for bterm in net.getBTerms()):
            fail(f"supply net {name} has no block pins")


def output_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return output_iterm(net)


def clock_domain(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inputs = [i for i in source.getInst().getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        iterm = inputs[0]
    return None


def scan_loads(net):
    """Scan inputs and output ports reached from a net, through buffers."""
    found, seen, waiting = [], set(), [net]
    while waiting:
        net = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif BUFFER.match(inst.getMaster().getName()) or inst.getMaster().getName().startswith("sg13g2_inv"):
                out = output_iterm_of(inst)
                if out is not None and out.getNet() is not None:
                    waiting.append(out.getNet())
    return found


def output_iterm_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_flop(inst):
    return inst.findITerm("SCD") is not None


def first_stage(flop, domain):
    """True unless the flip-flop surely is no synchronizer's first stage: its data must come from a gate
    with two inputs or more (through buffers and inverters), fed from its own domain, never from a port or a tie."""
    net, inputs = flop.findITerm("D").getNet(), []
    for _ in range(8):
        if net is None:
            return True
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm) or is_flop(source.getInst()):
            return True
        inputs = [i for i in source.getInst().getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1:
            break
        net = inputs[0].getNet()
    if len(inputs) < 2:
        return True
    for iterm in inputs:
        source = driver(iterm.getNet())
        if source is None or isinstance(source, odb.dbBTerm):
            return True
        inst = source.getInst()
        if TIE.match(inst.getMaster().getName()):
            return True
        if is_flop(inst) and clock_domain(inst.findITerm("CLK")) != domain:
            return True
    return False


def check_chains(block, config):
    core_chains = int(config["SCAN_CHAINS_CORE"])
    apb_chains = int(config["SCAN_CHAINS_APB"])
    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst)}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"^sg13g2_df", inst.getMaster().getName())]
    if plain_flops:
        fail(f"{len(plain_flops)} flip-flops have no scan, e.g. {plain_flops[:3]}")
    on_chain = set()
    for index in range(core_chains + apb_chains):
        expected = "clk" if index < core_chains else "pclk"
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{index}] is not connected")
            continue
        net, last, length = port.getNet(), None, 0
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                fail(f"chain {index} forks or breaks after {length} flip-flops ({len(loads)} scan loads)")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {load.getName()}")
                break
            flop = load.getInst()
            if flop.getName() in on_chain:
                fail(f"chain {index} loops at {flop.getName()}")
                break
            on_chain.add(flop.getName())
            domain = clock_domain(flop.findITerm("CLK"))
            if domain != expected:
                fail(f"chain {index} holds {flop.getName()} of clock {domain}, expected {expected}")
            last, length = flop, length + 1
            net = flop.findITerm("Q").getNet()
            if net is None:
                fail(f"chain {index} stops at {flop.getName()}, whose Q drives nothing")
                break
        if last is not None and any(not b.getName().startswith("scan_out") for b in last.findITerm("Q").getNet().getBTerms()):
            fail(f"chain {index} ends on {last.getName()}, which also drives a port")
        if last is not None and first_stage(last, expected):
            fail(f"chain {index} ends on {last.getName()}, which may be a synchronizer's first stage")
        print(f"chain {index}: {length} flip-flops in {expected}")

    # Spare flip-flops stay off the chains, and only their names set them apart
    spares = {name for name in flops if name.startswith("spare_")}
    print(f"spares: {len(spares - on_chain)} of {len(spares)} flip-flops off the chains")
    stitched = sorted(spares & on_chain)
    if stitched:
        fail(f"{len(stitched)} spare flip-flops are on a chain, e.g. {stitched[:3]}")
    missing = sorted(set(flops) - on_chain - spares)
    if missing:
        fail(f"{len(missing)} flip-flops are on no chain, e.g. {missing[:3]}")


def check_capture(block, config):
    """Each SRAM read-data pin reaches its capture register over a short net, and every scan_out
    port has a port buffer."""
    limit = float(config["CAPTURE_WIRE_LIMIT"])
    pins = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("B_DOUT") or iterm.getNet() is None:
                continue
            pins += 1
            boxes = [iterm.getBBox()] + [other.getInst().getBBox() for other in iterm.getNet().getITerms()
                                          if other.getInst().getName() != inst.getName()]
            width = max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes)
            height = max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)
            wire = microns(block, width + height)
            if wire > limit:
                fail(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} spans {wire:.0f} um to its loads (limit {limit:.0f} um)")
    if pins == 0:
        fail("no SRAM read-data pin is connected")
    print(f"capture: {pins} SRAM read-data nets checked against {limit:.0f} um")
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out"):
            continue
        source = driver(bterm.getNet()) if bterm.getNet() is not None else None
        if source is None or isinstance(source, odb.dbBTerm) or not BUFFER.match(source.getInst().getMaster().getName()):
            fail(f"{bterm.getName()} has no port buffer")


def check_macros_and_supplies(block, die):
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            fail(f"macro {inst.getName()} is not inside the die")
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"macro {inst.getName()} is off the manufacturing grid")
    for first, second in ((a, b) for index, a in enumerate(macros) for b in macros[index + 1:]):
        one, two = first.getBBox(), second.getBBox()
        if one.xMin() < two.xMax() and two.xMin() < one.xMax() and one.yMin() < two.yMax() and two.yMin() < one.yMax():
            fail(f"macros {first.getName()} and {second.getName()} overlap")

    # Supply pins of every instance on a supply net
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
                fail(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} is on no supply net")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit flow/check_floorplan.py PLACED.odb")
    placed = Path(sys.argv[1])
    config = settings()
    start = placed.with_name("scan.odb")
    if not placed.is_file() or not start.is_file():
        sys.exit(f"check_floorplan: {placed} or {start} is missing")

    _, start_block = load(start)
    ratio = utilization(start_block)
    target = float(config["CORE_UTILIZATION"])
    print(f"start utilization {100 * ratio:.1f} % (target {100 * target:.0f} %)")
    if abs(ratio - target) > UTILIZATION_TOLERANCE:
        fail(f"start utilization {100 * ratio:.1f} %, target {100 * target:.0f} %")

    _, block = load(placed)
    die, core = check_outline(block, config)
    srams = check_srams(block, core, config)
    check_keepouts(block, srams, core, config)
    check_pins(block, die, core, srams, config)
    check_layers(block, config)
    check_chains(block, config)
    check_capture(block, config)
    check_macros_and_supplies(block, die)

    for messages in findings.values():
        for message in messages[:SHOWN]:
            print(f"FAIL {message}")
        if len(messages) > SHOWN:
            print(f"FAIL ... and {len(messages) - SHOWN} more like it")
    if findings:
        count = sum(len(messages) for messages in findings.values())
        sys.exit(f"check_floorplan: {count} findings in {placed}")
    print(f"check_floorplan: {placed} meets the floorplan and scan targets")


main()
