# A standard cell that only the top places is copied under another name, and half of the top's
# placements of it take the copy.
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
below = set(layout.cell("rtr_port").called_cells())
counts = {}
for instance in top.each_inst():
    if instance.cell_index not in below and "_ASAP7_" in instance.cell.name:
        counts[instance.cell_index] = counts.get(instance.cell_index, 0) + 1
original = max((index for index in counts if counts[index] > 1), key=lambda index: (counts[index], index))
copy = layout.add_cell(layout.cell(original).name + "_COPY")
layout.cell(copy).copy_shapes(layout.cell(original))
for number, instance in enumerate([instance for instance in top.each_inst() if instance.cell_index == original]):
    if number % 2:
        instance.cell_index = copy
layout.write(sys.argv[2])
