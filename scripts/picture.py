#!/usr/bin/env python3
"""Draw the block as a PNG about 800 pixels wide, from its GDS or its placed DEF."""
import argparse
import re
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("png")
parser.add_argument("--def", dest="def_file", help="placed DEF")
parser.add_argument("--lef", nargs="*", default=[], help="LEFs that give the cells' sizes")
parser.add_argument("--gds", help="routed GDS")
parser.add_argument("--layers", help="KLayout layer properties for the GDS")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()


# sky130 met1 to met4, drawing datatype
ROUTING_LAYERS = {(68, 20), (69, 20), (70, 20), (71, 20)}


def sizes(paths):
    found = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                found[name] = (float(words[1]), float(words[3]))
    return found


def drawn_from_def(path, lefs):
    """A layout of four layers: die, macros, cells and pins."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("maelstrom_rcd")
    die_layer, macro_layer, cell_layer, pin_layer = (layout.layer(number, 0) for number in (1, 2, 3, 4))

    die = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [kdb.DPoint(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    top.shapes(die_layer).insert(kdb.DPolygon(points))

    master_size = sizes(lefs)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in components.split(";"):
        match = re.search(r"-\s+\S+\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match or match.group(1) not in master_size:
            continue
        master, x, y, orient = match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)
        if "fill" in master or "tap" in master or "decap" in master:
            continue
        width, height = master_size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = macro_layer if master.startswith("sky130_sram_") else cell_layer
        top.shapes(layer).insert(kdb.DBox(x, y, x + width, y + height))

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for item in pins.split(";"):
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not match or "SPECIAL" in item:
            continue
        x, y = float(match.group(1)) / units, float(match.group(2)) / units
        top.shapes(pin_layer).insert(kdb.DBox(x - 4, y - 4, x + 4, y + 4))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    for layer, fill, frame, pattern in ((die_layer, 0xF4F4F4, 0x202020, 0), (cell_layer, 0x6A8CC7, 0x6A8CC7, 0),
                                       (macro_layer, 0xC9A227, 0x6B5200, 0), (pin_layer, 0xC0392B, 0xC0392B, 0)):
        properties = klay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    drawn_from_def.layout = layout
    return view, top.dbbox()


def drawn_from_gds(path, layers):
    view = klay.LayoutView()
    view.load_layout(path, True)
    if layers:
        view.load_layer_props(layers)
    # metal 1 to 4 only: the grid, wells and fill would cover the rest
    for layer in view.each_layer():
        layer.visible = (layer.source_layer, layer.source_datatype) in ROUTING_LAYERS
    view.max_hier()
    return view, view.cellview(0).layout().top_cell().dbbox()


if args.gds:
    view, box = drawn_from_gds(args.gds, args.layers)
else:
    view, box = drawn_from_def(args.def_file, args.lef)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_box(box.enlarged(20, 20))
height = round(args.width * (box.height() + 40) / (box.width() + 40))
view.save_image(args.png, args.width, height)
print(f"{args.png}: {args.width} x {height} pixels")
