#!/usr/bin/env python3
"""Check that a layout differs from an earlier one in met1 to met4 and their vias only.

The DEFs must have the same die, ports and cells, each with the same master, place and orientation. In the
GDS, the placed cells' instances and definitions must be equal, and the wires and vias of the top cell must
give the same merged shapes on every layer but met1 to met4 and the vias mcon, via, via2 and via3, li1 and
the met5 grid included; where only a via's pad moves within a cell's own shape, the layer counts as unchanged.
Needs the klayout module ($PYTHON_EXE).
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    print("check-metal-only: FAIL, no klayout module in this Python")
    sys.exit(1)

# sky130 GDS layers that a metal-only change may touch: mcon, met1, via, met2, via2, met3, via3, met4
# (drawing, pin and label purposes)
ALLOWED = {(67, 44), (68, 20), (68, 16), (68, 5), (68, 44), (69, 20), (69, 16), (69, 5), (69, 44),
           (70, 20), (70, 16), (70, 5), (70, 44), (71, 20), (71, 16), (71, 5)}


def fail(message):
    print(f"check-metal-only: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        fail(f"no DIEAREA in {path}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            fail(f"cannot read the component '{entry[:80]}' in {path}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master, place.groups() if place else None)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        fail(f"no PINS in {path}")
    return die.group(1), components, pins.group(1)


def compare_def(before, after, lines):
    die_b, cells_b, pins_b = read_def(before)
    die_a, cells_a, pins_a = read_def(after)
    problems = []
    if die_b != die_a:
        problems.append(f"the die changed: {die_b} to {die_a}")
    if pins_b != pins_a:
        problems.append("the ports or their pins changed")
    added = sorted(set(cells_a) - set(cells_b))
    removed = sorted(set(cells_b) - set(cells_a))
    resized = sorted(n for n in set(cells_a) & set(cells_b) if cells_a[n][0] != cells_b[n][0])
    moved = sorted(n for n in set(cells_a) & set(cells_b) if cells_a[n][1] != cells_b[n][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"cells {label}: {len(names)}{', such as ' + ', '.join(names[:5]) if names else ''}")
        if names:
            problems.append(f"{len(names)} cells {label}, such as {names[0]}")
    masters = {master for master, _ in cells_b.values()} | {master for master, _ in cells_a.values()}
    return problems, masters, len(cells_b)


def layer_key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def region_of(layout, cell, key, recursive=True):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    if recursive:
        return kdb.Region(cell.begin_shapes_rec(index))
    return kdb.Region(cell.shapes(index))


def compare_gds(before, after, masters, lines):
    layouts = []
    for path in (before, after):
        layout = kdb.Layout()
        layout.read(str(path))
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    (lb, la) = layouts
    tb, ta = lb.top_cell(), la.top_cell()
    problems = []

    # placed cells: the same instances, and the same definitions
    def placed(layout, top):
        found = Counter()
        for inst in top.each_inst():
            if inst.cell.name in masters:
                found[(inst.cell.name, str(inst.dcplx_trans))] += 1
        return found
    placed_b, placed_a = placed(lb, tb), placed(la, ta)
    if placed_b != placed_a:
        changed = (placed_b - placed_a) + (placed_a - placed_b)
        problems.append(f"{sum(changed.values())} placed-cell instances differ in the GDS, such as {next(iter(changed))}")
    lines.append(f"placed-cell instances in the GDS: {sum(placed_b.values())} before, {sum(placed_a.values())} after")
    # A cell's definition is compared by its own shapes on each layer and its instances, down the hierarchy,
    # each cell once, so that a macro's array is not flattened.
    def own_layers(layout, cell):
        return {layer_key(layout, i): i for i in layout.layer_indexes() if not cell.shapes(i).is_empty()}

    def children(cell):
        return Counter((inst.cell.name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
                       for inst in cell.each_inst())
    judged = {}

    def same_cell(name):
        if name in judged:
            return judged[name]
        judged[name] = True
        cb, ca = lb.cell(name), la.cell(name)
        same = cb is not None and ca is not None
        if same:
            layers_b, layers_a = own_layers(lb, cb), own_layers(la, ca)
            same = set(layers_b) == set(layers_a) and all(
                (kdb.Region(cb.shapes(layers_b[key])) ^ kdb.Region(ca.shapes(layers_a[key]))).is_empty()
                for key in layers_b)
        if same:
            kids_b, kids_a = children(cb), children(ca)
            same = kids_b == kids_a and all(same_cell(kid[0]) for kid in kids_b)
        judged[name] = same
        return same
    different_cells = [name for name in sorted({name for name, _ in placed_b} | {name for name, _ in placed_a})
                       if not same_cell(name)]
    if different_cells:
        problems.append(f"{len(different_cells)} cell definitions differ, such as {different_cells[0]}")

    # wires and vias: the top cell's own shapes and those of every instance that is not a placed cell
    def routing(layout, top, key):
        index = layout.find_layer(*key)
        if index is None:
            return kdb.Region()
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([layout.cell(name).cell_index() for name in masters if layout.cell(name)])
        return kdb.Region(shapes).merged()
    # Only layers that the top cell or a via holds can differ here, and the allowed ones are not compared.
    def routed_layers(layout, top):
        found = {layer_key(layout, i) for i in layout.layer_indexes() if not top.shapes(i).is_empty()}
        for index in top.each_child_cell():
            child = layout.cell(index)
            if child.name in masters:
                continue
            found |= {layer_key(layout, i) for i in layout.layer_indexes() if not child.bbox_per_layer(i).empty()}
        return found
    for key in sorted(routed_layers(lb, tb) | routed_layers(la, ta)):
        if key in ALLOWED:
            lines.append(f"layer {key[0]}/{key[1]}: wires and vias may change, not compared")
            continue
        difference = routing(lb, tb, key) ^ routing(la, ta, key)
        if difference.is_empty():
            lines.append(f"layer {key[0]}/{key[1]}: wires and vias unchanged")
            continue
        # A via's pad that moves within a cell's own shape leaves the layer as it was: where the wires and
        # vias differ, the whole layer, cells included, is compared over the box that holds the difference.
        box = difference.bbox().enlarged(1000, 1000)
        whole = [(kdb.Region(top.begin_shapes_rec_overlapping(layout.find_layer(*key), box)) & kdb.Region(box)).merged()
                 for layout, top in ((lb, tb), (la, ta))]
        difference = whole[0] ^ whole[1]
        if difference.is_empty():
            lines.append(f"layer {key[0]}/{key[1]}: wires and vias moved within the cells' own shapes, "
                         "the layer is unchanged")
            continue
        area = difference.area() * lb.dbu * lb.dbu
        box = difference.bbox()
        lines.append(f"layer {key[0]}/{key[1]}: wires and vias changed, {area:.3f} um2 of XOR")
        problems.append(f"layer {key[0]}/{key[1]} changed ({area:.3f} um2 of XOR, within "
                        f"({box.left * lb.dbu:.2f}, {box.bottom * lb.dbu:.2f}) to "
                        f"({box.right * lb.dbu:.2f}, {box.top * lb.dbu:.2f}) um)")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("DEF", "GDS"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("DEF", "GDS"), required=True)
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()
    for path in args.before + args.after:
        if not Path(path).is_file():
            fail(f"no {path}")
    lines = [f"before: {args.before[0]}, {args.before[1]}", f"after: {args.after[0]}, {args.after[1]}"]
    problems, masters, count = compare_def(args.before[0], args.after[0], lines)
    problems += compare_gds(args.before[1], args.after[1], masters, lines)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "metal_only.txt").write_text("\n".join(lines + [f"problem: {p}" for p in problems]) + "\n")
    print("\n".join(lines))
    if problems:
        fail("; ".join(problems))
    print(f"check-metal-only: PASS, {count} cells in place and unchanged, only met1 to met4 and their vias differ")


if __name__ == "__main__":
    main()
