# Every cell below the partition gets a second copy of its shapes, as the flow's own merge wrote the
# top's GDS before its cells were written once.
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
for index in layout.cell("rtr_port").called_cells():
    cell = layout.cell(index)
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        for shape in list(shapes.each()):
            shapes.insert(shape)
layout.write(sys.argv[2])
