#!/usr/bin/env python3
"""Draw the final layout without its wires: standard cells coloured by unit, macros named, pins by interface."""
import argparse
import re
from collections import deque
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay
import numpy

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("png", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
parser.add_argument("--netlist", type=Path, required=True, help="final netlist, for the cells that lost their names")
parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEFs of the cells and macros")
parser.add_argument("--label", default="", help="run or commit, for the caption")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

UNITS = {
    "u_ingest": "ingest",
    "u_store": "symbol store",
    "u_correlator": "correlator",
    "u_solver": "solver",
    "u_combiner": "lanes",
    "u_scheduler": "scheduler",
    "u_regfile": "register file",
    "u_ahb": "AHB slave",
}
COLOURS = {
    "ingest": 0x4E79A7,
    "symbol store": 0xF28E2B,
    "correlator": 0x59A14F,
    "solver": 0xE15759,
    "lanes": 0xB07AA1,
    "scheduler": 0x76B7B2,
    "register file": 0xEDC948,
    "AHB slave": 0x9C755F,
    "top level": 0x3B3B3B,
    "clock tree and repair": 0x9A9A9A,
    "fill and taps": 0xDCDCDC,
}
INTERFACES = [
    ("s_sym_", re.compile(r"^s_sym_"), 0x1F3B73),
    ("m_llr_", re.compile(r"^m_llr_"), 0x1B7A2E),
    ("s_res_", re.compile(r"^s_res_"), 0xB22222),
    ("ahb_", re.compile(r"^ahb_"), 0xD2691E),
    ("scan_, test_mode", re.compile(r"^(scan_|test_mode)"), 0x8E24AA),
    ("clocks, resets", re.compile(r"^(clk|hclk|rst_n|hresetn)$"), 0x000000),
]
MACRO_FILL, MACRO_FRAME, TEXT, OUTLINE = 0xF3EBD3, 0x6B5200, 0x111111, 0x202020
CLOCK_NAME = re.compile(r"^clk|_clk\d*_delay|^u_\w+_gate\.")
FILL_NAME = re.compile(r"^(FILLER|TAP|PHY|DECAP)_", re.I)
ANONYMOUS = re.compile(r"^_\d+_$")


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes, outputs = {}, {}
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in points]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            components.append((unescape(match.group(1)), match.group(2), int(match.group(3)) / units,
                               int(match.group(4)) / units, match.group(5)))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        if name and place and "+ SPECIAL" not in item:
            pins.append((unescape(name.group(1)), int(place.group(1)) / units, int(place.group(2)) / units))
    return die, components, pins


def read_netlist(path, outputs):
    """Each instance's driven and read nets, from the final netlist."""
    text = re.sub(r"//.*", "", path.read_text())
    drives, reads = {}, {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        master, name = match.group(1), unescape(match.group(2).strip())
        if master not in outputs:
            continue
        for pin, net in connection.findall(match.group(3)):
            side = drives if pin in outputs[master] else reads
            side.setdefault(name, []).append(net.strip())
    return drives, reads


def unit_of(name):
    return UNITS.get(re.sub(r"_gate$", "", name.split(".")[0]))


# what each instance is
sizes, outputs = read_lefs(args.lef)
die, components, pins = read_def(args.def_file)
kinds = {}
macros = []
for name, master, x, y, orient in components:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if width * height > 1000:
        macros.append((name, x, y, width, height))
    elif FILL_NAME.match(name) or re.search(r"__(fill|tap|decap)", master):
        kinds[name] = "fill and taps"
    elif CLOCK_NAME.search(name):
        kinds[name] = "clock tree and repair"
    elif "." in name:
        kinds[name] = unit_of(name) or "top level"
    elif ANONYMOUS.match(name):
        kinds[name] = None
    elif "$" in name:
        kinds[name] = "top level"
    else:
        kinds[name] = "clock tree and repair"

# Flat synthesis names only the registers after their RTL, so each unnamed cell takes the unit of the nearest
# registers that it feeds, or failing that of those that feed it.
drives, reads = read_netlist(args.netlist, outputs)
driver = {net: name for name, nets in drives.items() for net in nets}
loads = {}
for name, nets in reads.items():
    for net in nets:
        loads.setdefault(net, []).append(name)
label = {}
for name, *_ in components:
    if "." in name:
        label[name] = unit_of(name) or "top level"
    elif kinds.get(name) == "top level":
        label[name] = "top level"
queue = deque(sorted(label))
while queue:
    name = queue.popleft()
    for net in reads.get(name, []):
        source = driver.get(net)
        if source and source not in label:
            label[source] = label[name]
            queue.append(source)
queue = deque(sorted(label))
while queue:
    name = queue.popleft()
    for net in drives.get(name, []):
        for sink in loads.get(net, []):
            if sink not in label:
                label[sink] = label[name]
                queue.append(sink)
for name, kind in kinds.items():
    if kind is None:
        kinds[name] = label.get(name, "top level")

# cell area of each kind in each pixel of the die
xs, ys = [x for x, _ in die], [y for _, y in die]
left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
margin = 0.03 * (right - left)
scale = (right - left + 2 * margin) / args.width
columns, rows = int((right - left) / scale) + 1, int((top - bottom) / scale) + 1
order = list(COLOURS)
area = numpy.zeros((len(order), rows, columns))
for name, master, x, y, orient in components:
    kind = kinds.get(name)
    if kind is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    column = min(int((x + width / 2 - left) / scale), columns - 1)
    row = min(int((y + height / 2 - bottom) / scale), rows - 1)
    area[order.index(kind), row, column] += width * height

# A unit's cells stand one to a pixel among fill, so each pixel is judged on the 3 x 3 pixels around it, and
# takes a unit's colour where logic covers a tenth of them.
fill = order.index("fill and taps")
padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
around = sum(padded[:, row:row + rows, column:column + columns] for row in range(3) for column in range(3))
around[fill] = 0
busy = around.sum(axis=0) > 0.1 * 9 * scale * scale
winner = numpy.where(busy, around.argmax(axis=0), numpy.where(area.sum(axis=0) > 0, fill, -1))

layout = kdb.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("maelstrom_rcd")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def write(text, x, y, height, centre=False):
    """Text as polygons of KLayout's stroke font, which draws every letter as a capital."""
    glyphs = kdb.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
    box = glyphs.bbox()
    shift = kdb.Vector(round(x / layout.dbu) - (box.center().x if centre else box.left),
                       round(y / layout.dbu) - (box.center().y if centre else box.bottom))
    top_cell.shapes(layer("text")).insert(glyphs.moved(shift))


outline = kdb.DPolygon([kdb.DPoint(x, y) for x, y in die])
die_region = kdb.Region(outline.to_itype(layout.dbu))
for index, kind in enumerate(order):
    region = kdb.Region()
    for row, column in zip(*numpy.nonzero(winner == index)):
        x, y = left + column * scale, bottom + row * scale
        region.insert(kdb.DBox(x, y, x + scale, y + scale).to_itype(layout.dbu))
    top_cell.shapes(layer(("cells", kind))).insert(region.merged() & die_region)

for name, x, y, width, height in macros:
    top_cell.shapes(layer("macros")).insert(kdb.DBox(x, y, x + width, y + height))
    short = name.split(".")[-2] if name.count(".") >= 2 else name
    write(short, x + width / 2, y + height / 2, min(14 * scale, 0.8 * width / (len(short) * 0.6 / 0.7)), centre=True)

# pins as ticks out of the die, past the edge they sit on
tick = 8 * scale
sides = list(zip(die, die[1:] + die[:1]))
for name, x, y in pins:
    colour = next((colour for _, pattern, colour in INTERFACES if pattern.search(name)), None)
    if colour is None:
        continue
    near = []
    for (x1, y1), (x2, y2) in sides:
        if x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
            near.append((abs(x - x1), "x", x1))
        elif y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
            near.append((abs(y - y1), "y", y1))
    _, axis, at = min(near)
    if axis == "x":
        outward = -1 if outline.inside(kdb.DPoint(at + scale, y)) else 1
        box = kdb.DBox(at, y - scale / 2, at + outward * tick, y + scale / 2)
    else:
        outward = -1 if outline.inside(kdb.DPoint(x, at + scale)) else 1
        box = kdb.DBox(x - scale / 2, at, x + scale / 2, at + outward * tick)
    top_cell.shapes(layer(("pins", colour))).insert(box)
top_cell.shapes(layer("outline")).insert(die_region - die_region.sized(-round(scale / layout.dbu)))

# legend and caption under the die: units, then the rest of the cells and the macros, then the pins
row_height = 19 * scale
swatch = 12 * scale
cell_entries = [(kind, ("cells", kind)) for kind in COLOURS]
legend = [cell_entries[:6], cell_entries[6:] + [("macro", "macros")],
          [(text, ("pins", colour)) for text, _, colour in INTERFACES]]
legend_top = bottom - 2 * tick
for column, entries in enumerate(legend):
    for row, (text, key) in enumerate(entries):
        x = left + column * (right - left) / 3
        y = legend_top - (row + 1) * row_height
        top_cell.shapes(layer(key)).insert(kdb.DBox(x, y, x + swatch, y + swatch))
        write(text, x + swatch + 5 * scale, y, 12 * scale)
caption = "maelstrom_rcd" + (f", {args.label}" if args.label else "")
caption_height = min(15 * scale, (right - left) / (len(caption) * 0.6 / 0.7))
caption_y = legend_top - (max(map(len, legend)) + 1) * row_height - caption_height
write(caption, left, caption_y, caption_height)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)


def show(key, fill, frame):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color, properties.frame_color = fill, frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


for key in layers:
    if key == "outline":
        show(key, OUTLINE, OUTLINE)
    elif key == "text":
        show(key, TEXT, TEXT)
    elif key == "macros":
        show(key, MACRO_FILL, MACRO_FRAME)
    elif key[0] == "cells":
        show(key, COLOURS[key[1]], COLOURS[key[1]])
    else:
        show(key, key[1], key[1])
view.max_hier()
frame = kdb.DBox(left - margin, caption_y - 4 * scale, right + margin, top + margin)
view.zoom_box(frame)
height = round(args.width * frame.height() / frame.width())
view.save_image(str(args.png), args.width, height)
counts = {kind: sum(1 for value in kinds.values() if value == kind) for kind in COLOURS}
print(f"{args.png}: {args.width} x {height} pixels, {len(macros)} macros, "
      + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
