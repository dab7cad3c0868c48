#!/usr/bin/env python3
"""Count the logic cells of a flat gate netlist, with buffers, ties, macros and physical cells counted apart."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = [
    ("macro", re.compile(r"^(sky130_sram_|RM_IHPSG13_)")),
    ("physical", re.compile(r"(tapvpwrvgnd|__fill_|__decap_|__diode_|_fill_|_decap_|_antennanp)")),
    ("tie", re.compile(r"(__conb_1$|^sg13g2_tie(hi|lo)$)")),
    ("buffer", re.compile(r"(__buf_\d+$|__clkbuf_\d+$|__dlygate\w*$|__dlymetal\w*$|^sg13g2_buf_\d+$|^sg13g2_dlygate\w*$)")),
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def count(netlist):
    kinds = Counter()
    masters = Counter()
    in_module = False
    for line in netlist.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            if in_module:
                sys.exit(f"{netlist}: more than one module, so the netlist is not flat")
            in_module = True
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        master = match.group(1)
        masters[master] += 1
        kind = next((name for name, pattern in KINDS if pattern.search(master)), "logic")
        kinds[kind] += 1
    return kinds, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    kinds, masters = count(args.netlist)
    if not masters:
        sys.exit(f"{args.netlist}: no cell instance found")
    lines = [
        f"netlist: {args.netlist}",
        f"logic_cells: {kinds['logic']}",
        f"buffers: {kinds['buffer']}",
        f"ties: {kinds['tie']}",
        f"macros: {kinds['macro']}",
        f"physical_cells: {kinds['physical']}",
        f"all_instances: {sum(kinds.values())}",
        "",
        "instances by master:",
    ] + [f"  {master} {number}" for master, number in masters.most_common()]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:7]))


if __name__ == "__main__":
    main()
