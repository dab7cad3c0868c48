#!/usr/bin/env python3
"""Sweep short rst_n pulses across a register write in an RTL run and fail on a write kept or a transfer hung."""
import argparse
import re
import time
from pathlib import Path

from sim_support import build, fail, rtl_files, run, sky130_rams

TAG = "check-reset-pulse"
TOP = "rcd_reset_pulse_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/files_sky130.f")
    parser.add_argument("--cells", default="tb/kit_cells.sv", help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    files = (sky130_rams(out / "models") + [Path(args.cells)] + rtl_files(TAG, args.rtl, out)
             + [Path(__file__).with_name("reset_pulse_tb.sv")])
    binary = build(TAG, out, TOP, files, args.threads)

    log = out / "sim.log"
    code = run(binary, [], log, 300)
    text = log.read_text()
    summary = re.search(r"^RESET-PULSE SUMMARY (\d+) cases, (\d+) failing, (\d+) with the cut write kept, "
                        r"(\d+) hangs, (\d+) cut writes ended ERROR", text, flags=re.M)
    if code != 0 or not summary:
        print("\n".join(text.splitlines()[-10:]))
        fail(TAG, f"the simulation ended with code {code} before its summary, see {log}")

    for line in re.findall(r"^RESET-PULSE (?!SUMMARY).*$", text, flags=re.M):
        print(line[len("RESET-PULSE "):])
    cases, failing, kept, hangs, errors = map(int, summary.groups())
    seconds = time.time() - started
    if cases == 0:
        fail(TAG, "the sweep ran no case")
    if failing:
        fail(TAG, f"{failing} of {cases} pulses went wrong, {kept} with the cut write kept and {hangs} hung "
             f"({seconds:.0f} s)", judged=True)
    print(f"{TAG}: PASS, {cases} pulses of rst_n during a write, none kept it and every transfer ended "
          f"({errors} cut writes ended ERROR, {seconds:.0f} s)")


if __name__ == "__main__":
    main()
