#!/usr/bin/env python3
"""Bad input of make check-abstract: a copy of the abstract with one pin covered again.

An obstruction on the pin's own layer covers its shape and 0.5 um around it. A notch pin stands 1 um inside
the die, so the new shape blocks the pin's way out and still leaves the notch itself free.
"""
import re
import sys
from pathlib import Path

source, target, pin = sys.argv[1:4]
text = Path(source).read_text()
port = re.search(rf"^  PIN {re.escape(pin)}\n.*?LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text, re.S | re.M)
if not port:
    sys.exit(f"{source} has no rectangle for pin {pin}")
layer = port.group(1)
x1, y1, x2, y2 = (float(value) for value in port.groups()[1:])
cover = f"    LAYER {layer} ;\n     RECT  {x1 - 0.5:.3f} {y1 - 0.5:.3f} {x2 + 0.5:.3f} {y2 + 0.5:.3f} ;\n"
end = re.search(r"^  OBS\n.*?^(  END\n)", text, re.S | re.M)
if not end:
    sys.exit(f"{source} has no OBS section")
print(f"covering pin {pin} on {layer} with an obstruction 0.5 um larger than its shape")
Path(target).write_text(text[:end.start(1)] + cover + text[end.start(1):])
