#!/usr/bin/env python3
# A bad case of the kit's TopMetal2 rules: a GDS whose top cell holds two
# pairs of TopMetal2 lines 10 um wide and 200 um long, one pair 4.0 um apart
# (the gap of the top's strap pairs in release 2.2), which breaks TM2.bR,
# and one 5.0 um apart, which keeps it.
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: tm2_gap.py TOP_CELL OUT.gds")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(sys.argv[1])
topmetal2 = layout.layer(134, 0)
for x, gap in ((0.0, 4.0), (300.0, 5.0)):
    top.shapes(topmetal2).insert(db.DBox(x, 0.0, x + 200.0, 10.0))
    top.shapes(topmetal2).insert(db.DBox(x, 10.0 + gap, x + 200.0, 20.0 + gap))
layout.write(sys.argv[2])
