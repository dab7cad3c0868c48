#!/usr/bin/env python3
"""Tabulate the worst paths of a sign-off run and the worst slack of each path group at risk, for a run record."""
import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TAG = "worst-paths"
MODE = "func"
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
TOP = 5
SESSION_SECONDS = 1800

SETUP_ROLES = {"setup", "output setup"}
HOLD_ROLES = {"hold", "output hold"}

# Groups at risk. A side names instances (cells), ports or a clock by glob patterns, as the timer's own
# get_cells, get_ports and get_clocks take them, so that a group missing from the sign-off's reports can be
# timed again with the same words. An empty side matches every path.
GROUPS = [
    ("Memory read data to its capture register", ("cells", ["u_store.*u_macro"]), None),
    ("Scheduler pick and issue", None,
     ("cells", ["u_scheduler.issued*", "u_scheduler.job_*", "u_scheduler.reading*", "u_scheduler.count_jobs*",
                "u_scheduler.count_combines*"])),
    ("Lane partial products", None, ("cells", ["u_combiner.g_lane*.u_lane.prod_*"])),
    ("Lane complex add", None, ("cells", ["u_combiner.g_lane*.u_lane.rot_*"])),
    ("Lane sum over replicas", None, ("cells", ["u_combiner.g_lane*.u_lane.sum_*"])),
    ("``m_llr_*`` outputs", None, ("ports", ["m_llr_valid", "m_llr_data*", "m_llr_last", "m_llr_tag*"])),
    ("``m_llr_ready`` input", ("ports", ["m_llr_ready"]), None),
    ("``s_res_*`` inputs", ("ports", ["s_res_valid", "s_res_data*"]), None),
    ("``s_res_ready`` output", None, ("ports", ["s_res_ready"])),
    ("Crossing ``clk`` to ``hclk``", ("clocks", ["clk"]), ("clocks", ["hclk"])),
    ("Crossing ``hclk`` to ``clk``", ("clocks", ["hclk"]), ("clocks", ["clk"])),
]


def fail(message):
    print(f"{TAG}: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


class Corner:
    """One corner's sta.tsv, with the clocks, ports, arcs, exceptions and endpoint slacks it holds."""

    def __init__(self, folder):
        self.folder = folder
        self.facts = need(folder / "sta.tsv")
        self.rows = defaultdict(list)
        for line in self.facts.read_text().splitlines():
            fields = line.split("\t")
            self.rows[fields[0]].append(fields[1:])
        for section in ("sdc", "cell", "cell_arc", "clock", "port", "sink", "slack", "worst", "end"):
            if not self.rows[section]:
                fail(f"{self.facts} has no '{section}' rows")

        self.periods = {name: float(period) for name, period, *_ in self.rows["clock"]}
        self.clock_of_port = {}
        self.delays = {}
        self.exceptions = []
        for command, *words in self.rows["sdc"]:
            if command == "create_clock":
                name = words[words.index("-name") + 1]
                for word in words:
                    if word.startswith("ports:"):
                        self.clock_of_port[word[6:]] = name
            elif command in ("set_input_delay", "set_output_delay") and "-min" not in words:
                clock = words[words.index("-clock") + 1].removeprefix("clocks:")
                port = words[-1].removeprefix("ports:")
                self.delays[port] = (clock, float(words[0]))
            elif command in ("set_max_delay", "set_false_path", "set_multicycle_path", "set_clock_groups"):
                self.exceptions.append((command, words))
        self.ports = {name for name, *_ in self.rows["port"]}
        self.sinks = {pin: clock for clock, pin, *_ in self.rows["sink"]}
        self.cell_of = {}
        for cell, _speed, *instances in self.rows["cell"]:
            for instance in instances:
                self.cell_of[instance] = cell
        self.arcs = defaultdict(list)
        for cell, role, source, target, _edge in self.rows["cell_arc"]:
            self.arcs[cell].append((role, source, target))

        self.slacks = {"max": [], "min": []}
        for side, role, _at_port, slack, end, start in self.rows["slack"]:
            self.slacks[side].append((float(slack), role, end, start))
        worst = {side: float(value) for side, value in self.rows["worst"]}
        for side, label in (("max", "setup"), ("min", "hold")):
            if not self.slacks[side]:
                fail(f"{self.facts} has no {label} slacks")
            if side not in worst or abs(min(self.slacks[side])[0] - worst[side]) > 1e-6:
                fail(f"{self.facts} gives a worst {label} slack of {worst.get(side)} ns, but its endpoints' worst "
                     f"is {min(self.slacks[side])[0]} ns")
        self.sta_inputs = read_sta_inputs(need(folder / "sta.tcl"))

    def clock_pin(self, pin):
        """The pin of the same instance whose clock launches or captures at pin."""
        instance, name = pin.rsplit("/", 1)
        for role, source, target in self.arcs.get(self.cell_of.get(instance), []):
            if target == name and role in ("Reg Clk to Q", "setup", "hold", "recovery", "removal"):
                return f"{instance}/{source}"
            if source == name and role == "Reg Clk to Q":
                return pin
        return None


def read_sta_inputs(script):
    """Layout, libraries, parasitics and constraints that the sign-off's own timing session read."""
    text = script.read_text()
    found = {}
    for name in ("odb", "libs", "spef", "sdc", "vars", "root"):
        match = re.search(rf'^set ::so::{name} (?:\[list (.*)\]|"(.*)")$', text, flags=re.M)
        if not match:
            fail(f"{script} does not name its {name}")
        found[name] = re.findall(r'"([^"]*)"', match.group(1)) if match.group(1) is not None else match.group(2)
    return found


class Netlist:
    """Net connections of the final netlist, enough to follow a clock pin back to its clock port."""

    def __init__(self, path, corner):
        self.corner = corner
        self.pins = {}
        self.drivers = {}
        self.inputs = set()
        text = need(path).read_text()
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("input "):
                self.inputs.add(statement.split()[-1])
                continue
            if statement.startswith("assign "):
                target, source = (side.strip() for side in statement[7:].split("=", 1))
                self.drivers[target] = ("assign", source)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match or match.group(1) in ("module", "wire", "output", "input", "inout"):
                continue
            cell, instance, body = match.groups()
            instance = instance.lstrip("\\")
            connections = {pin: net.strip().lstrip("\\").strip()
                           for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", body) if net}
            self.pins[instance] = connections
            outputs = {target for role, _source, target in corner.arcs.get(cell, [])
                       if role in ("combinational", "Reg Clk to Q")}
            for pin, net in connections.items():
                if pin in outputs:
                    self.drivers[net] = (instance, pin)
        self.ports_behind = {}

    def clock_ports(self, net, seen=None):
        """Input ports that reach net through buffers, inverters, gates and clock gates."""
        if net in self.ports_behind:
            return self.ports_behind[net]
        seen = seen or set()
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        if re.sub(r"\[\d+\]$", "", net) in self.inputs:
            found.add(net)
        driver = self.drivers.get(net)
        if driver and driver[0] == "assign":
            found |= self.clock_ports(driver[1], seen)
        elif driver:
            instance, pin = driver
            cell = self.corner.cell_of.get(instance)
            for role, source, target in self.corner.arcs.get(cell, []):
                if role == "combinational" and target == pin and source in self.pins[instance]:
                    found |= self.clock_ports(self.pins[instance][source], seen)
        self.ports_behind[net] = found
        return found


class Clocks:
    """The clock at either end of a path: by the port's delay, by the tree's sink, else along the netlist."""

    def __init__(self, corner, netlist):
        self.corner = corner
        self.netlist = netlist

    def of(self, pin):
        if pin in self.corner.ports:
            return self.corner.delays.get(pin, (None,))[0]
        clock_pin = self.corner.clock_pin(pin)
        if clock_pin is None:
            return None
        if clock_pin in self.corner.sinks:
            return self.corner.sinks[clock_pin]
        instance, name = clock_pin.rsplit("/", 1)
        net = self.netlist.pins.get(instance, {}).get(name)
        clocks = sorted({self.corner.clock_of_port[port] for port in self.netlist.clock_ports(net)
                         if port in self.corner.clock_of_port}) if net else []
        return "/".join(clocks) or None


def launch_edges(libraries, cells):
    """The edge of its clock after which each memory output drives, from the memories' Liberty."""
    edges = {}
    for library in libraries:
        text = Path(library).read_text(errors="replace")
        for cell in cells:
            start = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
            if not start:
                continue
            body = text[start.end():]
            following = re.search(r'\bcell\s*\(', body)
            body = body[:following.start()] if following else body
            for group in re.finditer(r'\b(?:bus|pin)\s*\(\s*"?(\w+)', body):
                timing = re.search(r'timing_type\s*:\s*"?(\w+)', body[group.end():group.end() + 3000])
                if timing and timing.group(1) in ("rising_edge", "falling_edge"):
                    edges.setdefault((cell, group.group(1)), timing.group(1).split("_")[0])
    return edges


def read_report(path):
    """Paths of a report_checks text: startpoint and its clock, endpoint, group and slack."""
    paths = []
    for block in need(path).read_text().split("Startpoint: ")[1:]:
        start = re.match(r"(\S+)\s*(?:\(([^)]*)\))?", block)
        end = re.search(r"^Endpoint: (\S+)\s*(?:\(([^)]*)\))?", block, flags=re.M)
        group = re.search(r"^Path Group: (.+)$", block, flags=re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, flags=re.M)
        if not (end and group and slack):
            fail(f"{path} holds a path without its endpoint, group or slack")
        launch = re.search(r"clocked by (\S+)", start.group(2) or "")
        capture = re.search(r"clocked by (\S+)", end.group(2) or "")
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1)), "launch": launch.group(1) if launch else None,
                      "capture": capture.group(1) if capture else None,
                      "edge": "falling" if "falling edge" in (start.group(2) or "") else "rising"})
    return paths


def matches(side, name, clock):
    if side is None:
        return True
    kind, patterns = side
    if kind == "clocks":
        return clock in patterns
    if "/" in name:
        if kind != "cells":
            return False
        name = name.rsplit("/", 1)[0]
    elif kind != "ports":
        return False
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def literal(text):
    return f"``{text}``"


def clock_text(launch, capture):
    launch, capture = launch or "?", capture or "?"
    return launch if launch == capture else f"{launch} to {capture}"


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def exception_text(corner, launch, capture, side):
    """How the constraints bound the setup (max) or hold (min) side of the paths from launch to capture."""
    bound = []
    for command, words in corner.exceptions:
        ends = [words[words.index(flag) + 1] if flag in words else None for flag in ("-from", "-to")]
        if ends != [f"clocks:{launch}", f"clocks:{capture}"]:
            continue
        if command == "set_max_delay" and side == "max":
            latency = ", clock latency ignored" if "-ignore_clock_latency" in words else ""
            bound.append(f"``set_max_delay`` {float(words[-1]):.3f} ns{latency}")
        elif command == "set_false_path" and "-setup" not in words and side == "min":
            bound.append("no hold check (``set_false_path -hold``)")
        elif command == "set_false_path" and "-hold" not in words and side == "max":
            bound.append("no setup check (``set_false_path``)")
        elif command not in ("set_max_delay", "set_false_path"):
            bound.append(f"``{command} {' '.join(words)}``")
    return bound


def own_session(args, corner, side, requests, work):
    """Time the groups that the sign-off's reports lack on its own layout, parasitics and constraints."""
    if not args.sta:
        fail(f"groups {', '.join(title for title, *_ in requests)} are not in {corner.facts}, and no timer was given "
             "(--sta) to time them")
    folder = work / f"{corner.folder.name}_{side}"
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for index, (_title, source, target) in enumerate(requests):
        words = [f"group{index}", side]
        for end in (source, target):
            words += [end[0], " ".join(end[1])] if end else ["", ""]
        lines.append("\t".join(words))
    (folder / "requests.tsv").write_text("\n".join(lines) + "\n")
    inputs = corner.sta_inputs
    environment = dict(os.environ, RCD_DB=inputs["odb"], RCD_LIBS=" ".join(inputs["libs"]), RCD_SPEF=inputs["spef"],
                       RCD_SDC=" ".join(inputs["sdc"]), RCD_VARS=" ".join(inputs["vars"]), RCD_ROOT=inputs["root"],
                       RCD_OUT=str(folder.resolve()), RCD_REQUESTS=str((folder / "requests.tsv").resolve()))
    log = folder / "session.log"
    command = shlex.split(args.sta) + [str(Path(__file__).with_name("worst_paths.tcl").resolve())]
    print(f"timing again at {corner.folder.name} ({side}): {', '.join(title for title, *_ in requests)}")
    try:
        with log.open("w") as output:
            code = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        fail(f"the timing session ran over {SESSION_SECONDS} s, see {log}")
    except OSError as error:
        fail(f"the timing session did not start ({error})")
    if code != 0 or "WORST PATHS DONE" not in log.read_text():
        fail(f"the timing session ended with exit {code}, see {log}")
    return [read_report(folder / f"group{index}.rpt") for index in range(len(requests))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="the sign-off's output folder of the level")
    parser.add_argument("--out", type=Path, required=True, help="folder for the table and any timing session")
    parser.add_argument("--sta", help="command that runs a timing script, for groups missing from the reports")
    args = parser.parse_args()

    timing = args.signoff_out / "timing" / MODE
    setup = Corner(timing / SETUP_CORNER)
    hold = Corner(timing / HOLD_CORNER)
    netlist = Netlist(args.signoff_out / "layout" / "final.v", setup)
    clocks = {"max": Clocks(setup, netlist), "min": Clocks(hold, netlist)}
    corners = {"max": setup, "min": hold}
    figures = json.loads(need(args.signoff_out / "report.json").read_text()).get("figures", {})
    reports = {"max": read_report(setup.folder / "setup.rpt"), "min": read_report(hold.folder / "hold.rpt")}
    macro_cells = {setup.cell_of.get(pin.rsplit("/", 1)[0]) for pin, *_ in setup.rows["macro_pin"]} - {None}
    edges = launch_edges(setup.sta_inputs["libs"], macro_cells)

    # worst endpoints
    tables = []
    for side, roles, label, corner_name in (("max", SETUP_ROLES, "setup", SETUP_CORNER),
                                            ("min", HOLD_ROLES, "hold", HOLD_CORNER)):
        corner = corners[side]
        worst = {}
        for slack, role, end, start in corner.slacks[side]:
            if role in roles and (end not in worst or slack < worst[end][0]):
                worst[end] = (slack, role, end, start)
        ranked = sorted(worst.values())[:TOP]
        if len(ranked) < TOP:
            fail(f"{corner.facts} holds {len(ranked)} {label} endpoints, fewer than {TOP}")
        figure = figures.get(f"{label}_slack_{MODE}_{corner_name}_ns")
        if figure is None or abs(figure - ranked[0][0]) > 1e-4:
            fail(f"the worst {label} endpoint at {corner_name} has {ranked[0][0]:.6f} ns, the sign-off's figure is {figure}")
        top_report = min(reports[side], key=lambda path: path["slack"] if path["group"] != "asynchronous" else 1e9)
        if abs(top_report["slack"] - ranked[0][0]) > 1e-4 or top_report["end"] != ranked[0][2].rsplit("/", 1)[0]:
            fail(f"the {label} report at {corner_name} puts {top_report['end']} ({top_report['slack']} ns) first, "
                 f"sta.tsv puts {ranked[0][2]} ({ranked[0][0]} ns)")
        rows = []
        for number, (slack, role, end, start) in enumerate(ranked, 1):
            launch, capture = clocks[side].of(start), clocks[side].of(end)
            if launch is None or capture is None:
                fail(f"no clock found for {start} or {end} at {corner_name}")
            check = "max delay" if launch != capture else role
            rows.append([str(number), f"{slack:.3f}", literal(end), literal(start), clock_text(launch, capture), check])
        tables.append(list_table(f"Worst {label} endpoints, ``{MODE}``, {corner_name}",
                                 ["Rank", "Slack ns", "Endpoint", "Startpoint", "Clock", "Check"], rows,
                                 [3, 8, 40, 40, 10, 10]))

    # groups at risk
    found = {}
    missing = defaultdict(list)
    for title, source, target in GROUPS:
        for side, roles in (("max", SETUP_ROLES), ("min", HOLD_ROLES)):
            corner = corners[side]
            members = []
            for slack, role, end, start in corner.slacks[side]:
                if role not in roles:
                    continue
                launch, capture = (clocks[side].of(start), clocks[side].of(end)) \
                    if "clocks" in ((source or ("",))[0], (target or ("",))[0]) else (None, None)
                if matches(source, start, launch) and matches(target, end, capture):
                    members.append((slack, end, start))
            if members:
                slack, end, start = min(members)
                launch, capture = clocks[side].of(start), clocks[side].of(end)
                if launch is None or capture is None:
                    fail(f"no clock found for {start} or {end} at {corner.folder.name}")
                edge = "rising"
                if "/" in start:
                    instance, pin = start.rsplit("/", 1)
                    edge = edges.get((corner.cell_of.get(instance), re.sub(r"\[\d+\]$", "", pin)), "rising")
                count = len({end for _, end, _ in members})
                found[title, side] = dict(slack=slack, end=end, start=start, launch=launch, capture=capture, edge=edge,
                                          origin=f"sign-off, {count} endpoint{'s' if count != 1 else ''}")
            elif side == "min" and source and source[0] == "clocks" and any(
                    "no hold check" in text for text in exception_text(corner, source[1][0], target[1][0], side)):
                found[title, side] = None
            else:
                missing[side].append((title, source, target))
    for side, requests in missing.items():
        for (title, *_), paths in zip(requests, own_session(args, corners[side], side, requests, args.out / "sessions")):
            if not paths:
                fail(f"neither the sign-off's reports nor a timing session of its own found paths of '{title}'")
            path = min(paths, key=lambda path: path["slack"])
            if path["launch"] is None or path["capture"] is None:
                fail(f"the timing session names no clock at {path['start']} or {path['end']}")
            found[title, side] = dict(path, origin="own timing session")

    rows = []
    for title, source, target in GROUPS:
        for side, label in (("max", "setup"), ("min", "hold")):
            corner = corners[side]
            path = found[title, side]
            if path is None:
                launch, capture = source[1][0], target[1][0]
                rows.append([title, f"{label}, {corner.folder.name}", "none", "\\-", "\\-", clock_text(launch, capture),
                             "; ".join(exception_text(corner, launch, capture, side)), "sign-off"])
                continue
            start, end, launch, capture = path["start"], path["end"], path["launch"], path["capture"]
            period = corner.periods[capture]
            bound = exception_text(corner, launch, capture, side) if launch != capture else []
            if bound:
                pass
            elif side == "min":
                bound = ["launched half a period after the capture edge" if path["edge"] == "falling" else "same edge"]
            elif end in corner.delays:
                bound = [f"output delay {corner.delays[end][1]:.3f} ns of {period:.3f} ns"]
            elif start in corner.delays:
                bound = [f"input delay {corner.delays[start][1]:.3f} ns of {period:.3f} ns"]
            elif path["edge"] == "falling":
                bound = [f"half period, {period / 2:.3f} ns (read data after the falling edge)"]
            else:
                bound = [f"period {period:.3f} ns"]
            rows.append([title, f"{label}, {corner.folder.name}", f"{path['slack']:.3f}", literal(end), literal(start),
                         clock_text(launch, capture), "; ".join(bound), path["origin"]])
    tables.append(list_table(f"Worst slack of the groups at risk, ``{MODE}``",
                             ["Group", "Check", "Slack ns", "Endpoint", "Startpoint", "Clock", "Bound", "From"],
                             rows, [16, 12, 7, 26, 26, 8, 16, 10]))

    notes = ("The sign-off keeps the worst path of each endpoint in each path group, so a group chosen by its "
             "startpoint (a memory or an input port) shows its paths where they are the worst at their endpoint. "
             "Crossings are the paths whose launch and capture clocks differ.")
    text = "\n".join("\n".join(table) + "\n" for table in tables) + "\n" + notes + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "worst_paths.rst").write_text(text)
    groups = {title: {label: (None if found[title, side] is None else found[title, side]["slack"])
                      for side, label in (("max", "setup"), ("min", "hold"))} for title, _, _ in GROUPS}
    (args.out / "worst_paths.json").write_text(json.dumps(groups, indent=1) + "\n")
    print(text)
    own = sorted({title for (title, _side), path in found.items() if path and path["origin"] == "own timing session"})
    print(f"{TAG}: PASS, {len(GROUPS)} groups tabulated from {args.signoff_out}"
          + (f", timed in a session of its own: {', '.join(own)}" if own else ""))


if __name__ == "__main__":
    main()
