#!/usr/bin/env python3
"""Run the RTL through reset in four states and fail on any unknown control output after the release."""
import argparse
import re
import subprocess
import time
from pathlib import Path

from sim_support import fail, rtl_files, sky130_rams

TAG = "check-reset-x"
TOP = "rcd_reset_x_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/files_sky130.f")
    parser.add_argument("--patch", help="a patch to apply to a copy of rtl/ first")
    parser.add_argument("--cells", default="tb/kit_cells.sv", help="models of the kit cells that the RTL instantiates")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command, with {files} and {top} in place of its inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = (sky130_rams(out / "models") + [Path(args.cells)] + rtl_files(TAG, args.rtl, out, args.patch)
             + [Path(__file__).with_name("reset_x_tb.sv")])
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    log = out / "sim.log"
    command = args.simulator.format(files=file_list, top=TOP)
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail(TAG, f"the simulation timed out, see {log}")
    text = log.read_text()
    summary = re.search(r"^RESET-X SUMMARY (\d+) edges checked, (\d+) with", text, flags=re.M)
    if code != 0 or not summary:
        print("\n".join(text.splitlines()[-10:]))
        fail(TAG, f"the simulation ended with code {code} before its summary, see {log}")

    for line in re.findall(r"^RESET-X (?!SUMMARY).*$", text, flags=re.M):
        print(line[len("RESET-X "):])
    edges, bad = int(summary.group(1)), int(summary.group(2))
    seconds = time.time() - started
    if edges == 0:
        fail(TAG, "no clock edge was checked after the reset release")
    if bad:
        fail(TAG, f"{bad} of {edges} clock edges after the reset release show an unknown control output "
             f"({seconds:.0f} s)", judged=True)
    print(f"{TAG}: PASS, no unknown control output at any of {edges} clock edges after the reset release "
          f"({seconds:.0f} s)")


if __name__ == "__main__":
    main()
