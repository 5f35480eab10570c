import sys

import klayout.db as db

# One 2 x 2 um square of Metal3 (30/0) added to the top cell near the die centre
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
centre = top.bbox().center()
half = int(round(1.0 / layout.dbu))
top.shapes(layout.layer(30, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(sys.argv[2])
