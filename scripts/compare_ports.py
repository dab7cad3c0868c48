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

# columns of a PORTS line
READYOUT, RDATA, RESP, TAKEN = 9, 10, 11, 13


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


def holding(lines):
    """For each line, the transfer whose word ahb_hrdata holds (r or w and the address, as in the last column),
    or None. The slave takes the core's word into ahb_hrdata at the end of every transfer that ends with OKAY,
    a write as well as a read, so the word is there from the first line with ahb_hreadyout high after the data
    phase, when ahb_hresp is low in it."""
    transfer = None
    waiting = False
    result = []
    for line in lines:
        fields = line.split()
        if fields[READYOUT] == "0":
            waiting = True
        elif waiting:
            waiting = False
            if fields[RESP] == "0" and fields[TAKEN] != "-":
                transfer = fields[TAKEN]
        result.append(transfer)
    return result


def compare_allowing(before, after, addresses):
    """The first line that differs other than in ahb_hrdata while it holds the word of a read of one of the
    addresses, and the count of lines that differ only so."""
    if any(len(line.split()) <= TAKEN for line in before + after):
        return "no address phases in the trace, which --allow-read needs", 0
    allowed = {f"r{address:03x}" for address in addresses}
    count = 0
    for index, (old, new, transfer) in enumerate(zip(before, after, holding(after))):
        if old == new:
            continue
        old_fields, new_fields = old.split(), new.split()
        del old_fields[RDATA], new_fields[RDATA]
        if old_fields != new_fields or transfer not in allowed:
            return f"first difference in line {index + 1}: '{old}' against '{new}'", count
        count += 1
    return None, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, required=True, help="bench built from the release RTL")
    parser.add_argument("--after", type=Path, required=True, help="bench built from the changed RTL")
    parser.add_argument("--design", type=Path, required=True, help="design description with the bench's runs")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--before-test", action="append", default=[], metavar="AFTER=BEFORE",
                        help="the before build runs script BEFORE where the after build runs AFTER, the same "
                             "stimulus with the before release's expected values")
    parser.add_argument("--common-test", action="append", default=[], metavar="RUN=SCRIPT",
                        help="both builds play script SCRIPT where the design's run plays RUN, a script that adds "
                             "steps which the before release fails")
    parser.add_argument("--may-differ", action="append", default=[], metavar="RUN",
                        help="the run must pass on both builds, and its first difference is reported but allowed")
    parser.add_argument("--allow-read", action="append", default=[], type=lambda text: int(text, 0),
                        metavar="ADDRESS", help="ahb_hrdata may differ while it holds the word of a read of "
                                                "ADDRESS, from the end of that read to the end of the next transfer")
    args = parser.parse_args()
    renamed = dict(pair.split("=", 1) for pair in args.before_test)
    common = dict(pair.split("=", 1) for pair in args.common_test)
    for binary in (args.before, args.after):
        if not binary.is_file():
            fail(f"{binary} is missing")
    runs = json.loads(args.design.read_text())["bench"]["plusargs"]
    args.out.mkdir(parents=True, exist_ok=True)

    def compare(plusargs):
        words = [f"+test={common[word[6:]]}" if word.startswith("+test=") and word[6:] in common else word
                 for word in shlex.split(plusargs)]
        name = "_".join(word.lstrip("+").replace("=", "-") for word in words)
        before_words = [f"+test={renamed[word[6:]]}" if word.startswith("+test=") and word[6:] in renamed else word
                        for word in words]
        label = plusargs if words == shlex.split(plusargs) else f"{plusargs} (both play {' '.join(words)})"
        if before_words != words:
            label = f"{label} (before {' '.join(before_words)})"
        before, passed_before = run(args.before, before_words, args.out / f"{name}.before.log")
        after, passed_after = run(args.after, words, args.out / f"{name}.after.log")
        if not before:
            return False, f"{label}: no PORTS lines"
        allowed_lines = 0
        if words[0][6:] in args.may_differ or plusargs.split()[0][6:] in args.may_differ:
            if not (passed_before and passed_after):
                return False, f"{label}: the bench failed ({'before' if not passed_before else 'after'})"
            differing = sum(old != new for old, new in zip(before, after)) + abs(len(before) - len(after))
            first = next((index for index, (old, new) in enumerate(zip(before, after)) if old != new), None)
            if first is None and len(before) == len(after):
                return False, f"{label}: allowed to differ, but {len(before)} cycles are equal"
            where = f"line {first + 1}" if first is not None else f"line {min(len(before), len(after)) + 1}"
            return True, (f"{label}: may differ, {differing} of {max(len(before), len(after))} lines differ, "
                          f"the first in {where}")
        if args.allow_read:
            difference, allowed_lines = compare_allowing(before, after, set(args.allow_read))
            if difference:
                return False, f"{label}: {difference}"
        else:
            for index, (old, new) in enumerate(zip(before, after)):
                if old != new:
                    return False, f"{label}: first difference in line {index + 1}: '{old}' against '{new}'"
        if len(before) != len(after):
            return False, f"{label}: {len(before)} cycles against {len(after)}"
        if not (passed_before and passed_after):
            return False, f"{label}: the bench failed ({'before' if not passed_before else 'after'})"
        if allowed_lines:
            reads = " or ".join(f"{address:03x}" for address in sorted(args.allow_read))
            return True, (f"{label}: {len(before)} cycles equal but for ahb_hrdata in {allowed_lines}, "
                          f"while it holds a read of {reads}")
        return True, f"{label}: {len(before)} cycles equal"

    with ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(compare, runs))
    for _, line in results:
        print(line)
    differing = [line for equal, line in results if not equal]
    if differing:
        fail(f"{len(differing)} of {len(runs)} runs differ or failed")
    equal = len(runs) - len([line for _, line in results if ": may differ, " in line])
    allowed = f", and {len(runs) - equal} allowed to differ" if equal < len(runs) else ""
    if args.allow_read:
        print(f"{TAG}: PASS, {equal} runs equal in every port and cycle but for the reads allowed{allowed}")
    else:
        print(f"{TAG}: PASS, {equal} runs equal in every port and cycle{allowed}")


if __name__ == "__main__":
    main()
