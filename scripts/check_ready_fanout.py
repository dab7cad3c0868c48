#!/usr/bin/env python3
"""The registers that m_llr_ready reaches through logic in a netlist must all belong to the output register."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from eco_patch import Library, Netlist  # noqa: E402

TAG = "check-ready-fanout"
PORT = "m_llr_ready"
# the output register, by instance: the port registers and the two bits that load with them
OUTPUT_REGISTER = re.compile(r"^u_combiner\.(m_llr_valid|m_llr_last|m_llr_data\[\d+\]|m_llr_tag\[\d+\]|"
                             r"out_toggle|out_from_fifo)\$")


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"{args.netlist} is missing")
    library = Library(args.liberty)
    netlist = Netlist(args.netlist, library)

    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                loads.setdefault(net, []).append((name, pin))
    reached = set()
    seen = set()
    stack = [PORT]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = netlist.cells[name]
            if master in library.sequential:
                # a scan input only shifts, so it is no path of the function
                if pin not in ("SCD", "SCE"):
                    reached.add((name, pin))
                continue
            stack.extend(n for p, n in pins.items() if library.is_output(master, p))
    if not reached:
        fail(f"{PORT} reaches no register in {args.netlist}")
    outside = sorted(f"{name}/{pin}" for name, pin in reached if not OUTPUT_REGISTER.match(name.replace("\\", "")))
    if outside:
        fail(f"{PORT} reaches {len(outside)} register pins outside the output register, "
             f"{', '.join(outside[:6])}{' ...' if len(outside) > 6 else ''}")
    print(f"{TAG}: PASS, {PORT} reaches {len(reached)} register pins, all of the output register")


if __name__ == "__main__":
    main()
