"""Simulation set-up shared by the checks: kit models, patched RTL copies and Verilator builds."""
import hashlib
import os
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SKY130_CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SKY130_RAMS = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog"
IHP_RAMS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

SKY130_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
IHP_MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]

VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY="]


def fail(tag, message, judged=False):
    """Stop with the check's verdict line; a check that could not judge says so."""
    print(f"{tag}: FAIL, {message}" if judged else f"{tag}: FAIL (not judged), {message}")
    sys.exit(1)


def need(tag, *paths):
    for path in paths:
        if not Path(path).is_file():
            fail(tag, f"{path} is missing")


def sky130_models(folder):
    """The kit's cells and memories, the memories with their message on every access turned off."""
    folder.mkdir(parents=True, exist_ok=True)
    files = [SKY130_CELLS / "primitives.v", SKY130_CELLS / "sky130_fd_sc_hd.v"]
    for macro in SKY130_MACROS:
        copy = folder / f"{macro}.v"
        copy.write_text((SKY130_RAMS / f"{macro}.v").read_text().replace("VERBOSE = 1", "VERBOSE = 0"))
        files.append(copy)
    return files


IHP_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# The liberty gives the clock gate's latch as a state table, which synthesis cannot read, so this
# stand-in follows it: the enable is latched while the clock is low.
IHP_CLOCK_GATE = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def ihp_models(tag, folder):
    """Cells from the kit's liberty and the kit's memories.

    Verilator cannot take the kit's Verilog cells, whose flops sample copies of their pins that only the
    timing checks drive, so synthesis writes each cell's function from the liberty instead.
    """
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_cells.v"
    log = folder / "cells.log"
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {IHP_LIBERTY}; "
                                 f"write_verilog -noattr {cells}"], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(tag, f"the IHP cell models were not written, see {log}")
    gate = folder / "sg13g2_clock_gate.v"
    gate.write_text(IHP_CLOCK_GATE)
    return [cells, gate] + [IHP_RAMS / f"{macro}.v" for macro in IHP_MACROS]


def build(tag, folder, top, files, threads, extra=()):
    """Build once per content of the sources and options; return the binary."""
    folder.mkdir(parents=True, exist_ok=True)
    command = VERILATOR + ["-j", str(threads), "--top-module", top, *extra]
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    digest = digest.hexdigest()
    binary = folder / "obj" / "sim"
    stamp = folder / "sources.sha"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        return binary
    log = folder / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command + [str(path) for path in files] + ["--Mdir", str(folder / "obj"), "-o", "sim"],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:10]
        print("\n".join(errors))
        fail(tag, f"the simulator build failed, see {log}")
    stamp.write_text(digest)
    return binary


def run(binary, arguments, log, timeout):
    """Run a built simulation into a log; return its exit code, or None on a time-out."""
    with open(log, "w") as out:
        try:
            return subprocess.run([str(binary), *arguments], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def rtl_files(tag, file_list, out, patch=None):
    """The RTL's files in list order, from a patched copy of rtl/ under out when a patch is given."""
    need(tag, file_list)
    files = [Path(line.strip()) for line in Path(file_list).read_text().splitlines()
             if line.strip() and not line.strip().startswith(("#", "//"))]
    need(tag, *files)
    if patch is None:
        return files
    need(tag, patch)
    copy = Path(out) / "patched"
    subprocess.run(["rm", "-rf", str(copy)], check=True)
    copy.mkdir(parents=True)
    subprocess.run(["cp", "-r", "rtl", str(copy / "rtl")], check=True)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        fail(tag, f"{patch} does not apply to the RTL")
    return [copy / path for path in files]


def sky130_rams(folder):
    """Only the kit's memory models, for RTL runs, with their message on every access turned off."""
    return sky130_models(folder)[2:]
