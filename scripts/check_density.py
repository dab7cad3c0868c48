#!/usr/bin/env python3
"""Run the kit's pattern-density deck on a GDS and report each layer's metal density."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TAG = "check-density"
LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="maelstrom_rcd")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    deck = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc"
    if not deck.is_file():
        fail(f"no density deck at {deck}")
    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "density.lyrdb"
    log = out / "density.log"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"top_cell={args.top}",
               "-rd", f"report={report}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck did not finish in {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the deck stopped with exit code {result.returncode}, see {log}")

    free = dict(re.findall(r"^(\w+)_ca_density is ([0-9.eE+-]+)$", result.stdout + result.stderr, re.M))
    missing = [layer for layer in LAYERS if layer not in free]
    if missing:
        fail(f"the deck's log gives no density for {', '.join(missing)}, see {log}")
    if not report.is_file():
        fail(f"the deck wrote no report at {report}")
    markers = len(re.findall(r"<item>", report.read_text()))

    for layer in LAYERS:
        print(f"{layer:4s} metal {100 * (1 - float(free[layer])):5.1f}%  free {100 * float(free[layer]):5.1f}%")
    if markers:
        fail(f"{markers} density markers in {report}")
    print(f"{TAG}: PASS, the kit's density deck reports no marker on {args.gds}")


if __name__ == "__main__":
    main()
