"""Drive estimates for a metal-only patch: output slew of a cell at a load, from the slow corner's Liberty."""
import re
from bisect import bisect_left
from pathlib import Path

# Routed signal wire on met1 to met4 at the slow corner, per um of the distance between two pins. The five
# nets that the first metal-only round led to far spares read 0.18 to 0.23 fF/um at the sign-off.
WIRE_FF_PER_UM = 0.22
# Slew that a patch may give a net at the slow corner, under the constraints' 0.75 ns, for the error of the
# wire estimate
SLEW_LIMIT_NS = 0.6
INPUT_SLEW_NS = 0.3


def _table(text):
    """A two-index table, or None for one that takes its indices from a template."""
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
    second = re.search(r'index_2\s*\(\s*"([^"]*)"', text)
    if not first or not second:
        return None
    index_1 = [float(v) for v in first.group(1).split(",")]
    index_2 = [float(v) for v in second.group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return index_1, index_2, rows


def _interpolate(axis, value):
    position = min(max(bisect_left(axis, value), 1), len(axis) - 1)
    low, high = axis[position - 1], axis[position]
    return position - 1, position, (value - low) / (high - low) if high != low else 0.0


class Drive:
    """Input pin capacitances and output transition tables of the cells of Liberty files."""

    def __init__(self, paths):
        self.capacitance = {}
        self.transition = {}
        for path in paths:
            self.read(Path(path).read_text())

    def read(self, text):
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for number, (start, cell) in enumerate(starts):
            body = text[start:starts[number + 1][0] if number + 1 < len(starts) else len(text)]
            pins = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body)]
            for index, (pin_start, pin) in enumerate(pins):
                pin_body = body[pin_start:pins[index + 1][0] if index + 1 < len(pins) else len(body)]
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
                if re.search(r"direction\s*:\s*\"?input", pin_body) and capacitance:
                    self.capacitance[(cell, pin)] = float(capacitance.group(1))
                tables = [_table(m.group(0)) for m in
                          re.finditer(r"(rise|fall)_transition\s*\([^)]*\)\s*\{.*?\}", pin_body, re.S)]
                tables = [table for table in tables if table]
                if tables:
                    self.transition[(cell, pin)] = tables

    def pin_capacitance(self, cell, pin):
        """In pF; an unknown pin counts as a small gate."""
        return self.capacitance.get((cell, pin), 0.0025)

    def slew(self, cell, pin, load_pf, input_slew=INPUT_SLEW_NS):
        """The worst output transition in ns over the pin's arcs, or None for an unknown pin."""
        tables = self.transition.get((cell, pin))
        if not tables:
            return None
        worst = 0.0
        for index_1, index_2, rows in tables:
            i0, i1, fi = _interpolate(index_1, input_slew)
            j0, j1, fj = _interpolate(index_2, load_pf)
            low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fj
            high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fj
            worst = max(worst, low + (high - low) * fi)
        return worst


def wire_pf(points):
    """A net's wire over its pins' places, as half the perimeter of their box grown for many pins."""
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    length = (max(xs) - min(xs)) + (max(ys) - min(ys))
    length *= 1.0 + 0.08 * max(0, len(points) - 3)
    return length * WIRE_FF_PER_UM / 1000.0
