#!/usr/bin/env python3
import argparse
import collections
import math
import re
import statistics
import sys

# Half widths of a via and a wire about their DEF points, in database units
VIA_HALF = 40
WIRE_HALF = 9
NEAR = 100  # a removed wire this close to a new one on its layer gave way to it
ACCESS_LAYERS = ("M1", "M2")


def read_def(path):
    nets = {}
    components = {}
    section = None
    lines = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    components[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
            elif section == "nets":
                lines.append(text)
                if text.endswith(";"):
                    name, connections, pieces = net_entry(" ".join(lines))
                    nets[name] = (connections, pieces)
                    lines = []
    if not nets or not components:
        sys.exit(f"{path}: no NETS or COMPONENTS section read")
    return nets, components


def net_entry(text):
    found = re.match(r"- (\S+) (.*)", text)
    if not found:
        sys.exit(f"net entry not read: {text[:80]}")
    name, rest = found.groups()
    parts = re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD ", rest, maxsplit=1)
    connections = frozenset(re.findall(r"\( (\S+ \S+) \)", parts[0].split("+ USE")[0]))
    pieces = []
    if len(parts) > 1:
        route = re.split(r" \+ (?:USE|WEIGHT|SOURCE|PROPERTY)", parts[1])[0].rstrip(" ;")
        pieces = [" ".join(piece.split()) for piece in route.split(" NEW ")]
    return name, connections, pieces


def geometry(piece):
    """Layer, box and via of one routed piece."""
    tokens = piece.split()
    points = []
    rect = None
    x = y = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "(":
            x = x if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = y if tokens[index + 2] == "*" else int(tokens[index + 2])
            points.append((x, y))
            index = tokens.index(")", index) + 1
        elif tokens[index] == "RECT":
            rect = [int(value) for value in tokens[index + 2:index + 6]]
            index += 7
        else:
            index += 1
    if not points:
        sys.exit(f"routed piece not read: {piece}")
    last = tokens[-1]
    via = None if last.endswith(")") or last == "TAPER" or last.startswith("MASK") else last
    if rect:
        box = [points[0][0] + rect[0], points[0][1] + rect[1], points[0][0] + rect[2], points[0][1] + rect[3]]
    else:
        half = VIA_HALF if via else WIRE_HALF
        box = [min(p[0] for p in points) - half, min(p[1] for p in points) - half,
               max(p[0] for p in points) + half, max(p[1] for p in points) + half]
    return tokens[0], box, via


def gap(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_guides(path):
    guides = collections.defaultdict(set)
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"{path}: guide line not read: {line.strip()}")
            guides[fields[0]].add(tuple(fields[1:]))
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the new cells' sizes")
    parser.add_argument("--start-guides", help="routing guides of the start, a line a box")
    parser.add_argument("--eco-guides", help="routing guides of the ECO")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True, help="table of the rerouted start nets")
    args = parser.parse_args()

    start, start_cells = read_def(args.start)
    eco, eco_cells = read_def(args.eco)
    sizes = cell_sizes(args.lef)
    new_cells = []
    for name, (master, x, y) in eco_cells.items():
        if name in start_cells or master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        new_cells.append([x, y, x + round(width * args.dbu), y + round(height * args.dbu)])

    new_nets = [name for name in eco if name not in start]
    changed = [name for name in eco if name in start and eco[name][0] != start[name][0]]
    moved = [name for name in eco if name in start and eco[name][0] == start[name][0]
             and collections.Counter(eco[name][1]) != collections.Counter(start[name][1])]
    removed = [name for name in start if name not in eco]

    new_wires = collections.defaultdict(list)
    for name in new_nets:
        for piece in eco[name][1]:
            layer, box, via = geometry(piece)
            new_wires[layer].append(box)
    for name in changed:
        for piece in (collections.Counter(eco[name][1]) - collections.Counter(start[name][1])).elements():
            layer, box, via = geometry(piece)
            new_wires[layer].append(box)

    guides_given = args.start_guides and args.eco_guides
    if guides_given:
        start_guides = read_guides(args.start_guides)
        eco_guides = read_guides(args.eco_guides)

    rows = []
    for name in moved:
        before = collections.Counter(start[name][1])
        after = collections.Counter(eco[name][1])
        gone = [geometry(piece) for piece in (before - after).elements()]
        added = [geometry(piece) for piece in (after - before).elements()]
        if guides_given and start_guides.get(name) != eco_guides.get(name):
            cause = "guide changed"
        elif any(layer in ACCESS_LAYERS and any(gap(box, cell) == 0 for cell in new_cells)
                 for layer, box, via in gone):
            cause = "over a new cell"
        elif any(any(gap(box, wire) <= NEAR for wire in new_wires.get(layer, [])) for layer, box, via in gone):
            cause = "beside a new wire"
        else:
            cause = "further"
        layers = sorted({layer for layer, box, via in gone + added}, key=lambda layer: int(layer[1:]))
        nearest_cell = min(gap(box, cell) for layer, box, via in gone + added for cell in new_cells) / args.dbu
        length = sum(max(box[2] - box[0], box[3] - box[1]) for layer, box, via in gone if not via) / args.dbu
        rows.append((name, cause, layers[0], layers[-1], nearest_cell, length))

    with open(args.out, "w") as table:
        table.write("net\tcause\tlowest\thighest\tnearest_new_cell_um\tremoved_wire_um\n")
        for name, cause, lowest, highest, nearest, length in sorted(rows):
            table.write(f"{name}\t{cause}\t{lowest}\t{highest}\t{nearest:.3f}\t{length:.3f}\n")

    print(f"nets rerouted {len(new_nets) + len(changed) + len(moved)}: {len(new_nets)} new, "
          f"{len(changed)} with changed connections, {len(moved)} start nets moved, {len(removed)} removed")
    print("guides compared" if guides_given else "guides not compared")
    print(f"{'cause':20} {'nets':>5} {'lowest layer M1/M2/M3/M4+':>26} {'median wire um':>15} {'farthest um':>12}")
    for cause in ("guide changed", "over a new cell", "beside a new wire", "further"):
        group = [row for row in rows if row[1] == cause]
        if not group:
            print(f"{cause:20} {0:5d}")
            continue
        lowest = collections.Counter(min(int(row[2][1:]), 4) for row in group)
        spread = "/".join(str(lowest[level]) for level in (1, 2, 3, 4))
        print(f"{cause:20} {len(group):5d} {spread:>26} {statistics.median(row[5] for row in group):15.2f} "
              f"{max(row[4] for row in group):12.2f}")


if __name__ == "__main__":
    main()
