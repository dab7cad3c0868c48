#!/usr/bin/env python3
"""Run every bench run on two builds of the bench and compare every port in every cycle."""
import argparse
import json
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TAG = "compare-ports"
PERIOD = "+period_ns=13.333"
SECONDS = 300


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def run(binary, plusargs, log):
    """The PORTS lines of one run, and whether the bench passed."""
    command = [str(binary), *plusargs, PERIOD, "+trace_ports"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(command)} ran past {SECONDS} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("PORTS ")]
    passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="bench built from the release RTL")
    parser.add_argument("--after", type=Path, required=True, help="bench built from the changed RTL")
    parser.add_argument("--design", type=Path, required=True, help="design description with the bench's runs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    for binary in (args.before, args.after):
        if not binary.is_file():
            fail(f"{binary} is missing")
    runs = json.loads(args.design.read_text())["bench"]["plusargs"]
    args.out.mkdir(parents=True, exist_ok=True)

    def compare(plusargs):
        words = shlex.split(plusargs)
        name = "_".join(word.lstrip("+").replace("=", "-") for word in words)
        before, passed_before = run(args.before, words, args.out / f"{name}.before.log")
        after, passed_after = run(args.after, words, args.out / f"{name}.after.log")
        if not before:
            return f"{plusargs}: no PORTS lines"
        for index, (old, new) in enumerate(zip(before, after)):
            if old != new:
                return f"{plusargs}: first difference in line {index + 1}: '{old}' against '{new}'"
        if len(before) != len(after):
            return f"{plusargs}: {len(before)} cycles against {len(after)}"
        if not (passed_before and passed_after):
            return f"{plusargs}: the bench failed ({'before' if not passed_before else 'after'})"
        return f"{plusargs}: {len(before)} cycles equal"

    with ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(compare, runs))
    for line in results:
        print(line)
    differing = [line for line in results if not line.endswith("cycles equal")]
    if differing:
        fail(f"{len(differing)} of {len(runs)} runs differ or failed")
    print(f"{TAG}: PASS, {len(runs)} runs equal in every port and cycle")


if __name__ == "__main__":
    main()
