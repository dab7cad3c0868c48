#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check it leaves after exactly the chain's length."""
import argparse
import re
import time
from pathlib import Path

from sim_support import build, fail, need, run, sky130_models

TAG = "check-scan"
CHAINS = 8
# shifts beyond twice the length, so the whole pattern of one length leaves the chain
EXTRA_SHIFTS = 16


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(lengths) != list(range(CHAINS)):
        fail(TAG, f"{report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def delay_of(sent, seen):
    """The shift count after which the input pattern comes out, or None."""
    for delay in range(1, len(sent) - EXTRA_SHIFTS):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the flow's scan chain report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    need(TAG, args.netlist, args.chains)
    started = time.time()
    lengths = chain_lengths(args.chains)
    out = Path(args.out)
    files = sky130_models(out / "models") + [Path(args.netlist), Path(__file__).with_name("scan_shift_tb.sv")]
    binary = build(TAG, out, "rcd_scan_tb", files, args.threads)

    shifts = {chain: 2 * length + EXTRA_SHIFTS for chain, (_, length) in lengths.items()}
    log = out / "shift.log"
    code = run(binary, [f"+shifts{chain}={count}" for chain, count in shifts.items()] + ["+verilator+rand+reset+2"],
               log, 600)
    text = log.read_text()
    if code is None or code != 0 or "SCAN DONE" not in text:
        fail(TAG, f"the shift simulation did not finish (exit {code}), see {log}")
    patterns = {}
    for kind, chain, bits in re.findall(r"^SCAN (IN|OUT) (\d) ([01]+)$", text, flags=re.M):
        patterns[kind, int(chain)] = bits

    wrong = []
    for chain, (clock, length) in sorted(lengths.items()):
        sent, seen = patterns["IN", chain], patterns["OUT", chain]
        delay = delay_of(sent, seen)
        if delay == length:
            print(f"chain {chain} ({clock}): {length} flops, the pattern of {len(sent)} shifts came out after {delay}")
        else:
            found = f"came out after {delay} shifts" if delay else "never came out unchanged"
            print(f"chain {chain} ({clock}): {length} flops, but the pattern {found}")
            wrong.append(chain)

    total = sum(length for _, length in lengths.values())
    seconds = time.time() - started
    if wrong:
        fail(TAG, f"{len(wrong)} of {CHAINS} chains ({', '.join(map(str, wrong))}) lose or delay the pattern "
             f"({seconds:.0f} s)", judged=True)
    print(f"{TAG}: PASS, {CHAINS} chains of {total} flops, every pattern out after exactly its chain's length "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
