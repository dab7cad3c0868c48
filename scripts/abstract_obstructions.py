#!/usr/bin/env python3
"""Redraw the obstructions of a block's LEF abstract as its die outline, cut open around each pin."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("abstract", type=Path, help="abstract from the layout tool")
parser.add_argument("output", type=Path)
parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout whose DIEAREA is the outline")
parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF, for each layer's spacing")
parser.add_argument("--reach", type=float, default=15.0,
                    help="a pin this close to a die edge (um) gets a lane out to it")
args = parser.parse_args()


def nm(value):
    """Microns as whole nanometres, so that cut-outs and the pieces around them meet exactly."""
    return round(float(value) * 1000)


def die_polygon(path):
    with path.open() as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(nm(int(x) / units), nm(int(y) / units))
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return points
    sys.exit(f"{path} has no DIEAREA")


def layer_spacing(path):
    """The widest spacing each layer asks for, from SPACING or a SPACINGTABLE."""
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
            spacing[layer] = max(spacing.get(layer, 0), nm(words[1]))
        elif layer and words[0] == "SPACINGTABLE":
            table = True
        elif layer and table and words[0] == "WIDTH":
            values = [nm(word) for word in words[2:] if word != ";"]
            spacing[layer] = max([spacing.get(layer, 0)] + values)
            table = ";" not in words
    return spacing


def rectangles(polygon):
    """A rectilinear polygon as rectangles: horizontal slabs, stacked where their spans agree."""
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    found = []
    open_spans = {}
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in vertical if y1 < middle < y2)
        spans = list(zip(crossings[::2], crossings[1::2]))
        for span in list(open_spans):
            if span not in spans:
                found.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    found += [(span[0], bottom, span[1], ys[-1]) for span, bottom in open_spans.items()]
    return found


def lanes(rect, polygon, reach):
    """The strips from a pin shape straight out to each die edge within reach, where that edge faces it."""
    x1, y1, x2, y2 = rect
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    vertical = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    horizontal = [(a[1], min(a[0], b[0]), max(a[0], b[0])) for a, b in edges if a[1] == b[1]]

    def clear(near, far, parallel, low, high):
        start, stop = sorted((near, far))
        return not any(start < at < stop and first < high and last > low for at, first, last in parallel)

    found = []
    for at, low, high in vertical:
        low, high = max(low, y1), min(high, y2)
        if low < high and x1 - reach <= at < x1 and clear(x1, at, vertical, low, high):
            found.append((at, low, x1, high))
        if low < high and x2 < at <= x2 + reach and clear(x2, at, vertical, low, high):
            found.append((x2, low, at, high))
    for at, low, high in horizontal:
        low, high = max(low, x1), min(high, x2)
        if low < high and y1 - reach <= at < y1 and clear(y1, at, horizontal, low, high):
            found.append((low, at, high, y1))
        if low < high and y2 < at <= y2 + reach and clear(y2, at, horizontal, low, high):
            found.append((low, y2, high, at))
    return found


def subtract(rect, hole):
    """rect without hole, in at most four pieces, split so that the largest piece stays whole."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    if hx1 >= hx2 or hy1 >= hy2:
        return [rect]
    across = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    along = [(x1, y1, hx1, y2), (hx2, y1, x2, y2), (hx1, y1, hx2, hy1), (hx1, hy2, hx2, y2)]

    def area(piece):
        return (piece[2] - piece[0]) * (piece[3] - piece[1])

    pieces = max(across, along, key=lambda split: max(map(area, split)))
    return [piece for piece in pieces if area(piece) > 0]


def merged(pieces):
    """Rectangles that share a whole side, joined: first along rows, then along columns."""
    def join(pieces, key, start, stop):
        groups = {}
        for piece in pieces:
            groups.setdefault(key(piece), []).append(piece)
        found = []
        for group in groups.values():
            group.sort(key=lambda piece: piece[start])
            current = list(group[0])
            for piece in group[1:]:
                if piece[start] == current[stop]:
                    current[stop] = piece[stop]
                else:
                    found.append(tuple(current))
                    current = list(piece)
            found.append(tuple(current))
        return found

    count = None
    while count != len(pieces):
        count = len(pieces)
        pieces = join(pieces, lambda piece: (piece[1], piece[3]), 0, 2)
        pieces = join(pieces, lambda piece: (piece[0], piece[2]), 1, 3)
    return pieces


def number(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# the tool's abstract: its pins' shapes and the layers it obstructs
text = args.abstract.read_text()
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not obstruction:
    sys.exit(f"{args.abstract} has no OBS section")
layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)

pin_shapes = []
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    if "POLYGON" in body:
        sys.exit(f"pin {pin} has a polygon; only rectangles are cut out")
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pin_shapes.append((pin, layer, tuple(nm(word) for word in words[1:5])))

outline = die_polygon(args.def_file)
spacing = layer_spacing(args.tech_lef)

# A large obstruction is wide metal to a router, so each cut-out clears its pin by the layer's widest spacing.
holes = {layer: [] for layer in layers}
for pin, layer, rect in pin_shapes:
    if layer not in holes:
        continue
    if layer not in spacing:
        sys.exit(f"{args.tech_lef} gives no spacing for {layer}, where pin {pin} lies")
    margin = spacing[layer]
    for x1, y1, x2, y2 in [rect] + lanes(rect, outline, nm(args.reach)):
        holes[layer].append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))

cover = {}
for layer in layers:
    pieces = rectangles(outline)
    for hole in sorted(holes[layer]):
        pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
    cover[layer] = sorted(merged(pieces), key=lambda rect: (rect[1], rect[0]))

lines = ["  OBS", "    # the die outline on every layer, open around each pin and out to its edge"]
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"     RECT  {' '.join(number(value) for value in rect)} ;" for rect in cover[layer]]
lines.append("  END")
args.output.write_text(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
print(f"{args.output}: {sum(map(len, cover.values()))} obstruction rectangles on {len(layers)} layers, "
      f"{sum(map(len, holes.values()))} cut-outs")
