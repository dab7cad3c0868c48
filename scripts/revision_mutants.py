#!/usr/bin/env python3
"""Every mutant of the revision register's logic must be caught by the revision run or the port comparison."""
import argparse
import json
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TAG = "revision-mutants"
REGFILE = "rtl/rcd_regfile.sv"
TIE = "rtl/sky130/rcd_tie_bit.sv"
RUN = "+test=revision +hclk_offset_ns=0.6"


def value_bit(bit):
    value = 0x21 ^ (1 << bit)
    return (f"value bit {bit} inverted", REGFILE, "REVISION_VALUE = 8'h21;", f"REVISION_VALUE = 8'h{value:02x};")


MUTANTS = [value_bit(bit) for bit in range(8)] + [
    ("word bit 0 inverted", REGFILE, "WORD_REVISION = 10'h006;", "WORD_REVISION = 10'h007;"),
    ("word bit 1 inverted", REGFILE, "WORD_REVISION = 10'h006;", "WORD_REVISION = 10'h004;"),
    ("word bit 2 inverted", REGFILE, "WORD_REVISION = 10'h006;", "WORD_REVISION = 10'h002;"),
    ("word bit 4 inverted", REGFILE, "WORD_REVISION = 10'h006;", "WORD_REVISION = 10'h016;"),
    ("write guard inverted", REGFILE, "if (!req_write) read_value[7:0] = revision;",
     "if (req_write) read_value[7:0] = revision;"),
    ("write guard lost", REGFILE, "if (!req_write) read_value[7:0] = revision;", "read_value[7:0] = revision;"),
    ("read width 4", REGFILE, "read_value[7:0] = revision;", "read_value[3:0] = revision[3:0];"),
    ("tie pins swapped", TIE, "assign value = VALUE ? high : low;", "assign value = VALUE ? low : high;"),
]
# a change of no consequence, which must survive, for the check's own bad input
HARMLESS = ("harmless", REGFILE, "// Request decode", "// Request decoding")


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def build(index, mutant, args):
    name, file, before, after = mutant
    folder = args.out / f"mutant_{index:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "tree").mkdir(parents=True)
    shutil.copytree(args.tree / "rtl", folder / "tree" / "rtl")
    path = folder / "tree" / file
    text = path.read_text()
    if text.count(before) != 1:
        return name, "error", f"'{before}' is not once in {file}"
    path.write_text(text.replace(before, after))
    files = folder / "files_sky130.f"
    files.write_text("".join(f"{folder / 'tree'}/{line}\n" for line in
                             (folder / "tree" / "rtl" / "files_sky130.f").read_text().split() if line))
    make = ["make", "--no-print-directory", "bench-build", f"BENCH_DIR={folder / 'bench'}", f"BENCH_RTL={files}",
            f"BENCH_SOURCES={args.tree}/tb/rcd_tb_pkg.sv {args.tree}/tb/maelstrom_rcd_tb.sv",
            f"BENCH_CELLS={args.tree}/tb/kit_cells.sv", "BENCH_THREADS=2"]
    result = subprocess.run(make, capture_output=True, text=True)
    if result.returncode:
        return name, "error", "the bench did not build: " + result.stdout[-300:] + result.stderr[-300:]
    compare = [sys.executable, "scripts/compare_ports.py", "--design", str(args.design), "--threads", "1",
               "--before-test", "revision=revision_eco", "--allow-read", "0x018",
               "--before", str(args.release_bench), "--after", str(folder / "bench" / "verilator" / "bench"),
               "--out", str(folder / "ports")]
    result = subprocess.run(compare, capture_output=True, text=True)
    (folder / "compare.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if "compare-ports:" in line]
    if not lines:
        return name, "error", "the comparison gave no verdict"
    if result.returncode:
        return name, "caught", lines[-1]
    return name, "survived", lines[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", type=Path, required=True, help="the 1.2 tree (RTL and bench)")
    parser.add_argument("--release-bench", type=Path, required=True, help="the 1.2 bench built on the 1.1 RTL")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--harmless", action="store_true", help="add a mutant that changes nothing")
    parser.add_argument("--only", action="append", default=[], metavar="NAME", help="judge only these mutants")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("designs/maelstrom_rcd_eco2.json").read_text())
    if RUN not in design["bench"]["plusargs"]:
        fail(f"the design has no run '{RUN}'")
    design["bench"]["plusargs"] = [RUN]
    args.design = args.out / "design.json"
    args.design.write_text(json.dumps(design, indent=2))

    mutants = MUTANTS + ([HARMLESS] if args.harmless else [])
    if args.only:
        mutants = [mutant for mutant in mutants if mutant[0] in args.only]
        if not mutants:
            fail(f"no mutant is named {', '.join(args.only)}")
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: build(item[0], item[1], args), enumerate(mutants)))
    report = []
    for name, verdict, detail in results:
        report.append(f"{verdict:8} {name}: {detail}")
    (args.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    errors = [name for name, verdict, _ in results if verdict == "error"]
    survivors = [name for name, verdict, _ in results if verdict == "survived"]
    if errors:
        fail(f"{len(errors)} mutants could not be judged: {', '.join(errors)}")
    if survivors:
        fail(f"{len(survivors)} of {len(results)} mutants survived: {', '.join(survivors)}")
    print(f"{TAG}: PASS, all {len(results)} mutants of the revision logic caught")


if __name__ == "__main__":
    main()
