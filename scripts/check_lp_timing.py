#!/usr/bin/env python3
"""Release 2.2's timing targets from its sign-off: setup, hold and the unit clock gates' enables."""
import argparse
import sys
from pathlib import Path

TAG = "check-lp-timing"
SETUP_MIN_NS = 0.2
HOLD_MIN_NS = 0.0
UNIT_GATE_MIN_NS = 1.962
UNIT_GATES = [
    "u_ingest_gate.u_cell",
    "u_scheduler_gate.u_cell",
    "u_regfile_gate.u_cell",
    "u_ahb_gate.u_cell",
    "u_combiner.u_clock_gate.u_cell",
    "u_correlator.u_clock_gate.u_cell",
    "u_solver.u_clock_gate.u_cell",
    "u_store.u_clock_gate.u_cell",
]
SETUP_RUN = ("func", "ss_100C_1v60")
HOLD_RUNS = [("func", "ff_n40C_1v95"), ("shift", "ff_n40C_1v95")]
CLOCK_GATE = "sdlclkp"

# every row kind that the sign-off writes to sta.tsv; any other is an unparsed line
ROW_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "end", "loaded", "macro_pin", "nearest", "port",
             "reference", "register", "sdc", "sink", "slack", "width", "worst"}


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def read(folder, mode, corner):
    """Slack rows as (side, check, slack, end, start), and the clock-gate instances of the netlist."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    slacks, gates = [], set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in ROW_KINDS:
            fail(f"{path}:{number}: unparsed line '{line[:120]}'")
        if fields[0] == "cell" and len(fields) >= 4 and CLOCK_GATE in fields[1]:
            gates.update(fields[3:])
        elif fields[0] == "slack":
            try:
                _, side, check, _, value, end, start = fields
                slacks.append((side, check, float(value), end, start))
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line '{line[:120]}'")
            if side not in ("max", "min"):
                fail(f"{path}:{number}: slack of unknown side '{side}'")
    if not slacks:
        fail(f"{path} holds no slack")
    return slacks, gates


def worst(slacks, side):
    rows = [row for row in slacks if row[0] == side]
    if not rows:
        return None
    return min(rows, key=lambda row: row[2])


def enables(slacks, gates, side):
    """Worst slack at each clock gate's enable pin, with its startpoint."""
    found = {}
    for row_side, check, value, end, start in slacks:
        if row_side != side or not end.endswith("/GATE"):
            continue
        gate = end[:-len("/GATE")]
        if gate in gates and (gate not in found or value < found[gate][0]):
            found[gate] = (value, start)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the sign-off's output folder of the level")
    parser.add_argument("--report", type=Path, help="a copy of the clock-gate table")
    args = parser.parse_args()

    misses = []
    slacks, gates = read(args.signoff, *SETUP_RUN)
    setup = worst(slacks, "max")
    if setup is None:
        fail(f"{SETUP_RUN[0]} {SETUP_RUN[1]} has no setup slack")
    verdict = "ok" if setup[2] >= SETUP_MIN_NS else "MISS"
    print(f"{verdict:4} setup, {SETUP_RUN[0]} {SETUP_RUN[1]}: {setup[2]:+.3f} ns to {setup[3]} "
          f"(at least {SETUP_MIN_NS:+.3f})")
    if verdict != "ok":
        misses.append("setup")

    for mode, corner in HOLD_RUNS:
        hold = worst(read(args.signoff, mode, corner)[0], "min")
        if hold is None:
            fail(f"{mode} {corner} has no hold slack")
        verdict = "ok" if hold[2] >= HOLD_MIN_NS else "MISS"
        print(f"{verdict:4} hold, {mode} {corner}: {hold[2]:+.3f} ns to {hold[3]} (at least {HOLD_MIN_NS:+.3f})")
        if verdict != "ok":
            misses.append(f"hold in {mode}")

    # The unit gates are the enable group of release 1.0's own reports. Every one must be timed.
    setup_enables = enables(slacks, gates, "max")
    missing = [gate for gate in UNIT_GATES if gate not in setup_enables]
    if missing:
        fail(f"unit clock gates without a timed enable: {', '.join(missing)}")
    group = min((setup_enables[gate][0], gate) for gate in UNIT_GATES)
    verdict = "ok" if group[0] >= UNIT_GATE_MIN_NS else "MISS"
    print(f"{verdict:4} unit clock-gate enables, {SETUP_RUN[0]} {SETUP_RUN[1]}: {group[0]:+.3f} ns at {group[1]} "
          f"(at least {UNIT_GATE_MIN_NS:+.3f})")
    if verdict != "ok":
        misses.append("unit clock-gate enables")

    hold_slacks, hold_gates = read(args.signoff, *HOLD_RUNS[0])
    hold_enables = enables(hold_slacks, hold_gates, "min")
    lines = [f"{'clock gate':48} {'kind':5} {'setup ns':>9} {'hold ns':>9}  setup startpoint"]
    for gate in UNIT_GATES + sorted(set(setup_enables) - set(UNIT_GATES)):
        value, start = setup_enables[gate]
        hold = hold_enables.get(gate)
        hold_text = f"{hold[0]:+9.3f}" if hold else f"{'-':>9}"
        kind = "unit" if gate in UNIT_GATES else "other"
        lines.append(f"{gate:48} {kind:5} {value:+9.3f} {hold_text}  {start}")
    untimed = sorted(gates - set(setup_enables))
    lines.append(f"{len(setup_enables) - len(UNIT_GATES)} other clock gates timed at their enable; "
                 f"{len(untimed)} clock-gate cells without a timed enable{': ' + ', '.join(untimed[:6]) if untimed else ''}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text + "\n")

    if misses:
        fail(f"{len(misses)} targets missed: {', '.join(misses)}")
    print(f"{TAG}: PASS, setup {setup[2]:+.3f} ns, hold met, unit clock-gate enables at {group[0]:+.3f} ns")


if __name__ == "__main__":
    main()
