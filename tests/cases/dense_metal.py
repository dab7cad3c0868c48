#!/usr/bin/env python3
"""Bad input of make check-density: a 100 um cell whose met1 covers 80% of its boundary."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("maelstrom_rcd")
top.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, 100000, 100000))
top.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 100000, 80000))
layout.write(sys.argv[1])
