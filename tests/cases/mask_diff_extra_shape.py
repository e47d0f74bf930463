#!/usr/bin/env python3
# Mask difference case: a GDS with one box added to its top cell

import sys

import klayout.db as db

source, top, layer, target = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
number, datatype = (int(part) for part in layer.split("/"))
index = layout.layer(number, datatype)
layout.cell(top).shapes(index).insert(db.Box(0, 0, 400, 400))
layout.write(target)
print(f"mask_diff case: one box on {layer} added to {top}, written to {target}")
