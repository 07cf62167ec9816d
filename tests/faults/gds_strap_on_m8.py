#!/usr/bin/env python3
# Strap on M8 in a GDS

import os
import sys

import klayout.db as db

# The kit's GDS number of M8
M8 = db.LayerInfo(80, 0)

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]

# Add one strap across the top cell, as a grid left on M8 would draw it
box = top.bbox()
height = int(round(0.544 / layout.dbu))
strap = db.Box(box.left, box.center().y - height // 2, box.right, box.center().y + height // 2)
top.shapes(layout.layer(M8)).insert(strap)
print(f"fault: M8 strap {strap} in {top.name}")

# Write beside the file and rename, so that a linked original stays as it is
partial = gds + ".fault.gds"
layout.write(partial)
os.replace(partial, gds)
print(f"fault: wrote {gds}")
