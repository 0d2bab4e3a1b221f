#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

SPARE_PINS = {
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "inv": (["A"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "buf": (["A"], "Y"),
}


def fail(message):
    sys.exit(f"eco-spares: {message}")


# RECIPE
# gate NAME KIND PIN=REF ...      a spare gate whose output is the net new:NAME
# move REGISTER PIN REF           a register pin (REGISTER may hold *) takes the net REF
# rewire REGISTER REF NEWREF      at the gate that drives REGISTER's D, the input on a net equal to
#                                 REF takes NEWREF
# REF: q:REGISTER, d:REGISTER, net:NAME, new:NAME, same:REF (any net of equal value) or not:REF
# (any net of the complement).
def read_recipe(path):
    steps = []
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "gate" and len(words) >= 4 and words[2] in SPARE_PINS:
            pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
            if sorted(pins) != sorted(SPARE_PINS[words[2]][0]) or len(pins) != len(words) - 3:
                fail(f"{path}:{number}: {words[2]} takes pins {' '.join(SPARE_PINS[words[2]][0])}")
            steps.append(("gate", words[1], words[2], pins, number))
        elif words[0] == "move" and len(words) == 4:
            steps.append(("move", words[1], words[2], words[3], number))
        elif words[0] == "rewire" and len(words) == 4:
            steps.append(("rewire", words[1], words[2], words[3], number))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    return steps


def base_name(instance):
    return instance.split("$")[0]


class Resolver:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.by_base = {}
        for name in netlist.instances:
            self.by_base.setdefault(base_name(name), []).append(name)
        self.values = netlist.simulate([])
        self.by_value = {}
        for net, value in self.values.items():
            if not net.startswith("const:"):
                self.by_value.setdefault(value, []).append(net)

    def registers(self, pattern):
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted(name for base, names in self.by_base.items() if regex.match(base) for name in names)
        if not found:
            fail(f"no register {pattern} in the layout's netlist")
        return found

    def pin_net(self, register, pin):
        names = self.registers(register)
        if len(names) != 1:
            fail(f"{register} names {len(names)} instances")
        pins = self.netlist.instances[names[0]][1]
        if pin not in pins:
            fail(f"{names[0]} has no {pin}")
        return self.netlist.resolve(pins[pin])

    def candidates(self, reference):
        """The layout's nets that a reference may take, the named one first."""
        kind, _, rest = reference.partition(":")
        if kind == "q":
            return [self.pin_net(rest, "QN")]
        if kind == "d":
            return [self.pin_net(rest, "D")]
        if kind == "net":
            if rest not in self.values:
                fail(f"no net {rest} in the layout's netlist")
            return [rest]
        if kind in ("same", "not"):
            first = self.candidates(rest)[0]
            value = self.values[first]
            if kind == "not":
                value ^= eco_cones.MASK
            nets = sorted(self.by_value.get(value, []), key=lambda net: (net != first, net))
            if not nets:
                fail(f"no net of the layout has the value of {reference}")
            return nets
        fail(f"unknown reference {reference}")


# NETLIST OUT
def escaped(net):
    if net == "const:0":
        return "1'b0"
    if net == "const:1":
        return "1'b1"
    return "\\" + net + " "


def write_netlist(netlist, path):
    lines = ["module patched ("]
    ports = netlist.inputs + netlist.outputs
    lines.append(",\n".join("  " + escaped(port) for port in ports) + ");")
    lines += [f"  input {escaped(port)};" for port in netlist.inputs]
    lines += [f"  output {escaped(port)};" for port in netlist.outputs]
    for left, right in netlist.aliases.items():
        lines.append(f"  assign {escaped(left)} = {escaped(right)};")
    for name, (master, pins) in netlist.instances.items():
        # A macro's bus pins go back into one concatenation, the highest bit first.
        buses = {}
        connections = []
        for pin, net in pins.items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if found:
                buses.setdefault(found.group(1), {})[int(found.group(2))] = net
            else:
                connections.append(f".{pin}({escaped(net)})")
        for bus, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                fail(f"{name}: bus {bus} has gaps")
            connections.append(f".{bus}({{{', '.join(escaped(bits[bit]) for bit in sorted(bits, reverse=True))}}})")
        connections = ", ".join(connections)
        lines.append(f"  {master} {escaped(name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--recipe", required=True)
    parser.add_argument("--spare-type", action="append", default=[], help="KIND=MASTER of a spare type")
    parser.add_argument("--spares", action="append", default=[], help="the spare cells, which no netlist holds")
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--free", action="append", default=[])
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    # Spare flops and tie cells take no part in a gate mapping.
    masters = {kind: master for kind, master in (entry.split("=", 1) for entry in options.spare_type) if kind in SPARE_PINS}
    steps = read_recipe(options.recipe)
    cells = eco_cones.read_liberty(options.liberty)
    for kind, master in masters.items():
        if master not in cells:
            fail(f"spare {kind}={master} has no Liberty cell")
    routed = eco_cones.Netlist(options.routed, cells)
    resolver = Resolver(routed, cells)

    # RESOLVE
    gates, moves = [], []
    new_nets = set()
    choices = {}

    def resolve(reference, number):
        if reference.startswith("new:"):
            if reference[4:] not in new_nets:
                fail(f"line {number}: {reference} is used before its gate")
            return ("new", reference[4:])
        if reference not in choices:
            choices[reference] = resolver.candidates(reference)
        return ("nets", choices[reference])

    for kind, first, second, third, number in steps:
        if kind == "gate":
            if second not in masters:
                fail(f"line {number}: no spare master given for {second}")
            pins = {pin: resolve(reference, number) for pin, reference in third.items()}
            gates.append((first, second, pins))
            new_nets.add(first)
        elif kind == "move":
            target = resolve(third, number)
            for register in resolver.registers(first):
                if second not in routed.instances[register][1]:
                    fail(f"line {number}: {register} has no pin {second}")
                moves.append((register, second, target, first))
        elif kind == "rewire":
            data = resolver.pin_net(first, "D")
            driver = routed.driver.get(data)
            if driver is None:
                fail(f"line {number}: the D net of {first} has no driver")
            old = set(resolver.candidates(second))
            master, pins = routed.instances[driver[0]]
            found = [pin for pin in cells[master]["inputs"] if pin in pins and routed.resolve(pins[pin]) in old]
            if len(found) != 1:
                fail(f"line {number}: {driver[0]} ({master}) has {len(found)} inputs on {second}")
            moves.append((driver[0], found[0], resolve(third, number), first))

    # PATCHED NETLIST
    # The first candidate of each reference stands in the proof; the others are proven equal to it.
    def first_net(target):
        kind, what = target
        return "eco2_" + what if kind == "new" else what[0]

    for name, kind, pins in gates:
        connections = {pin: first_net(target) for pin, target in pins.items()}
        connections[SPARE_PINS[kind][1]] = "eco2_" + name
        routed.instances["eco2_gate_" + name] = (masters[kind], connections)
    for instance, pin, target, _ in moves:
        routed.instances[instance][1][pin] = first_net(target)
    os.makedirs(options.work, exist_ok=True)
    patched_path = os.path.join(options.work, "patched.v")
    write_netlist(routed, patched_path)

    # PROOF
    # Candidates of one reference against its first, then the patched netlist against the changed
    # one at every compare point.
    # A candidate that a counterexample tells apart from the first is dropped.
    same = eco_cones.Netlist(options.routed, cells)
    extra = []
    for round_number in range(1, 21):
        eco_cones.MASK = (1 << (eco_cones.PATTERNS + len(extra))) - 1
        values = same.simulate(extra)
        for reference, nets in choices.items():
            choices[reference] = [net for net in nets if values[net] == values[nets[0]]]
        pairs = [(nets[0], net) for nets in choices.values() for net in nets[1:]]
        counterexample = eco_cones.prove(same, same, pairs, options.work) if pairs else None
        if counterexample is None:
            break
        extra.append(counterexample)
    else:
        fail("candidate nets not settled in 20 proof rounds")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_cones.py"), "--equal",
               "--routed", patched_path, "--changed", options.changed, "--patch", os.path.join(options.work, "unused.tcl"),
               "--report", os.path.join(options.work, "proof.txt"), "--work", options.work]
    for pattern in options.free:
        command += ["--free", pattern]
    for pattern in options.spares:
        command += ["--spares", pattern]
    result = subprocess.run(command + options.liberty, capture_output=True, text=True)
    with open(os.path.join(options.work, "proof.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("the patched netlist is not equal to the changed one: " + (result.stdout + result.stderr).strip().splitlines()[-1])

    # LAYOUT PATCH
    def tcl_target(target):
        kind, what = target
        return "{new eco2_%s}" % what if kind == "new" else "{nets {%s}}" % " ".join(what)

    lines = ["# Written by scripts/eco_spares.py: the spare gates of a metal-only ECO and the pins they take"]
    lines.append("set eco_spare_gates {")
    for name, kind, pins in gates:
        connections = " ".join(f"{pin} {tcl_target(target)}" for pin, target in pins.items())
        lines.append(f"  {{eco2_{name} {kind} {masters[kind]} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_spare_moves {")
    for instance, pin, target, _ in moves:
        lines.append(f"  {{{{{instance}}} {pin} {tcl_target(target)}}}")
    lines.append("}")
    with open(options.patch, "w") as file:
        file.write("\n".join(lines) + "\n")

    # REPORT
    proof = open(os.path.join(options.work, "proof.txt")).read()
    with open(options.report, "w") as file:
        file.write(f"spare gates: {len(gates)}\n")
        kinds = {}
        for _, kind, _ in gates:
            kinds[kind] = kinds.get(kind, 0) + 1
        for kind, count in sorted(kinds.items()):
            file.write(f"  {count:3d} {kind} ({masters[kind]})\n")
        file.write(f"pins moved: {len(moves)}\n")
        for instance, pin, target, _ in moves:
            file.write(f"  {instance} {pin} -> {first_net(target)}\n")
        # A gate counts to a bit when only that bit's pins reach it, and as shared otherwise.
        inputs = {name: [target[1] for target in pins.values() if target[0] == "new"] for name, _, pins in gates}
        reach = {}
        for _, _, target, label in moves:
            stack = [target[1]] if target[0] == "new" else []
            while stack:
                name = stack.pop()
                if name in reach.setdefault(label, set()):
                    continue
                reach[label].add(name)
                stack += inputs[name]
        users = {}
        for label, names in reach.items():
            for name in names:
                users.setdefault(name, set()).add(label)
        file.write("gates per bit (own, then shared with other bits):\n")
        for label in dict.fromkeys(label for _, _, _, label in moves):
            names = reach.get(label, set())
            own = sorted(name for name in names if len(users[name]) == 1)
            shared = sorted(name for name in names if len(users[name]) > 1)
            file.write(f"  {label}: {len(own)} own {' '.join(own)}; {len(shared)} shared {' '.join(shared)}\n")
        file.write("references:\n")
        for reference, nets in choices.items():
            file.write(f"  {reference}: {len(nets)} nets, {' '.join(nets[:6])}{' ...' if len(nets) > 6 else ''}\n")
        file.write("proof of the patched netlist against the changed one:\n")
        file.write("".join("  " + line + "\n" for line in proof.splitlines()))
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
