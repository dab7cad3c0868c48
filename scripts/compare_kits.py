#!/usr/bin/env python3
"""Run the bench's workload on the IHP netlist and the routed sky130 netlist and compare their LLR ports cycle by cycle."""
import argparse
import re
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from sim_support import build, fail, ihp_models, need, run, sky130_models

TAG = "compare-kits"
BENCH = [Path("tb/rcd_tb_pkg.sv"), Path("tb/maelstrom_rcd_tb.sv")]
FIELDS = ["cycle", "m_llr_valid", "m_llr_ready", "m_llr_data", "m_llr_last", "m_llr_tag"]


def trace(log):
    return [line.split()[1:] for line in log.read_text().splitlines() if line.startswith("LLR ")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sky130", required=True, help="the routed sky130 netlist")
    parser.add_argument("--ihp", required=True, help="the IHP netlist")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    need(TAG, args.sky130, args.ihp)
    started = time.time()
    out = Path(args.out)
    kits = {
        "sky130": sky130_models(out / "sky130" / "models") + [Path(args.sky130)] + BENCH,
        "ihp": ihp_models(TAG, out / "ihp" / "models") + [Path(args.ihp)] + BENCH,
    }

    # Both builds and runs side by side, half the threads each. Flops without a reset start from zero in
    # both, so the two runs see the same start state.
    def simulate(kit):
        binary = build(TAG, out / kit, "maelstrom_rcd_tb", kits[kit], max(1, args.threads // 2))
        log = out / kit / f"{args.test}.log"
        code = run(binary, [f"+test={args.test}", "+period_ns=13.333", "+trace_llr", "+verilator+rand+reset+0"],
                   log, 900)
        return code, log

    with ThreadPoolExecutor(2) as pool:
        results = dict(zip(kits, pool.map(simulate, kits)))

    traces = {}
    for kit, (code, log) in results.items():
        passed = re.search(r"^BENCH PASS", log.read_text(), flags=re.M) is not None
        traces[kit] = trace(log)
        print(f"{kit}: {len(traces[kit])} traced cycles, exit {code}, bench {'passed' if passed else 'failed'}")
        if code is None:
            fail(TAG, f"the {kit} run timed out, see {log}")
        if not traces[kit]:
            fail(TAG, f"the {kit} run printed no trace, see {log}")

    sky130, ihp = traces["sky130"], traces["ihp"]
    seconds = time.time() - started
    for index, (left, right) in enumerate(zip(sky130, ihp)):
        if left != right:
            differ = [name for name, a, b in zip(FIELDS, left, right) if a != b]
            print(f"first difference at traced cycle {index} ({', '.join(differ)}):")
            print(f"  sky130 {' '.join(left)}")
            print(f"  ihp    {' '.join(right)}")
            fail(TAG, f"the LLR ports differ from traced cycle {index} on ({seconds:.0f} s)", judged=True)
    if len(sky130) != len(ihp):
        fail(TAG, f"the traces end at different cycles ({len(sky130)} against {len(ihp)})", judged=True)
    for kit, (code, log) in results.items():
        if code != 0 or not re.search(r"^BENCH PASS", log.read_text(), flags=re.M):
            fail(TAG, f"the traces agree but the {kit} run failed the bench, see {log}", judged=True)
    beats = sum(1 for fields in sky130 if fields[1] == "1" and fields[2] == "1")
    print(f"{TAG}: PASS, LLR ports equal in all {len(sky130)} cycles after reset, {beats} beats taken "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
