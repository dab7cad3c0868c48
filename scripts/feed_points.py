#!/usr/bin/env python3
"""Print the supply feed points of a layout as TOML: both ends of every met5 strap, which lie on the west edge,
the east edge or the notch's west edge, where the hub's grid joins the block."""
import re
import sys
from collections import defaultdict
from pathlib import Path

text = Path(sys.argv[1]).read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
points = defaultdict(list)
for item in special.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", item)
    if not name:
        continue
    for x1, y1, x2, y2 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", item):
        if y1 != y2:
            continue
        for x in (x1, x2):
            points[name.group(1)].append((float(x) / units, float(y1) / units))
if not points:
    sys.exit("no met5 straps found")
for net in sorted(points):
    entries = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in sorted(set(points[net]), key=lambda p: (p[1], p[0])))
    print(f"sources.{net} = [{entries}]")
