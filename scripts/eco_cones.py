#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import subprocess
import sys

PATTERNS = 2048
NEIGHBOURS = 255
MASK = (1 << PATTERNS) - 1


def fail(message):
    sys.exit(f"eco-cones: {message}")


# LIBERTY
def group_end(text, start):
    depth = 1
    index = start
    while depth:
        brace = text.find("{", index)
        close = text.find("}", index)
        if close == -1:
            fail("unbalanced braces in a Liberty file")
        if brace != -1 and brace < close:
            depth += 1
            index = brace + 1
        else:
            depth -= 1
            index = close + 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():group_end(text, match.end())]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            inputs, outputs, buses, clock = [], {}, {}, []
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                kind, pin_name = pin.group(1), pin.group(2)
                end = group_end(body, pin.end())
                pin_body = body[pin.end():end]
                # Attributes of the pin itself, outside its nested groups
                own = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                found = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                pin_direction = found.group(1) if found else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if re.search(r"\bclock\s*:\s*true", own):
                    clock.append(pin_name)
                if kind == "bus":
                    buses[pin_name] = pin_direction
                elif pin_direction == "input":
                    inputs.append(pin_name)
                elif pin_direction == "output":
                    outputs[pin_name] = function.group(1) if function else None
            if buses or any(function is None for function in outputs.values()):
                sequential = True
            clock += [pin for pin in inputs if pin.lower() == "clk" and pin not in clock]
            cells[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential, "buses": buses, "clock": clock}
    return cells


def direction(cell, pin):
    if pin in cell["outputs"]:
        return "output"
    if pin in cell["inputs"]:
        return "input"
    return cell["buses"].get(pin.split("[")[0], "")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(expression)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(expression)

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return MASK ^ evaluate(node[1], values)
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# NETLIST
# The routed netlist and the netlist synthesized from the changed RTL share their register, clock
# gate and macro names, so both are cut there and simulated on the same values at the cuts.
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\d+)|([(),;.=:{}])|(/\*.*?\*/)|(//[^\n]*)", re.S)


def tokenize(text):
    out = []
    for match in TOKEN.finditer(text):
        escaped, ident, number, select, integer, punct, _, _ = match.groups()
        if escaped is not None:
            out.append(("id", escaped))
        elif ident is not None:
            out.append(("id", ident))
        elif number is not None:
            out.append(("const", number))
        elif select is not None:
            out.append(("select", select.replace(" ", "")))
        elif integer is not None:
            out.append(("int", integer))
        elif punct is not None:
            out.append(("p", punct))
    return out


def constant_value(text):
    base = text.split("'")[1][0].lower()
    digits = text.split("'")[1][1:].replace("_", "")
    return int(digits, {"b": 2, "h": 16, "d": 10}[base]) & 1


class Netlist:
    def __init__(self, path, cells):
        try:
            with open(path) as file:
                tokens = tokenize(file.read())
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.inputs, self.outputs = [], []
        self.instances = {}   # name -> (master, {pin: net})
        self.aliases = {}
        index = 0

        def net_at(i):
            kind, value = tokens[i]
            if kind == "const":
                return f"const:{constant_value(value)}", i + 1
            if kind != "id":
                fail(f"{path}: unexpected {value} in a connection")
            if i + 1 < len(tokens) and tokens[i + 1][0] == "select" and ":" not in tokens[i + 1][1]:
                return value + tokens[i + 1][1], i + 2
            return value, i + 1

        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "id" and value in ("module", "endmodule"):
                if value == "module":
                    while tokens[index] != ("p", ";"):
                        index += 1
                index += 1
                continue
            if kind == "id" and value in ("input", "output", "wire", "inout"):
                index += 1
                width = None
                if tokens[index][0] == "select":
                    width = [int(bit) for bit in tokens[index][1][1:-1].split(":")]
                    index += 1
                while tokens[index] != ("p", ";"):
                    if tokens[index][0] == "id":
                        name = tokens[index][1]
                        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                        if value == "input":
                            self.inputs += bits
                        elif value == "output":
                            self.outputs += bits
                    index += 1
                index += 1
                continue
            if kind == "id" and value == "assign":
                left, index = net_at(index + 1)
                if tokens[index] != ("p", "="):
                    fail(f"{path}: unparsed assign to {left}")
                right, index = net_at(index + 1)
                if tokens[index] != ("p", ";"):
                    fail(f"{path}: unparsed assign to {left}")
                self.aliases[left] = right
                index += 1
                continue
            if kind == "id" and index + 2 < len(tokens) and tokens[index + 1][0] == "id":
                master, name = value, tokens[index + 1][1]
                if master not in cells:
                    fail(f"{path}: no Liberty cell {master} (instance {name})")
                index += 2
                if tokens[index] != ("p", "("):
                    fail(f"{path}: unparsed instance {name}")
                index += 1
                pins = {}
                while tokens[index] != ("p", ")"):
                    if tokens[index] == ("p", ","):
                        index += 1
                        continue
                    if tokens[index] != ("p", "."):
                        fail(f"{path}: instance {name} has positional connections")
                    pin = tokens[index + 1][1]
                    index += 3
                    if tokens[index] == ("p", ")"):
                        index += 1
                        continue
                    if tokens[index] == ("p", "{"):
                        bits = []
                        index += 1
                        while tokens[index] != ("p", "}"):
                            if tokens[index] == ("p", ","):
                                index += 1
                                continue
                            net, index = net_at(index)
                            bits.append(net)
                        index += 1
                        for position, net in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - position}]"] = net
                    else:
                        net, index = net_at(index)
                        pins[pin] = net
                    if tokens[index] != ("p", ")"):
                        fail(f"{path}: instance {name} pin {pin} is not parsed")
                    index += 1
                index += 2
                self.instances[name] = (master, pins)
                continue
            fail(f"{path}: unparsed statement at '{value}'")

        self.cells = cells
        self.resolve = lambda net: self._resolve(net)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                net = self.resolve(net)
                if direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                fail(f"assign loop at {net}")
        return net

    def simulate(self, extra):
        values = {}
        self.variables = {}

        def random_value(name):
            digest = hashlib.shake_256(name.encode()).digest(PATTERNS // 8)
            value = int.from_bytes(digest, "little")
            for index, pattern in enumerate(extra):
                if pattern.get(name):
                    value |= 1 << (PATTERNS + index)
            return value

        for port in self.inputs:
            values[port] = random_value("port:" + port)
            self.variables[port] = "port:" + port
        values["const:0"] = 0
        values["const:1"] = MASK
        functions = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell["sequential"]:
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        values[self.resolve(net)] = random_value(f"cut:{name}:{pin}")
                        self.variables[self.resolve(net)] = f"cut:{name}:{pin}"
        # Combinational gates in order of their inputs
        pending = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell["sequential"]:
                continue
            if master not in functions:
                functions[master] = {pin: compile_function(text) for pin, text in cell["outputs"].items()}
            pending[name] = [self.resolve(pins[pin]) for pin in cell["inputs"] if pin in pins]
        waiting = {}
        ready = []
        for name, nets in pending.items():
            missing = {net for net in nets if net not in values}
            if missing:
                waiting[name] = missing
            else:
                ready.append(name)
        users = {}
        for name, missing in waiting.items():
            for net in missing:
                users.setdefault(net, []).append(name)
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            cell = self.cells[master]
            inputs = {}
            for pin in cell["inputs"]:
                inputs[pin] = values.get(self.resolve(pins[pin]), 0) if pin in pins else 0
            for pin, function in functions[master].items():
                if pin not in pins:
                    continue
                net = self.resolve(pins[pin])
                values[net] = function(inputs)
                for user in users.pop(net, []):
                    waiting[user].discard(net)
                    if not waiting[user]:
                        del waiting[user]
                        ready.append(user)
        if waiting:
            undriven = sorted({net for missing in waiting.values() for net in missing if net not in self.driver})
            if undriven:
                fail(f"undriven nets feed gates: {' '.join(undriven[:5])}")
            fail(f"{len(waiting)} gates lie on a combinational loop, such as {next(iter(waiting))}")
        self.values = values
        return values


def is_buffer(cells, master):
    cell = cells[master]
    return (not cell["sequential"]) and len(cell["inputs"]) == 1 and list(cell["outputs"].values()) == [cell["inputs"][0]]


# PROOF
# Both netlists are written as combinational BLIF with the cut points as inputs, and every pair
# of nets taken as equal becomes one output of each, for the equivalence checker of ABC.
truth_tables = {}


def truth_table(cells, master, pin):
    key = (master, pin)
    if key not in truth_tables:
        inputs = cells[master]["inputs"]
        function = compile_function(cells[master]["outputs"][pin])
        rows = []
        for row in range(1 << len(inputs)):
            bits = {name: (MASK if (row >> position) & 1 else 0) for position, name in enumerate(inputs)}
            if function(bits) & 1:
                rows.append("".join("1" if (row >> position) & 1 else "0" for position in range(len(inputs))))
        truth_tables[key] = rows
    return truth_tables[key]


def write_blif(netlist, path, variables, outputs):
    names = {}

    def node(net):
        if net in netlist.variables:
            return variables[netlist.variables[net]]
        if net == "const:0":
            return "zero"
        if net == "const:1":
            return "one"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = [".model cut", ".inputs " + " ".join(sorted(variables.values())), ".outputs " + " ".join(f"o{index}" for index in range(len(outputs))),
             ".names zero", ".names one", "1"]
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["sequential"]:
            continue
        for pin in cell["outputs"]:
            if pin not in pins:
                continue
            inputs = [node(netlist.resolve(pins[name_in])) if name_in in pins else "zero" for name_in in cell["inputs"]]
            lines.append(".names " + " ".join(inputs + [node(netlist.resolve(pins[pin]))]))
            lines += [f"{row} 1" for row in truth_table(netlist.cells, master, pin)]
    for index, net in enumerate(outputs):
        lines.append(f".names {node(net)} o{index}")
        lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def prove(routed, changed, pairs, work):
    """Returns None when every pair is equal, else a pattern of the cut points that tells one apart."""
    variables = {}
    for netlist in (routed, changed):
        for variable in netlist.variables.values():
            variables.setdefault(variable, f"v{len(variables)}")
    write_blif(routed, f"{work}/routed.blif", variables, [pair[0] for pair in pairs])
    write_blif(changed, f"{work}/changed.blif", variables, [pair[1] for pair in pairs])
    result = subprocess.run(["yosys-abc", "-c", f"cec -v {work}/routed.blif {work}/changed.blif"],
                            capture_output=True, text=True, timeout=3600)
    output = result.stdout + result.stderr
    with open(f"{work}/cec.log", "w") as file:
        file.write(output)
    if re.search(r"Networks are equivalent", output):
        return None
    if "NOT EQUIVALENT" not in output:
        fail(f"the equivalence checker gave no verdict, see {work}/cec.log")
    found = re.search(r"INPUT:(.*?)\.\s+OUTPUT:", output, re.S)
    if not found:
        fail(f"no counterexample in {work}/cec.log")
    by_node = {node: variable for variable, node in variables.items()}
    pattern = {}
    for name, value in re.findall(r"(\w+) = 1'h([01])", found.group(1)):
        if name in by_node:
            pattern[by_node[name]] = value == "1"
    if not pattern:
        fail(f"unparsed counterexample in {work}/cec.log")
    return pattern


def main():
    global MASK
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--patch", required=True, help="Tcl lists for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof's files")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--free", action="append", default=[], help="outputs that the layout rewires, such as scan outputs")
    parser.add_argument("--spares", action="append", default=[], help="cells of the layout that no netlist holds, such as spare cells")
    parser.add_argument("--equal", action="store_true", help="prove that no compare point differs, and write no patch")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    if not cells:
        fail("no Liberty cells read")
    routed = Netlist(options.routed, cells)
    changed = Netlist(options.changed, cells)

    new_registers = sorted(name for name, (master, _) in changed.instances.items()
                           if cells[master]["sequential"] and name not in routed.instances)
    dropped_registers = sorted(name for name, (master, _) in routed.instances.items()
                               if cells[master]["sequential"] and name not in changed.instances
                               and master.startswith(("DFF", "SDF", "fakeram"))
                               and not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.spares))
    if dropped_registers:
        fail(f"registers of the layout are gone from the changed netlist: {' '.join(dropped_registers[:5])}")

    # COMPARE POINTS
    # Inputs of registers, clock gates and macros (their clock pins aside) and the outputs
    points = []
    for name, (master, pins) in changed.instances.items():
        cell = cells[master]
        if not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if pin in cell["clock"] or direction(cell, pin) != "input":
                continue
            if name in new_registers:
                points.append((name, pin, changed.resolve(net), None))
                continue
            routed_pins = routed.instances[name][1]
            if pin not in routed_pins:
                fail(f"{name}/{pin} is not connected in the layout")
            points.append((name, pin, changed.resolve(net), routed.resolve(routed_pins[pin])))
    for port in changed.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in options.free):
            points.append(("port", port, changed.resolve(port), routed.resolve(port)))

    # Simulation proposes, the proof decides: each counterexample joins the patterns and the
    # netlists are simulated again.
    extra = []
    for round_number in range(1, 41):
        MASK = (1 << (PATTERNS + len(extra))) - 1
        routed_values = routed.simulate(extra)
        changed_values = changed.simulate(extra)

        # Routed nets by value, preferring the net that a gate drives over a buffered copy
        by_value = {}
        for net, value in routed_values.items():
            if net.startswith("const:"):
                continue
            driver = routed.driver.get(net)
            rank = 1 if driver and is_buffer(cells, routed.instances[driver[0]][0]) else 0
            known = by_value.get(value)
            if known is None or (rank, net) < known:
                by_value[value] = (rank, net)

        changed_points = [point for point in points
                          if point[3] is None or routed_values.get(point[3]) != changed_values.get(point[2])]
        equal_points = [point for point in points if point not in changed_points]

        # CONES
        # Gates of the changed netlist behind each changed point, back to nets that the layout has
        copied = {}
        boundary = {}
        stack = [point[2] for point in changed_points]
        while stack:
            net = stack.pop()
            if net in boundary or net.startswith("const:"):
                continue
            driver = changed.driver.get(net)
            if driver and driver[0] in new_registers:
                boundary[net] = ("new", driver)
                continue
            found = by_value.get(changed_values[net])
            if found:
                boundary[net] = ("routed", found[1])
                continue
            if driver is None:
                fail(f"net {net} of the changed netlist has no driver and no match in the layout")
            name = driver[0]
            master, pins = changed.instances[name]
            if cells[master]["sequential"]:
                fail(f"{name} ({master}) drives changed logic but has no match in the layout")
            boundary[net] = ("gate", driver)
            if name in copied:
                continue
            copied[name] = master
            for pin in cells[master]["inputs"]:
                if pin in pins:
                    stack.append(changed.resolve(pins[pin]))

        pairs = [(point[3], point[2]) for point in equal_points]
        pairs += [(what, net) for net, (kind, what) in boundary.items() if kind == "routed"]
        counterexample = prove(routed, changed, pairs, options.work)
        print(f"round {round_number}: {len(changed_points)} changed points, {len(copied)} gates, "
              f"{len(pairs)} pairs {'proven equal' if counterexample is None else 'not all equal'}")
        if counterexample is None:
            break
        # The counterexample and neighbours of it, each with a sixteenth of its cut points flipped,
        # so that one round tells apart the other nets that differ only near that pattern
        extra.append(counterexample)
        generator = random.Random(round_number)
        for _ in range(NEIGHBOURS):
            extra.append({name: value ^ (generator.random() < 1 / 16) for name, value in counterexample.items()})
    else:
        fail("no proof after 40 rounds")

    if options.equal:
        with open(options.report, "w") as file:
            file.write(f"patterns: {PATTERNS} random and {len(extra)} from counterexamples, {round_number} proof rounds\n")
            file.write(f"compare points: {len(points)}, proven equal: {len(equal_points)}, changed: {len(changed_points)}\n")
            for name, pin, _, _ in changed_points:
                file.write(f"  changed {name} {pin}\n")
        print(open(options.report).read(), end="")
        if changed_points:
            fail(f"{len(changed_points)} compare points differ, such as {changed_points[0][0]} {changed_points[0][1]}")
        print("eco-cones: every compare point is proven equal")
        return

    if not changed_points:
        fail("the netlists are equal, so there is nothing to patch")

    # PATCH
    prefix = options.prefix
    net_names = {}

    def patch_net(net):
        if net.startswith("const:"):
            return net
        kind, what = boundary.get(net, ("gate", None))
        if kind == "routed":
            return "routed:" + what
        if net not in net_names:
            net_names[net] = f"{prefix}_net{len(net_names)}"
        return "new:" + net_names[net]

    def tcl(text):
        return "{" + text + "}"

    lines = ["# Written by scripts/eco_cones.py: cells, registers and pin connections of a functional ECO"]
    lines.append("set eco_cells {")
    for index, (name, master) in enumerate(sorted(copied.items())):
        pins = changed.instances[name][1]
        connections = " ".join(f"{pin} {tcl(patch_net(changed.resolve(net)))}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{prefix}_cell{index} {master} {{{connections}}} {tcl(name)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in new_registers:
        master, pins = changed.instances[name]
        cell = cells[master]
        connections = " ".join(f"{pin} {tcl(patch_net(changed.resolve(net)))}" for pin, net in sorted(pins.items())
                               if pin not in cell["clock"])
        clock = [changed.resolve(pins[pin]) for pin in cell["clock"] if pin in pins]
        clock_source = changed.driver.get(clock[0], ("port", clock[0]))[0] if clock else ""
        if clock_source == "port":
            clock_source = "port:" + clock[0]
        lines.append(f"  {{{tcl(name)} {master} {{{connections}}} {tcl(clock_source)}}}")
    lines.append("}")
    lines.append("set eco_points {")
    for name, pin, net, _ in changed_points:
        if name in new_registers:
            continue
        lines.append(f"  {{{tcl(name)} {tcl(pin)} {tcl(patch_net(net))}}}")
    lines.append("}")
    with open(options.patch, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(options.report, "w") as file:
        file.write(f"patterns: {PATTERNS} random and {len(extra)} from counterexamples, {round_number} proof rounds\n")
        file.write(f"routed netlist: {len(routed.instances)} instances; changed netlist: {len(changed.instances)}\n")
        file.write(f"compare points: {len(points)}, changed: {len(changed_points)}, proven equal: {len(equal_points)}\n")
        file.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            file.write(f"  {name}\n")
        file.write("changed points (instance or port, pin):\n")
        for name, pin, _, _ in changed_points:
            if name not in new_registers:
                file.write(f"  {name} {pin}\n")
        file.write(f"gates copied from the changed netlist: {len(copied)}\n")
        masters = {}
        for master in copied.values():
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            file.write(f"  {count:4d} {master}\n")
        file.write(f"nets taken from the layout, each proven equal: {sum(1 for kind, _ in boundary.values() if kind == 'routed')}\n")
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
