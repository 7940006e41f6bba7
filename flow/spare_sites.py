"""Spare cluster sites: the fewest points that bring every register within reach of one.

Usage: python3 flow/spare_sites.py REGISTERS KEEPOUTS CORE REACH PITCH HALF_WIDTH HALF_HEIGHT
REGISTERS and KEEPOUTS are files of "x y" and "x0 y0 x1 y1" lines in um, CORE is "x0,y0,x1,y1".
Prints one "x y" line a site, in the order chosen.
"""
import heapq
import math
import sys


def read_rows(path, width):
    rows = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != width:
                raise SystemExit(f"{path}:{number}: expected {width} numbers, got {line!r}")
            rows.append(tuple(float(field) for field in fields))
    return rows


def main():
    registers = read_rows(sys.argv[1], 2)
    keepouts = read_rows(sys.argv[2], 4)
    core = [float(value) for value in sys.argv[3].split(",")]
    reach, pitch, half_width, half_height = (float(value) for value in sys.argv[4:8])
    if not registers:
        raise SystemExit("no register locations")

    # Candidates on a grid, with room for a whole cluster outside every keep-out
    candidates = []
    y = core[1] + half_height
    while y <= core[3] - half_height:
        x = core[0] + half_width
        while x <= core[2] - half_width:
            if not any(x + half_width > x0 and x - half_width < x1 and y + half_height > y0 and y - half_height < y1
                       for x0, y0, x1, y1 in keepouts):
                candidates.append((x, y))
            x += pitch
        y += pitch

    # Registers in buckets of the reach
    buckets = {}
    for index, (x, y) in enumerate(registers):
        buckets.setdefault((int(x // reach), int(y // reach)), []).append(index)
    covers = []
    for x, y in candidates:
        column, row = int(x // reach), int(y // reach)
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((column + dx, row + dy), ()):
                    rx, ry = registers[index]
                    if math.hypot(rx - x, ry - y) <= reach:
                        found.append(index)
        covers.append(set(found))

    # Greedy cover, lazily re-scored; ties go to the lower candidate index so runs repeat
    uncovered = set(range(len(registers)))
    heap = [(-len(cover), index) for index, cover in enumerate(covers)]
    heapq.heapify(heap)
    chosen = []
    while uncovered and heap:
        score, index = heapq.heappop(heap)
        gain = len(covers[index] & uncovered)
        if gain == 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index))
            continue
        chosen.append(index)
        uncovered -= covers[index]
    if uncovered:
        example = registers[next(iter(uncovered))]
        raise SystemExit(f"{len(uncovered)} registers out of reach of any site, e.g. at {example}")

    # Sites whose registers all lie within reach of other sites are dropped, latest first
    counts = {}
    for index in chosen:
        for register in covers[index]:
            counts[register] = counts.get(register, 0) + 1
    for index in reversed(chosen[:]):
        if all(counts[register] > 1 for register in covers[index]):
            chosen.remove(index)
            for register in covers[index]:
                counts[register] -= 1

    for index in chosen:
        print(f"{candidates[index][0]:.2f} {candidates[index][1]:.2f}")


main()
