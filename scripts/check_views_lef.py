import fnmatch
import re
import sys

NAME = "views-lef"
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]    # signal layers, M1 to M7
SIDES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}


def fail(text):
    print(f"{NAME}: FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# EXPECTED EDGES
# The pin table of the integration notes gives each interface its edge. Ports that the table names
# in words alone (the resets) take their edge from the pin constraints of the flow, and wherever
# both name a port they must agree.
def edges_of_notes(path):
    lines = read(path).splitlines()
    rows = []
    for number, line in enumerate(lines):
        if line.strip() == ".. list-table::":
            table = []
            for row_line in lines[number + 1:]:
                if row_line and not row_line.startswith(" "):
                    break
                text = row_line.strip()
                if text.startswith("* - "):
                    table.append([text[4:]])
                elif text.startswith("- ") and table:
                    table[-1].append(text[2:])
                elif text and table and not text.startswith(":"):
                    table[-1][-1] += " " + text
            if table and table[0][:2] == ["Interface", "Edge"]:
                rows = table[1:]
                break
    if not rows:
        fail(f"{path} has no pin table with the columns Interface and Edge")
    edges = []
    for row in rows:
        side = row[1].split(",")[0].strip()
        if side not in SIDES.values():
            fail(f"{path}: unknown edge '{row[1]}'")
        edges += [(pattern, side) for pattern in re.findall(r"``([^`]+)``", row[0])]
    match = re.search(r"Pins sit on (M\d+) and (M\d+)", read(path))
    if not match:
        fail(f"{path} gives no pin layers ('Pins sit on ... and ...')")
    return edges, set(match.groups())


PIN_CONSTRAINT = re.compile(r"set_io_pin_constraint -region .*?\b(left|right|bottom|top):.*"
                            r"-pin_names \[port_names \{([^}]*)\}\]")


def edges_of_flow(pins_file, settings_file):
    edges = []
    for line in read(pins_file).splitlines():
        match = PIN_CONSTRAINT.search(line)
        if match:
            edges += [(pattern, SIDES[match.group(1)]) for pattern in match.group(2).split()]
    if not edges:
        fail(f"{pins_file} holds no pin constraint")
    settings = dict(re.findall(r"^set (pin_layer_\w+) (\S+)", read(settings_file), re.M))
    if not {"pin_layer_horizontal", "pin_layer_vertical"} <= set(settings):
        fail(f"{settings_file} gives no pin_layer_horizontal and pin_layer_vertical")
    # Pins on the west and east edges run along the horizontal tracks.
    layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
              "south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"]}
    return edges, layers


def edge_of(port, edges):
    """The edge of the first pattern that names the port or, for a bus bit, its bus."""
    bus = port.split("[")[0]
    for pattern, side in edges:
        if fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(bus, pattern):
            return side
    return None


# NETLIST PORTS
def netlist_ports(path, top):
    text = read(path)
    match = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                match.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    if not ports:
        fail(f"{path}: module {top} has no ports")
    return ports


# ABSTRACT
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstructions = False
    layer = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        word = fields[0]
        if word == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = fields[1]
        elif word == "SIZE" and macro:
            size = (float(fields[1]), float(fields[3]))
        elif word == "PIN":
            pin = fields[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif word == "USE" and pin:
            pins[pin]["use"] = fields[1]
        elif word == "OBS":
            in_obstructions = True
        elif word == "LAYER":
            layer = fields[1]
        elif word == "RECT":
            try:
                box = tuple(float(value) for value in fields[-4:])
            except ValueError:
                fail(f"{path}:{number}: unparsed rectangle '{line.strip()}'")
            if in_obstructions:
                obstructions.setdefault(layer, []).append(box)
            elif pin:
                pins[pin]["shapes"].append((layer, box))
        elif word == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif word == "END" and len(fields) == 1 and in_obstructions:
            in_obstructions = False
    if macro is None or size is None:
        fail(f"{path} holds no macro with a size")
    return macro, size, pins, obstructions


def covered(boxes, width, height):
    """Share of the outline that the boxes cover, from their union on a grid of their own edges."""
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        top = 0.0
        for low, high in spans:
            low = max(low, top)
            if high > low:
                area += (right - left) * (high - low)
                top = high
    return area / (width * height)


if len(sys.argv) != 6:
    fail("usage: check_views_lef.py ABSTRACT.lef NETLIST.v INTEGRATION.rst PINS.tcl SETTINGS.tcl")
lef_file, netlist_file, notes_file, pins_file, settings_file = sys.argv[1:6]
macro, (width, height), pins, obstructions = read_lef(lef_file)
ports = netlist_ports(netlist_file, macro)
notes_edges, notes_layers = edges_of_notes(notes_file)
flow_edges, layers = edges_of_flow(pins_file, settings_file)
failures = []
if notes_layers != set(layers.values()):
    failures.append(f"the integration notes put pins on {sorted(notes_layers)}, "
                    f"the flow on {sorted(set(layers.values()))}")
print(f"{macro}: {width} x {height} um, {len(ports)} ports in the netlist, {len(pins)} pins in the abstract")

# PINS
# A pin's edge is the outline edge that its shapes touch; every shape lies on the edge's layer.
misplaced = []
flow_only = []
for port in ports:
    from_notes = edge_of(port, notes_edges)
    from_flow = edge_of(port, flow_edges)
    if from_flow and not from_notes:
        flow_only.append(port)
    if from_notes and from_flow and from_notes != from_flow:
        failures.append(f"{port}: the integration notes give the {from_notes} edge, "
                        f"the pin constraints the {from_flow}")
    expected = from_notes or from_flow
    if expected is None:
        failures.append(f"{port}: no edge in the integration notes or the pin constraints")
        continue
    if port not in pins or not pins[port]["shapes"]:
        failures.append(f"{port}: no pin shape in the abstract")
        continue
    shapes = pins[port]["shapes"]
    left = min(box[0] for _, box in shapes)
    bottom = min(box[1] for _, box in shapes)
    right = max(box[2] for _, box in shapes)
    top = max(box[3] for _, box in shapes)
    touching = [side for side, at_edge in (("west", left <= 0.0), ("east", right >= width),
                                           ("south", bottom <= 0.0), ("north", top >= height)) if at_edge]
    side = touching[0] if len(touching) == 1 else "inside" if not touching else "corner"
    shape_layers = sorted({layer for layer, _ in shapes})
    if side != expected or shape_layers != [layers[expected]]:
        misplaced.append(f"{port} is on the {side} edge on {'/'.join(shape_layers)}, "
                         f"expected the {expected} edge on {layers[expected]}")
if flow_only:
    print(f"edge from the pin constraints alone: {', '.join(flow_only)}")
failures += misplaced[:10]
if len(misplaced) > 10:
    failures.append(f"{len(misplaced) - 10} more pins misplaced")
signal_pins = {pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
extra = sorted(signal_pins - set(ports))
if extra:
    failures.append(f"signal pins that the netlist does not have: {', '.join(extra[:10])}")
counts = {}
for port in ports:
    side = edge_of(port, notes_edges) or edge_of(port, flow_edges)
    counts[side] = counts.get(side, 0) + 1
print("pins by edge: " + ", ".join(f"{side} {counts.get(side, 0)} on {layers[side]}" for side in SIDES.values()))

# OBSTRUCTIONS
# M1 to M7 carry the block's signals, so each is blocked over the whole outline.
for layer in OBSTRUCTED:
    share = covered(obstructions.get(layer, []), width, height)
    print(f"obstruction on {layer}: {share:.1%} of the outline")
    if share < 0.999:
        failures.append(f"the obstruction on {layer} covers {share:.1%} of the outline, not all of it")

for text in failures:
    print(f"{NAME}: FAIL: {text}")
if failures:
    sys.exit(1)
print(f"{NAME}: PASS")
