#!/usr/bin/env python3
"""Bad input of make eco2-patch-equivalence-bad: a patched netlist with one revision bit read from the other pin of its tie.

The bit's tie and pin come from the patch report.
"""
import re
import sys
from pathlib import Path

source, report, bit, target = sys.argv[1:5]
lines = Path(report).read_text().splitlines()
entry = next((line.split() for line in lines if re.match(rf"\s+u_regfile\.g_revision\\\[{bit}\\\]", line)), None)
if entry is None or len(entry) < 4:
    sys.exit(f"{report} gives no tie for revision bit {bit}")
tie, pin = entry[2], entry[3]
other = "HI" if pin == "LO" else "LO"

text = Path(source).read_text()
statement = re.search(rf"^(\s*sky130_fd_sc_hd__conb_1\s+{re.escape(tie)}\s*\()(.*?)\);", text, re.M | re.S)
if not statement:
    sys.exit(f"{source} has no tie {tie}")
pins = dict(re.findall(r"\.(HI|LO)\((\S+?)\)", statement.group(2)))
if pin not in pins:
    sys.exit(f"{source}: pin {pin} of {tie} is unconnected")
if other not in pins:
    pins[other] = "revision_swapped"
    text = text[:statement.end(2)] + f", .{other}(revision_swapped)" + text[statement.end(2):]
    text = re.sub(r"^( *)wire ", r"\1wire revision_swapped;\n\1wire ", text, count=1, flags=re.M)

# the spare gate that reads the bit, found by its output on a patch net
readers = 0


def swap(match):
    global readers
    if not re.search(r"\.(X|Y)\(eco2_", match.group(0)):
        return match.group(0)
    changed, count = re.subn(rf"\.(\w+)\({re.escape(pins[pin])}\)", rf".\1({pins[other]})", match.group(0))
    readers += count
    return changed


text = re.sub(r"^\s*sky130_fd_sc_hd__\w+\s+spare_\d+_\w+\s*\(.*?\);", swap, text, flags=re.M | re.S)
if readers != 1:
    sys.exit(f"{source}: {readers} spare pins read revision bit {bit} from {tie} {pin}, not one")
Path(target).write_text(text)
print(f"revision bit {bit}: {tie} {pin} moved to {other}")
