#!/usr/bin/env python3
"""Metal-only patch: the change between two synthesized netlists, built from the spare cells of a routed layout.

Each changed endpoint is first tried as D = c ? g : D_old, with D_old the layout's own net at the pin and c, g nets
of either netlist, proved with BDDs; otherwise its new cone is mapped onto the spare kinds. The mux of that form
may also go in further upstream, where the net that it reads has a driver strong enough for the way out to a
spare. New nets whose estimated slew is too high get spare buffers.
"""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import Library, Netlist, MASK, RARE, WIDTH, db_name, kind_of  # noqa: E402
from spare_drive import SLEW_LIMIT_NS, Drive, wire_pf  # noqa: E402

sys.setrecursionlimit(100000)

SPARE_PINS = {
    "inv_2": (["A"], "Y"),
    "nand2_2": (["A", "B"], "Y"),
    "nor2_2": (["A", "B"], "Y"),
    "mux2_2": (["A0", "A1", "S"], "X"),
    "a21oi_2": (["A1", "A2", "B1"], "Y"),
    "buf_4": (["A"], "X"),
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?_\d)_(\d+)$")
TIE_NAME = re.compile(r"^spare_(\d+)_tie$")

# A BDD larger than this many nodes is given up, and the endpoint falls back to mapping its new cone with
# nets reused by simulation alone, as in ECO 1.
BDD_NODES = 3_000_000
# covering nets paired into an AND for the select of c ? g : D_old
PAIRED = 40
PREFIX = "eco2_"
CELL_PREFIX = "sky130_fd_sc_hd__"
# a spare place that would leave an existing net over the slew limit costs this much more, in um
OVERLOAD_PENALTY = 10_000.0


def fail(message):
    print(f"spare-patch: FAIL, {message}")
    sys.exit(1)


eco_patch.fail = fail


class BddLimit(Exception):
    pass


class Bdd:
    """Reduced ordered BDDs; node 0 is false and node 1 true."""

    def __init__(self, limit):
        self.level = {}
        self.keys = []
        self.nodes = [None, None]
        self.unique = {}
        self.cache = {}
        self.limit = limit

    def var(self, key):
        if key not in self.level:
            self.level[key] = len(self.keys)
            self.keys.append(key)
        return self.make(self.level[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            if node > self.limit:
                raise BddLimit()
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def top(self, f):
        return self.nodes[f][0] if f > 1 else 1 << 30

    def split(self, f, level):
        if f > 1 and self.nodes[f][0] == level:
            return self.nodes[f][1], self.nodes[f][2]
        return f, f

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        result = self.cache.get(key)
        if result is None:
            level = min(self.top(f), self.top(g), self.top(h))
            f0, f1 = self.split(f, level)
            g0, g1 = self.split(g, level)
            h0, h1 = self.split(h, level)
            result = self.make(level, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
            self.cache[key] = result
        return result

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def neg(self, f):
        return self.ite(f, 0, 1)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)


class BddValue:
    def __init__(self, bdd, node):
        self.bdd, self.node = bdd, node

    def wrap(self, other):
        return other.node if isinstance(other, BddValue) else (1 if other else 0)

    def __and__(self, other):
        return BddValue(self.bdd, self.bdd.ite(self.node, self.wrap(other), 0))

    def __or__(self, other):
        return BddValue(self.bdd, self.bdd.ite(self.node, 1, self.wrap(other)))

    def __xor__(self, other):
        return BddValue(self.bdd, self.bdd.xor(self.node, self.wrap(other)))

    def __invert__(self):
        return BddValue(self.bdd, self.bdd.neg(self.node))

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


class Aig:
    """And-inverter graph with structural hashing; a literal is 2 * node + complement, node 0 is false."""

    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.source = {}
        self.strash = {}

    def input(self, reference):
        if reference not in self.inputs:
            self.inputs[reference] = 2 * len(self.fanins)
            self.source[len(self.fanins)] = reference
            self.fanins.append(None)
        return self.inputs[reference]

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        node = self.strash.get((a, b))
        if node is None:
            node = len(self.fanins)
            self.fanins.append((a, b))
            self.strash[(a, b)] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1


def sum_of_products(expression):
    """Cubes of a Liberty function in eco_patch's Python form, or None where it is not a plain sum of products."""
    cubes = []
    for term in expression.split("|"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        if "(" in term or ")" in term:
            return None
        literals = []
        for literal in term.split("&"):
            literal = literal.strip()
            if not re.fullmatch(r"~?\w+", literal):
                return None
            literals.append((literal.lstrip("~"), literal.startswith("~")))
        cubes.append(frozenset(literals))
    return cubes


def factor(aig, cubes, values):
    """An AIG literal for a sum of products, with common literals factored out."""
    if not cubes:
        return 0
    if any(not cube for cube in cubes):
        return 1
    common = frozenset.intersection(*cubes)
    if common:
        result = factor(aig, [cube - common for cube in cubes], values)
        for name, inverted in sorted(common):
            result = aig.conj(result, values[name] ^ inverted)
        return result
    counts = Counter(literal for cube in cubes for literal in cube)
    literal, count = max(sorted(counts.items()), key=lambda item: item[1])
    if count == 1:
        result = 0
        for cube in cubes:
            term = 1
            for name, inverted in sorted(cube):
                term = aig.conj(term, values[name] ^ inverted)
            result = aig.disj(result, term)
        return result
    having = [cube - {literal} for cube in cubes if literal in cube]
    rest = [cube for cube in cubes if literal not in cube]
    inner = aig.conj(values[literal[0]] ^ literal[1], factor(aig, having, values))
    return aig.disj(inner, factor(aig, rest, values))


class AigValue:
    def __init__(self, aig, literal):
        self.aig, self.literal = aig, literal

    def wrap(self, other):
        return other.literal if isinstance(other, AigValue) else (1 if other else 0)

    def __and__(self, other):
        return AigValue(self.aig, self.aig.conj(self.literal, self.wrap(other)))

    def __or__(self, other):
        return AigValue(self.aig, self.aig.disj(self.literal, self.wrap(other)))

    def __xor__(self, other):
        b = self.wrap(other)
        return AigValue(self.aig, self.aig.disj(self.aig.conj(self.literal, b ^ 1), self.aig.conj(self.literal ^ 1, b)))

    def __invert__(self):
        return AigValue(self.aig, self.literal ^ 1)

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__


def evaluate(netlist, net, memo, leaf_value, compute):
    """The value of a net in some algebra, from leaf values and a rule for each cell output."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        value = leaf_value(current)
        if value is not None:
            memo[current] = value
            stack.pop()
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        inputs = {p: n for p, n in pins.items() if not netlist.library.is_output(master, p)}
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = compute(cell, master, pin, {p: memo[n] for p, n in inputs.items()})
        stack.pop()
    return memo[net]


class PatchNetlist(Netlist):
    """A netlist whose programmable ties are starting points of their own: HI is a free input, LO its inverse."""

    def __init__(self, path, library, identities=None, ties=()):
        super().__init__(path, library, identities)
        self.tie_high = {}
        self.tie_low = {}
        self.tie_value = {}
        read = set()
        for master, pins in self.cells.values():
            read.update(net for pin, net in pins.items() if not library.is_output(master, pin))
        for pattern in ties:
            for name in sorted(self.cells):
                plain = name.replace("\\", "")
                if not (fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(plain, pattern)):
                    continue
                master, pins = self.cells[name]
                if library.inputs[master] or not {"HI", "LO"} <= library.outputs[master]:
                    fail(f"programmable tie {name} is a {master}, not a tie cell with HI and LO")
                if name in self.tie_value:
                    continue
                high = pins.get("HI", f"{name}/HI")
                low = pins.get("LO", f"{name}/LO")
                self.tie_high[high] = name
                self.tie_low[low] = name
                self.tie_value[name] = "HI" if high in read else "LO"
                # HI becomes a starting point and LO an inverter of it, so that simulation and BDDs see both
                del self.cells[name]
                self.driver.pop(high, None)
                self.cells[f"{name}/LO"] = ("sky130_fd_sc_hd__inv_1", {"A": high, "Y": low})
                self.driver[low] = (f"{name}/LO", "Y")
        if ties and not self.tie_value:
            fail(f"no tie cell matches {' '.join(ties)}")
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not library.is_output(master, pin):
                    self.loads[net].append((name, pin))

    def leaf(self, net):
        if net in self.tie_high:
            return ("tie", self.tie_high[net])
        return super().leaf(net)


def read_def(path):
    """Component places and port places of a DEF, in um."""
    places, ports = {}, {}
    units = 1000.0
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    port_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
                if line.startswith("END PINS"):
                    break
            elif section == "components":
                match = component.match(line)
                if match:
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units,
                                              match.group(2))
            elif section == "pins":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    port_name = start.group(1)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and port_name and port_name not in ports:
                    ports[port_name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tcl_name(name):
    return "{" + name + "}" if re.search(r"[\\$\[\]\s{}]", name) else name


def state_kinds(paths):
    """The kind of every state cell and the three-state cells, read from Liberty."""
    kinds, three_state = {}, set()
    for path in paths:
        text = Path(path).read_text()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            if "sram" in Path(path).name:
                kinds[name] = "memory"
            elif "clock_gating_integrated_cell" in body:
                kinds[name] = "clock gate"
            elif re.search(r"\bff\s*\(", body):
                kinds[name] = "register"
            elif re.search(r"\blatch\s*\(", body):
                kinds[name] = "latch"
            elif re.search(r"\bstatetable\s*\(", body):
                kinds[name] = "state cell"
            if re.search(r"\bthree_state\s*:", body):
                three_state.add(name)
    return kinds, three_state


class Mapper:
    """Covers AIG literals with the spare kinds and emits the chosen gates, sharing every literal once built."""

    def __init__(self, aig, complement):
        self.aig = aig
        self.complement = complement
        self.built = {}
        self.gates = []
        self.memo = {}
        self.count = 0

    def new_net(self, hint=None):
        self.count += 1
        return f"{PREFIX}{hint}" if hint else f"{PREFIX}n{self.count}"

    def is_free_inverse(self, node):
        reference = self.aig.source.get(node)
        return reference is not None and (reference[0] == "tie" or self.complement(reference) is not None)

    def cost(self, literal):
        if literal in (0, 1) or literal in self.built:
            return 0, None
        node = literal >> 1
        if node not in self.memo:
            self.memo[node] = self.node_cost(node)
        return self.memo[node][literal & 1]

    def and_node(self, literal):
        node = literal >> 1
        return self.aig.fanins[node] if node and self.aig.fanins[node] else None

    def mux_of(self, node):
        """(s, d1, d0) where the node is !(s & d1) & !(!s & d0), the inverse of a multiplexer."""
        a, b = self.aig.fanins[node]
        if not (a & 1 and b & 1):
            return None
        p, q = self.and_node(a ^ 1), self.and_node(b ^ 1)
        if not p or not q:
            return None
        for s, d1 in ((p[0], p[1]), (p[1], p[0])):
            for t, d0 in ((q[0], q[1]), (q[1], q[0])):
                if s == t ^ 1:
                    return s, d1, d0
        return None

    def node_cost(self, node):
        fanins = self.aig.fanins[node]
        if fanins is None:
            return ((0, ("input",)), (0 if self.is_free_inverse(node) else 1, ("inv", 2 * node)))
        a, b = fanins
        cost = self.cost
        positive = [(1 + cost(a ^ 1)[0] + cost(b ^ 1)[0], ("nor2_2", a ^ 1, b ^ 1))]
        negative = [(1 + cost(a)[0] + cost(b)[0], ("nand2_2", a, b))]
        for x, other in ((a, b), (b, a)):
            inner = self.and_node(x ^ 1) if x & 1 else None
            if inner:
                positive.append((1 + cost(inner[0])[0] + cost(inner[1])[0] + cost(other ^ 1)[0],
                                 ("a21oi_2", inner[0], inner[1], other ^ 1)))
        mux = self.mux_of(node)
        if mux:
            s, d1, d0 = mux
            negative.append((1 + cost(s)[0] + cost(d1)[0] + cost(d0)[0], ("mux2_2", s, d1, d0)))
            positive.append((1 + cost(s)[0] + cost(d1 ^ 1)[0] + cost(d0 ^ 1)[0], ("mux2_2", s, d1 ^ 1, d0 ^ 1)))
        best_positive = min(positive, key=lambda item: item[0])
        best_negative = min(negative, key=lambda item: item[0])
        if best_negative[0] + 1 < best_positive[0]:
            best_positive = (best_negative[0] + 1, ("inv", 2 * node + 1))
        elif best_positive[0] + 1 < best_negative[0]:
            best_negative = (best_positive[0] + 1, ("inv", 2 * node))
        return best_positive, best_negative

    def reset(self):
        self.memo = {}

    def gate(self, kind, pins, hint=None):
        for gate in self.gates:
            if gate["kind"] == kind and gate["pins"] == pins:
                return ("new", gate["out"])
        out = self.new_net(hint)
        self.gates.append({"kind": kind, "pins": pins, "out": out})
        return ("new", out)

    def emit(self, literal, hint=None):
        if literal in (0, 1):
            return ("const", literal)
        if literal in self.built:
            return self.built[literal]
        node = literal >> 1
        reference = self.aig.source.get(node)
        if reference is not None and (literal & 1) == 0:
            signal = reference
        elif reference is not None and reference[0] == "tie":
            signal = ("tie", reference[1], "LO" if reference[2] == "HI" else "HI")
        elif reference is not None and self.complement(reference) is not None:
            signal = self.complement(reference)
        else:
            kind, *operands = self.cost(literal)[1]
            if kind == "inv":
                signal = self.gate("inv_2", {"A": self.emit(operands[0])}, hint)
            elif kind in ("nand2_2", "nor2_2"):
                signal = self.gate(kind, {"A": self.emit(operands[0]), "B": self.emit(operands[1])}, hint)
            elif kind == "a21oi_2":
                signal = self.gate(kind, {"A1": self.emit(operands[0]), "A2": self.emit(operands[1]),
                                          "B1": self.emit(operands[2])}, hint)
            else:
                signal = self.gate(kind, {"S": self.emit(operands[0]), "A1": self.emit(operands[1]),
                                          "A0": self.emit(operands[2])}, hint)
        self.built[literal] = signal
        self.reset()
        return signal


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the synthesis that the layout was built from")
    parser.add_argument("--new", required=True, help="the synthesis of the changed RTL")
    parser.add_argument("--layout", required=True, help="the layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PATTERN",
                        help="tie cells of the new netlist (glob on the instance) that are inputs of the patch")
    # Every standard cell stands within 462 um (Manhattan) of a spare group's centre, and a group's gates
    # sit within a few um of it, so 500 um keeps at least one group in reach of any logic.
    parser.add_argument("--reach", type=float, default=500.0, help="largest Manhattan distance in um from a "
                        "spare to any net or cell it joins")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist with the patch applied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    drive = Drive(args.liberty)
    kinds, three_state = state_kinds(args.liberty)
    old = Netlist(args.old, library)
    new = PatchNetlist(args.new, library, ties=args.tie)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the two netlists have different ports")
    old_signatures = old.signatures()
    new_signatures = new.signatures()
    notes = []

    # registers
    old_state = {old.register_of(n): m for n, (m, _) in old.cells.items() if m in library.sequential}
    new_state = {new.register_of(n): (n, m) for n, (m, _) in new.cells.items() if m in library.sequential}
    added = sorted(k for k in new_state if k not in old_state)
    removed = sorted(k for k in old_state if k not in new_state)
    remapped = sorted(k for k in new_state if k in old_state and kind_of(old_state[k]) != kind_of(new_state[k][1]))
    added_set = set(added)

    def new_pin(identity, pin):
        if identity[0] == "port":
            return identity[1]
        return new.cells[new_state[identity][0]][1][pin]

    # An added state cell counts only if an endpoint outside the added cells reads it, directly or through
    # other added cells.
    readers = defaultdict(set)
    endpoint_pins = defaultdict(list)
    for (identity, pin), (_, support) in new_signatures.items():
        endpoint_pins[identity].append(pin)
        for leaf in support:
            readers[leaf].add(identity)

    def read_by(reader, leaf):
        """Whether the simulated value of any pin of the reader changes with the leaf's word inverted."""
        for pin in endpoint_pins[reader]:
            if leaf not in new_signatures[(reader, pin)][1]:
                continue
            net = new_pin(reader, pin)
            memo = {}

            def leaf_value(current):
                if leaf not in new.supports.get(current, ()):
                    return new.values[current]
                if new.leaf(current) == leaf:
                    return new.values[current] ^ MASK
                return None

            def compute(cell, master, output, values):
                return library.evaluate(master, output, values)

            if evaluate(new, net, memo, leaf_value, compute) != new_signatures[(reader, pin)][0]:
                return True
        return False

    observed = set()
    changed_observers = True
    while changed_observers:
        changed_observers = False
        for identity in added:
            if identity in observed:
                continue
            leaves = [("reg", identity[1])] if identity[0] == "reg" else []
            leaves += [leaf for leaf in readers if leaf[0] == "pin" and leaf[1].startswith(f"{identity[1]}/")]
            if any((reader not in added_set or reader in observed) and read_by(reader, leaf)
                   for leaf in leaves for reader in readers[leaf]):
                observed.add(identity)
                changed_observers = True

    def needs(identity):
        name, master = new_state[identity]
        kind = kinds.get(master, "state cell")
        if kind == "register":
            fail(f"the patch needs a register, {identity[1]} ({master}), which the layout lacks")
        fail(f"the patch needs a {kind}, {identity[1]} ({master}), a kind that the spares cannot build")

    # A state cell read only where simulation seldom goes passes the test above, and stops here when the
    # mapping reaches it.
    def needed(leaf):
        for identity in added:
            if leaf == ("reg", identity[1]) or (leaf[0] == "pin" and leaf[1].startswith(f"{identity[1]}/")):
                needs(identity)
        fail(f"the patch reads {leaf[1]}, which the layout lacks")

    unread = [identity for identity in added if identity not in observed]
    for identity in sorted(observed):
        needs(identity)
    for identity in remapped:
        fail(f"the patch needs register {identity[1]} as a {new_state[identity][1]} in place of the layout's "
             f"{old_state[identity]}")

    # changed endpoints
    dropped = set(removed)
    appeared = set(added)

    def differs(key, signature):
        if key not in old_signatures:
            return True
        old_value, old_support = old_signatures[key]
        new_value, new_support = signature
        return old_value != new_value or old_support - dropped != new_support - appeared

    changed = sorted(k for k, s in new_signatures.items() if k[0] not in added_set and differs(k, s))

    # the layout, its registers known by the old netlist's names
    identities = {name: old.register_of(name) for name, (master, _) in old.cells.items()
                  if master in library.sequential}
    layout = PatchNetlist(args.layout, library, identities)
    layout_signatures = layout.signatures()
    instance_of = {}
    for name, (master, _) in layout.cells.items():
        if master in library.sequential:
            instance_of[layout.register_of(name)] = name
    leaf_net = {}
    for net in layout.driver:
        leaf = layout.leaf(net)
        if leaf is not None and leaf[0] in ("reg", "pin"):
            leaf_net.setdefault(leaf, net)
    for port in layout.inputs:
        leaf_net[("port", port)] = port

    def layout_pin(identity, pin):
        if identity[0] == "port":
            return None, identity[1]
        name = instance_of.get(identity)
        if name is None:
            fail(f"the layout has no register {identity[1]}")
        net = layout.cells[name][1].get(pin)
        if net is None:
            fail(f"pin {pin} of {name} is unconnected in the layout")
        return name, net

    # Signatures of the layout's nets, for reuse where no BDD decides; nets that are rarely 0 or 1 are left out.
    signature_index = {}
    for net in layout.driver:
        if layout.leaf(net) is None and net in layout.values:
            value = layout.values[net]
            if RARE <= bin(value).count("1") <= WIDTH - RARE:
                signature_index.setdefault((value, layout.supports[net] - dropped), net)

    # BDDs over the changed endpoints' cones. Starting points with the most readers in the cones come first,
    # so that the address bits of a read multiplexer lead.
    bdd = Bdd(BDD_NODES)
    new_bdd, layout_bdd = {}, {}
    weight = Counter()
    for identity, pin in changed:
        for netlist, net in ((new, new_pin(identity, pin)), (layout, layout_pin(identity, pin)[1])):
            cells = set()
            netlist.cone(net, cells)
            for cell in cells:
                master, pins = netlist.cells[cell]
                for p, n in pins.items():
                    if not library.is_output(master, p):
                        leaf = netlist.leaf(n)
                        if leaf is not None and leaf[0] != "const":
                            weight[leaf] += 1
    for leaf, _ in sorted(weight.items(), key=lambda item: (-item[1], str(item[0]))):
        bdd.var(leaf)

    def bdd_compute(cell, master, pin, values):
        expression = library.functions.get((master, pin))
        if expression is None:
            fail(f"no function for {master}/{pin}")
        wrapped = {p: BddValue(bdd, v) for p, v in values.items()}
        result = eval(expression, {"__builtins__": {}}, wrapped)
        return result.node if isinstance(result, BddValue) else (1 if result else 0)

    def bdd_leaf(netlist):
        def leaf_value(net):
            leaf = netlist.leaf(net)
            if leaf is None:
                return None
            if leaf[0] == "const":
                return 1 if leaf[1] == "1" else 0
            if leaf[0] == "undriven":
                fail(f"net {net} has no driver")
            return bdd.var(leaf)
        return leaf_value

    def function_of(netlist, net):
        memo = new_bdd if netlist is new else layout_bdd
        try:
            return evaluate(netlist, net, memo, bdd_leaf(netlist), bdd_compute)
        except BddLimit:
            return None

    # The layout's nets by function: every net of the changed endpoints' layout cones.
    layout_by_function = {}
    for identity, pin in changed:
        net = layout_pin(identity, pin)[1]
        if function_of(layout, net) is None:
            continue
        cells = set()
        layout.cone(net, cells)
        for cell in cells:
            master, pins = layout.cells[cell]
            for p, n in pins.items():
                if n in layout_bdd:
                    layout_by_function.setdefault(layout_bdd[n], n)
    for leaf, net in leaf_net.items():
        if leaf in bdd.level:
            layout_by_function.setdefault(bdd.var(leaf), net)
            layout_bdd.setdefault(net, bdd.var(leaf))

    # Buffered and inverted copies of those nets anywhere in the layout, so that a gate of the patch can take
    # its input from the copy nearest to its spare
    single_kind = {}
    single_input = {}
    for name, (master, pins) in layout.cells.items():
        if master in library.sequential:
            continue
        inputs = [p for p in pins if not library.is_output(master, p)]
        outputs = [p for p in pins if library.is_output(master, p)]
        if len(inputs) != 1 or len(outputs) != 1 or (master, outputs[0]) not in library.functions:
            continue
        key = (master, outputs[0], inputs[0])
        if key not in single_kind:
            values = (library.evaluate(master, outputs[0], {inputs[0]: 0}),
                      library.evaluate(master, outputs[0], {inputs[0]: MASK}))
            single_kind[key] = {(0, MASK): False, (MASK, 0): True}.get(values)
        if single_kind[key] is not None:
            single_input[pins[outputs[0]]] = (pins[inputs[0]], single_kind[key])
    grown = True
    while grown:
        grown = False
        for net, (source, inverted) in single_input.items():
            if net in layout_bdd or source not in layout_bdd:
                continue
            layout_bdd[net] = bdd.neg(layout_bdd[source]) if inverted else layout_bdd[source]
            layout_by_function.setdefault(layout_bdd[net], net)
            grown = True

    nets_by_function = defaultdict(list)

    def reusable(net):
        """The layout's net with the same function as this net of the new netlist, if there is one whose
        driver, or that of one of its copies, can take a wire out to the nearest spare."""
        function = new_bdd.get(net)
        if function is not None and function in layout_by_function:
            match = layout_by_function[function]
            if not nets_by_function:
                for other, value in layout_bdd.items():
                    nets_by_function[value].append(other)
            return match if any(reachable(copy) for copy in nets_by_function.get(function, [match])) else None
        if net not in new.values:
            return None
        match = signature_index.get((new.values[net], new.supports[net]))
        if match is None:
            return None
        if function is not None:
            layout_function = function_of(layout, match)
            if layout_function is not None:
                if layout_function != function:
                    return None
                layout_by_function.setdefault(function, match)
        return match if reachable(match) else None

    # AIG of the patch: the layout's nets, programmable ties and constants are its inputs
    aig = Aig()
    new_literal = {}

    def aig_leaf(net):
        if net in new.tie_high:
            return aig.input(("tie", new.tie_high[net], "HI"))
        if net in new.tie_low:
            return aig.input(("tie", new.tie_low[net], "HI")) ^ 1
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return 1 if leaf[1] == "1" else 0
            if leaf not in leaf_net:
                needed(leaf)
            return aig.input(("net", leaf_net[leaf]))
        if net in new_bdd or net in new.values:
            match = reusable(net)
            if match is not None:
                return aig.input(("net", match))
        return None

    def aig_compute(cell, master, pin, values):
        if master in three_state:
            fail(f"the patch needs a three-state driver, {cell} ({master}), a kind that the spares cannot build")
        expression = library.functions.get((master, pin))
        if expression is None:
            fail(f"the patch needs {cell} ({master}), whose function the Liberty does not give")
        cubes = sum_of_products(expression)
        if cubes is not None and all(name in values for cube in cubes for name, _ in cube):
            return factor(aig, cubes, values)
        wrapped = {p: AigValue(aig, v) for p, v in values.items()}
        result = eval(expression, {"__builtins__": {}}, wrapped)
        return result.literal if isinstance(result, AigValue) else (1 if result else 0)

    def literal_of_new(net):
        return evaluate(new, net, new_literal, aig_leaf, aig_compute)

    def complement(reference):
        if reference[0] != "net" or reference[1] not in layout_bdd:
            return None
        net = layout_by_function.get(bdd.neg(layout_bdd[reference[1]]))
        return ("net", net) if net is not None else None

    # places
    places, port_places = read_def(args.def_path)
    net_points = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        if name in places:
            for pin, net in pins.items():
                net_points[net].append(places[name][:2])
    for port, place in port_places.items():
        net_points[port].append(place)
    tie_net_set = {net for name, (_, pins) in layout.cells.items() if TIE_NAME.match(name) for net in pins.values()}
    spares = defaultdict(list)
    tie_place = {}
    for name, (x, y, master) in places.items():
        match = SPARE_NAME.match(name)
        if match and match.group(2) in SPARE_PINS:
            spares[match.group(2)].append(name)
        tie = TIE_NAME.match(name)
        if tie:
            tie_place[name] = (x, y)
    if not spares:
        fail("the layout has no spare cells")
    for kind in spares:
        spares[kind].sort()


    # Load of a layout net at the slow corner: its pins but the ones given, and extra pins at places
    def layout_load(net, without=(), extra=()):
        points, capacitance = [], 0.0
        for name, pin in layout.loads.get(net, ()):
            if (name, pin) in without:
                continue
            capacitance += drive.pin_capacitance(layout.cells[name][0], pin)
            if name in places:
                points.append(places[name][:2])
        driver = layout.driver.get(net)
        if driver and driver[0] in places:
            points.append(places[driver[0]][:2])
        for place, extra_capacitance in extra:
            points.append(place)
            capacitance += extra_capacitance
        return capacitance + wire_pf(points)

    def layout_slew(net, without=(), extra=()):
        """Estimated slew of a layout net, None where its driver is no cell with a table (a port, a tie)."""
        driver = layout.driver.get(net)
        if not driver or driver[0] not in layout.cells:
            return None
        return drive.slew(layout.cells[driver[0]][0], driver[1], layout_load(net, without, extra))

    mux_places = [places[name][:2] for name in spares.get("mux2_2", [])]
    mux_at = {places[name][:2]: name for name in spares.get("mux2_2", [])}
    group_places = sorted({places[name][:2] for kind in spares for name in spares[kind]})
    reach_ok = {}

    def reachable(net):
        """Whether the net's driver keeps the slew limit with a wire to the nearest spare."""
        if net not in reach_ok:
            driver = layout.driver.get(net)
            if net in layout.port_nets or not driver or driver[0] not in places or driver[0] not in layout.cells:
                reach_ok[net] = True
            else:
                near = places[driver[0]][:2]
                spare = min(group_places, key=lambda point: distance(point, near))
                slew = layout_slew(net, extra=[(spare, 0.0025)])
                reach_ok[net] = slew is None or slew <= SLEW_LIMIT_NS
        return reach_ok[net]


    mapper = Mapper(aig, complement)

    # endpoints that the layout does not meet yet
    forms = []
    plan = []
    for identity, pin in changed:
        endpoint_net = new_pin(identity, pin)
        instance, old_net = layout_pin(identity, pin)
        target = function_of(new, endpoint_net)
        before = function_of(layout, old_net)
        if target is not None and before is not None and target == before:
            notes.append(f"{identity[1]} {pin}: the layout's net {old_net} already has the new function")
            continue
        if identity[0] == "port":
            fail(f"output port {identity[1]} changes, and a spare cannot take over a port's net")
        plan.append((identity, pin, instance, old_net, endpoint_net, target, before))

    # Candidates for c and g, from the cones of every changed endpoint in both netlists: one net for each
    # function, the layout's first.
    pool, seen = [], set()
    for netlist, memo in ((layout, layout_bdd), (new, new_bdd)):
        cells = set()
        for identity, pin, instance, old_net, endpoint_net, target, before in plan:
            if target is not None and before is not None:
                netlist.cone(old_net if netlist is layout else endpoint_net, cells)
        nets = sorted({n for c in cells for n in netlist.cells[c][1].values() if n in memo})
        for net in nets:
            function = memo[net]
            if function in (0, 1) or function in seen:
                continue
            seen.add(function)
            if netlist is layout:
                pool.append((function, layout.values.get(net), lambda net=net: aig.input(("net", net))))
            else:
                pool.append((function, new.values.get(net), lambda net=net: literal_of_new(net)))
    for high, tie in sorted(new.tie_high.items()):
        pool.append((new_bdd.get(high, bdd.var(("tie", tie))), new.values.get(high),
                     lambda tie=tie: aig.input(("tie", tie, "HI"))))
    literal_cache = {}

    def literal(index):
        if index not in literal_cache:
            literal_cache[index] = pool[index][2]()
        return literal_cache[index]

    endpoint_signal = {}
    endpoint_pin = {}
    mux_input = drive.pin_capacitance(CELL_PREFIX + "mux2_2", "A0")

    # Gates upstream of an endpoint that the search for the mux's place walks through
    CUT_DEPTH = 8
    claimed_muxes = set()
    preferred_mux = {}

    def choose_cut(instance, pin, old_net, target, select, data_literal, data_function):
        """Where the mux goes in. A layout's gates near a register are often too weak to drive a net out to
        the nearest spare, so besides the endpoint's own net every input is tried along the gates upstream
        whose outputs have no other load, the data taken in either polarity. The place with the least
        estimated slew on the net that the mux reads wins, and the endpoint's net whenever it stays in
        the limit."""
        def nearest_mux(near):
            free = [point for point in mux_places if point not in claimed_muxes]
            return min(free, key=lambda point: distance(point, near)) if free else None

        # The mux's own output is a new net, which the buffers below look after.
        def estimate(net, load, near):
            spare = nearest_mux(near) if near is not None else None
            if spare is None:
                return None
            return layout_slew(net, without={load}, extra=[(spare, mux_input)])

        options = []
        if instance in places:
            options.append((estimate(old_net, (instance, pin), places[instance][:2]), instance, pin, old_net,
                            data_literal))
        wanted = bdd.conj(target, select)
        trials = [(data_function, data_literal), (bdd.neg(data_function), data_literal ^ 1), (0, 0), (1, 1)]

        def walk(net, downstream):
            """Cuts on the inputs of the gate that drives this net, whose only load leads to the endpoint."""
            if len(downstream) >= CUT_DEPTH or len(layout.loads.get(net, ())) != 1:
                return
            driver = layout.driver.get(net)
            if not driver or driver[0] not in layout.cells or driver[0] not in places:
                return
            gate, output = driver
            master, pins = layout.cells[gate]
            if master in library.sequential:
                return
            inputs = {p: n for p, n in pins.items() if not library.is_output(master, p)}
            values = {p: function_of(layout, n) for p, n in inputs.items()}
            if None in values.values():
                return
            for gate_pin, input_net in sorted(inputs.items()):
                for function, data in trials:
                    value = bdd_compute(gate, master, output, {**values, gate_pin: function})
                    for stage_gate, stage_master, stage_output, stage_values, fed in downstream:
                        value = bdd_compute(stage_gate, stage_master, stage_output, {**stage_values, fed: value})
                    if bdd.conj(value, select) == wanted:
                        options.append((estimate(input_net, (gate, gate_pin), places[gate][:2]), gate, gate_pin,
                                        input_net, data))
                        break
                walk(input_net, [(gate, master, output, values, gate_pin)] + downstream)

        walk(old_net, [])
        first = options[0] if options else None
        known = [option for option in options if option[0] is not None]
        if first and (first[0] is None or first[0] <= SLEW_LIMIT_NS):
            chosen = first
        elif known:
            chosen = min(known, key=lambda option: option[0])
        else:
            chosen = first or (None, instance, pin, old_net, data_literal)
        # the mux that the estimate counted on is taken for the endpoints that follow, and placed there
        if chosen[1] in places:
            spare = nearest_mux(places[chosen[1]][:2])
            if spare is not None:
                claimed_muxes.add(spare)
                preferred_mux[(chosen[1], chosen[2])] = mux_at[spare]
        return chosen

    # Endpoints with the fewest places for a mux within the slew limit choose first, so that the spares near
    # them are still free.
    def places_for_mux(instance, pin, old_net):
        count = 0
        stack = [(old_net, (instance, pin), 0)]
        while stack:
            net, load, depth = stack.pop()
            near = places.get(load[0])
            if near and mux_places:
                spare = min(mux_places, key=lambda point: distance(point, near[:2]))
                slew = layout_slew(net, without={load}, extra=[(spare, mux_input)])
                count += slew is not None and slew <= SLEW_LIMIT_NS
            driver = layout.driver.get(net)
            if depth >= CUT_DEPTH or len(layout.loads.get(net, ())) != 1 or not driver \
                    or driver[0] not in layout.cells or layout.cells[driver[0]][0] in library.sequential:
                continue
            master, pins = layout.cells[driver[0]]
            stack.extend((n, (driver[0], p), depth + 1) for p, n in pins.items() if not library.is_output(master, p))
        return count

    plan.sort(key=lambda entry: places_for_mux(entry[2], entry[1], entry[3]) if entry[2] else 0)
    for identity, pin, instance, old_net, endpoint_net, target, before in plan:
        label = re.sub(r"\W+", "_", identity[1]).strip("_")
        target_literal = literal_of_new(endpoint_net)
        direct_cost = mapper.cost(target_literal)[0]
        best = (direct_cost, "cone", None)
        if target is not None and before is not None:
            difference = bdd.xor(target, before)
            target_word = new.values.get(endpoint_net)
            difference_word = target_word ^ layout.values[old_net] if target_word is not None else None

            def agrees(word, flip, mask):
                if word is None or mask is None or target_word is None:
                    return True
                return ((word ^ (MASK if flip else 0) ^ target_word) & mask) == 0
            def consider(select, select_word, select_literal, best):
                """The cheapest mux form with this select, if it beats the best so far."""
                inverted = False
                if mapper.cost(select_literal ^ 1)[0] < mapper.cost(select_literal)[0]:
                    select_literal ^= 1
                    inverted = True
                select_cost = mapper.cost(select_literal)[0]
                if select_cost + 1 > best[0] or (select_cost + 1 == best[0] and best[1] != "cone"):
                    return best
                wanted = bdd.conj(target, select)
                options = []
                if wanted == 0:
                    options.append((0, 0))
                if wanted == select:
                    options.append((1, 1))
                for other, (function, word, _) in enumerate(pool):
                    for flip in (0, 1):
                        if agrees(word, flip, select_word) and \
                                bdd.conj(bdd.neg(function) if flip else function, select) == wanted:
                            options.append((literal(other) ^ flip, bdd.neg(function) if flip else function))
                # At equal cost the mux form wins, since its place can move upstream of the endpoint.
                for data_literal, data_function in options:
                    total = select_cost + mapper.cost(data_literal)[0] + 1
                    if total < best[0] or (total == best[0] and best[1] == "cone"):
                        best = (total, "mux", (select_literal, inverted, data_literal, select, data_function))
                return best

            # single nets of either polarity that cover every difference
            selects = []
            for index, (function, word, _) in enumerate(pool):
                for inverted in (False, True):
                    if word is not None and difference_word is not None and \
                            difference_word & ~(word ^ (MASK if inverted else 0)) & MASK:
                        continue
                    if bdd.conj(difference, function if inverted else bdd.neg(function)) == 0:
                        select = bdd.neg(function) if inverted else function
                        select_word = None if word is None else word ^ (MASK if inverted else 0)
                        selects.append((select, select_word, literal(index) ^ inverted))
            for select, select_word, select_literal in selects:
                best = consider(select, select_word, select_literal, best)

            # the AND of two of them, the cheapest and tightest first
            def tightness(entry):
                cost = min(mapper.cost(entry[2])[0], mapper.cost(entry[2] ^ 1)[0])
                return cost, bin(entry[1]).count("1") if entry[1] is not None else WIDTH
            tight = sorted(selects, key=tightness)[:PAIRED]
            for first in range(len(tight)):
                for second in range(first + 1, len(tight)):
                    select = bdd.conj(tight[first][0], tight[second][0])
                    if select in (0, tight[first][0], tight[second][0]):
                        continue
                    words = (tight[first][1], tight[second][1])
                    select_word = None if None in words else words[0] & words[1]
                    select_literal = aig.conj(tight[first][2], tight[second][2])
                    best = consider(select, select_word, select_literal, best)

        if best[1] == "cone":
            signal = mapper.emit(target_literal, f"{label}_{pin}".lower() if target_literal > 1 else None)
            forms.append((identity, pin, "new cone", best[0]))
        else:
            select_literal, inverted, data_literal, select, data_function = best[2]
            slew, instance, cut_pin, old_net, data_literal = choose_cut(instance, pin, old_net, target, select,
                                                                        data_literal, data_function)
            endpoint_pin[(identity, pin)] = cut_pin
            select_signal = mapper.emit(select_literal)
            data_signal = mapper.emit(data_literal)
            old_signal = ("net", old_net)
            pins = {"S": select_signal, "A1": old_signal if inverted else data_signal,
                    "A0": data_signal if inverted else old_signal}
            signal = mapper.gate("mux2_2", pins, f"{label}_{pin}".lower())
            for gate in mapper.gates:
                if gate["out"] == signal[1] and (instance, cut_pin) in preferred_mux:
                    gate["prefer"] = preferred_mux[(instance, cut_pin)]
            where = "D_old" if cut_pin == pin and instance == layout_pin(identity, pin)[0] else \
                f"{instance}/{cut_pin} of the gate that drives D"
            forms.append((identity, pin, f"c ? g : {where}", best[0]))
        endpoint_signal[(identity, pin)] = (instance, old_net, signal)
        mapper.reset()

    gates = mapper.gates

    endpoint_place = {}
    for key, (instance, old_net, signal) in endpoint_signal.items():
        endpoint_place[key] = places[instance][:2]
    home_points = [p for p in endpoint_place.values() if p]
    if not home_points:
        fail("no endpoint of the patch has a place in the DEF")
    home = (sum(p[0] for p in home_points) / len(home_points), sum(p[1] for p in home_points) / len(home_points))

    # A net of the layout may be taken from any copy with the same function, a buffered one included.
    copies = defaultdict(list)
    for net, function in layout_bdd.items():
        if function not in (0, 1) and net in net_points and net not in tie_net_set:
            copies[function].append(net)

    def nearest(net, place):
        """The copy of the net to take at a place: the nearest of those whose driver stays in the slew
        limit with the wire to it, or the one with the least slew."""
        function = layout_bdd.get(net)
        choices = copies.get(function, [net]) if function is not None else [net]
        best = None
        for choice in choices:
            points = net_points.get(choice, ())
            if not points:
                continue
            point = min(points, key=lambda p: distance(p, place))
            far = distance(point, place) > args.reach
            slew = layout_slew(choice, extra=[(place, 0.0025)]) if not far else None
            over = slew is not None and slew > SLEW_LIMIT_NS
            key = (far, over, distance(point, place))
            if best is None or key < best[2]:
                best = (choice, point, key)
        return best[:2] if best else None

    def nearest_point(net, place):
        found = nearest(net, place)
        return found[1] if found else None

    cut_load = {old_net: (instance, endpoint_pin.get(key, key[1]))
                for key, (instance, old_net, signal) in endpoint_signal.items()}

    def overloads(index, place):
        """How many layout nets a gate at this place would leave over the slew limit."""
        gate = gates[index]
        count = 0
        for gate_pin, signal in gate["pins"].items():
            if signal[0] != "net":
                continue
            if signal[1] in cut_load:
                net, without = signal[1], {cut_load[signal[1]]}
            else:
                found = nearest(signal[1], place)
                net, without = (found[0] if found else signal[1]), set()
            capacitance = drive.pin_capacitance(CELL_PREFIX + gate["kind"], gate_pin)
            slew = layout_slew(net, without, [(place, capacitance)])
            if slew is not None and slew > SLEW_LIMIT_NS:
                count += 1
        return count

    def place():
        """Free spares for every gate, or the first gate that finds none in reach."""
        driver_of = {gate["out"]: index for index, gate in enumerate(gates)}
        loads_of = defaultdict(list)
        for index, gate in enumerate(gates):
            for signal in gate["pins"].values():
                if signal[0] == "new" and signal[1] in driver_of:
                    loads_of[signal[1]].append(index)
        endpoint_loads = defaultdict(list)
        for key, (instance, old_net, signal) in endpoint_signal.items():
            if signal[0] == "new":
                endpoint_loads[signal[1]].append(endpoint_place[key])

        def fixed_points(index, place):
            gate = gates[index]
            points = []
            for signal in gate["pins"].values():
                if signal[0] == "net":
                    point = nearest_point(signal[1], place)
                    if point:
                        points.append((signal[1], point))
            for point in endpoint_loads.get(gate["out"], []):
                if point:
                    points.append(("endpoint", point))
            return points

        def neighbours(index):
            gate = gates[index]
            result = [driver_of[s[1]] for s in gate["pins"].values() if s[0] == "new" and s[1] in driver_of]
            return result + loads_of[gate["out"]]

        target = {index: home for index in range(len(gates))}
        for _ in range(8):
            for index in range(len(gates)):
                points = [p for _, p in fixed_points(index, target[index])] + [target[n] for n in neighbours(index)]
                if points:
                    target[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        order = sorted(range(len(gates)), key=lambda i: (-len(endpoint_loads.get(gates[i]["out"], [])), i))
        taken, chosen = set(), {}
        for index in order:
            kind = gates[index]["kind"]
            best = None
            prefer = gates[index].get("prefer")
            if prefer and prefer not in taken:
                place = places[prefer][:2]
                reach = [distance(place, p) for _, p in fixed_points(index, place)]
                if not reach or max(reach) <= args.reach:
                    taken.add(prefer)
                    chosen[index] = prefer
                    gates[index]["spare"] = prefer
                    gates[index]["reach"] = max(reach) if reach else 0.0
                    continue
            for spare in spares.get(kind, []):
                if spare in taken:
                    continue
                place = places[spare][:2]
                if distance(place, target[index]) > 2 * args.reach:
                    continue
                reach = [distance(place, p) for _, p in fixed_points(index, place)]
                reach += [distance(place, places[chosen[n]][:2]) for n in neighbours(index) if n in chosen]
                if reach and max(reach) > args.reach:
                    continue
                score = sum(reach) + sum(distance(place, target[n]) for n in neighbours(index) if n not in chosen)
                score += OVERLOAD_PENALTY * overloads(index, place)
                if best is None or score < best[0]:
                    best = (score, spare, max(reach) if reach else 0.0)
            if best is None:
                return index
            taken.add(best[1])
            chosen[index] = best[1]
            gates[index]["spare"] = best[1]
            gates[index]["reach"] = best[2]
        return None

    # A mux2 with no spare in reach becomes three nand2 and an inverter on its select.
    def expand(index):
        gate = gates.pop(index)
        pins = gate["pins"]
        inverse = mapper.gate("inv_2", {"A": pins["S"]})
        high = mapper.gate("nand2_2", {"A": pins["S"], "B": pins["A1"]})
        low = mapper.gate("nand2_2", {"A": inverse, "B": pins["A0"]})
        gates.append({"kind": "nand2_2", "pins": {"A": high, "B": low}, "out": gate["out"]})

    while (failed := place()) is not None:
        kind = gates[failed]["kind"]
        if kind == "mux2_2":
            expand(failed)
            continue
        free = sum(1 for spare in spares.get(kind, []) if spare not in {g.get("spare") for g in gates})
        fail(f"the patch needs more {kind} spares than stand within {args.reach:g} um of the logic they join "
             f"({Counter(g['kind'] for g in gates)[kind]} needed, {free} free in the layout, none in reach "
             f"of {gates[failed]['out']})")

    # A new net whose estimated slew is over the limit gets a spare buf_4 beside its driver. A buffer that is
    # still over splits its loads in two halves, with a buffer among each.
    def sinks_of(net):
        result = []
        for index, gate in enumerate(gates):
            for gate_pin, signal in gate["pins"].items():
                if signal == ("new", net):
                    result.append((("gate", index, gate_pin), places[gate["spare"]][:2],
                                   drive.pin_capacitance(CELL_PREFIX + gate["kind"], gate_pin)))
        for key, (instance, old_net, signal) in endpoint_signal.items():
            if signal == ("new", net):
                moved = endpoint_pin.get(key, key[1])
                result.append((("endpoint", key), endpoint_place[key],
                               drive.pin_capacitance(layout.cells[instance][0], moved)))
        return result

    def driven_slew(gate):
        sinks = sinks_of(gate["out"])
        points = [places[gate["spare"]][:2]] + [point for _, point, _ in sinks if point]
        load = sum(capacitance for _, _, capacitance in sinks) + wire_pf(points)
        return drive.slew(CELL_PREFIX + gate["kind"], SPARE_PINS[gate["kind"]][1], load), sinks

    buffer_count = 0

    def add_buffer(net, sinks, near):
        nonlocal buffer_count
        used = {gate.get("spare") for gate in gates}
        free = [name for name in spares.get("buf_4", []) if name not in used]
        if not free:
            return False
        spare = min(free, key=lambda name: (distance(places[name][:2], near), name))
        buffer_count += 1
        out = f"{PREFIX}buffer_{buffer_count}"
        gates.append({"kind": "buf_4", "pins": {"A": ("new", net)}, "out": out, "spare": spare,
                      "reach": max([distance(places[spare][:2], point) for _, point, _ in sinks if point] + [0.0])})
        for where, _, _ in sinks:
            if where[0] == "gate":
                gates[where[1]]["pins"][where[2]] = ("new", out)
            else:
                instance, old_net, _ = endpoint_signal[where[1]]
                endpoint_signal[where[1]] = (instance, old_net, ("new", out))
        return True

    def buffer_tree(index, depth):
        """Buffers under the net of this gate until its estimated slew is in the limit: one beside a gate
        that is not a buffer, then a split of a buffer's loads in two halves, each with its own buffer."""
        gate = gates[index]
        slew, sinks = driven_slew(gate)
        if not sinks or slew is None or slew <= SLEW_LIMIT_NS:
            return
        if depth > 3 or (gate["kind"] == "buf_4" and len(sinks) == 1):
            notes.append(f"{gate['out']}: estimated slew {slew:.2f} ns stays over {SLEW_LIMIT_NS} ns")
            return
        if gate["kind"] != "buf_4":
            if not add_buffer(gate["out"], sinks, places[gate["spare"]][:2]):
                notes.append(f"{gate['out']}: no spare buf_4 is left for its estimated slew of {slew:.2f} ns")
                return
            buffer_tree(len(gates) - 1, depth + 1)
            return
        points = [point for _, point, _ in sinks]
        axis = 0 if max(p[0] for p in points) - min(p[0] for p in points) >= \
            max(p[1] for p in points) - min(p[1] for p in points) else 1
        ordered = sorted(sinks, key=lambda sink: sink[1][axis])
        for part in (ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]):
            centre = (sum(p[1][0] for p in part) / len(part), sum(p[1][1] for p in part) / len(part))
            if not add_buffer(gate["out"], part, centre):
                notes.append(f"{gate['out']}: no spare buf_4 is left to split its loads")
                return
            buffer_tree(len(gates) - 1, depth + 1)

    for index in range(len(gates)):
        buffer_tree(index, 0)

    # ties for the revision bits, then constants, each from the nearest spare tie
    # A revision bit is wired from the tie of the group whose gate reads it, so that a later change of the
    # bit stays inside that group.
    tie_users = defaultdict(list)
    tie_groups = defaultdict(set)
    for index, gate in enumerate(gates):
        for signal in gate["pins"].values():
            if signal[0] == "tie":
                tie_users[signal[1]].append(places[gate["spare"]][:2])
                tie_groups[signal[1]].add(f"spare_{SPARE_NAME.match(gate['spare']).group(1)}_tie")
    for key, (instance, old_net, signal) in endpoint_signal.items():
        if signal[0] == "tie":
            tie_users[signal[1]].append(endpoint_place[key])
    revision_tie = {}
    for bit in sorted(tie_users):
        points = tie_users[bit]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [t for t in tie_place if t not in revision_tie.values()]
        if not free:
            fail("the layout has fewer spare ties than the patch has programmable bits")
        own = sorted(tie_groups[bit] & set(free))
        tie = own[0] if len(tie_groups[bit]) == 1 and own else \
            min(free, key=lambda t: (distance(tie_place[t], centre), t))
        if max(distance(tie_place[tie], p) for p in points) > args.reach:
            fail(f"no free spare tie stands within {args.reach:g} um of the gates that read {bit}")
        revision_tie[bit] = tie
    constant_ties = [t for t in tie_place if t not in revision_tie.values()]

    def resolve(signal, place):
        if signal[0] == "tie":
            return ("tie", revision_tie[signal[1]], signal[2])
        if signal[0] == "const":
            tie = min(constant_ties, key=lambda t: (distance(tie_place[t], place), t))
            return ("tie", tie, "HI" if signal[1] else "LO")
        return signal

    old_nets = {old_net for instance, old_net, signal in endpoint_signal.values()}
    for gate in gates:
        place = places[gate["spare"]][:2]
        gate["pins"] = {pin: resolve(signal, place) for pin, signal in gate["pins"].items()}
        for pin, signal in gate["pins"].items():
            found = nearest(signal[1], place) if signal[0] == "net" and signal[1] not in old_nets else None
            if found:
                gate["pins"][pin] = ("net", found[0])
    endpoints = []
    for key, (instance, old_net, signal) in endpoint_signal.items():
        endpoints.append((key, instance, old_net, resolve(signal, endpoint_place[key] or home)))

    # nets of the tie pins, and the names of the new nets
    tie_nets = {}
    for name, (master, pins) in layout.cells.items():
        if TIE_NAME.match(name):
            for pin, net in pins.items():
                tie_nets[(name, pin)] = net
    new_nets = set()
    for gate in gates:
        new_nets.add(gate["out"])
    for gate in gates:
        for signal in gate["pins"].values():
            if signal[0] == "tie" and (signal[1], signal[2]) not in tie_nets:
                tie_nets[(signal[1], signal[2])] = f"{signal[1]}_{signal[2].lower()}"
                new_nets.add(tie_nets[(signal[1], signal[2])])
    for key, instance, old_net, signal in endpoints:
        if signal[0] == "tie" and (signal[1], signal[2]) not in tie_nets:
            tie_nets[(signal[1], signal[2])] = f"{signal[1]}_{signal[2].lower()}"
            new_nets.add(tie_nets[(signal[1], signal[2])])

    def net_of(signal):
        if signal[0] == "tie":
            return tie_nets[(signal[1], signal[2])]
        return signal[1]

    def tcl_reference(signal):
        if signal[0] == "net":
            return f"{{net {tcl_name(signal[1])}}}"
        if signal[0] == "new":
            return f"{{new {signal[1]}}}"
        return f"{{tie {signal[1]} {signal[2]}}}"

    # Tcl patch
    lines = [f"# Metal-only patch from {args.new} on {args.layout}, written by scripts/spare_patch.py", ""]
    lines.append("set metal_spares {")
    for gate in sorted(gates, key=lambda g: g["spare"]):
        inputs, output = SPARE_PINS[gate["kind"]]
        pairs = [f"{pin} {tcl_reference(gate['pins'][pin])}" for pin in inputs if pin in gate["pins"]]
        pairs.append(f"{output} {{new {gate['out']}}}")
        lines.append(f"  {{{gate['spare']} {{{' '.join(pairs)}}}}}")
    lines.append("}")
    lines.append("set metal_endpoints {")
    for key, instance, old_net, signal in endpoints:
        if instance is None:
            fail(f"output port {key[0][1]} changes, which a spare cannot drive without moving the port's net")
        lines.append(f"  {{{tcl_name(instance)} {endpoint_pin.get(key, key[1])} {tcl_reference(signal)}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # patched netlist
    text = Path(args.layout).read_text()
    token = {}
    instance_span = {}
    body_start = text.index(";") + 1
    for match in eco_patch.INSTANCE.finditer(text, body_start):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "endmodule", "inout"):
            continue
        instance_span[db_name(name)] = (match.start(), match.end(), master, name.strip())
        for pin, net in eco_patch.CONNECTION.findall(connections):
            if net:
                token.setdefault(db_name(net), net.strip())

    def verilog(net):
        if net in token:
            return token[net] + (" " if token[net].startswith("\\") else "")
        return net

    edits = {}
    for gate in gates:
        start, end, master, name = instance_span[gate["spare"]]
        connections = dict(eco_patch.CONNECTION.findall(text[start:end]))
        inputs, output = SPARE_PINS[gate["kind"]]
        for pin, signal in gate["pins"].items():
            connections[pin] = verilog(net_of(signal))
        connections[output] = gate["out"]
        body = ", ".join(f".{pin}({connections[pin].strip()}{' ' if connections[pin].startswith(chr(92)) else ''})"
                         for pin in inputs + [output] if pin in connections)
        lead = re.match(r"\s*", text[start:end]).group(0)
        edits[gate["spare"]] = f"{lead}{master} {name} ({body});"
    for key, instance, old_net, signal in endpoints:
        start, end, master, name = instance_span[instance]
        statement = edits.get(instance, text[start:end])
        moved = endpoint_pin.get(key, key[1])
        replaced, count = re.subn(rf"\.{moved}\(\s*[^()]*?\s*\)", f".{moved}({verilog(net_of(signal)).strip()}"
                                  f"{' ' if verilog(net_of(signal)).startswith(chr(92)) else ''})", statement, count=1)
        if count != 1:
            fail(f"pin {moved} of {instance} is not in the layout's netlist")
        edits[instance] = replaced
    for (tie, pin), net in tie_nets.items():
        if net in new_nets and tie in instance_span:
            start, end, master, name = instance_span[tie]
            statement = edits.get(tie, text[start:end])
            edits[tie] = statement[:statement.rindex(")")] + f", .{pin}({net}));"
    first_instance = min(span[0] for span in instance_span.values())
    pieces = [text[:first_instance], "".join(f"\n wire {net};" for net in sorted(new_nets))]
    position = first_instance
    for name in sorted(edits, key=lambda n: instance_span[n][0]):
        start, end, _, _ = instance_span[name]
        pieces.append(text[position:start])
        pieces.append(edits[name])
        position = end
    pieces.append(text[position:])
    patched = "".join(pieces)
    Path(args.netlist).write_text(patched)

    # The patched netlist must give every endpoint the new netlist's function, ties read at their values.
    check_new = Netlist(args.new, library)
    check_layout = Netlist(args.netlist, library, identities)
    new_check = check_new.signatures()
    layout_check = check_layout.signatures()
    wrong = [f"{key[0][1]} {key[1]}" for key in endpoint_signal if layout_check[key][0] != new_check[key][0]]
    wrong += [f"{key[0][1]} {key[1]}" for key, (value, _) in layout_signatures.items()
              if key not in endpoint_signal and key in layout_check and layout_check[key][0] != value]
    if wrong:
        fail(f"the patched netlist differs from the new netlist at {len(wrong)} endpoints, first {wrong[0]}")

    # report
    kinds_used = Counter(gate["kind"] for gate in gates)
    report = [f"old netlist: {args.old}", f"new netlist: {args.new}", f"layout: {args.layout}",
              f"reach: {args.reach:g} um (Manhattan)", "",
              f"endpoints compared: {len(new_signatures)}", f"endpoints changed: {len(changed)}",
              f"endpoints patched: {len(endpoints)}", f"spare gates: {len(gates)}"]
    report += [f"  {kind}: {kinds_used[kind]}" for kind in SPARE_PINS if kinds_used[kind]]
    report += ["", "changed endpoints (form, gates it added when it was mapped):"]
    report += [f"  {identity[1]} {pin}: {form}, {cost}" for identity, pin, form, cost in forms]
    report += [f"  {note}" for note in notes]
    report += ["", "unread registers of the new netlist that the layout lacks (ignored):"]
    report += [f"  {identity[1]} ({new_state[identity][1]})" for identity in unread] or ["  none"]
    report += ["", "registers of the layout that the new netlist drops (left in place):"]
    report += [f"  {identity[1]} ({old_state[identity]})" for identity in removed] or ["  none"]
    report += ["", "spares (spare, group, output net, inputs, largest distance to the logic it joins):"]
    for gate in sorted(gates, key=lambda g: g["spare"]):
        group = SPARE_NAME.match(gate["spare"]).group(1)
        inputs = " ".join(f"{pin}={net_of(signal)}" for pin, signal in sorted(gate["pins"].items()))
        report.append(f"  {gate['spare']} group {group} {gate['out']} {inputs} {gate['reach']:.0f} um")
    report += ["", "programmable ties (bit, value in the new netlist, spare tie, pins read):"]
    if not new.tie_value:
        report.append("  none")
    for bit in sorted(new.tie_value):
        pins_read = sorted({s[2] for g in gates for s in g["pins"].values()
                            if s[0] == "tie" and s[1] == revision_tie.get(bit)}
                           | {s[2] for _, _, _, s in endpoints if s[0] == "tie" and s[1] == revision_tie.get(bit)})
        report.append(f"  {bit} {new.tie_value[bit]} {revision_tie.get(bit, 'unused')} {' '.join(pins_read)}")
    touched_existing = sorted({net_of(s) for g in gates for s in g["pins"].values() if s[0] == "net"}
                              | {old for _, _, old, _ in endpoints}
                              | {net_of(s) for _, _, _, s in endpoints if s[0] in ("net", "tie")}
                              | {net_of(s) for g in gates for s in g["pins"].values() if s[0] == "tie"}
                              | {tie_nets.get((f"spare_{SPARE_NAME.match(g['spare']).group(1)}_tie", "LO"), "")
                                 for g in gates} - {""})
    touched_existing = [net for net in touched_existing if net not in new_nets]

    # estimated slews at the slow corner, after the patch
    estimates = []
    for gate in sorted(gates, key=lambda g: g["out"]):
        slew, _ = driven_slew(gate)
        estimates.append((gate["out"], f"{gate['spare']} ({gate['kind']})", slew))
    moved_from = defaultdict(set)
    for key, instance, old_net, signal in endpoints:
        moved_from[old_net].add((instance, endpoint_pin.get(key, key[1])))
    readers = defaultdict(list)
    for gate in gates:
        for gate_pin, signal in gate["pins"].items():
            if signal[0] == "net":
                readers[signal[1]].append((places[gate["spare"]][:2],
                                           drive.pin_capacitance(CELL_PREFIX + gate["kind"], gate_pin)))
    for net in sorted(set(readers) | set(moved_from)):
        driver = layout.driver.get(net)
        if not driver or driver[0] not in layout.cells:
            continue
        estimates.append((net, f"{driver[0]} ({layout.cells[driver[0]][0].replace(CELL_PREFIX, '')})",
                          layout_slew(net, moved_from.get(net, set()), readers.get(net, []))))
    over_limit = [(net, slew) for net, _, slew in estimates if slew is not None and slew > SLEW_LIMIT_NS]
    report += ["", f"existing nets touched: {len(touched_existing)}"] + [f"  {n}" for n in touched_existing]
    report += ["", f"new nets: {len(new_nets)}"] + [f"  {n}" for n in sorted(new_nets)]
    report += ["", f"estimated slew at the slow corner (net, driver, ns; limit {SLEW_LIMIT_NS} ns):"]
    report += [f"  {net} {driver} {'unknown' if slew is None else f'{slew:.2f}'}"
               f"{' over' if slew is not None and slew > SLEW_LIMIT_NS else ''}" for net, driver, slew in estimates]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[5:9 + len([k for k in SPARE_PINS if kinds_used[k]])]))
    for net, slew in over_limit:
        print(f"spare-patch: note, net {net} has an estimated slew of {slew:.2f} ns, over {SLEW_LIMIT_NS} ns")
    print(f"spare-patch: PASS, {len(gates)} spare gates for {len(endpoints)} endpoints")


if __name__ == "__main__":
    main()
