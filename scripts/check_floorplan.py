#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_BAND = (40.0, 55.0)
HALO_UM = 20.0
CHANNEL_UM = 40.0
MIN_ROW_UM = 14.0
EDGE_TOLERANCE_UM = 2.0
CHAIN_DOMAINS = ["clk"] * 7 + ["hclk"]
READS_NORTH = {"N", "FN"}
READS_SOUTH = {"S", "FS"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
CLOCK_PASS_PINS = ("A", "CLK")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|dlybuf\w*)_\d+$")
# Repair puts inverter pairs on some routed scan links; a chain is followed through them by parity.
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
# cells that only fill rows on a routed layout, left out of the utilization
FILLER = re.compile(r"__(fill|decap)_\d+$")


def read_config(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in section("PINS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        pins[unescape(words[1])] = {
            "x": float(place.group(1)) / units if place else None,
            "y": float(place.group(2)) / units if place else None,
            "layer": layer.group(1) if layer else None,
        }

    nets = {}
    routed_layers = defaultdict(set)
    for item in section("NETS"):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            routed_layers[layer].add(name)
    return die, components, pins, nets, routed_layers


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--config", type=Path, required=True, help="the flow's config.mk")
    parser.add_argument("--place-settings", type=Path, help="the flow's placement settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    notes = []
    settings = read_config(args.config)
    if args.place_settings:
        settings.update(read_config(args.place_settings))
    sizes = read_lef_sizes(args.lef)
    die, components, pins, nets, routed_layers = read_def(args.def_file)

    width = float(settings["RCD_DIE_W"])
    height = float(settings["RCD_DIE_H"])
    notch_x = float(settings["RCD_NOTCH_X"])
    notch_y = float(settings["RCD_NOTCH_Y"])
    margin = float(settings["RCD_CORE_MARGIN"])

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "met4":
        failures.append(f"signals must stop at met4, the flow routes up to {settings.get('MAX_ROUTING_LAYER')}")
    for layer in ("met5",):
        if routed_layers.get(layer):
            failures.append(f"{len(routed_layers[layer])} signal nets use {layer}, which carries only the grid")
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if min(halo) < HALO_UM:
        failures.append(f"macro halo {halo} is under {HALO_UM} um")

    # outline: the L with its notch to the northeast
    expected_die = {(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)}
    if {(round(x, 3), round(y, 3)) for x, y in die} != expected_die:
        failures.append(f"die {die} is not the L of the settings")
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin), (margin, height - margin)]
    core_area = polygon_area(core)

    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing:
        failures.append(f"no LEF size for {missing[:5]}")
        report(failures, notes)
    unplaced = [name for name, c in components.items() if c["status"] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, such as {unplaced[:3]}")
        report(failures, notes)

    macros = {name: c for name, c in components.items() if c["master"].startswith("sky130_sram_")}
    cells = {name: c for name, c in components.items() if name not in macros}

    # utilization on the L: cells, taps and macros over the core (fill and decap of a routed layout aside)
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if not FILLER.search(c["master"]))
    utilization = 100.0 * used / core_area
    notes.append(f"utilization {utilization:.1f}% of the L's core ({core_area / 1e6:.3f} mm2), "
                 f"{len(cells)} cells and {len(macros)} macros")
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        failures.append(f"utilization {utilization:.1f}% lies outside {UTILIZATION_BAND}")

    # macros: halos, channels, orientation
    if len(macros) != 8:
        failures.append(f"{len(macros)} memory macros, the plan has 8")
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    south_top = max((box[3] for box in boxes.values() if box[3] < height / 2), default=0)
    north_bottom = min((box[1] for box in boxes.values() if box[1] > height / 2), default=height)
    for name, box in boxes.items():
        orient = macros[name]["orient"]
        keepout = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
        intruders = [cell for cell, c in cells.items() if overlaps(box_of(c, sizes), keepout)]
        if intruders:
            failures.append(f"{name}: {len(intruders)} cells inside its {HALO_UM} um halo, such as {intruders[:3]}")
        others = [other for key, other in boxes.items() if key != name]
        inner_x = notch_x - margin if box[1] >= notch_y - margin else width - margin
        inner_y = notch_y - margin if box[2] > notch_x - margin else height - margin
        sides = {
            "west": box[0] - max([margin] + [o[2] for o in others if o[2] <= box[0] and o[1] < box[3] and box[1] < o[3]]),
            "east": min([inner_x] + [o[0] for o in others if o[0] >= box[2] and o[1] < box[3] and box[1] < o[3]]) - box[2],
            "south": box[1] - max([margin] + [o[3] for o in others if o[3] <= box[1] and o[0] < box[2] and box[0] < o[2]]),
            "north": min([inner_y] + [o[1] for o in others if o[1] >= box[3] and o[0] < box[2] and box[0] < o[2]]) - box[3],
        }
        for side, gap in sides.items():
            if 0 < gap < CHANNEL_UM:
                failures.append(f"{name}: {gap:.1f} um channel on its {side} side, under {CHANNEL_UM} um")
            if gap < 0:
                failures.append(f"{name}: overlaps its {side} neighbour or the core edge")
        if orient not in READS_NORTH | READS_SOUTH:
            failures.append(f"{name}: orientation {orient} turns its supply straps across the met5 grid")
        elif box[3] <= south_top + 1 and orient not in READS_NORTH:
            failures.append(f"{name}: in the south row its read edge must face north, orientation {orient}")
        elif box[1] >= north_bottom - 1 and orient not in READS_SOUTH:
            failures.append(f"{name}: in the north row its read edge must face south, orientation {orient}")

    # pins by interface
    slot = sorted(boxes.values(), key=lambda box: box[0])
    south_row = [box for box in slot if box[3] <= south_top + 1]
    slot_lx, slot_ux = (south_row[1][2], south_row[2][0]) if len(south_row) == 4 else (0, width)

    def on_edge(pin, edge):
        x, y = pin["x"], pin["y"]
        if edge == "west":
            return x <= EDGE_TOLERANCE_UM
        if edge == "notch_south":
            return abs(y - notch_y) <= EDGE_TOLERANCE_UM and notch_x <= x <= width
        if edge == "notch_west":
            return abs(x - notch_x) <= EDGE_TOLERANCE_UM and notch_y <= y <= height
        return y <= EDGE_TOLERANCE_UM and slot_lx <= x <= slot_ux

    for name, pin in sorted(pins.items()):
        if name in ("VPWR", "VGND"):
            continue
        edge = ("west" if name.startswith("s_sym_") else "notch_south" if name.startswith("m_llr_")
                else "notch_west" if name.startswith("s_res_") else "south_slot")
        if pin["x"] is None:
            failures.append(f"pin {name} is not placed")
        elif not on_edge(pin, edge):
            failures.append(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is not on its {edge} edge")

    # scan chains
    pin_net = {}
    port_net = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                port_net[pin] = net
            else:
                pin_net[(owner, pin)] = net
    loads = defaultdict(list)
    driver = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            owner = driver[net][0]
            net = next((pin_net[(owner, pin)] for pin in CLOCK_PASS_PINS if (owner, pin) in pin_net), None)
        return None

    flops = [name for name, c in cells.items() if re.search(r"__s(e?)df", c["master"])]
    plain = [name for name, c in cells.items() if re.search(r"__e?df[a-z]+_\d", c["master"])]
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[:3]}")
    def reached(net, with_parity=False):
        """Loads and ports that a net reaches, through buffers and inverters; with their parity if asked."""
        found, ports, queue, seen = [], [], [(net, 0)], set()
        while queue:
            current, parity = queue.pop()
            if current is None or (current, parity) in seen:
                continue
            seen.add((current, parity))
            ports += [(pin, parity) for owner, pin in nets.get(current, []) if owner == "PIN"]
            for owner, pin in loads.get(current, []):
                master = cells.get(owner, {}).get("master", "")
                if BUFFER.search(master):
                    queue.append((pin_net.get((owner, "X")), parity))
                elif INVERTER.search(master):
                    queue.append((pin_net.get((owner, "Y")), 1 - parity))
                else:
                    found.append((owner, pin, parity))
        if with_parity:
            return found, ports
        return [(owner, pin) for owner, pin, _ in found], [pin for pin, _ in ports]

    chained = set()
    for index, domain in enumerate(CHAIN_DOMAINS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        ended = False
        while net is not None:
            found, ports = reached(net, with_parity=True)
            following = [(owner, parity) for owner, pin, parity in found if pin == "SCD"]
            if chain and (f"scan_out[{index}]", 0) in ports:
                ended = True
            if chain and (f"scan_out[{index}]", 1) in ports:
                failures.append(f"chain {index} reaches scan_out[{index}] inverted")
            if len(following) != 1:
                break
            flop, parity = following[0]
            if parity:
                failures.append(f"chain {index} inverts its data before {flop}")
            if flop in chain:
                failures.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
        if not chain:
            failures.append(f"chain {index} has no flop after scan_in[{index}]")
            continue
        if not ended:
            failures.append(f"chain {index} does not end on scan_out[{index}]")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {domain}:
            failures.append(f"chain {index} holds flops of {sorted(map(str, clocks))}, it must hold {domain} only")
        last_loads = [(owner, pin) for owner, pin in reached(pin_net.get((chain[-1], "Q")))[0] if pin != "SCD"]
        if len(last_loads) == 1 and last_loads[0][1] == "D" and clock_of(last_loads[0][0]) == domain:
            failures.append(f"chain {index} ends on {chain[-1]}, which is the first stage of a register pair")
        chained.update(chain)
        notes.append(f"chain {index}: {len(chain)} flops on {domain}")
    unchained = [flop for flop in flops if flop not in chained]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")

    report(failures, notes)


def report(failures, notes):
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
