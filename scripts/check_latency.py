#!/usr/bin/env python3
"""Measure the cycles from each bank read address to its LLR beat in an RTL run of the bench, against the limit."""
import argparse
import re
import time
from pathlib import Path

from sim_support import build, fail, rtl_files, run, sky130_rams

TAG = "check-latency"
LIMIT = 8
BENCH = [Path("tb/rcd_tb_pkg.sv"), Path("tb/maelstrom_rcd_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/files_sky130.f")
    parser.add_argument("--patch", help="a patch to apply to a copy of rtl/ first")
    parser.add_argument("--cells", default="tb/kit_cells.sv", help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--test", default="workload", help="a bench run that holds m_llr_ready high")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    files = (sky130_rams(out / "models") + [Path(args.cells)] + rtl_files(TAG, args.rtl, out, args.patch)
             + BENCH + [Path(__file__).with_name("latency_probe.sv")])
    binary = build(TAG, out, "rcd_latency_probe", files, args.threads)

    log = out / f"{args.test}.log"
    code = run(binary, [f"+test={args.test}", "+period_ns=13.333"], log, 600)
    text = log.read_text()
    figures = re.search(r"^LATENCY beats (\d+) reads (\d+) unmatched (\d+) ready_low (\d+) worst (\d+) "
                        r"worst_first (\d+) at_cycle (\d+)", text, flags=re.M)
    if code is None or not figures:
        fail(TAG, f"the run stopped before the probe's figures (exit {code}), see {log}")
    beats, reads, unmatched, ready_low, worst, worst_first, at_cycle = map(int, figures.groups())
    bench_passed = re.search(r"^BENCH PASS", text, flags=re.M) is not None
    print(f"{beats} LLR beats after {reads} bank reads, {ready_low} cycles with m_llr_ready low, "
          f"bench {'passed' if bench_passed else 'failed'}")
    print(f"largest count from a word's last read to its beat: {worst} cycles (at cycle {at_cycle}), "
          f"from its first read: {worst_first}")

    seconds = time.time() - started
    if beats == 0 or ready_low:
        fail(TAG, f"the run must take beats with m_llr_ready held high ({beats} beats, {ready_low} cycles low)")
    if unmatched:
        fail(TAG, f"{unmatched} beats had no bank read in the 64 cycles before them", judged=True)
    if worst > LIMIT:
        fail(TAG, f"read-to-LLR latency {worst} cycles, above the specification's {LIMIT} ({seconds:.0f} s)",
             judged=True)
    if not bench_passed:
        fail(TAG, f"the bench failed, see {log}", judged=True)
    print(f"{TAG}: PASS, read-to-LLR latency {worst} cycles, within the specification's {LIMIT} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
