#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires, for an equivalence check that leaves them out."""
import re
import sys
from pathlib import Path

source, target, *ports = sys.argv[1:]
text = Path(source).read_text()
for port in ports:
    text, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
    if declared != 1:
        sys.exit(f"{source}: output {port} is declared {declared} times")
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
Path(target).write_text(text)
