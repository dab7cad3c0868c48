#!/usr/bin/env python3
"""Copy a netlist with the gate that drives one net replaced by another cell, its output pin renamed."""
import re
import sys
from pathlib import Path

source, target, net, new_cell, new_pin = sys.argv[1:]
text = Path(source).read_text()
instance = re.compile(r"^(\s*)(\w+)(\s+\S+\s*\()([^;]*?)\.(X|Y)\(" + re.escape(net) + r"\)([^;]*\);)", re.M)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{source}: {len(found)} gates drive {net}")
gate = found[0]
text = (text[:gate.start()] + gate.group(1) + new_cell + gate.group(3) + gate.group(4)
        + f".{new_pin}({net})" + gate.group(6) + text[gate.end():])
Path(target).write_text(text)
print(f"{gate.group(3).strip(' (')}: {gate.group(2)} driving {net} is now {new_cell}")
