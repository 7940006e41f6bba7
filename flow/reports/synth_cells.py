#!/usr/bin/env python3
"""Cells per unit from Yosys' stat -json of the hierarchical netlist."""
import json
import re
import sys

BUFFER = re.compile(r"^(sg13g2_buf_|sg13g2_dlygate|sky130_fd_sc_hd__(clk)?buf_|sky130_fd_sc_hd__dlygate)")
TIE = re.compile(r"^(sg13g2_tie(hi|lo)|sky130_fd_sc_hd__conb_)")
FLOP = re.compile(r"^(sg13g2_s?df|sky130_fd_sc_hd__s?df|sky130_fd_sc_hd__e?dfx)")
MACRO = re.compile(r"^(RM_IHPSG13_|sky130_sram_)")


def unit_name(module):
    """rf_sram$diopside.gen_lane[0].u_regfile.u_copy_a -> gen_lane[0].u_regfile.u_copy_a"""
    module = module.lstrip("\\")
    if "$" not in module:
        return module, module
    kind, path = module.split("$", 1)
    return path.split(".", 1)[1] if "." in path else path, kind


def classify(cells, modules):
    counts = {"logic": 0, "flops": 0, "buffers": 0, "ties": 0, "macros": 0}
    children = []
    for cell, number in cells.items():
        if "\\" + cell in modules or cell in modules:
            children.append((cell if cell in modules else "\\" + cell, number))
        elif BUFFER.match(cell):
            counts["buffers"] += number
        elif TIE.match(cell):
            counts["ties"] += number
        elif MACRO.match(cell):
            counts["macros"] += number
        else:
            counts["logic"] += number
            if FLOP.match(cell):
                counts["flops"] += number
    return counts, children


def main():
    stat = json.load(open(sys.argv[1]))
    modules = stat["modules"]
    own = {}
    children = {}
    for name, data in modules.items():
        own[name], children[name] = classify(data.get("num_cells_by_type", {}), modules)

    def total(name):
        result = dict(own[name])
        for child, number in children[name]:
            for key, value in total(child).items():
                result[key] += number * value
        return result

    top = [name for name in modules if "$" not in name.lstrip("\\")]
    if len(top) != 1:
        sys.exit(f"synth_cells.py: expected one top module, found {top}")
    top = top[0]

    columns = ("logic", "flops", "buffers", "ties", "macros")
    print("Cells per unit after mapping, before flattening and buffer removal.")
    print("Logic excludes buffers, ties and SRAMs; flops are part of logic. Totals include submodules.\n")
    print(f"{'unit':58s} {'module':14s}" + "".join(f"{c:>9s}" for c in columns))
    rows = []

    # Leaf units that differ only in an index share one row
    def walk(name, depth):
        parent, kind = unit_name(name)
        rows.append((("  " * depth) + parent, kind, total(name)))
        merged = {}
        for child, _ in sorted(children[name]):
            if children[child]:
                walk(child, depth + 1)
                continue
            path, kind = unit_name(child)
            prefix = parent + "." if path.startswith(parent + ".") else ""
            key = (prefix + re.sub(r"\[\d+\]", "[*]", path[len(prefix):]), kind)
            entry = merged.setdefault(key, [0, dict.fromkeys(columns, 0)])
            entry[0] += 1
            for column, value in total(child).items():
                entry[1][column] += value
        for (path, kind), (count, sums) in merged.items():
            label = path if count == 1 else f"{path} (x{count})"
            rows.append((("  " * (depth + 1)) + label, kind, sums))

    walk(top, 0)
    for path, kind, sums in rows:
        print(f"{path:58s} {kind:14s}" + "".join(f"{sums[c]:9d}" for c in columns))
    sums = total(top)
    print(f"\nlogic_cells {sums['logic']}  buffers {sums['buffers']}  ties {sums['ties']}  "
          f"macros {sums['macros']}  all {sum(sums[c] for c in columns if c != 'flops')}")


if __name__ == "__main__":
    main()
