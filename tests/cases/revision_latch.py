#!/usr/bin/env python3
"""Bad input of make eco2-patch-bad-kind: a copy of the 1.2 netlist whose revision bit 0 passes through a latch.

The latch is open while test_mode is high, so the bit still reaches the read multiplexer, but no spare kind
can build it.
"""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
tie = re.search(r"sky130_fd_sc_hd__conb_1 \\u_regfile\.g_revision\[0\]\.u_bit\.u_cell\s*\((.*?)\);", text, re.S)
if not tie:
    sys.exit(f"{source} has no tie cell for revision bit 0")
pins = dict(re.findall(r"\.(HI|LO)\((\S+)\)", tie.group(1)))
readers = {pin: len(re.findall(rf"\.\w+\({re.escape(net)}\)", text)) - 1 for pin, net in pins.items()}
pin = max(readers, key=readers.get)
if readers[pin] < 1:
    sys.exit(f"{source}: revision bit 0 is read from neither pin of its tie")
bit = pins[pin]

body_end = text.rindex("endmodule")
tie_end = tie.end()
before, after = text[:tie_end], text[tie_end:body_end]
after = re.sub(rf"\.(\w+)\({re.escape(bit)}\)", r".\1(revision_held)", after)
latch = ("\n  sky130_fd_sc_hd__dlxtp_1 \\u_regfile.revision_hold  (\n"
         f"    .D({bit}),\n    .GATE(test_mode),\n    .Q(revision_held)\n  );")
header_end = text.index(";") + 1
declared = before[:header_end] + "\n  wire revision_held;" + before[header_end:]
Path(target).write_text(declared + latch + after + text[body_end:])
