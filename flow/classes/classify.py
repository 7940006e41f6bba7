#!/usr/bin/env python3
"""Endpoints of one timing run sorted into classes by where their worst path starts and ends.

    python3 flow/classes/classify.py DIR TITLE

DIR holds flow/classes/paths.tcl's results (ends_CHECK.tsv, worst_CHECK.json, figures.txt) and, once
flow/classes/nowire.tcl has run on DIR/nowire_request.txt, its nowire.tsv. The report goes to standard output,
the worst path of each class to DIR/classes.json and, for the no-wire session, DIR/nowire_request.txt.
"""
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Setup at slow is in every run; hold only once the clock tree is built
CHECKS = ["setup_slow", "hold_slow", "hold_fast"]
SRAM = re.compile(r"g_regfile\[\d\]\.regfile\.g_copy\[\d\]\.sram\.memory/([AB])_")

INPUT_GROUPS = [
    ("memory port", r"mem_r"), ("torus", r"tor_"), ("control word", r"seq_cw"), ("APB", r"apb_"),
    ("scan", r"scan_"), ("resets", r"(rst_n|presetn)$"),
]
OUTPUT_GROUPS = [
    ("memory port", r"mem_w"), ("torus", r"tor_"), ("flags", r"seq_flags"), ("APB", r"apb_"), ("scan", r"scan_"),
]

CLASSES = [
    "SRAM read to capture register",
    "capture register to operand stage",
    "bypass, result register to operands",
    "operand stage (forwarding, swap, load and receive)",
    "operand stage to condition stack",
    "seed table",
    "operand to FMA stage 1",
    "FMA stages 1 to 11",
    "write port to the SRAM copies",
    "read address to the SRAM copies",
    "memory port and ECC",
    "condition stack",
    "torus port",
    "control",
    "APB and crossings",
    "reset recovery and removal",
    "scan data pins (SCD) in func mode",
]


def is_port(name):
    return "/" not in name


def group_of(name, groups):
    for label, pattern in groups:
        if re.match(pattern, name):
            return label
    return "other"


def classify(start, end, group, nets):
    start_unit = start.rsplit("/", 1)[0]
    end_unit, end_pin = end.rsplit("/", 1) if not is_port(end) else (end, "")
    if start == "tor_tx_ready":
        return "input: tor_tx_ready, send register and queue pop"
    if is_port(start):
        return "input: " + group_of(start, INPUT_GROUPS)
    if is_port(end):
        return "output: " + group_of(end, OUTPUT_GROUPS)
    if group == "asynchronous" or end_pin == "RESET_B":
        return "reset recovery and removal"
    if end_pin == "SCD":
        return "scan data pins (SCD) in func mode"
    if group in ("path delay", "pclk") or "apb_regs." in end_unit or "reset_catch" in end_unit \
            or "reset_sync" in end_unit:
        if not start_unit.startswith("mem_port."):
            return "APB and crossings"
    if SRAM.match(start) and "regfile.read_data_" in end_unit:
        return "SRAM read to capture register"
    if "regfile.read_data_" in start_unit and end_unit.startswith("operand_stage."):
        return "capture register to operand stage"
    if ".fma.result" in start_unit and end_unit.startswith("operand_stage.operand_"):
        return "bypass, result register to operands"
    if end_unit.startswith("operand_stage."):
        return "operand stage (forwarding, swap, load and receive)"
    if start_unit.startswith("operand_stage.") and ".cond_stack." in end_unit:
        return "operand stage to condition stack"
    if any(".seeds." in net for net in nets):
        return "seed table"
    if start_unit.startswith("operand_stage.") and ".fma.e1_" in end_unit:
        return "operand to FMA stage 1"
    if ".fma." in start_unit and ".fma." in end_unit:
        return "FMA stages 1 to 11"
    match = SRAM.match(end)
    if match:
        return "write port to the SRAM copies" if match.group(1) == "A" else "read address to the SRAM copies"
    if start_unit.startswith("mem_port.") or end_unit.startswith("mem_port."):
        return "memory port and ECC"
    if ".cond_stack." in start_unit or ".cond_stack." in end_unit:
        return "condition stack"
    if start_unit.startswith("torus_port.") or end_unit.startswith("torus_port."):
        return "torus port"
    if start_unit.startswith("control.") or end_unit.startswith("control.") or "clear." in start_unit:
        return "control"
    return "other"


def read_ends(path):
    ends = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit("%s:%d: cannot read %r" % (path, number, line))
        ends.append((float(fields[0]), fields[1], fields[2], fields[3], fields[4]))
    if not ends:
        sys.exit("%s: no endpoints" % path)
    return ends


def read_documents(path):
    """The checks of every JSON document in a file that holds several, one after another."""
    text = path.read_text()
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        document, position = decoder.raw_decode(text, position)
        checks.extend(document["checks"])
    if not checks:
        sys.exit("%s: no paths" % path)
    return checks


def key_of(start, end):
    return re.sub(r"\[\d+\]", "[]", "%s %s" % (start, end))


def path_figures(check):
    """Delay split, depth, slew and distance of one path from its JSON."""
    ns = 1e9
    data = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] * ns if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] * ns if check.get("target_clock_path") else 0.0
    cell = wire = 0.0
    depth = buffers = 0
    # Clock to output of the launching register or SRAM, or the input delay of a port
    start_delay = data[0]["arrival"] * ns - launch
    previous = None
    for index, point in enumerate(data):
        arrival = point["arrival"] * ns
        if index == 0:
            pass
        elif point["instance"] == data[index - 1]["instance"] and point["instance"]:
            cell += arrival - previous
            depth += 1
            if re.search(r"_(buf|inv|dly)", point["cell"]):
                buffers += 1
        else:
            wire += arrival - previous
        previous = arrival
    # An unplaced netlist has no locations, and its distances read 0
    for point in data:
        point.setdefault("x", 0.0)
        point.setdefault("y", 0.0)
    first, last = data[0], data[-1]
    distance = (abs(first["x"] - last["x"]) + abs(first["y"] - last["y"])) * 1e6
    travel = sum(abs(data[i]["x"] - data[i - 1]["x"]) + abs(data[i]["y"] - data[i - 1]["y"])
                 for i in range(1, len(data))) * 1e6
    return {
        "slack": check["slack"] * ns,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "launch": launch,
        "capture": capture,
        "arrival": check["data_arrival_time"] * ns,
        "required": check["required_time"] * ns,
        "margin": check.get("margin", 0.0) * ns,
        "start_delay": start_delay,
        "cell": cell,
        "wire": wire,
        "depth": depth,
        "buffers": buffers,
        "slew": max(point.get("slew", 0.0) for point in data) * ns,
        "distance": distance,
        "travel": travel,
        "start_xy": (first["x"] * 1e6, first["y"] * 1e6),
        "end_xy": (last["x"] * 1e6, last["y"] * 1e6),
        "pins": [point["pin"] for point in data],
        "nets": [point.get("net", "") for point in data],
        "cells": [(point["pin"], point["cell"], point["arrival"] * ns, point.get("slew", 0.0) * ns,
                   point["x"] * 1e6, point["y"] * 1e6) for point in data],
    }


def main():
    folder = Path(sys.argv[1])
    title = sys.argv[2]
    figures = (folder / "figures.txt").read_text().split("\n")
    arrivals = {}
    for line in figures:
        if line.startswith("mean_arrival "):
            _, scene, clock, value = line.split()
            if scene in ("-", "slow"):
                arrivals.setdefault(clock, float(value))

    nowire = {}
    nowire_file = folder / "nowire.tsv"
    if nowire_file.exists():
        for line in nowire_file.read_text().splitlines():
            check, name, delay = line.split("\t")
            nowire[(check, name)] = float(delay)

    out = ["Timing by class: %s" % title, ""]
    summaries = []
    setup_end = None
    result = {}
    request = []
    for check in CHECKS:
        if check != CHECKS[0] and not (folder / ("ends_%s.tsv" % check)).exists():
            continue
        ends = read_ends(folder / ("ends_%s.tsv" % check))
        paths = read_documents(folder / ("worst_%s.json" % check))
        by_key = {}
        for path in paths:
            by_key[key_of(path["startpoint"], path["endpoint"])] = path
        # Class of each key, from its worst path
        key_class = {}
        for key, path in by_key.items():
            nets = [point.get("net", "") for point in path["source_path"]]
            key_class[key] = classify(path["startpoint"], path["endpoint"], path["path_group"], nets)

        failing = sorted(slack for slack, *_ in ends if slack < 0)
        out.append("%s: %d endpoints, WNS %.3f ns, TNS %.3f ns, %d failing" % (
            check, len(ends), min(slack for slack, *_ in ends), sum(failing), len(failing)))
        summaries.append(out[-1])
        if check != CHECKS[0] and setup_end is None:
            setup_end = len(out) - 1

        classes = defaultdict(lambda: {"endpoints": 0, "failing": 0, "tns": 0.0, "worst": None})
        for slack, start, end, launch_clock, capture_clock in ends:
            key = key_of(start, end)
            if key not in key_class:
                sys.exit("%s: endpoint %s has no worst path of its group" % (check, end))
            entry = classes[key_class[key]]
            entry["endpoints"] += 1
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
        for key, path in by_key.items():
            entry = classes[key_class[key]]
            if entry["worst"] is None or path["slack"] < entry["worst"]["slack"]:
                entry["worst"] = path

        if failing:
            out.append("  failing slack (ns)   endpoints")
            low = -0.1
            while low > failing[0] - 0.1:
                count = sum(1 for slack in failing if low <= slack < low + 0.1)
                out.append("  %5.1f to %5.1f      %5d" % (low, low + 0.1, count))
                low -= 0.1
        out.append("")
        out.append("  Ends counts the endpoints whose worst path is of the class.")
        out.append("  %-52s %6s %6s %8s %8s" % ("class", "ends", "fail", "TNS", "worst"))
        order = sorted(classes, key=lambda name: classes[name]["worst"]["slack"])
        result[check] = {}
        for name in order:
            entry = classes[name]
            figures_of = path_figures(entry["worst"])
            result[check][name] = {key: value for key, value in entry.items() if key != "worst"}
            result[check][name]["path"] = figures_of
            out.append("  %-52s %6d %6d %8.3f %8.3f" % (name, entry["endpoints"], entry["failing"], entry["tns"],
                                                         figures_of["slack"]))
            request.append("\t".join([check, name] + [pin for pin in figures_of["pins"]]))
        out.append("")

        # Worst path of each class
        out.append("  Worst path of each class (%s), delays in ns. Start is the launching register's clock to output, the" % check)
        out.append("  SRAM's access or a port's input delay. Cell and wire split the rest, alone is the same cells")
        out.append("  timed without wires, and wires what the wires add as delay, load and slew. Distance is from")
        out.append("  start pin to end pin (um), launch and capture the clock arrivals at the two registers.")
        out.append("  %-44s %7s %5s %4s %6s %6s %6s %6s %6s %6s %6s %6s %6s" % (
            "class", "slack", "depth", "buf", "start", "cell", "wire", "alone", "wires", "slew", "dist", "launch",
            "capture"))
        for name in order:
            path = result[check][name]["path"]
            cells_alone = nowire.get((check, name))
            path["alone"] = cells_alone
            wires = path["cell"] + path["wire"] - cells_alone if cells_alone is not None else None
            out.append("  %-44s %7.3f %5d %4d %6.3f %6.3f %6.3f %6s %6s %6.3f %6.0f %6.3f %6.3f" % (
                name[:44], path["slack"], path["depth"], path["buffers"], path["start_delay"], path["cell"],
                path["wire"], "%.3f" % cells_alone if cells_alone is not None else "-",
                "%.3f" % wires if wires is not None else "-", path["slew"], path["distance"], path["launch"],
                path["capture"]))
            out.append("      %s -> %s" % (path["start"], path["end"]))
        out.append("")

    # The SDC counts port budgets from the registers' mean clock arrival. Counted from the clock pin, an output
    # loses that arrival and an input gains it.
    setup = result["setup_slow"]
    ports_start = len(out)
    out.append("Ports at the slow corner, setup slack as constrained and with the budget counted from the clock pin:")
    for name in sorted(setup):
        if name.startswith(("input:", "output:")) and name != "input: resets":
            path = setup[name]["path"]
            clock = "pclk" if name.endswith("APB") else "clk"
            shift = arrivals.get(clock, 0.0) * (1 if name.startswith("input:") else -1)
            out.append("  %-24s %7.3f %7.3f" % (name, path["slack"], path["slack"] + shift))
    out.append("Mean clock arrival at the registers: " +
               ", ".join("%s %.3f ns" % (clock, value) for clock, value in arrivals.items()))
    (folder / "classes.json").write_text(json.dumps({"title": title, "arrivals": arrivals, "checks": result},
                                                    indent=1) + "\n")
    (folder / "nowire_request.txt").write_text("\n".join(request) + "\n")
    # The setup part, the hold summaries and the ports, for a run record
    excerpt = ["Excerpt of %s/classes.rpt, generated by flow/classes/classify.py." % folder] + out[:setup_end] + \
        summaries[1:] + [""] + out[ports_start:]
    (folder / "excerpt.txt").write_text("\n".join(excerpt) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
