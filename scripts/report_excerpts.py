#!/usr/bin/env python3
"""Write short excerpts of a sign-off run for its record: each check's verdict and the worst setup path."""
import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"report-excerpts: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="the sign-off's output folder of maelstrom_rcd")
    parser.add_argument("--run", required=True, help="the run's name for the header lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.signoff_out)
    report = folder / "report.json"
    setup = folder / "timing/func/ss_100C_1v60/setup.rpt"
    for path in (report, setup):
        if not path.is_file():
            fail(f"no {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# {args.run}: written by scripts/report_excerpts.py from the sign-off's"

    result = json.loads(report.read_text())
    lines = [f"{header} report.json"]
    for name, check in result["checks"].items():
        items = check.get("items", [])
        status = check["status"].upper()
        if items:
            passed = sum(1 for item in items if item["status"] == "pass")
            lines.append(f"{status:5s} {name:12s} {passed} of {len(items)} items passed")
        else:
            lines.append(f"{status:5s} {name}")
    lines.append(f"verdict: SIGNOFF {result['verdict'].upper()}")
    (out / "checks.txt").write_text("\n".join(lines) + "\n")

    # the first path of the report is the worst of the first group; the clk group comes first when it binds
    text = setup.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if line.startswith("Startpoint:")]
    path_lines = []
    for start in starts:
        block = []
        for line in text[start:]:
            block.append(line)
            if "slack (" in line:
                break
        if "slack (" not in block[-1]:
            fail(f"a path in {setup} has no slack line")
        slack = float(block[-1].split()[0])
        if not path_lines or slack < path_lines[0]:
            path_lines = [slack, block]
    if not path_lines:
        fail(f"no path in {setup}")
    (out / "worst_setup_path.txt").write_text(
        f"{header} setup report, func at ss_100C_1v60\n" + "\n".join(path_lines[1]) + "\n")
    print(f"report-excerpts: PASS, {len(result['checks'])} checks and the worst setup path "
          f"({path_lines[0]:+.3f} ns) written to {out}")


if __name__ == "__main__":
    main()
