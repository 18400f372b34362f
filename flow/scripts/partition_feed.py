#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# PARTITION FEED
# The partition's drop is judged with its grid fed where the top's straps reach it: the centres of
# the top's vias onto the partition's supply straps over one copy, in the partition's own
# coordinates. The copy must stand in R0 (the south-west copy), so that no point is mirrored.


def fail(message):
    sys.exit(f"FAIL feed: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--instance", default="u_port_west")
    parser.add_argument("--via", default="via6_7")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lef = args.lef.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not size:
        fail(f"no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    text = args.def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS in {args.def_file}")
    units = int(units.group(1))
    place = re.search(r"^\s*-\s+%s\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" %
                      re.escape(args.instance), text, re.M | re.S)
    if not place:
        fail(f"{args.instance} is not placed in {args.def_file}")
    x0, y0, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
    if orient != "N":
        fail(f"{args.instance} stands in {orient}, not R0")

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"no SPECIALNETS in {args.def_file}")
    points = {net: set() for net in args.nets}
    net = None
    for line in special.group(1).splitlines():
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        if net not in points:
            continue
        for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+%s\w*" % re.escape(args.via), line):
            x, y = int(x) / units - x0, int(y) / units - y0
            if 0 < x < width and 0 < y < height:
                points[net].add((round(x, 3), round(y, 3)))
    for name, found in points.items():
        if not found:
            fail(f"no {args.via} of {name} over {args.instance}")

    lines = [f"# Written by flow/scripts/partition_feed.py from {args.def_file.name} of the top: the top's",
             f"# {args.via} vias onto the partition's {args.layer} straps over {args.instance}.",
             "", "[power]"]
    for name in args.nets:
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sorted(points[name]))
        lines.append(f"sources.{name} = [{entries}]")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"Feed of {args.instance}: " + ", ".join(f"{len(points[name])} points of {name}" for name in args.nets))


if __name__ == "__main__":
    main()
