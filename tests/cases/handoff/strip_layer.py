# --------------------------------------------------------------------------
# strip_layer.py
# Block stream with one layer of its own cell removed
# --------------------------------------------------------------------------

import sys

import klayout.db as db

source, target, cell_name, layer, datatype = sys.argv[1:6]
layout = db.Layout()
layout.read(source)
index = layout.find_layer(int(layer), int(datatype))
if index is None or layout.cell(cell_name) is None:
    sys.exit(f"{source} has no layer {layer}/{datatype} in {cell_name}")
layout.cell(cell_name).shapes(index).clear()
layout.write(target)
