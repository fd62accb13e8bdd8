"""usage: bad_slice.py SLICE_GDS BAD_GDS"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("yt_slice")
layer = layout.layer(19, 0)
box = db.DBox(2.0, 2.0, 2.5, 2.018).to_itype(layout.dbu)
cell.shapes(layer).insert(box)
layout.write(sys.argv[2])
print(f"bad slice: one rectangle added to yt_slice on {layout.get_info(layer)} at {box}")
