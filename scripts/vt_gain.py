import argparse
import bisect
import gzip
import os
import re
import sys
import zlib

NAME = "vt-gain"
TAGS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
# BUFx2 stands in for BUFx4, whose load index starts at 2.88 fF and would need extrapolation at
# the default 2 fF load.
LOGIC_CELLS = ["INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "XOR2x1",
               "AO22x1", "AOI22x1", "OAI22x1", "FAx1"]
FLOP, FLOP_CLOCK = "SDFHx1", "CLK"
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_UNITS = {"ff": 1.0, "pf": 1e3}
VARIABLES = {"input_net_transition": "slew", "total_output_net_capacitance": "load"}
report_path = None


def fail(text):
    line = f"{NAME}: FAIL: {text}"
    print(line)
    # A failed run overwrites the report, so an older table is never taken for this run's.
    if report_path:
        try:
            with open(report_path, "w") as report:
                report.write(line + "\n")
        except OSError:
            pass
    sys.exit(1)


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
    except (OSError, EOFError, zlib.error) as error:
        fail(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    return data.decode("latin-1")


# LIBERTY TOKENS
# Newlines are kept as tokens because ASAP7 leaves the semicolon off some simple attributes
# (area in the INVBUF libraries), where the line end closes the value.
TOKEN = re.compile(r'(?P<skip>/\*.*?\*/|\\[ \t\r]*\n|[ \t\r\f]+)|(?P<newline>\n)'
                   r'|(?P<string>"(?:[^"\\]|\\.)*")|(?P<mark>[{}();:,])'
                   r'|(?P<word>[^\s{}();:,"\\]+)|(?P<stray>.)', re.S)


class Tokens:
    def __init__(self, text, path, start=0, end=None):
        self.text = text
        self.path = path
        self.matches = TOKEN.finditer(text, start, len(text) if end is None else end)
        self.pushed = []
        self.position = start

    def raw(self):
        """The next (kind, text), newlines included, or None at the end."""
        if self.pushed:
            return self.pushed.pop()
        for match in self.matches:
            kind = match.lastgroup
            if kind == "skip":
                continue
            self.position = match.start()
            if kind == "stray":
                self.error(f"unexpected character '{match.group()}'")
            text = match.group()
            return (kind, text[1:-1] if kind == "string" else text)
        return None

    def next(self):
        token = self.raw()
        while token and token[0] == "newline":
            token = self.raw()
        return token

    def push(self, token):
        self.pushed.append(token)

    def error(self, text):
        line = self.text.count("\n", 0, self.position) + 1
        fail(f"{self.path}:{line}: {text}")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_body(tokens, group, open_end=False):
    """Statements up to the group's closing brace; with open_end, the end of the text may close it."""
    while True:
        token = tokens.next()
        if token is None:
            if open_end:
                return group
            tokens.error(f"group {group.kind} ({', '.join(group.args)}) is not closed")
        if token[1] == "}":
            return group
        if token[0] not in ("word", "string"):
            tokens.error(f"unexpected '{token[1]}'")
        name = token[1]
        mark = tokens.next()
        if mark == ("mark", ":"):
            values = []
            value = tokens.raw()
            while value and value[0] != "newline" and value != ("mark", ";"):
                if value == ("mark", "}"):
                    tokens.push(value)
                    break
                values.append(value[1])
                value = tokens.raw()
            if not values:
                tokens.error(f"attribute {name} has no value")
            group.attributes[name] = " ".join(values)
        elif mark == ("mark", "("):
            args = []
            value = tokens.next()
            while value != ("mark", ")"):
                if value is None or value[0] == "mark" and value[1] in "{};:(":
                    tokens.error(f"unclosed arguments of {name}")
                if value != ("mark", ","):
                    args.append(value[1])
                value = tokens.next()
            following = tokens.next()
            if following == ("mark", "{"):
                group.groups.append(parse_body(tokens, Group(name, args)))
            else:
                group.attributes[name] = args
                if following != ("mark", ";") and following is not None:
                    tokens.push(following)
        else:
            tokens.error(f"unexpected '{mark[1] if mark else 'end of file'}' after {name}")


# LIBRARIES
# Only the header and the wanted cells are parsed, which keeps the 20 MB AO and OA libraries
# to a few seconds.
CELL = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')


class Library:
    def __init__(self, path, header):
        self.path = path
        self.name = os.path.basename(path)
        self.label = header.args[0]
        self.templates = {group.args[0]: group for group in header.find("lu_table_template") if group.args}
        self.corner = tuple(header.attributes.get(key) for key in ("nom_process", "nom_voltage", "nom_temperature"))
        self.time_scale = self.scale(header.attributes.get("time_unit"), TIME_UNITS, "time_unit")
        self.cap_scale = self.scale(header.attributes.get("capacitive_load_unit"), CAP_UNITS, "capacitive_load_unit")

    def scale(self, value, units, attribute):
        """Size of the library's unit in ps or fF."""
        text = "".join(value) if isinstance(value, list) else value or ""
        match = re.fullmatch(r"([0-9.]+(?:e[-+]?\d+)?)([a-z]+)", text.lower().replace(" ", ""))
        if not match or match.group(2) not in units:
            fail(f"{self.name}: unknown {attribute} '{text}'")
        return float(match.group(1)) * units[match.group(2)]


def read_library(path, wanted):
    """The library and its parsed cells among wanted."""
    text = read_text(path)
    matches = list(CELL.finditer(text))
    tokens = Tokens(text, path, 0, matches[0].start() if matches else len(text))
    first = tokens.next()
    if first != ("word", "library") or tokens.next() != ("mark", "("):
        tokens.error("no library group")
    name = tokens.next()
    if name is None or tokens.next() != ("mark", ")") or tokens.next() != ("mark", "{"):
        tokens.error("no library group")
    library = Library(path, parse_body(tokens, Group("library", [name[1]]), open_end=True))
    cells = {}
    for match in matches:
        cell = match.group(1)
        if cell not in wanted:
            continue
        if cell in cells:
            fail(f"{path}: cell {cell} is defined twice")
        cells[cell] = parse_body(Tokens(text, path, match.end()), Group("cell", [cell]))
    return library, cells


# TABLES
def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{where}: unparsed number in '{text.strip()}'")


def bracket(axis, value):
    at = min(bisect.bisect_right(axis, value) - 1, len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def table_delay(table, library, point, where):
    """The table's value in ps at point (slew in ps, load in fF)."""
    axes = []
    if table.args != ["scalar"]:
        template = library.templates.get(table.args[0] if table.args else "")
        if template is None:
            fail(f"{where}: no lu_table_template {table.args[0] if table.args else '(unnamed)'}")
        for index in (1, 2, 3):
            variable = template.attributes.get(f"variable_{index}")
            if variable is None:
                break
            if variable not in VARIABLES or index == 3:
                fail(f"{where}: template {template.args[0]} runs over {variable}, expected input slew and load")
            values = table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
            if not isinstance(values, list) or not values:
                fail(f"{where}: no index_{index}")
            axis = numbers(" ".join(values), where)
            if len(axis) < 2 or any(high <= low for low, high in zip(axis, axis[1:])):
                fail(f"{where}: index_{index} is not an increasing list")
            axes.append((variable, axis))
        if len({variable for variable, _ in axes}) != len(axes) or not axes:
            fail(f"{where}: template {template.args[0]} has no usable variables")

    values = table.attributes.get("values")
    if not isinstance(values, list):
        fail(f"{where}: no values")
    rows = [numbers(row, where) for row in values]
    shape = [len(axes[0][1])] if len(axes) == 1 else [1]
    if len(axes) == 2:
        shape = [len(axes[1][1])] * len(axes[0][1])
    if [len(row) for row in rows] != shape:
        fail(f"{where}: values have rows of {[len(row) for row in rows]}, the index needs {shape}")

    # Requested point in the library's units
    positions = []
    for variable, axis in axes:
        scale, unit = (library.time_scale, "ps") if VARIABLES[variable] == "slew" else (library.cap_scale, "fF")
        value = point[VARIABLES[variable]] / scale
        if not axis[0] <= value <= axis[-1]:
            fail(f"{where}: {VARIABLES[variable]} {point[VARIABLES[variable]]:g} {unit} lies outside the "
                 f"table's {variable} index ({axis[0] * scale:g} to {axis[-1] * scale:g} {unit})")
        positions.append(bracket(axis, value))

    if not axes:
        value = rows[0][0]
    elif len(axes) == 1:
        at, weight = positions[0]
        value = rows[0][at] + weight * (rows[0][at + 1] - rows[0][at])
    else:
        (i, weight_1), (j, weight_2) = positions
        low = rows[i][j] + weight_2 * (rows[i][j + 1] - rows[i][j])
        high = rows[i + 1][j] + weight_2 * (rows[i + 1][j + 1] - rows[i + 1][j])
        value = low + weight_1 * (high - low)
    return value * library.time_scale


# ARCS
# The tables each timing type must hold. FAx1 has arcs from CON to SN of the rise and fall types.
BOTH = ("cell_rise", "cell_fall")
LOGIC_ARCS = {"combinational": BOTH, "combinational_rise": ("cell_rise",), "combinational_fall": ("cell_fall",)}
CLOCK_ARCS = {"rising_edge": BOTH, "falling_edge": BOTH}


def cell_arcs(cell, library, flop, point, flavour):
    """Delay in ps of each cell_rise and cell_fall, by arc (pin, related pin, type, condition, table)."""
    types = CLOCK_ARCS if flop else LOGIC_ARCS
    delays = {}
    for pin in cell.find("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            if kind not in types or (flop and related != FLOP_CLOCK):
                continue
            when = timing.attributes.get("when", "")
            arc = f"{cell.args[0]} {','.join(pin.args)} from {related}" + (f" when {when}" if when else "")
            for table_kind in ("cell_rise", "cell_fall"):
                tables = timing.find(table_kind)
                where = f"{flavour} {library.name}: {table_kind} of {arc}"
                if not tables and table_kind not in types[kind]:
                    continue
                if len(tables) != 1:
                    fail(f"{where}: {len(tables)} tables, expected one")
                key = (",".join(pin.args), related, kind, when, table_kind)
                if key in delays:
                    fail(f"{where}: the arc is defined twice")
                delays[key] = table_delay(tables[0], library, point, where)
    if not delays:
        fail(f"{flavour} {library.name}: {cell.args[0]} has no "
             f"{'clock-to-output' if flop else 'combinational'} arc")
    return delays


def describe(key):
    pin, related, _, when, table_kind = key
    return f"{table_kind} {pin} from {related}" + (f" when {when}" if when else "")


# ARGUMENTS
class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


parser = Arguments(prog="vt_gain.py")
parser.add_argument("--report", required=True)
parser.add_argument("--slew", type=float, default=20.0, help="input transition, ps")
parser.add_argument("--load", type=float, default=2.0, help="output load, fF")
parser.add_argument("libraries", nargs="+", metavar="FLAVOUR=LIB[,LIB...]")
arguments = parser.parse_args()
report_path = arguments.report
point = {"slew": arguments.slew, "load": arguments.load}

paths = {}
for item in arguments.libraries:
    flavour, _, names = item.partition("=")
    if flavour not in TAGS or not names or "" in names.split(","):
        fail(f"'{item}' is not FLAVOUR=LIB[,LIB...] with FLAVOUR one of {', '.join(TAGS)}")
    if flavour in paths:
        fail(f"{flavour} is given twice")
    paths[flavour] = names.split(",")
if sorted(paths) != sorted(TAGS):
    fail(f"libraries of {', '.join(sorted(set(TAGS) - set(paths)))} are missing")

# CELLS OF EACH FLAVOUR
cells = LOGIC_CELLS + [FLOP]
delays = {}
corners = {}
for flavour, tag in TAGS.items():
    names = {f"{cell}_ASAP7_75t_{tag}": cell for cell in cells}
    found = {}
    for path in paths[flavour]:
        library, parsed = read_library(path, names)
        # The table is headed SS, so a library of another corner is refused by its name.
        if "_SS_" not in library.label:
            fail(f"{library.name}: library {library.label} is not of the SS corner")
        corners[library.name] = library.corner
        for name, group in parsed.items():
            if name in found:
                fail(f"{flavour}: {name} is in both {found[name][0].name} and {library.name}")
            found[name] = (library, group)
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{flavour}: {', '.join(missing)} not found in {', '.join(map(os.path.basename, paths[flavour]))}")
    for name, (library, group) in found.items():
        cell = names[name]
        delays[flavour, cell] = cell_arcs(group, library, cell == FLOP, point, flavour)

# The comparison holds only for libraries of one corner with the same arcs in every flavour.
by_corner = {}
for name, corner in sorted(corners.items()):
    by_corner.setdefault(corner, []).append(name)
if len(by_corner) != 1:
    fail("the libraries are not of one corner: " + "; ".join(
        f"process {process}, {voltage} V, {temperature} C in "
        + (f"{len(names)} libraries" if len(names) > 2 else " and ".join(names))
        for (process, voltage, temperature), names in by_corner.items()))
for cell in cells:
    reference = set(delays["RVT", cell])
    for flavour in ("LVT", "SLVT"):
        arcs = set(delays[flavour, cell])
        if arcs != reference:
            lacking = sorted(reference - arcs) or sorted(arcs - reference)
            side = f"{flavour} lacks" if reference - arcs else "RVT lacks"
            fail(f"{cell}: {side} {len(lacking)} tables, such as {describe(lacking[0])}")

# TABLE
mean = {key: sum(values.values()) / len(values) for key, values in delays.items()}
gains = {}
for cell in cells:
    if mean["RVT", cell] <= 0:
        fail(f"{cell}: RVT delay {mean['RVT', cell]:.3f} ps is not positive")
    for flavour in ("LVT", "SLVT"):
        gains[flavour, cell] = 100.0 * (1.0 - mean[flavour, cell] / mean["RVT", cell])

process, voltage, temperature = next(iter(by_corner))
lines = [f"SS corner at process {process}, {voltage} V and {temperature} C, input slew {arguments.slew:g} ps, "
         f"load {arguments.load:g} fF",
         "delay: mean of cell_rise and cell_fall over the output arcs (the scan flop: CLK to its output)",
         "",
         f"{'cell':10s} {'RVT_ps':>8s} {'LVT_ps':>8s} {'SLVT_ps':>8s} {'LVT_gain_%':>11s} {'SLVT_gain_%':>12s}"]
for cell in cells:
    if cell == FLOP:
        lines.append("")
    lines.append(f"{cell:10s} {mean['RVT', cell]:8.2f} {mean['LVT', cell]:8.2f} "
                 f"{mean['SLVT', cell]:8.2f} {gains['LVT', cell]:11.1f} {gains['SLVT', cell]:12.1f}")

logic = {flavour: sum(gains[flavour, cell] for cell in LOGIC_CELLS) / len(LOGIC_CELLS) for flavour in ("LVT", "SLVT")}
lines += ["",
          f"mean gain at SS: LVT {logic['LVT']:.1f}%, SLVT {logic['SLVT']:.1f}% (logic cells); "
          f"scan flop clock to output: LVT {gains['LVT', FLOP]:.1f}%, SLVT {gains['SLVT', FLOP]:.1f}%",
          f"{NAME}: PASS"]
try:
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {report_path}: {error.strerror}")
print("\n".join(lines))
