#!/usr/bin/env python3
"""Cells and area per unit of a synthesized netlist, with a check that every cell is a library cell."""
import json
import re
import sys
from collections import Counter

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
FLIP_FLOP = re.compile(r"^\s*ff\s*\(")
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_$][^\s(]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\($")


def read_liberty(path, areas, flops, macros, is_macro):
    cell = None
    with open(path) as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                if is_macro:
                    macros.add(cell)
                continue
            match = AREA.match(line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
            elif cell is not None and FLIP_FLOP.match(line):
                flops.add(cell)


def read_netlist(path):
    modules = 0
    instances = []
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match:
                instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules, instances


def stat_path(module):
    """seed_rom$diopside.g_lane[1].fma.seeds.rom -> g_lane[1].fma.seeds.rom"""
    module = module.lstrip("\\")
    if "$" not in module:
        return ""
    path = module.split("$", 1)[1]
    return path.split(".", 1)[1] if "." in path else ""


def main():
    if len(sys.argv) < 5 or "--macro" not in sys.argv:
        sys.exit("usage: cells_by_unit.py STAT_JSON NETLIST CELL_LIB... --macro MACRO_LIB...")
    stat_file, netlist_file = sys.argv[1:3]
    split = sys.argv.index("--macro")
    cell_libs, macro_libs = sys.argv[3:split], sys.argv[split + 1:]
    if not cell_libs or not macro_libs:
        sys.exit("cells_by_unit.py: name at least one cell library and one macro library")

    areas, flops, macros = {}, set(), set()
    for path in cell_libs:
        read_liberty(path, areas, flops, macros, False)
    for path in macro_libs:
        read_liberty(path, areas, flops, macros, True)

    # Hierarchical counts from the synthesis statistics, a row per instance of the top
    modules = json.load(open(stat_file))["modules"]
    names = {name.lstrip("\\"): name for name in modules}
    top = [name for name in names if "$" not in name]
    if len(top) != 1:
        sys.exit(f"cells_by_unit.py: expected one top module in {stat_file}, found {top}")

    def leaf_cells(module):
        counts = Counter()
        for cell, number in modules[module].get("num_cells_by_type", {}).items():
            child = names.get(cell.lstrip("\\"))
            if child is not None:
                for leaf, count in leaf_cells(child).items():
                    counts[leaf] += number * count
            else:
                counts[cell] += number
        return counts

    units = {}
    own = Counter()
    for cell, number in modules[names[top[0]]]["num_cells_by_type"].items():
        child = names.get(cell.lstrip("\\"))
        if child is None:
            own[cell] += number
        else:
            units[stat_path(child)] = leaf_cells(child)
    units["(top level)"] = own

    # Flat netlist against the libraries
    module_count, instances = read_netlist(netlist_file)
    unmapped = Counter(kind for kind, _ in instances if kind not in areas)
    flat = Counter(kind for kind, _ in instances)
    problems = []
    if module_count != 1:
        problems.append(f"{module_count} modules in the netlist, expected one")
    if not instances:
        problems.append("no instances in the netlist")
    for kind, number in sorted(unmapped.items()):
        problems.append(f"{number} instances of {kind}, which no library holds")
    missing = sorted({cell for counts in units.values() for cell in counts if cell not in areas})
    for cell in missing:
        problems.append(f"{cell} of the synthesis statistics is in no library")

    # Flip-flops named after their unit in the netlist, to tie the statistics to it
    named_flops = Counter()
    for kind, name in instances:
        if kind in flops:
            unit = max((path for path in units if name.startswith(path + ".")), key=len, default="(top level)")
            named_flops[unit] += 1

    def area(counts, pick):
        return sum(areas.get(cell, 0.0) * number for cell, number in counts.items() if pick(cell))

    def is_macro(cell):
        return cell in macros

    def is_cell(cell):
        return cell not in macros

    print(f"Cells and area per unit of {netlist_file}, from {stat_file} before flattening")
    print("Area is the libraries' cell area (um2). Flip-flops are counted again from the netlist's register names.\n")
    print(f"{'unit':26s}{'cells':>8s}{'area':>12s}{'share':>8s}{'flops':>8s}{'in netlist':>12s}{'SRAMs':>7s}{'SRAM area':>12s}")
    cell_total = sum(area(counts, is_cell) for counts in units.values())
    rows = sorted(units.items(), key=lambda item: -area(item[1], is_cell))
    for unit, counts in rows:
        cells = sum(number for cell, number in counts.items() if is_cell(cell))
        unit_flops = sum(number for cell, number in counts.items() if cell in flops)
        unit_macros = sum(number for cell, number in counts.items() if is_macro(cell))
        unit_area = area(counts, is_cell)
        print(f"{unit:26s}{cells:8d}{unit_area:12.0f}{100 * unit_area / cell_total:7.1f}%{unit_flops:8d}"
              f"{named_flops[unit]:12d}{unit_macros:7d}{area(counts, is_macro):12.0f}")
        if unit_flops != named_flops[unit]:
            problems.append(f"{unit}: {unit_flops} flip-flops in the statistics, {named_flops[unit]} named in the netlist")
    hierarchy = sum(units.values(), Counter())
    print(f"{'all units':26s}{sum(n for c, n in hierarchy.items() if is_cell(c)):8d}{cell_total:12.0f}{100.0:7.1f}%"
          f"{sum(n for c, n in hierarchy.items() if c in flops):8d}{sum(named_flops.values()):12d}"
          f"{sum(n for c, n in hierarchy.items() if is_macro(c)):7d}{area(hierarchy, is_macro):12.0f}")

    flat_cells = sum(number for cell, number in flat.items() if is_cell(cell))
    flat_area = area(flat, is_cell)
    print(f"\nflat netlist: {flat_cells} cells, {flat_area:.0f} um2, {sum(flat[c] for c in macros)} SRAMs, "
          f"{area(flat, is_macro):.0f} um2 ({flat_cells - sum(n for c, n in hierarchy.items() if is_cell(c)):+d} cells, "
          f"{flat_area - cell_total:+.0f} um2 from flattening)")
    print(f"unmapped instances: {sum(unmapped.values())}")
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
