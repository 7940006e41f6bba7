#!/usr/bin/env python3
"""Routing input of the metal-only patch, in which every net but the changed ones is held.

    python3 eco/eco_hold.py check START_DEF CHANGED TOP_LAYER
    python3 eco/eco_hold.py hold PATCH_DEF CHANGED TECH_LEF OUT_DEF
    python3 eco/eco_hold.py splice PATCH_DEF ROUTED_DEF CHANGED OUT_DEF

check fails if a changed net had wires above TOP_LAYER in the start layout, since the patch routes it again
below. hold writes the patched DEF with each held net moved to SPECIALNETS, its wires and vias as special
wires of the same shapes, so that the router can neither move nor reroute it. splice takes the changed nets'
routing from the router's DEF into the patched DEF.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def read_sections(path):
    """Lines before NETS, the NETS entries by name in order, and the lines after END NETS.

    OpenROAD writes a soft placement blockage with a density as SOFT and PARTIAL together, which its own
    reader refuses, so the blockage keeps only its density."""
    head, entries, tail = [], {}, []
    part = head
    current = None
    with open(path) as handle:
        for line in handle:
            if part is head and line.startswith("NETS "):
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                stripped = line.strip()
                if current is None:
                    if not stripped.startswith("- "):
                        raise SystemExit(f"eco_hold: unexpected line in NETS: {line.rstrip()}")
                    current = stripped.split()[1]
                    entries[current] = []
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            if line.lstrip().startswith("- PLACEMENT + SOFT + PARTIAL"):
                line = line.replace("+ SOFT + PARTIAL", "+ PARTIAL")
            part.append(line)
    if part is not tail:
        raise SystemExit(f"eco_hold: {path} has no complete NETS section")
    return head, entries, tail


def read_changed(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"eco_hold: {path} lists no net")
    return names


def split_entry(lines):
    """Connections and USE of a net, and its routing statements as token lists."""
    text = "".join(lines).strip()
    if not text.endswith(";"):
        raise SystemExit(f"eco_hold: net entry without end: {text[:80]}")
    text = text[:-1]
    header, _, routing = text.partition("+ ROUTED")
    use = re.search(r"\+ USE (\w+)", header)
    connections = re.sub(r"\+ USE \w+", "", header).strip()
    if "+" in connections:
        raise SystemExit(f"eco_hold: unread net attribute in {connections[:80]}")
    statements = []
    if routing:
        for chunk in re.split(r"\bNEW\b", routing):
            tokens = re.findall(r"\([^)]*\)|\S+", chunk)
            if tokens:
                statements.append(tokens)
    return connections, (use.group(1) if use else "SIGNAL"), statements


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def shapes(statements, widths):
    """Special wire lines of a net's regular routing: each segment and RECT as a flush path, each via."""
    out = []
    for tokens in statements:
        layer = tokens[0]
        if layer not in widths:
            raise SystemExit(f"eco_hold: unknown routing layer {layer}")
        width = widths[layer]
        last = None
        after_via = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if after_via:
                    raise SystemExit(f"eco_hold: a point after a via in {' '.join(tokens)}")
                if not match:
                    raise SystemExit(f"eco_hold: unread point {token}")
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                extension = width // 2 if match.group(3) is None else int(match.group(3))
                point = (x, y, extension)
                if last is not None:
                    out.append(segment(layer, width, last, point))
                last = point
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1].strip("() ").split()]
                if len(box) != 4 or last is None:
                    raise SystemExit(f"eco_hold: unread RECT in {' '.join(tokens)}")
                out.append(rectangle(layer, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                index += 1
            elif re.fullmatch(r"(Top)?Via\w+", token):
                if last is None:
                    raise SystemExit(f"eco_hold: via without a point in {' '.join(tokens)}")
                out.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                after_via = True
            else:
                raise SystemExit(f"eco_hold: unread routing token {token} in {' '.join(tokens)}")
            index += 1
    return out


def segment(layer, width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    if x1 != x2 and y1 != y2:
        raise SystemExit(f"eco_hold: diagonal wire on {layer}")
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2:
        return rectangle(layer, x1 - e1, y1 - width // 2, x2 + e2, y2 + width // 2)
    return rectangle(layer, x1 - width // 2, y1 - e1, x2 + width // 2, y2 + e2)


def rectangle(layer, x1, y1, x2, y2):
    """A box as special paths along its longer side, which a special wire ends flush. A box of odd
    thickness is the union of two even ones a unit apart, since a path's centre line is on the grid."""
    if x2 - x1 >= y2 - y1:
        if (y2 - y1) % 2:
            return rectangle(layer, x1, y1, x2, y2 - 1) + "\n" + rectangle(layer, x1, y1 + 1, x2, y2)
        middle = (y1 + y2) // 2
        return f"{layer} {y2 - y1} ( {x1} {middle} ) ( {x2} {middle} )"
    if (x2 - x1) % 2:
        return rectangle(layer, x1, y1, x2 - 1, y2) + "\n" + rectangle(layer, x1 + 1, y1, x2, y2)
    middle = (x1 + x2) // 2
    return f"{layer} {x2 - x1} ( {middle} {y1} ) ( {middle} {y2} )"


def check(start_def, changed_path, top_layer):
    _, entries, _ = read_sections(start_def)
    level = int(re.search(r"(\d+)$", top_layer).group(1))
    failed = 0
    for name in read_changed(changed_path):
        if name not in entries:
            continue
        for tokens in split_entry(entries[name])[2]:
            used = [tokens[0]] + [token for token in tokens if re.fullmatch(r"(Top)?Via\w+", token)]
            for layer in used:
                number = re.search(r"(\d+)", layer)
                above = layer.startswith("Top") or (number and (int(number.group(1)) > level
                                                                or (layer.startswith("Via") and int(number.group(1)) >= level)))
                if above:
                    print(f"eco_hold: changed net {name} has {layer} in the start layout")
                    failed += 1
                    break
    if failed:
        raise SystemExit(f"eco_hold: {failed} changed routing statements above {top_layer}")
    print(f"eco_hold: no changed net had wires above {top_layer}")


def hold(patch_def, changed_path, lef_path, out_def):
    head, entries, tail = read_sections(patch_def)
    changed = set(read_changed(changed_path))
    missing = changed - set(entries)
    if missing:
        raise SystemExit(f"eco_hold: changed nets missing from the patch: {sorted(missing)[:5]}")
    widths = layer_widths(lef_path)
    special_end = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
    special_start = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
    supply_count = int(head[special_start].split()[1])
    held = [name for name in entries if name not in changed]
    held_lines = []
    shape_count = 0
    for name in held:
        connections, use, statements = split_entry(entries[name])
        wires = [line for wire in shapes(statements, widths) for line in wire.split("\n")]
        shape_count += len(wires)
        held_lines.append(f"    {connections} + USE {use}\n")
        for index, wire in enumerate(wires):
            held_lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {wire}\n")
        held_lines.append("      ;\n")
    with open(out_def, "w") as out:
        out.writelines(head[:special_start])
        out.write(f"SPECIALNETS {supply_count + len(held)} ;\n")
        out.writelines(head[special_start + 1:special_end])
        out.writelines(held_lines)
        out.writelines(head[special_end:])
        out.write(f"NETS {len(changed)} ;\n")
        for name in entries:
            if name in changed:
                out.writelines(entries[name])
        out.writelines(tail)
    print(f"eco_hold: {len(held)} nets held with {shape_count} shapes, {len(changed)} nets to route")


def splice(patch_def, routed_def, changed_path, out_def):
    head, entries, tail = read_sections(patch_def)
    _, routed, _ = read_sections(routed_def)
    changed = read_changed(changed_path)
    for name in changed:
        if name not in routed:
            raise SystemExit(f"eco_hold: net {name} is missing from the routed DEF")
        if split_entry(routed[name])[0] != split_entry(entries[name])[0]:
            raise SystemExit(f"eco_hold: net {name} has other connections in the routed DEF")
        entries[name] = routed[name]
    with open(out_def, "w") as out:
        out.writelines(head)
        out.write(f"NETS {len(entries)} ;\n")
        for lines in entries.values():
            out.writelines(lines)
        out.writelines(tail)
    print(f"eco_hold: {len(changed)} routed nets spliced into {out_def}")


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("check", "hold", "splice"):
        raise SystemExit(__doc__.strip().splitlines()[2].strip())
    command, arguments = sys.argv[1], sys.argv[2:]
    expected = {"check": 3, "hold": 4, "splice": 4}[command]
    if len(arguments) != expected:
        raise SystemExit(f"eco_hold: {command} takes {expected} arguments")
    {"check": check, "hold": hold, "splice": splice}[command](*arguments)


if __name__ == "__main__":
    main()
