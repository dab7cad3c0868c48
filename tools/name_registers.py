#!/usr/bin/env python3
"""Copy a reference netlist with each flip-flop cell named after the register that it drives."""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:]
text = Path(source).read_text()
cell = re.compile(r"^(  \\\$(?:a|s|al)?dffe?\s+#\([^;]*?^  \) )(\S+)( \([^;]*?^    \.Q\(((?:\\\S+ )|[A-Za-z_]\w*)\)\n  \);)", re.M)
taken = set()
renamed = 0

def rename(found):
    global renamed
    register = found.group(4)
    if not register.startswith("\\"):
        register = "\\" + register + " "
    if register in taken:
        sys.exit(f"{source}: register {register.strip()} drives two cells")
    taken.add(register)
    renamed += 1
    return found.group(1) + register.rstrip() + found.group(3)

text = cell.sub(rename, text)
flops = len(re.findall(r"^  \\\$(?:a|s|al)?dffe?\s", text, re.M))
if renamed != flops:
    sys.exit(f"{source}: named {renamed} of {flops} flip-flop cells")
Path(target).write_text(text)
print(f"{target}: {renamed} flip-flop cells named after their registers")
