#!/usr/bin/env python3
"""Bad input of make compare-kits: a copy of a netlist whose m_llr_data[5] leaves inverted.

The netlist's top is renamed and wrapped in a new top of the same name and ports, which inverts the bit.
"""
import re
import sys
from pathlib import Path

BIT = 5
source, target = sys.argv[1:3]
text = Path(source).read_text()
header = re.search(r"^module maelstrom_rcd\s*\((.*?)\);", text, flags=re.M | re.S)
if not header:
    sys.exit(f"{source} has no module maelstrom_rcd")
ports = [port.strip() for port in header.group(1).split(",")]
body = text[header.end():text.index("endmodule", header.end())]
declarations = re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", body, flags=re.M)

wrapper = ["module maelstrom_rcd (" + ", ".join(ports) + ");"]
for direction, width, names in declarations:
    wrapper.append(f"  {direction} {width} {names};")
wrapper.append("  wire [47:0] core_llr_data;")
connections = [f".{port}({'core_llr_data' if port == 'm_llr_data' else port})" for port in ports]
wrapper.append("  maelstrom_rcd_core u_core (" + ", ".join(connections) + ");")
wrapper.append(f"  assign m_llr_data = core_llr_data ^ 48'd{1 << BIT};")
wrapper.append("endmodule")
renamed = text[:header.start()] + "module maelstrom_rcd_core (" + text[header.start() + len(header.group(0)) - len(header.group(1)) - 2:]
Path(target).write_text(renamed + "\n" + "\n".join(wrapper) + "\n")
