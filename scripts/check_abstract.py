#!/usr/bin/env python3
"""Hold a block's LEF abstract to its die outline: a free notch, reachable notch pins, a whole cover elsewhere."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("abstract", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout whose DIEAREA is the outline")
parser.add_argument("--config", type=Path, help="flow settings whose die and notch the outline must match")
parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF, for each layer's spacing")
parser.add_argument("--notch-port", action="append", default=[], help="a port prefix that belongs on the notch's edges")
parser.add_argument("--cover", action="append", help="a layer that must be obstructed wherever no pin is "
                    "(default li1 and met1 to met5)")
parser.add_argument("--reach", type=float, default=15.0, help="how far inside an edge (um) a pin counts as on it")
args = parser.parse_args()

DBU = 0.001
failures = []


def box(x1, y1, x2, y2):
    return kdb.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def um(value):
    return f"{value * DBU:.3f}".rstrip("0").rstrip(".")


def where(region):
    first = next(region.each()).bbox()
    return f"({um(first.left)}, {um(first.bottom)}) to ({um(first.right)}, {um(first.top)})"


def read_outline(path):
    with path.open() as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points
    raise SystemExit(f"FAIL: outline: {path} has no DIEAREA")


def read_spacing(path):
    spacing = {}
    layer = None
    table = False
    for line in path.read_text().splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, table = words[1], False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACING" and len(words) > 1:
            spacing[layer] = max(spacing.get(layer, 0.0), float(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH":
            spacing[layer] = max([spacing.get(layer, 0.0)] + [float(word) for word in words[2:] if word != ";"])
            table = ";" not in words
    return spacing


def shapes(body):
    """(layer, polygon) for each RECT and POLYGON of a PIN's ports or of the OBS; None for a path or via."""
    found = []
    layer = None
    for statement in re.sub(r"#.*", "", body).split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END"):
            words = words[1:] if words[0] == "PORT" else words[2:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, kdb.Polygon(box(*[float(word) for word in words[1:5]]))))
        elif words[0] == "POLYGON":
            values = [float(word) for word in words[1:]]
            points = [kdb.Point(round(x / DBU), round(y / DBU)) for x, y in zip(values[::2], values[1::2])]
            found.append((layer, kdb.Polygon(points)))
        elif words[0] in ("PATH", "VIA"):
            found.append((layer, None))
    return found


# the outline from the layout, and against the flow's floorplan
outline = read_outline(args.def_file)
die = kdb.Region(kdb.Polygon([kdb.Point(round(x / DBU), round(y / DBU)) for x, y in outline]))
bounds = die.bbox()
notch = kdb.Region(bounds) - die
if args.config:
    settings = dict(re.findall(r"^\s*(?:export\s+)?(RCD_\w+)\s*[:?]?=\s*(\S+)", args.config.read_text(), re.M))
    missing = [key for key in ("RCD_DIE_W", "RCD_DIE_H", "RCD_NOTCH_X", "RCD_NOTCH_Y") if key not in settings]
    if missing:
        raise SystemExit(f"FAIL: outline: {args.config} sets no {', '.join(missing)}")
    width, height = float(settings["RCD_DIE_W"]), float(settings["RCD_DIE_H"])
    notch_x, notch_y = float(settings["RCD_NOTCH_X"]), float(settings["RCD_NOTCH_Y"])
    planned = kdb.Region(box(0, 0, width, height)) - kdb.Region(box(notch_x, notch_y, width, height))
    if (planned ^ die).area():
        corners = ", ".join(f"({x:g}, {y:g})" for x, y in outline)
        failures.append(f"outline: the layout's die ({corners}) is not the floorplan's {width:g} x {height:g} um "
                        f"with its notch at x >= {notch_x:g}, y >= {notch_y:g}")
if notch.is_empty():
    failures.append("outline: the die has no notch")

# the abstract
text = args.abstract.read_text()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    failures.append("outline: the abstract has no SIZE")
elif box(0, 0, float(size.group(1)), float(size.group(2))) != bounds:
    failures.append(f"outline: SIZE {size.group(1)} BY {size.group(2)} is not the die's box "
                    f"{um(bounds.width())} x {um(bounds.height())}")
pins = {name: shapes(body) for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M)}
obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.S | re.M)
obstructions = shapes(obstruction.group(1)) if obstruction else []
if not pins:
    failures.append("pins: the abstract has no PIN")
unread = sorted({layer for layer, polygon in obstructions if polygon is None})
if unread:
    failures.append(f"cover: OBS paths or vias on {', '.join(unread)}, which this check does not read")
obstructions = [(layer, polygon) for layer, polygon in obstructions if polygon is not None]
blocked = {}
for layer, polygon in obstructions:
    blocked.setdefault(layer, kdb.Region()).insert(polygon)

# nothing of the block in the notch, or outside its box
for layer, region in sorted(blocked.items()):
    inside = region & notch
    if not inside.is_empty():
        failures.append(f"notch: OBS on {layer} covers {inside.area() * DBU * DBU:.1f} um2 of the notch, "
                        f"first {where(inside)}")
    outside = region - kdb.Region(bounds)
    if not outside.is_empty():
        failures.append(f"outline: OBS on {layer} lies outside the die's box, first {where(outside)}")
for name, items in sorted(pins.items()):
    for layer, polygon in items:
        if polygon is not None and not (kdb.Region(polygon) - die).is_empty():
            failures.append(f"notch: pin {name} has a shape on {layer} outside the die")

# Every pin near a notch edge must see that edge on its own layer, with spacing to the cover on both sides.
spacing = read_spacing(args.tech_lef)
notch_edges = []
for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
    edge = kdb.Edge(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))
    on_box = edge.dx() == 0 and edge.x1 in (bounds.left, bounds.right) or \
        edge.dy() == 0 and edge.y1 in (bounds.bottom, bounds.top)
    if not on_box and not edge.is_degenerate():
        notch_edges.append(edge)
reach = round(args.reach / DBU)
on_notch = set()
for name, items in sorted(pins.items()):
    for layer, polygon in items:
        if polygon is None:
            continue
        shape = polygon.bbox()
        for edge in notch_edges:
            if edge.dx() == 0:
                low, high = max(shape.bottom, min(edge.y1, edge.y2)), min(shape.top, max(edge.y1, edge.y2))
                side = shape.right if edge.x1 >= shape.right else shape.left
                near = abs(edge.x1 - side)
                lane = kdb.Box(min(side, edge.x1), low, max(side, edge.x1), high)
            else:
                low, high = max(shape.left, min(edge.x1, edge.x2)), min(shape.right, max(edge.x1, edge.x2))
                side = shape.top if edge.y1 >= shape.top else shape.bottom
                near = abs(edge.y1 - side)
                lane = kdb.Box(low, min(side, edge.y1), high, max(side, edge.y1))
            if low >= high or near > reach:
                continue
            on_notch.add(name)
            if layer not in spacing:
                failures.append(f"blocked: pin {name} lies on {layer}, which has no spacing in {args.tech_lef}")
                continue
            clearance = (kdb.Region(lane).sized(round(spacing[layer] / DBU)) & die) - kdb.Region(polygon)
            covered = blocked.get(layer, kdb.Region()) & clearance
            if not covered.is_empty():
                failures.append(f"blocked: pin {name} on {layer} has OBS between it and the notch edge, "
                                f"first {where(covered)}")
for prefix in args.notch_port:
    named = [name for name in pins if name.startswith(prefix)]
    if not named:
        failures.append(f"pins: no pin starts with {prefix}")
    missing = sorted(set(named) - on_notch)
    if missing:
        failures.append(f"pins: {len(missing)} {prefix}* pins are not on the notch's edges, first {missing[0]}")

# Elsewhere the cover is whole: every opening in it is a pin's own cut-out, which touches that pin and stays
# within reach of it.
for layer in args.cover or ["li1", "met1", "met2", "met3", "met4", "met5"]:
    if layer not in blocked:
        failures.append(f"cover: no OBS on {layer}")
        continue
    pin_shapes = kdb.Region([polygon for items in pins.values() for shape_layer, polygon in items
                             if shape_layer == layer and polygon is not None])
    openings = (die - blocked[layer]).merged()
    stray = openings.not_interacting(pin_shapes)
    if not stray.is_empty():
        failures.append(f"cover: {stray.count()} openings on {layer} touch no pin, first {where(stray)}")
    wide = openings.interacting(pin_shapes).not_inside(pin_shapes.sized(reach + round(spacing.get(layer, 0) / DBU)))
    if not wide.is_empty():
        failures.append(f"cover: {wide.count()} openings on {layer} reach past their pins, first {where(wide)}")

notch_box = notch.bbox()
print(f"note: die {um(bounds.width())} x {um(bounds.height())} um, notch {um(notch_box.width())} x "
      f"{um(notch_box.height())} um at ({um(notch_box.left)}, {um(notch_box.bottom)}); "
      f"{len(pins)} pins, {len(on_notch)} on the notch's edges; OBS on {', '.join(blocked)}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"check_abstract: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
