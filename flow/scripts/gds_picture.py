import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 layers: cell boundary, LVT and SLVT implants, die area. RVT cells carry no implant layer.
BOUNDARY = (100, 0)
LVT = (98, 0)
SLVT = (97, 0)
DIE = (235, 0)
MACRO = (1000, 0)  # outline drawn here, since the register file's GDS is empty

OVERSAMPLING = 2  # blends cells narrower than a pixel instead of dropping them

# Fill, decap and tap cells cover the rows and would hide the placement.
HIDDEN = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        block = False
        size = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, block, size = words[1], False, None
            elif name and words[:1] == ["CLASS"]:
                block = words[1] == "BLOCK"
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if block and size:
                    sizes[name] = size
                name = None
    return sizes


def show_layer(view, source, fill, frame, dither, width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # LAYOUT EDITS
    for cell in layout.each_cell():
        if HIDDEN.match(cell.name):
            cell.clear_shapes()
    macro_layer = layout.layer(*MACRO)
    placed = 0
    for name, (width, height) in macro_sizes(arguments.lef).items():
        cell = layout.cell(name)
        if cell is not None:
            cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
            placed += 1
    if placed == 0:
        print(f"no macro of {' '.join(arguments.lef)} is in {arguments.gds}")
        return 1

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()

    # The last layer is drawn on top.
    for (number, datatype), fill, frame, dither, width in (
            (BOUNDARY, "#8fa3b8", "#8fa3b8", 0, 0),
            (LVT, "#5fa85a", "#5fa85a", 0, 0),
            (SLVT, "#e0782f", "#e0782f", 0, 0),
            (MACRO, "#2b3f8c", "#10183a", 0, 1),
            (DIE, "#ffffff", "#c0202a", 1, 2)):
        show_layer(view, f"{number}/{datatype}@{index + 1}", fill, frame, dither, width)
    view.max_hier()

    # A margin of 1% keeps the die's outline inside the picture.
    box = top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().width() * 0.01)
    view.zoom_box(box)
    height = round(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, OVERSAMPLING, 0, box, False)
    print(f"{arguments.out}: {top.name}, {arguments.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
