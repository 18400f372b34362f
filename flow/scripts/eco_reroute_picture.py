import argparse
import collections
import sys

import klayout.db as db
import klayout.lay as lay

from eco_reroutes import cell_sizes, geometry, read_def
from gds_picture import show_layer

# Drawing layers and colours, the last on top
START_CELL = (1, "#d5dbe2", "#b8c2cc", 0, 0)
NEW_CELL = (2, "#4caf50", "#2e7d32", 0, 1)
NEW_WIRE = (3, "#f2b705", "#f2b705", 0, 1)
REMOVED = (4, "#d62728", "#d62728", 0, 2)
ADDED = (5, "#1f4fd6", "#1f4fd6", 0, 2)
HIDDEN = ("FILLER", "DECAP", "TAPCELL")


def metal(pieces):
    """Merged shapes of a net's routed pieces, by layer or via."""
    regions = collections.defaultdict(db.Region)
    for piece in pieces:
        layer, box, via = geometry(piece)
        regions[via or layer].insert(db.Box(*box))
    for region in regions.values():
        region.merge()
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, start_cells = read_def(args.start)
    eco, eco_cells = read_def(args.eco)
    sizes = cell_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / args.dbu
    top = layout.create_cell("eco")
    layers = {style[0]: layout.layer(style[0], 0) for style in (START_CELL, NEW_CELL, NEW_WIRE, REMOVED, ADDED)}

    # CELLS
    for name, (master, x, y) in eco_cells.items():
        if master.startswith(HIDDEN) or master not in sizes:
            continue
        width, height = sizes[master]
        layer = START_CELL[0] if name in start_cells else NEW_CELL[0]
        top.shapes(layers[layer]).insert(db.Box(x, y, x + round(width * args.dbu), y + round(height * args.dbu)))

    # WIRES
    # The new wire of new nets and of nets whose connections changed in one colour, and the metal that
    # the router took off and put on the start nets that it moved.
    moved = 0
    for name, (connections, pieces) in eco.items():
        before = metal(start[name][1]) if name in start else {}
        after = metal(pieces)
        if name not in start or connections != start[name][0]:
            changes = [(NEW_WIRE[0], after[key] - before.get(key, db.Region())) for key in after]
        else:
            changes = [(REMOVED[0], before[key] - after.get(key, db.Region())) for key in before]
            changes += [(ADDED[0], after[key] - before.get(key, db.Region())) for key in after]
            if all(region.is_empty() for layer, region in changes):
                continue
            moved += 1
        for layer, region in changes:
            top.shapes(layers[layer]).insert(region)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame, dither, width in (START_CELL, NEW_CELL, NEW_WIRE, REMOVED, ADDED):
        show_layer(view, f"{number}/0@{index + 1}", fill, frame, dither, width)
    view.max_hier()
    area = db.DBox(*args.area)
    view.zoom_box(area)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
    print(f"{args.out}: {moved} start nets moved, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
