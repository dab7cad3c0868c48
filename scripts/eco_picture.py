#!/usr/bin/env python3
"""Draw what an ECO changed on a routed block: unchanged cells in grey, new cells in red, spare groups in blue,
removed cells in orange at their old places, macros in tan. Reads the release DEF and the ECO's final DEF."""
import argparse
import re
import struct
import zlib
from pathlib import Path

import numpy

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)")
COLOURS = {
    "background": (255, 255, 255),
    "core": (246, 246, 246),
    "macro": (226, 212, 170),
    "unchanged": (180, 180, 180),
    "removed": (240, 140, 30),
    "spare": (30, 90, 220),
    "new": (215, 30, 40),
}


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in points]
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    cells = {name: (master, int(x) / units, int(y) / units) for name, master, x, y, _ in
             COMPONENT.findall(text[start:end])}
    return die, cells


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png", type=Path)
    parser.add_argument("--release", type=Path, required=True, help="the release's final DEF")
    parser.add_argument("--eco", type=Path, required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, eco = read_def(args.eco)
    _, release = read_def(args.release)
    xs, ys = [x for x, _ in die], [y for _, y in die]
    right, top = max(xs), max(ys)
    scale = right / args.width
    columns, rows = args.width, int(top / scale) + 1
    image = numpy.zeros((rows, columns, 3))
    image[:, :] = COLOURS["background"]

    def paint(x, y, width, height, colour):
        left, bottom = int(x / scale), int(y / scale)
        right_edge, top_edge = max(left + 1, int((x + width) / scale)), max(bottom + 1, int((y + height) / scale))
        image[rows - top_edge:rows - bottom, left:right_edge] = COLOURS[colour]

    # the L's core from the die polygon: rows of the polygon filled by scanline
    for row in range(rows):
        y = (rows - row - 0.5) * scale
        crossings = sorted(x1 + (y - y1) * (x2 - x1) / (y2 - y1) for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1])
                           if (y1 <= y < y2) or (y2 <= y < y1))
        for start, end in zip(crossings[::2], crossings[1::2]):
            image[row, int(start / scale):int(end / scale)] = COLOURS["core"]
    counts = dict.fromkeys(("unchanged", "new", "spare", "removed"), 0)
    layers = {"unchanged": [], "removed": [], "spare": [], "new": []}
    for name, (master, x, y) in eco.items():
        if master not in sizes or PHYSICAL.search(master):
            continue
        width, height = sizes[master]
        if width * height > 1000:
            paint(x, y, width, height, "macro")
            continue
        kind = "spare" if name.startswith("spare_") else ("unchanged" if name in release else "new")
        layers[kind].append((x, y, width, height))
    for name, (master, x, y) in release.items():
        if name not in eco and master in sizes and not PHYSICAL.search(master):
            layers["removed"].append((x, y) + sizes[master])
    # small cells are drawn at least a pixel wide, the changes over the unchanged ones
    for kind in ("unchanged", "removed", "spare", "new"):
        for x, y, width, height in layers[kind]:
            paint(x - (scale if kind != "unchanged" else 0), y - (scale if kind != "unchanged" else 0),
                  width + (2 * scale if kind != "unchanged" else 0), height + (2 * scale if kind != "unchanged" else 0),
                  kind)
        counts[kind] = len(layers[kind])
    write_png(args.png, image)
    print("eco-picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f", written to {args.png}")


if __name__ == "__main__":
    main()
