#!/usr/bin/env python3
# merged area of one GDS layer over the top cell's box, as the kit's global density rule counts it
# usage: layer_density.py GDS LAYER DATATYPE [GDS ...]
import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: layer_density.py GDS LAYER DATATYPE [GDS ...]")
number, datatype = int(sys.argv[2]), int(sys.argv[3])
for path in [sys.argv[1]] + sys.argv[4:]:
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layer = layout.find_layer(number, datatype)
    if layer is None:
        sys.exit(f"FAIL: {path} has no layer {number}/{datatype}")
    area = db.Region(top.begin_shapes_rec(layer)).merged().area()
    print(f"{path}: layer {number}/{datatype} covers {area * layout.dbu ** 2:.0f} um2, "
          f"{100.0 * area / top.bbox().area():.2f}% of the cell's box")
