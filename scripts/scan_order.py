#!/usr/bin/env python3
"""Trace every scan chain of the final netlist from scan_in to scan_out and write the flops in shift order."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
# cells that pass the scan data on unchanged, or inverted
PASS_CELLS = re.compile(r"sky130_fd_sc_hd__(\w*buf\w*|\w*dly\w*)_\d+$")
INVERT_CELLS = re.compile(r"sky130_fd_sc_hd__\w*inv\w*_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+_\d+$")


def fail(message):
    print(f"scan-order: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    loads = defaultdict(list)
    cells = {}
    for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", text, re.M):
        aliases[unescape(right)] = unescape(left)
    return cells, loads, aliases


def next_hop(net, cells, loads, aliases, chain):
    """From a net, through buffers and inverters, to the next scan data pin or the chain's output."""
    frontier = [(net, False)]
    seen = set()
    found = []
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if aliases.get(current) == f"scan_out[{chain}]":
            found.append(("port", f"scan_out[{chain}]", inverted))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif PASS_CELLS.match(cell) and pin == "A" and set(pins) == {"A", "X"}:
                frontier.append((pins["X"], inverted))
            elif INVERT_CELLS.match(cell) and pin == "A" and set(pins) == {"A", "Y"}:
                frontier.append((pins["Y"], not inverted))
    if len(found) != 1:
        fail(f"chain {chain}: net {net} reaches {len(found)} scan data pins or outputs, expected one: {found[:4]}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, loads, aliases = read_netlist(args.netlist)
    if not cells:
        fail(f"no cells read from {args.netlist}")
    lines = ["# chain position flop inverted_from_scan_in",
             "# position 0 is next to scan_in: the bit shifted in last ends there"]
    summary = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inverted = False
        while True:
            kind, name, flip = next_hop(net, cells, loads, aliases, chain)
            inverted ^= flip
            if kind == "port":
                break
            if name in flops:
                fail(f"chain {chain} loops at {name}")
            flops.append((name, inverted))
            net = cells[name][1].get("Q")
            if net is None:
                fail(f"chain {chain}: {name} has no Q pin")
        for position, (name, flip) in enumerate(flops):
            lines.append(f"{chain} {position} {name} {int(flip)}")
        summary.append(f"chain {chain}: {len(flops)} flops, output {'inverted' if inverted else 'true'}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"scan-order: PASS, {len(lines) - 2} flops in {CHAINS} chains written to {args.out}")


if __name__ == "__main__":
    main()
