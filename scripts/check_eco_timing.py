#!/usr/bin/env python3
"""The ECO's own timing targets, from the sign-off's timing of the release and of the ECO layout."""
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

TAG = "check-eco-timing"
READY = "m_llr_ready"
READY_GROUP = "``m_llr_ready`` input"
READY_MIN_NS = 3.0
MARGIN_NS = 0.050
RUNS = [("func", "max", "ss_100C_1v60"), ("func", "min", "ff_n40C_1v95"),
        ("shift", "max", "ss_100C_1v60"), ("shift", "min", "ff_n40C_1v95")]


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def groups(folder, mode, side, corner):
    """Worst slack by check and capture clock, leaving out paths that start at m_llr_ready."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    clock_of = {}
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack" and fields[1] == side:
            rows.append(fields)
    if not rows:
        fail(f"{path} holds no {side} slack")
    worst = defaultdict(lambda: float("inf"))
    for fields in rows:
        role, slack, end, start = fields[2], float(fields[4]), fields[5], fields[6]
        if start == READY:
            continue
        if role.startswith("output"):
            clock = "hclk" if end.startswith("ahb_") else "clk"
        else:
            # an endpoint of a set_max_delay that is no register pin has no capture clock
            clock = clock_of.get(end.rsplit("/", 1)[0], "no clock")
        worst[role, clock] = min(worst[role, clock], slack)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path, help="the sign-off's output folder of the release level")
    parser.add_argument("eco", type=Path, help="the sign-off's output folder of the ECO level")
    parser.add_argument("--paths", type=Path, required=True, help="worst_paths.json of the ECO level")
    parser.add_argument("--release-paths", type=Path,
                        help="worst_paths.json of the release level: paths from m_llr_ready must then keep the "
                        "release's slack within the margin, in place of the fixed target")
    args = parser.parse_args()

    failed = 0
    if not args.paths.is_file():
        fail(f"{args.paths} is missing")
    ready = json.loads(args.paths.read_text()).get(READY_GROUP, {}).get("setup")
    if ready is None:
        fail(f"{args.paths} has no setup slack for paths from {READY}")
    if args.release_paths:
        if not args.release_paths.is_file():
            fail(f"{args.release_paths} is missing")
        released = json.loads(args.release_paths.read_text()).get(READY_GROUP, {}).get("setup")
        if released is None:
            fail(f"{args.release_paths} has no setup slack for paths from {READY}")
        target = released - MARGIN_NS
    else:
        target = READY_MIN_NS
    verdict = "ok" if ready >= target else "MISS"
    failed += verdict != "ok"
    print(f"{verdict:4} worst setup path from {READY}, func, ss_100C_1v60: {ready:+.3f} ns (at least {target:+.3f})")

    for mode, side, corner in RUNS:
        before = groups(args.release, mode, side, corner)
        after = groups(args.eco, mode, side, corner)
        for key in sorted(set(before) | set(after)):
            if key not in after:
                fail(f"{mode} {corner}: the ECO layout has no {key[0]} paths to {key[1]}")
            if key not in before:
                print(f"new  {mode} {corner} {key[0]} to {key[1]}: {after[key]:+.3f} ns")
                continue
            verdict = "ok" if after[key] >= before[key] - MARGIN_NS else "MISS"
            failed += verdict != "ok"
            print(f"{verdict:4} {mode} {corner} {key[0]} to {key[1]}: {before[key]:+.3f} ns before, "
                  f"{after[key]:+.3f} ns after")
    if failed:
        fail(f"{failed} targets missed")
    print(f"{TAG}: PASS, every group within {MARGIN_NS * 1000:.0f} ps of the release or better, and {READY} "
          f"at {ready:+.3f} ns")


if __name__ == "__main__":
    main()
