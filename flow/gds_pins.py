#!/usr/bin/env python3
"""Copy the pin shapes of a sky130 GDS from datatype 16 onto the drawing datatype 20, in place."""
import sys

import klayout.db as kdb

# li1 and met1 to met5
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
PIN, DRAWING = 16, 20

path = sys.argv[1]
layout = kdb.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for number in METAL_LAYERS:
    pin = layout.find_layer(number, PIN)
    if pin is None:
        continue
    drawing = layout.layer(number, DRAWING)
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
if copied == 0:
    sys.exit(f"{path}: no pin shapes on datatype {PIN} in {top.name}")
layout.write(path)
print(f"{path}: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")
