#!/usr/bin/env python3
"""Fill the integration notes' @NAME@ figures from the final layout's sign-off, views and reports."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TAG = "integration-figures"
CORNERS = {"SS": "ss_100C_1v60", "TT": "tt_025C_1v80", "FF": "ff_n40C_1v95"}
SUPPLY_LIMIT_PCT = 3.0
DENSITY_LAYERS = ["li1", "m1", "m2", "m3", "m4", "m5"]
PLACEHOLDER = re.compile(r"@([A-Z0-9_]+)@")


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def number(value, digits):
    return f"{value:,.{digits}f}"


def signoff_figures(folder, figures):
    report = json.loads(need(folder / "report.json").read_text())
    found = report.get("figures", {})

    def take(name):
        if name not in found:
            fail(f"{folder / 'report.json'} has no figure {name}")
        return found[name]

    source = f"{folder}/report.json"
    for key, corner in CORNERS.items():
        for clock in ("clk", "hclk"):
            figures[f"{clock.upper()}_ARRIVAL_{key}"] = (
                number(take(f"clock_arrival_{clock}_func_{corner}_ns"), 3), f"{source} clock_arrival_{clock}_func_{corner}_ns")
    figures["POWER_MW"] = (number(take("power_mw"), 1), f"{source} power_mw")
    figures["MACRO_POWER_MW"] = (number(take("macro_power_mw"), 1), f"{source} macro_power_mw")
    drop = take("ir_drop_pct")
    figures["IR_DROP_PCT"] = (number(drop, 2), f"{source} ir_drop_pct")
    figures["IR_DROP_MV"] = (number(take("ir_drop_mv"), 1), f"{source} ir_drop_mv")
    figures["HUB_DROP_PCT"] = (number(SUPPLY_LIMIT_PCT - drop, 2), f"{SUPPLY_LIMIT_PCT}% less {source} ir_drop_pct")


def port_margins(folder, figures):
    """The least setup slack of paths from m_llr_ready, at the slow corner in func."""
    path = need(folder / "timing" / "func" / CORNERS["SS"] / "sta.tsv")
    slacks = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7 and fields[1:3] == ["max", "setup"] and fields[6] == "m_llr_ready":
            slacks.append(float(fields[4]))
    if not slacks:
        fail(f"{path} has no setup slack from m_llr_ready")
    figures["M_LLR_READY_SLACK"] = (number(min(slacks), 2), f"{path}, least setup slack of the rows that start at m_llr_ready")


def scan_chains(report, figures):
    chains = re.findall(r"^chain (\d+) (\w+)\s+(\d+) flops", need(report).read_text(), re.M)
    if len(chains) != 8:
        fail(f"{report} gives {len(chains)} chains, not 8")
    lengths = {int(chain): (clock, int(count)) for chain, clock, count in chains}
    core = [lengths[chain][1] for chain in range(7)]
    if {lengths[chain][0] for chain in range(7)} != {"clk"} or lengths[7][0] != "hclk":
        fail(f"{report}: chains 0 to 6 must be on clk and chain 7 on hclk")
    shared = max(set(core), key=core.count)
    figures["SCAN_CHAIN_CLK"] = (number(shared, 0), f"{report}, the length of most of chains 0 to 6")
    others = [f"chain {chain} {number(core[chain], 0)}" for chain in range(7) if core[chain] != shared]
    figures["SCAN_CHAIN_CLK_OTHERS"] = ((" (" + ", ".join(others) + ")") if others else "", f"{report}, chains 0 to 6 of another length")
    figures["SCAN_CHAIN_HCLK"] = (number(lengths[7][1], 0), f"{report}, chain 7")
    figures["SCAN_LONGEST"] = (number(max(count for _, count in lengths.values()), 0), f"{report}, the longest chain")
    figures["SCAN_FLOPS"] = (number(sum(count for _, count in lengths.values()), 0), f"{report}, all chains")


def revision_bits(netlist, expected, figures):
    """Each revision tie cell's wired pin and the pin that it drives, from the final netlist."""
    text = need(netlist).read_text()
    loads = {}
    for cell, instance, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            loads.setdefault(net.strip(), []).append((instance.lstrip("\\"), pin, cell))
    value = 0
    for bit in range(8):
        name = f"u_regfile.g_revision[{bit}].u_bit.u_cell"
        pins = {pin: net for net, users in loads.items() for instance, pin, _ in users if instance == name}
        if set(pins) != {"HI", "LO"}:
            fail(f"{netlist}: no tie cell {name} with HI and LO")
        wired = {pin: [f"{instance}/{other}" for instance, other, _ in loads[net] if instance != name]
                 for pin, net in pins.items()}
        used = [pin for pin in ("HI", "LO") if wired[pin]]
        if len(used) != 1 or len(wired[used[0]]) != 1:
            fail(f"{netlist}: {name} drives {wired}, where exactly one pin with one load is expected")
        value |= (used[0] == "HI") << bit
        figures[f"REVISION_PIN_{bit}"] = (used[0], f"{netlist}, the pin of {name} with a load")
        figures[f"REVISION_VALUE_{bit}"] = (str(int(used[0] == "HI")), f"{netlist}, HI reads 1")
        figures[f"REVISION_LOAD_{bit}"] = (wired[used[0]][0], f"{netlist}, the load of that pin")
    if value != expected:
        fail(f"{netlist}: the tie cells give REVISION 0x{value:08X}, not 0x{expected:08X}")


def reference_pin(views, figures):
    """The register that the func SDC's s_sym_valid budget counts from."""
    sdc = need(views / "maelstrom_rcd_sky130hd_func.sdc")
    found = re.search(r"^set_input_delay \S+ -clock \[get_clocks \{clk\}\] -max .*-reference_pin \[get_pins \{([^}]+)\}\] "
                      r"\[get_ports \{s_sym_valid\}\]$", sdc.read_text(), re.M)
    if not found:
        fail(f"{sdc} has no maximum input delay on s_sym_valid against a reference pin")
    figures["CLK_REFERENCE_PIN"] = (found.group(1), f"{sdc}, the -max input delay of s_sym_valid")


def density(log, figures):
    free = dict(re.findall(r"^(\w+)_ca_density is ([0-9.eE+-]+)$", need(log).read_text(), re.M))
    for layer in DENSITY_LAYERS:
        if layer not in free:
            fail(f"{log} gives no density for {layer}")
        figures[f"DENSITY_{layer.upper()}"] = (number(100 * (1 - float(free[layer])), 1), f"{log}, 1 - {layer}_ca_density")


def ihp_timing(folder, figures):
    runs = {"IHP_SETUP_CLK": ("func_slow_1p08V_125C_setup.rpt", "clk"),
            "IHP_SETUP_HCLK": ("func_slow_1p08V_125C_setup.rpt", "hclk")}
    for name, (report, clock) in runs.items():
        found = re.search(rf"^{clock}: PASS, WNS ([-0-9.]+) ns", need(folder / report).read_text(), re.M)
        if not found:
            fail(f"{folder / report} has no passing summary line for {clock}")
        figures[name] = (number(float(found.group(1)), 2), f"{folder / report}, summary line of {clock}")
    holds = []
    for report in ("func_fast_1p32V_m40C_hold.rpt", "shift_fast_1p32V_m40C_hold.rpt"):
        holds += [float(value) for value in
                  re.findall(r"^\w+: PASS, WNS ([-0-9.]+) ns", need(folder / report).read_text(), re.M)]
    if not holds:
        fail(f"no hold summary in {folder}")
    figures["IHP_HOLD"] = (number(min(holds), 2), f"{folder}/*_fast_1p32V_m40C_hold.rpt, least summary WNS")


def spares(def_file, figures):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("spare_reach.py")), str(need(def_file))],
                            capture_output=True, text=True)
    found = re.search(r"(\d+) groups, (\d+) gates; of (\d+) standard cells the farthest lies (\d+) um", result.stdout)
    if result.returncode != 0 or not found:
        fail(f"spare_reach.py gave no reach on {def_file}: {result.stdout.strip()[-200:]}")
    groups, gates, _, reach = (int(value) for value in found.groups())
    source = f"scripts/spare_reach.py {def_file}"
    figures["SPARE_GROUPS"] = (str(groups), source)
    figures["SPARE_GATES"] = (number(gates, 0), source)
    figures["SPARE_REACH_UM"] = (str(reach), source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("doc", type=Path, help="the notes with @NAME@ figures")
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off folder")
    parser.add_argument("--views", type=Path, required=True, help="the views' folder")
    parser.add_argument("--scan-report", type=Path, required=True)
    parser.add_argument("--density-log", type=Path, required=True)
    parser.add_argument("--ihp-timing", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final DEF")
    parser.add_argument("--revision", type=lambda text: int(text, 0), required=True, help="the word REVISION must read")
    parser.add_argument("--out", type=Path, required=True, help="the notes with the figures filled in")
    args = parser.parse_args()

    figures = {}
    signoff_figures(args.signoff, figures)
    port_margins(args.signoff, figures)
    scan_chains(args.scan_report, figures)
    revision_bits(args.views / "maelstrom_rcd_sky130hd.v", args.revision, figures)
    reference_pin(args.views, figures)
    density(args.density_log, figures)
    ihp_timing(args.ihp_timing, figures)
    spares(args.def_file, figures)

    text = need(args.doc).read_text()
    wanted = set(PLACEHOLDER.findall(text))
    unknown = sorted(wanted - set(figures))
    unused = sorted(set(figures) - wanted)
    if unknown or unused:
        fail(f"figures without a value: {', '.join(unknown) or 'none'}; values without a place: {', '.join(unused) or 'none'}")
    for name in sorted(figures):
        value, source = figures[name]
        print(f"{name:22s} {value:>34s}  {source}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    header = (f".. Written by make lp-integration-figures from {args.doc.name} and the figures of the lp level's\n"
              f".. sign-off, views and reports; change the template, not this file.\n\n")
    args.out.write_text(header + PLACEHOLDER.sub(lambda found: figures[found.group(1)][0], text))
    print(f"{TAG}: PASS, {len(figures)} figures written into {args.out}")


if __name__ == "__main__":
    main()
