#!/usr/bin/env python3
import argparse
import collections
import sys

import klayout.db as kdb


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes
    return counts


def main():
    parser = argparse.ArgumentParser(description="Merged GDS with each cell of the partition's GDS once")
    parser.add_argument("--merged", required=True, help="GDS of the flow's merge")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--cell", required=True, help="the partition's cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    merged = kdb.Layout()
    merged.read(arguments.merged)
    own = kdb.Layout()
    own.read(arguments.partition)
    if merged.dbu != own.dbu:
        print(f"FAIL: database units {merged.dbu} and {own.dbu} differ")
        return 1
    partition = own.cell(arguments.cell)
    if partition is None or merged.cell(arguments.cell) is None:
        print(f"FAIL: no cell {arguments.cell} in both files")
        return 1

    # Every cell below the partition holds its shapes once, or twice when the top's layout held the
    # cell before the merge read the partition's GDS. Anything else is a clash of two definitions.
    once = []
    twice = []
    clashes = []
    for child in (own.cell(index) for index in partition.called_cells()):
        cell = merged.cell(child.name)
        if cell is None or child.child_instances() or cell.child_instances():
            clashes.append(child.name)
            continue
        counts = shape_counts(own, child)
        found = shape_counts(merged, cell)
        doubled = {layer: collections.Counter({shape: 2 * number for shape, number in shapes.items()})
                   for layer, shapes in counts.items()}
        if found == counts:
            once.append(child.name)
        elif found == doubled:
            twice.append(child.name)
            cell.clear_shapes()
            cell.copy_shapes(child)
        else:
            clashes.append(child.name)
    if clashes:
        print(f"FAIL: {len(clashes)} cells below {arguments.cell} differ from its GDS in the merge, "
              f"such as {', '.join(clashes[:3])}")
        return 1

    for name in twice:
        if shape_counts(merged, merged.cell(name)) != shape_counts(own, own.cell(name)):
            print(f"FAIL: {name} still differs from the partition's after the rewrite")
            return 1
    merged.write(arguments.out)
    print(f"{len(once) + len(twice)} cells below {arguments.cell}: {len(twice)} held twice by the merge, "
          f"now once, and {len(once)} held once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
