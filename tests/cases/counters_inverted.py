#!/usr/bin/env python3
"""Bad input of make eco2-patch-bad-reach: a copy of the 1.2 netlist with the inputs of 48 event counter bits inverted.

Each bit then needs an inverter beside the register file, more than its nearby spare groups hold.
"""
import re
import sys
from pathlib import Path

BITS = 48
source, target = sys.argv[1:3]
text = Path(source).read_text()
registers = list(re.finditer(r"(sky130_fd_sc_hd__\w*df\w+ \\u_regfile\.counter\[\d+\]\[\d+\]\S* \s*\(\s*\n\s*\.CLK\(\S+\),\s*\n\s*\.D\()(\S+)\)", text))
if len(registers) < BITS:
    sys.exit(f"{source} has {len(registers)} counter registers, fewer than {BITS}")
pieces, position, added = [], 0, []
for index, match in enumerate(registers[:BITS]):
    pieces.append(text[position:match.start(2)])
    pieces.append(f"counter_inverted_{index}")
    position = match.end(2)
    added.append(f"  sky130_fd_sc_hd__inv_1 counter_inverter_{index} (\n    .A({match.group(2)}),\n"
                 f"    .Y(counter_inverted_{index})\n  );\n")
pieces.append(text[position:])
patched = "".join(pieces)
header_end = patched.index(";") + 1
wires = "".join(f"\n  wire counter_inverted_{index};" for index in range(BITS))
patched = patched[:header_end] + wires + patched[header_end:]
end = patched.rindex("endmodule")
Path(target).write_text(patched[:end] + "".join(added) + patched[end:])
