#!/usr/bin/env python3
"""The hand-off SDC of each mode, read alone, against the project's constraints read with the sign-off's helper."""
import argparse
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TAG = "check-handoff-sdc"
SESSION_SECONDS = 1800

# The hand-off file names one reference register for every corner, where the sign-off picks the register nearest
# the mean at each corner alone. On the 2.0 layout the budgets differed by 2.8 ps at most with the views' SPEF and
# by 4.4 ps with the sign-off's own parasitics. A budget counted from the clock port moves by the whole insertion
# delay, 0.5 ns or more at every corner.
TOLERANCE_NS = 0.010

# Words that tie an SDC to the helper or to files outside the views
FOREIGN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff", re.MULTILINE)


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def read_rows(path):
    """{key: values} for the budget, slack and worst rows of one session."""
    lines = path.read_text().splitlines() if path.is_file() else []
    if not lines or lines[-1] != "end":
        fail(f"{path} is missing or cut short")
    rows = {}
    for line in lines[:-1]:
        kind, *fields = line.split("\t")
        if kind == "budget":
            key, values = (kind, *fields[:3]), fields[3:]
        elif kind in ("slack", "worst"):
            key, values = (kind, *fields[:-1]), fields[-1:]
        else:
            fail(f"{path}: unparsed line '{line[:120]}'")
        rows[key] = values
    return rows


def compare(project, handoff):
    """The largest gap in ns, and the rows that differ by more than the tolerance or in kind."""
    largest, differences = 0.0, []
    for key in sorted(set(project) | set(handoff)):
        ours, theirs = project.get(key), handoff.get(key)
        if ours is None or theirs is None or len(ours) != len(theirs):
            differences.append(f"{' '.join(key)}: {ours} against {theirs}")
            continue
        for mine, other in zip(ours, theirs):
            try:
                gap = abs(float(mine) - float(other))
            except ValueError:
                gap = 0.0 if mine == other else None
            if gap is not None:
                largest = max(largest, gap)
            if gap is None or gap > TOLERANCE_NS:
                differences.append(f"{' '.join(key)}: {' '.join(ours)} against {' '.join(theirs)}")
                break
    return largest, differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="stem of the views: STEM.v and STEM_CORNER.spef")
    parser.add_argument("--handoff", help="stem of the hand-off SDC, STEM_MODE.sdc; the views' by default")
    parser.add_argument("--kit-sdc", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and its Liberty files, separated by spaces")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    handoff = Path(args.handoff or args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).with_name("port_budgets.tcl")
    netlist = views.with_name(views.name + ".v")
    needed = [netlist, Path(args.kit_sdc), script]
    needed += [views.with_name(f"{views.name}_{corner}.spef") for corner, _ in args.corner]
    needed += [handoff.with_name(f"{handoff.name}_{mode}.sdc") for mode in args.modes]
    for path in needed:
        if not path.is_file():
            fail(f"{path} is missing")

    for mode in args.modes:
        sdc = handoff.with_name(f"{handoff.name}_{mode}.sdc")
        found = FOREIGN.search(sdc.read_text())
        if found:
            fail(f"{sdc} does not stand alone: it holds '{found.group(0).strip()}'")

    sessions = []
    for mode in args.modes:
        project_sdc = f"{args.kit_sdc} constraints/mode_{mode}.sdc constraints/maelstrom_rcd.sdc"
        for corner, libs in args.corner:
            for side, sdc, helper in (("project", project_sdc, "1"),
                                      ("handoff", str(handoff.with_name(f"{handoff.name}_{mode}.sdc")), "0")):
                stem = out / f"{mode}_{corner}_{side}"
                env = {"RCD_LIBS": libs, "RCD_NETLIST": str(netlist), "RCD_HELPER": helper, "RCD_SDC": sdc,
                       "RCD_SPEF": str(views.with_name(f"{views.name}_{corner}.spef")), "RCD_OUT": f"{stem}.tsv"}
                sessions.append((stem, env))

    def run(session):
        stem, env = session
        Path(f"{stem}.tsv").unlink(missing_ok=True)
        command = " ".join(f"{name}={shlex.quote(value)}" for name, value in env.items())
        command += f" {args.timer} {shlex.quote(str(script))}"
        with open(f"{stem}.log", "w") as log:
            try:
                status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "a time-out"
        return stem, status

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        for stem, status in pool.map(run, sessions):
            if status != 0:
                fail(f"the timer ended with {status} on {stem.name} (log {stem}.log)")

    worst, failed, ports = 0.0, [], set()
    for mode in args.modes:
        for corner, _ in args.corner:
            project = read_rows(out / f"{mode}_{corner}_project.tsv")
            theirs = read_rows(out / f"{mode}_{corner}_handoff.tsv")
            ports |= {key[1] for key in project if key[0] == "budget"}
            largest, differences = compare(project, theirs)
            worst = max(worst, largest)
            print(f"{mode} {corner}: {len(project)} rows, largest gap {1000 * largest:.1f} ps, "
                  f"{len(differences)} over {1000 * TOLERANCE_NS:.0f} ps")
            for line in differences[:5]:
                print(f"  {line}")
            if differences:
                failed.append(f"{mode} {corner} ({len(differences)} rows)")
    if failed:
        fail(f"the hand-off SDC differs from the project's by more than {1000 * TOLERANCE_NS:.0f} ps in "
             f"{', '.join(failed)}; largest gap {worst:.3f} ns")
    print(f"{TAG}: PASS, {len(args.modes)} modes at {len(args.corner)} corners, {len(ports)} ports' budgets and "
          f"slacks and the worst slacks within {1000 * worst:.1f} ps of the project's constraints")


if __name__ == "__main__":
    main()
