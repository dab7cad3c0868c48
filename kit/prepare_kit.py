#!/usr/bin/env python3
"""Run-time views of the installed kits for synthesis, layout and sign-off (written under build/kit/)."""
import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))

SKY130_SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
SKY130_SRAM_DIR = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros"

# cells that synthesis and repair may not pick
DONT_USE = {
    "sky130hd": [
        "sky130_fd_sc_hd__probe_p_*",
        "sky130_fd_sc_hd__probec_p_*",
        "sky130_fd_sc_hd__lpflow_*",
        # clock gates come only from the RTL's own instances
        "sky130_fd_sc_hd__dlclkp_*",
        "sky130_fd_sc_hd__sdlclkp_*",
    ],
    "ihp-sg13g2": [
        "sg13g2_sighold",
        "sg13g2_lgcp_*",
        "sg13g2_slgcp_*",
        "sg13g2_dfrbp_2",
    ],
}

def add_input_antenna(lef_text):
    """Give every INPUT pin a gate area, so that the router's antenna check sees the macro's inputs."""
    out = []
    in_input_pin = False
    count = 0
    for line in lef_text.splitlines(keepends=True):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            in_input_pin = False
        if stripped == "DIRECTION INPUT ;":
            in_input_pin = True
            out.append(line)
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA 0.06 ;\n")
            count += 1
            continue
        if in_input_pin and stripped.startswith("ANTENNAGATEAREA"):
            continue
        out.append(line)
    return "".join(out), count


def drop_pin_slew_limits(lib_text):
    """Remove the 0.04 ns max_transition of the address and mask buses; the SDC bounds them instead."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", lib_text)


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def sky130(out):
    for name in SKY130_SRAMS:
        lef, pins = add_input_antenna((SKY130_SRAM_DIR / "lef" / f"{name}.lef").read_text())
        if pins == 0:
            sys.exit(f"{name}.lef: no input pin found")
        write(out / "lef" / f"{name}.lef", lef)

        lib, dropped = drop_pin_slew_limits((SKY130_SRAM_DIR / "lib" / f"{name}_TT_1p8V_25C.lib").read_text())
        if dropped == 0:
            sys.exit(f"{name}: no 0.04 ns slew limit found, so the kit has changed")
        write(out / "lib" / f"{name}_TT_1p8V_25C.lib", lib)
        print(f"{name}: {pins} input pins with gate area, {dropped} slew limits removed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit", help="output folder")
    args = parser.parse_args()
    out = Path(args.out)

    for kit, cells in DONT_USE.items():
        write(out / kit / "dont_use.txt", "\n".join(cells) + "\n")
    sky130(out / "sky130hd")


if __name__ == "__main__":
    main()
