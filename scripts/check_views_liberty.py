import bisect
import re
import sys

NAME = "views-liberty"


def fail(text):
    print(f"{NAME}: FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Groups, simple attributes (name : value;) and complex ones (name (values);), enough for a timing
# model. Values keep their quotes off; a backslash ends a continued line.
TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    words = [word[1:-1] if word.startswith('"') else word
             for word in TOKEN.findall(read(path)) if not word.startswith("/*") and word != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    try:
        while position < len(words):
            word = words[position]
            if word == "}":
                stack.pop()
                position += 1
            elif words[position + 1] == ":":
                end = words.index(";", position)
                stack[-1].attributes[word] = " ".join(words[position + 2:end])
                position = end + 1
            elif words[position + 1] == "(":
                end = words.index(")", position)
                args = [value for value in words[position + 2:end] if value != ","]
                position = end + 1
                if position < len(words) and words[position] == "{":
                    group = Group(word, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    position += 1
                else:
                    stack[-1].attributes[word] = args
                    if position < len(words) and words[position] == ";":
                        position += 1
            else:
                fail(f"{path}: unparsed word '{word}'")
    except (IndexError, ValueError):
        fail(f"{path}: unbalanced groups")
    if len(stack) != 1 or not root.find("library"):
        fail(f"{path}: no complete library group")
    return root.find("library")[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def interpolate(axis, value):
    """Index below and weight of value on an axis; beyond its ends the end segment is extended."""
    if len(axis) == 1:
        return 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(table, templates, point):
    """The table's value at point, a dict of Liberty variable names to values."""
    if table.args == ["scalar"]:
        return numbers(table.attributes["values"][0])[0]
    template = templates[table.args[0]]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        values = table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}"))
        if variable not in point:
            fail(f"table {table.kind} ({table.args[0]}) runs over {variable}, which the check does not set")
        axes.append((numbers(values[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        axis, value = axes[0]
        at, weight = interpolate(axis, value)
        row = rows[0]
        return row[at] if len(axis) == 1 else row[at] + weight * (row[at + 1] - row[at])
    (axis_1, value_1), (axis_2, value_2) = axes
    i, weight_1 = interpolate(axis_1, value_1)
    j, weight_2 = interpolate(axis_2, value_2)

    def at_row(row):
        return row[j] if len(axis_2) == 1 else row[j] + weight_2 * (row[j + 1] - row[j])
    low = at_row(rows[i])
    return low if len(axis_1) == 1 else low + weight_1 * (at_row(rows[i + 1]) - low)


def read_model(path):
    """The library, its one cell's name, the table templates, and the pins of the cell: direction,
    a list of (related pin, timing type, early, group) and capacitance."""
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    pending = [cells[0]]
    while pending:
        group = pending.pop()
        for child in group.groups:
            if child.kind == "pin":
                # The early times of an arc stand in a second group, marked by an sdf_cond.
                arcs = [(arc.attributes.get("related_pin"), arc.attributes.get("timing_type", "combinational"),
                         "sdf_cond" in arc.attributes, arc) for arc in child.find("timing")]
                pins[child.args[0]] = (child.attributes.get("direction"), arcs,
                                       float(child.attributes.get("capacitance", 0)))
            elif child.kind == "bus":
                pending.append(child)
    if not pins:
        fail(f"{path}: the cell has no pins")
    return library, cells[0].args[0], templates, pins


# CONSTRAINTS
# The written SDC of the mode: one command a line once continued lines are joined, objects in
# braces. Each port is filed under the options that stand before it.
OBJECT = re.compile(r"(-\w+)|\[get_(ports|clocks) \{([^}]*)\}\]|(?<=\s)([-0-9.]+)(?=\s|$)")


def read_constraints(path):
    text = read(path).replace("\\\n", " ")
    constraints = {"design": None, "clocks": {}, "input": {}, "output": {}, "constant": set(), "load": {},
                   "cut": {"setup_from": set(), "hold_from": set(), "setup_to": set(), "hold_to": set()},
                   "late_derate": {}}
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        options, ports, clocks, values = [], [], [], []
        for option, kind, names, value in OBJECT.findall(line):
            if option:
                options.append(option)
            elif kind == "ports":
                ports += [(options[-1] if options else "", name) for name in names.split()]
            elif kind == "clocks":
                clocks += names.split()
            elif value:
                values.append(value)
        port_names = [name for _, name in ports]
        if command == "current_design":
            constraints["design"] = line.split()[1]
        elif command == "create_clock":
            name = line.split("-name ", 1)[1].split()[0] if "-name " in line else port_names[0]
            constraints["clocks"][name] = port_names
        elif command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            for name in port_names:
                constraints[side].setdefault(name, set()).update(clocks)
        elif command == "set_case_analysis":
            constraints["constant"].update(port_names)
        elif command == "set_load":
            for name in port_names:
                constraints["load"][name] = float(values[-1])
        elif command == "set_false_path":
            checks = [check for check in ("setup", "hold") if f"-{check}" in options] or ["setup", "hold"]
            for option, name in ports:
                for check in checks:
                    if option in ("-from", "-to"):
                        constraints["cut"][f"{check}_{option[1:]}"].add(name)
        elif command == "set_timing_derate" and "-late" in options and "[" not in line:
            kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
            for kind in kinds:
                constraints["late_derate"][kind] = float(values[-1])
    if not constraints["clocks"]:
        fail(f"{path} creates no clock")
    return constraints


def summary(names):
    """Names with their bus bits joined, as 'scan_in[0-15]'."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in sorted(buses.items()):
        bits = sorted(bit for bit in bits if bit is not None)
        if not bits:
            parts.append(base)
        elif bits == list(range(bits[0], bits[-1] + 1)) and len(bits) > 1:
            parts.append(f"{base}[{bits[0]}-{bits[-1]}]")
        else:
            parts.append(f"{base}[{','.join(map(str, bits))}]")
    return ", ".join(parts)


# LAYOUT FIGURES
def read_report(path):
    rows = {}
    lines = read(path).splitlines()
    if not lines or not lines[0].startswith("port\t"):
        fail(f"{path} is no port report")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, direction, clock, figure, value = fields
        try:
            rows[port] = (direction, clock, figure, None if value == "-" else float(value))
        except ValueError:
            fail(f"{path}:{number}: unparsed number in '{line}'")
    if not any(row[3] is not None for row in rows.values()):
        fail(f"{path} holds no port figure")
    return rows


# EXPECTED ARCS
# Every input with a delay against a clock has setup and hold arcs to that clock's port, and every
# output with one a clock-to-output arc, except where the constraints cut the check or hold the
# port constant.
ARC_TYPES = {
    "setup": ("setup_rising", "setup_falling"),
    "hold": ("hold_rising", "hold_falling"),
    "clock_to_output": ("rising_edge", "falling_edge"),
}


def expected_arcs(constraints, ports):
    """Arcs of each port as (check, related clock port), and the ports left without, by reason."""
    clock_ports = {clock: names[0] for clock, names in constraints["clocks"].items() if names}
    expected = {}
    exempt = {}
    cuts = {"setup": "setup_from", "hold": "hold_from", "clock_to_output": "setup_to"}
    for port, direction in sorted(ports.items()):
        clocks = constraints[direction].get(port, set())
        if port in constraints["constant"]:
            exempt.setdefault("held constant by case analysis", set()).add(port)
            continue
        if not clocks:
            exempt.setdefault("no delay in the constraints", set()).add(port)
            continue
        for check in ("setup", "hold") if direction == "input" else ("clock_to_output",):
            if port in constraints["cut"][cuts[check]]:
                exempt.setdefault(f"{check.replace('_', '-')} cut by a false path", set()).add(port)
                continue
            for clock in clocks:
                expected.setdefault(port, []).append((check, clock_ports[clock]))
    return expected, exempt


def arcs_of(pins, port, check, related, early=False):
    return [arc for pin_related, kind, is_early, arc in pins[port][1]
            if pin_related == related and kind in ARC_TYPES[check] and is_early == early]


def check_arcs(path, pins, expected, ports):
    failures = []
    missing = sorted(set(ports) - set(pins))
    if missing:
        failures.append(f"{path}: no pin for {summary(missing)}")
    extra = sorted(set(pins) - set(ports))
    if extra:
        failures.append(f"{path}: pins that the layout does not have: {summary(extra)}")
    absent = {}
    for port, checks in sorted(expected.items()):
        for check, related in checks:
            if port in pins and not arcs_of(pins, port, check, related):
                absent.setdefault((check, related), []).append(port)
    for (check, related), names in sorted(absent.items()):
        failures.append(f"{path}: no {check.replace('_', '-')} arc to {related} on {summary(names)}")
    return failures


# LOOKUPS
# Ports switch with no slew, as the constraints give them once the driving cell is left out. An
# output's load is its pin capacitance in the model, which holds the wire inside the block, and
# the load of the constraints.
def setup_of(model, port, related):
    _, _, templates, pins = model
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    return max(lookup(table, templates, point) for arc in arcs_of(pins, port, "setup", related)
               for table in arc.find("rise_constraint") + arc.find("fall_constraint"))


def clock_to_output_of(model, port, related, load):
    _, _, templates, pins = model
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": pins[port][2] + load}
    return max(lookup(table, templates, point) for arc in arcs_of(pins, port, "clock_to_output", related)
               for table in arc.find("cell_rise") + arc.find("cell_fall"))


# TOLERANCE
# The model keeps the OCV derates in its setup and hold figures, which a top does not derate again,
# and leaves them out of its delays, which a top derates with its own set_timing_derate. The
# clock-to-output is therefore taken with the late derate of the constraints. 5 ps lies above the
# model's interpolation between load points (about 1 ps) and below the smallest fault to be seen,
# 5% of the shortest clock-to-output (about 14 ps).
TOLERANCE_PS = 5.0

if len(sys.argv) != 6:
    fail("usage: check_views_liberty.py MODE.sdc REPORT SLOW.lib TYPICAL.lib FAST.lib")
constraints_file, report_file = sys.argv[1:3]
corners = dict(zip(("slow", "typical", "fast"), sys.argv[3:6]))
constraints = read_constraints(constraints_file)
report = read_report(report_file)
models = {corner: read_model(path) for corner, path in corners.items()}
clock_ports = {clock: ports[0] for clock, ports in constraints["clocks"].items()}
failures = []

# CELL AND UNITS
# The constraints count in ps and fF, the units of the kit's first library.
for corner, (library, cell, _, _) in models.items():
    if cell != constraints["design"]:
        failures.append(f"{corners[corner]}: cell {cell}, expected {constraints['design']}")
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        failures.append(f"{corners[corner]}: units {units}, expected ps and fF")

# ARCS AT EVERY CORNER
# The report names every port of the layout but the clocks.
ports = {port: row[0] for port, row in report.items()}
ports.update({port: "input" for names in constraints["clocks"].values() for port in names})
expected, exempt = expected_arcs(constraints, {port: direction for port, direction in ports.items()
                                               if port not in clock_ports.values()})
for reason, names in sorted(exempt.items()):
    print(f"no arc expected, {reason}: {summary(names)}")
bounded = sorted(port for port, row in report.items() if row[2] == "max_delay")
if bounded:
    print(f"arcs expected, figures not compared, bounded by set_max_delay without clock latency: {summary(bounded)}")
for corner, (_, _, _, pins) in models.items():
    failures += check_arcs(corners[corner], pins, expected, ports)
    arcs = sum(len(checks) for port, checks in expected.items() if port in pins)
    print(f"{corner}: {len(pins)} pins, {arcs} arcs expected")

# SLOW FIGURES AGAINST THE LAYOUT
late = constraints["late_derate"]
if set(late) != {"cell", "net"} or late["cell"] != late["net"]:
    fail(f"{constraints_file}: needs one late derate for cells and nets alike, has {late}")
derate = late["cell"]
slow = models["slow"]
differences = {"setup": [], "clock_to_output": []}
for port, (direction, clock, figure, value) in sorted(report.items()):
    if value is None or figure not in differences:
        continue
    related = clock_ports.get(clock)
    if port not in slow[3] or not arcs_of(slow[3], port, figure, related):
        continue
    if figure == "setup":
        model = setup_of(slow, port, related)
    else:
        model = derate * clock_to_output_of(slow, port, related, constraints["load"].get(port, 0.0))
    differences[figure].append((model - value, port, model, value))
for figure, rows in differences.items():
    name = figure.replace("_", "-")
    if not rows:
        failures.append(f"no {name} figure of the layout to compare")
        continue
    worst = max(rows, key=lambda row: abs(row[0]))
    print(f"slow {name}: {len(rows)} ports, worst difference {worst[0]:+.2f} ps at {worst[1]} "
          f"(model {worst[2]:.2f}, layout {worst[3]:.2f}), tolerance {TOLERANCE_PS:.0f} ps")
    beyond = [row for row in rows if abs(row[0]) > TOLERANCE_PS]
    if beyond:
        failures.append(f"{name} of {len(beyond)} ports differs from the layout by more than "
                        f"{TOLERANCE_PS:.0f} ps, {worst[0]:+.2f} ps at {worst[1]}")

# CORNER ORDER
# Each view holds its own corner's delays: every clock-to-output is slowest in the slow view.
misordered = []
for port, checks in sorted(expected.items()):
    for check, related in checks:
        if check != "clock_to_output" or any(port not in model[3] or not arcs_of(model[3], port, check, related)
                                             for model in models.values()):
            continue
        load = constraints["load"].get(port, 0.0)
        values = [clock_to_output_of(models[corner], port, related, load) for corner in ("slow", "typical", "fast")]
        if not values[0] > values[1] > values[2]:
            misordered.append(port)
if misordered:
    failures.append(f"clock-to-output not slow > typical > fast on {summary(misordered)}")

for text in failures:
    print(f"{NAME}: FAIL: {text}")
if failures:
    sys.exit(1)
print(f"{NAME}: PASS")
