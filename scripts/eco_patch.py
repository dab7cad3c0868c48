#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for the ECO stage on a routed database.

Every input pin of a register, clock gate or memory, and every output port, is an endpoint. An endpoint
changes when the function of its fan-in cone, read back to registers, ports, memories and ties, differs
between the old and the new netlist, or when the cone starts from other points. Functions are compared by
simulating both netlists on the same random words at those starting points, so buffering, sizing and
restructuring by synthesis count as no change. The equivalence proof of the final netlist stands behind
the comparison.
The patch holds the new netlist's cones of the changed endpoints, the registers that are new or gone, and
the endpoint pins to reconnect. Registers go by their output net, which synthesis keeps; gate and net names
do not match between the two netlists.
"""
import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

# Bits of random simulation behind each signature, in three parts: words with ones and zeros equally likely,
# words with mostly zeros (one bit in 16 set) and words with mostly ones. A carry or borrow that needs a run of
# equal bits, almost never seen under even words, then shows in one of the skewed parts.
EVEN_BITS = 1024
SKEWED_BITS = 512
SKEW = 4
WIDTH = EVEN_BITS + 2 * SKEWED_BITS
MASK = (1 << WIDTH) - 1
# fewest ones, or zeros, in the signature of a net that may be reused
RARE = 64

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def fail(message):
    print(f"eco-patch: FAIL, {message}")
    sys.exit(1)


def db_name(token):
    """The database's name for a Verilog net or instance token."""
    token = token.strip()
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token.replace(" ", "")


class Library:
    """Pin directions and kinds of cells, read from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.functions = {}
        self.sequential = set()
        self.macros = set()
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        text = path.read_text()
        is_macro = "sram" in path.name
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            outputs, inputs = set(), set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                (outputs if pin.group(3) == "output" else inputs).add(pin.group(1))
                if pin.group(3) == "output":
                    rest = body[pin.end():]
                    next_pin = re.search(r"\bpin\s*\(", rest)
                    scope = rest[:next_pin.start()] if next_pin else rest
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", scope)
                    if function:
                        self.functions[(name, pin.group(1))] = python_expression(function.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                (outputs if bus.group(3) == "output" else inputs).add(bus.group(1))
            self.outputs[name] = outputs
            self.inputs[name] = inputs
            if is_macro:
                self.macros.add(name)
                self.sequential.add(name)
            elif re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                self.sequential.add(name)

    def evaluate(self, master, pin, values):
        expression = self.functions.get((master, pin))
        if expression is None:
            fail(f"no function for {master}/{pin}")
        return eval(expression, {"__builtins__": {}}, values) & MASK

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return pin in self.outputs[master] or base in self.outputs[master]


def python_expression(function):
    """A Liberty function as a Python expression on integers, with ~ taken within the signature width."""
    text = function.replace("+", "|").replace("*", "&").replace("!", "~")
    text = re.sub(r"([A-Za-z_][\w]*|\))\s*'", r"(~\1)", text)
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    return text


def uniform_bits(key, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{key}:{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "big") & ((1 << bits) - 1)


def random_word(key):
    """A starting point's word: even bits, then bits mostly 0 (AND of SKEW words), then mostly 1 (OR)."""
    even = uniform_bits(key, EVEN_BITS)
    low = (1 << SKEWED_BITS) - 1
    high = 0
    for draw in range(SKEW):
        low &= uniform_bits(f"{key}:low{draw}", SKEWED_BITS)
        high |= uniform_bits(f"{key}:high{draw}", SKEWED_BITS)
    return even | (low << EVEN_BITS) | (high << (EVEN_BITS + SKEWED_BITS))


class Netlist:
    def __init__(self, path, library, identities=None):
        text = Path(path).read_text()
        self.library = library
        # a register's identity by its instance, for a netlist whose output nets were renamed by layout
        self.identities = identities or {}
        self.inputs, self.outputs = [], []
        for direction, high, low, name in PORT_DECL.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        body = text[text.index(";") + 1:]
        self.cells = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
                continue
            if master not in library.outputs:
                fail(f"{path}: cell {master} is in no Liberty file")
            pins = {pin: db_name(net) for pin, net in CONNECTION.findall(connections) if net}
            self.cells[db_name(name)] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.port_nets = set(self.inputs)

    def is_leaf_cell(self, master):
        return master in self.library.sequential or not self.library.inputs[master]

    def register_of(self, name):
        """The register's identity: the net on its Q pin (or its instance name for other state cells)."""
        if name in self.identities:
            return self.identities[name]
        master, pins = self.cells[name]
        if master in self.library.macros or "dlclkp" in master:
            return ("inst", name)
        if "Q" in pins:
            return ("reg", pins["Q"])
        return ("inst", name)

    def leaf(self, net):
        if net in self.port_nets:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if not self.library.inputs[master]:
            return ("const", "1" if pin == "HI" else "0")
        if master in self.library.sequential:
            kind, identity = self.register_of(name)
            return ("reg", identity) if kind == "reg" and pin == "Q" else ("pin", f"{identity}/{pin}")
        return None

    def signatures(self):
        """A random-simulation word of each endpoint, from words keyed by the starting points' names."""
        memo = self.values = {}
        support = self.supports = {}
        self.value_of = lambda net: value(net)
        self.support_of = lambda net: starts(net)

        def starts(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in support:
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    support[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                    continue
                cell, _ = self.driver[current]
                master, pins = self.cells[cell]
                inputs = [n for p, n in pins.items() if not self.library.is_output(master, p)]
                if expanded:
                    support[current] = frozenset().union(*(support[n] for n in inputs))
                    continue
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in support)
            return support[net]

        def value(net):
            stack = [(net, False)]
            active = set()
            while stack:
                current, expanded = stack.pop()
                if current in memo:
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    kind, name = leaf
                    memo[current] = (0 if name == "0" else MASK) if kind == "const" else random_word(leaf)
                    continue
                cell, pin = self.driver[current]
                master, pins = self.cells[cell]
                inputs = {p: n for p, n in pins.items() if not self.library.is_output(master, p)}
                if expanded:
                    active.discard(current)
                    memo[current] = self.library.evaluate(master, pin, {p: memo[n] for p, n in inputs.items()})
                    continue
                if current in active:
                    fail(f"a combinational loop through {current}")
                active.add(current)
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in memo)
            return memo[net]

        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(master) or not self.library.inputs[master]:
                continue
            identity = self.register_of(name)
            for pin, net in pins.items():
                if not self.library.is_output(master, pin):
                    result[(identity, pin)] = (value(net), starts(net))
        for port in self.outputs:
            if port in self.driver or port in self.port_nets:
                result[(("port", port), "")] = (value(port), starts(port))
        return result

    def cone(self, net, cells, reuse=None):
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None or (reuse is not None and net in reuse):
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if not self.library.is_output(master, p))


def kind_of(master):
    """A cell's name without its drive strength."""
    return re.sub(r"_\d+$", "", master)


def tcl_word(text):
    return "{" + text + "}"


USED_REUSE = set()


def reference(netlist, net, internal, reuse):
    if net in reuse:
        USED_REUSE.add(net)
        return "{net " + tcl_word(reuse[net]) + "}"
    leaf = netlist.leaf(net)
    if leaf is None:
        return internal.setdefault(net, f"eco_net_{len(internal)}")
    kind, name = leaf
    if kind == "undriven":
        fail(f"net {net} of the new netlist has no driver")
    return "{" + kind + " " + tcl_word(name) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the synthesized netlist that the database was built from")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", help="the database's netlist: gates of the old netlist that it still has are "
                        "reused where the new cones compute the same function")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--copy", action="append", default=[], metavar="PATTERN",
                        help="registers (glob on their output net) whose cones are copied even where their function "
                        "is unchanged, so that the final netlist has the new netlist's structure there")
    parser.add_argument("--tcl", required=True, help="the patch, as Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the two netlists have different ports")
    old_signatures = old.signatures()
    new_signatures = new.signatures()

    old_state = {old.register_of(n): old.cells[n][0] for n, (m, _) in old.cells.items() if m in library.sequential}
    new_state = {new.register_of(n): (n, new.cells[n][0]) for n, (m, _) in new.cells.items() if m in library.sequential}
    added = sorted(k for k in new_state if k not in old_state)
    removed = sorted(k for k in old_state if k not in new_state)
    remapped = sorted(k for k in new_state if k in old_state and kind_of(old_state[k]) != kind_of(new_state[k][1]))
    if any(kind != "reg" for kind, _ in added + removed + remapped):
        fail(f"clock gates or memories differ: {[k for k in added + removed + remapped if k[0] != 'reg']}")

    # Synthesis may drop a register whose value nothing depends on, or keep one that it dropped before. The
    # database loses the first kind, whose readers then read a constant, and gains the second. A cone whose
    # function is the same and that only differs by reading such a register counts as unchanged.
    dropped = set(removed)
    appeared = set(added)

    def differs(key, signature):
        if key not in old_signatures:
            return True
        old_value, old_support = old_signatures[key]
        new_value, new_support = signature
        return old_value != new_value or old_support - dropped != new_support - appeared

    def copied(key):
        return key[0][0] == "reg" and key[1] in ("D", "DE") and any(fnmatch.fnmatchcase(key[0][1], pattern)
                                                                     for pattern in args.copy)

    changed = sorted(k for k, s in new_signatures.items() if k[0] not in added and (differs(k, s) or copied(k)))
    changed_endpoints = [k for k in changed if k[0] not in remapped]

    # Nets of the new cones that an existing net of the database already computes, by the same simulation
    # and from the same starting points, are taken from the database rather than copied.
    reuse = {}
    if args.layout:
        # The database's own netlist is simulated too, with registers known by the old netlist's names, so
        # that a net is reused only where the database really computes that function under that name.
        identities = {name: old.register_of(name) for name, (master, _) in old.cells.items()
                      if master in library.sequential}
        layout = Netlist(args.layout, library, identities)
        layout.signatures()
        known = {}
        for net in old.driver:
            if old.leaf(net) is None and net in layout.driver and layout.leaf(net) is None:
                key = (old.value_of(net), old.support_of(net) - dropped)
                if key == (layout.value_of(net), layout.support_of(net) - dropped):
                    known.setdefault(key, net)
        # A net that is almost always 0 or 1 under all three kinds of words cannot be told from another such
        # net by simulation, so it is never reused. A borrow or carry passes this through the skewed words.
        for net in new.driver:
            if new.leaf(net) is None:
                value = new.value_of(net)
                if not RARE <= bin(value).count("1") <= WIDTH - RARE:
                    continue
                match = known.get((value, new.support_of(net)))
                if match is not None:
                    reuse[net] = match

    # the new cones
    cone = set()
    identity_cells = {}
    for name, (master, pins) in new.cells.items():
        if master in library.sequential:
            identity_cells[new.register_of(name)] = name
    # A copied cone takes none of the database's nets, so that it has the new netlist's structure throughout.
    copied_cells = set()
    for identity, pin in changed:
        if copied((identity, pin)):
            new.cone(new.cells[identity_cells[identity]][1][pin], copied_cells)
    for name in copied_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if library.is_output(master, pin):
                reuse.pop(net, None)
    for identity, pin in changed:
        if identity[0] == "port":
            cone_net = identity[1]
        else:
            cone_net = new.cells[identity_cells[identity]][1][pin]
        new.cone(cone_net, cone, reuse)
    for identity in added + remapped:
        for pin, net in new.cells[identity_cells[identity]][1].items():
            if not library.is_output(new.cells[identity_cells[identity]][0], pin):
                new.cone(net, cone, reuse)

    internal = {}
    lines = ["# Functional patch written by scripts/eco_patch.py; the ECO stage reads it.",
             f"# old netlist: {args.old}", f"# new netlist: {args.new}", ""]
    lines.append("set eco_cells {")
    for name in sorted(cone):
        master, pins = new.cells[name]
        pairs = []
        for pin, net in sorted(pins.items()):
            pairs.append(pin)
            pairs.append(reference(new, net, internal, reuse))
        lines.append(f"  {{{args.prefix}{name.lstrip('_')} {master} {{{' '.join(pairs)}}}}}")
    lines.append("}")

    lines.append("set eco_endpoints {")
    for identity, pin in changed_endpoints:
        if identity[0] == "port":
            net = identity[1]
            lines.append(f"  {{{{port {tcl_word(identity[1])}}} {{}} {reference_for_port(new, net, internal, reuse)}}}")
            continue
        cell = identity_cells[identity]
        net = new.cells[cell][1][pin]
        lines.append(f"  {{{{{identity[0]} {tcl_word(identity[1])}}} {pin} {reference(new, net, internal, reuse)}}}")
    lines.append("}")

    lines.append("set eco_new_registers {")
    for identity in added + remapped:
        cell = identity_cells[identity]
        master, pins = new.cells[cell]
        pairs = []
        for pin, net in sorted(pins.items()):
            pairs.append(pin)
            pairs.append(reference(new, net, internal, reuse) if not library.is_output(master, pin) else tcl_word(net))
        state = "replaced" if identity in remapped else "new"
        lines.append(f"  {{{tcl_word(identity[1])} {tcl_word(cell)} {master} {state} {{{' '.join(pairs)}}}}}")
    lines.append("}")

    lines.append("set eco_removed_registers {")
    for identity in removed:
        lines.append(f"  {tcl_word(identity[1])}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = [
        f"endpoints compared: {len(new_signatures)}",
        f"endpoints changed: {len(changed_endpoints)}",
        f"endpoints copied although unchanged: {sum(1 for k in changed_endpoints if copied(k) and not differs(k, new_signatures[k]))}",
        f"registers added: {len(added)}",
        f"registers removed: {len(removed)}",
        f"registers with another cell: {len(remapped)}",
        f"patch cells: {len(cone)}",
        f"nets taken from the database: {len({reuse[n] for n in USED_REUSE})}",
        "",
        "changed endpoints:",
    ]
    report += [f"  {identity[1]} {pin}" for identity, pin in changed_endpoints]
    report += ["", "registers added:"] + [f"  {i[1]} ({new_state[i][1]})" for i in added]
    report += ["", "registers removed:"] + [f"  {i[1]} ({old_state[i]})" for i in removed]
    report += ["", "registers with another cell:"] + [f"  {i[1]} ({old_state[i]} to {new_state[i][1]})" for i in remapped]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


def reference_for_port(netlist, net, internal, reuse):
    name, _ = netlist.driver[net]
    master = netlist.cells[name][0]
    if master in netlist.library.sequential or not netlist.library.inputs[master] or net in reuse:
        return reference(netlist, net, internal, reuse)
    return internal.setdefault(net, f"eco_net_{len(internal)}")


if __name__ == "__main__":
    main()
