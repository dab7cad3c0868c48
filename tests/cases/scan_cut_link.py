#!/usr/bin/env python3
"""Bad input of make check-scan: a copy of the stitched netlist with one chain link cut.

The scan data pin of the flop at the middle of the netlist's scan flops is tied low, so its chain
loses everything shifted in before that flop.
"""
import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
links = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
if not links:
    sys.exit(f"{source} has no scan data pins")
link = links[len(links) // 2]
print(f"cutting link {len(links) // 2} of {len(links)}: .SCD({link.group(1).strip()}) tied low")
Path(target).write_text(text[:link.start()] + ".SCD(1'b0)" + text[link.end():])
