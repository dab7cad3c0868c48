#!/usr/bin/env python3
"""Judge the clock arrivals of each corner: tree, skew, insertion delay and the memories' capture lag."""
import argparse
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
PERIODS = {"clk": 13.333, "hclk": 20.0}
MACROS = 8

# Each sink within 3% of the period or 0.5 ns of the mean arrival, whichever is wider, as sign-off holds
# registers beside memories on port paths.
SPREAD_SHARE = 0.03
SPREAD_NS = 0.5
# a clock pin at less than this has no tree in front of it
BUILT_NS = 0.05
# Capture clock behind the memory's read clock, late against early: the read data is held for an
# uncharacterized time after the rising edge, and the memory's model holds it for 1 ns.
LAG_NS = 0.5


def read(paths):
    sinks = defaultdict(list)
    captures = defaultdict(list)
    for path in paths:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            try:
                if fields[0] == "sink":
                    _, corner, clock, kind, pin, early, late = fields
                    sinks[corner, clock].append((kind, pin, float(early), float(late)))
                elif fields[0] == "capture":
                    _, corner, clock, macro_pin, pin, macro_early, macro_late, early, late = fields
                    captures[corner, macro_pin].append((pin, float(macro_early), float(late)))
                else:
                    raise ValueError(fields[0])
            except ValueError as error:
                sys.exit(f"{path}:{number}: cannot read '{line}' ({error})")
    return sinks, captures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", nargs="+", help="files written by clock_arrivals.tcl, one a corner")
    parser.add_argument("--report", type=Path, help="a copy of the tables")
    args = parser.parse_args()

    sinks, captures = read(args.arrivals)
    failures = []
    lines = ["corner        clock  sinks  macro pins  insertion min/mean/max ns  skew ns  bound ns"]
    for corner in CORNERS:
        for clock, period in PERIODS.items():
            found = sinks.get((corner, clock))
            if not found:
                failures.append(f"{corner} {clock}: no clock arrivals")
                continue
            middle = {pin: (early + late) / 2 for kind, pin, early, late in found}
            mean = sum(middle.values()) / len(middle)
            bound = max(SPREAD_SHARE * period, SPREAD_NS)
            macro_pins = sum(1 for kind, *_ in found if kind == "macro")
            lines.append(f"{corner:13} {clock:6} {len(found):5}  {macro_pins:10}  "
                         f"{min(middle.values()):7.3f} {mean:6.3f} {max(middle.values()):6.3f}       "
                         f"{max(middle.values()) - min(middle.values()):6.3f}  {bound:6.3f}")
            unbuilt = [pin for pin, time in middle.items() if time < BUILT_NS]
            if unbuilt:
                failures.append(f"{corner} {clock}: {len(unbuilt)} clock pins without a tree, such as {unbuilt[:3]}")
            far = sorted(((abs(time - mean), pin) for pin, time in middle.items() if abs(time - mean) > bound), reverse=True)
            if far:
                failures.append(f"{corner} {clock}: {len(far)} clock pins more than {bound:.3f} ns from the mean "
                                f"{mean:.3f} ns, the worst {far[0][1]} by {far[0][0]:.3f} ns")
        macro_clock_pins = {pin for kind, pin, *_ in sinks.get((corner, "clk"), []) if kind == "macro"}
        if len(macro_clock_pins) < MACROS:
            failures.append(f"{corner}: clock arrivals at {len(macro_clock_pins)} memory clock pins, the block has {MACROS} memories")

    lines.append("")
    lines.append("corner        memory read clock                        capture registers  worst lag ns  register")
    for corner in CORNERS:
        read_clocks = sorted(pin for (name, pin) in captures if name == corner)
        if len(read_clocks) < MACROS:
            failures.append(f"{corner}: capture registers found behind {len(read_clocks)} memories, the block has {MACROS}")
        for macro_pin in read_clocks:
            found = captures[corner, macro_pin]
            lag, pin = max((late - macro_early, pin) for pin, macro_early, late in found)
            lines.append(f"{corner:13} {macro_pin:40} {len(found):17}  {lag:12.3f}  {pin}")
            if lag > LAG_NS:
                failures.append(f"{corner}: {pin} captures {macro_pin}'s read data {lag:.3f} ns after it, over {LAG_NS} ns")

    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.write_text(text + "\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_clocks: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
