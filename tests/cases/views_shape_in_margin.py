# Adds an M3 wire (GDS layer 30/0) to the top cell in the pin margin beside the north die edge,
# under the keep-out.
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
outline = top.bbox()
x = outline.right - round(10.0 / layout.dbu)
top.shapes(layout.layer(30, 0)).insert(db.Box(x, outline.top - round(2.0 / layout.dbu), x + round(0.018 / layout.dbu), outline.top))
layout.write(sys.argv[2])
