#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import statistics
import sys

# NEIGHBOURS AND TOP PORTS
CLOCKS = ("vclk", "fclk", "cfg_clk")
NEIGHBOUR_CLOCK = (("dma_", "vclk"), ("scl_", "vclk"), ("pt_in_", "fclk"), ("pt_out_", "fclk"), ("reg_", "cfg_clk"))
TOP_PORTS = ("vclk_rst_n", "cfg_rst_n", "scan_en", "scan_in", "scan_out")
SCENES = {"FF": "fast", "SS": "slow"}

# KIT CELLS
ROOT_CELL = "BUFx12f_ASAP7_75t_L"
REPEATER_CELL = "BUFx12f_ASAP7_75t_L"
PORT_DRIVER_CELL = "BUFx4_ASAP7_75t_R"
CHAIN_CELL = "BUFx4_ASAP7_75t_R"
FANOUT_CELL = "BUFx6f_ASAP7_75t_L"
FLOP_CELL = "DFFHQNx1_ASAP7_75t_R"
# The neighbour branch is balanced in the session by swapping its chain buffers among these. All
# have pins A and Y, so a swap keeps the nets and their parasitics.
CHAIN_CHOICES = [f"{base}_ASAP7_75t_{flavour}" for base in ("BUFx2", "BUFx3", "BUFx4", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")
                 for flavour in ("SL", "L", "R")]

FLOPS_PER_LEAF = 16
BUFFERS_PER_LEVEL = 8
PIECE_UM = 10.0


def fail(text):
    print(f"flat-harness: FAIL: {text}")
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read the {what} '{path}': {error.strerror}")


# BLOCK PORTS
def block_ports(netlist, top):
    """Ports of the top module in declaration order: name, direction, width (0 for a scalar)."""
    ports = []
    inside = False
    try:
        file = open(netlist)
    except OSError as error:
        fail(f"cannot read the netlist '{netlist}': {error.strerror}")
    with file:
        for line in file:
            if not inside:
                if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if direction == "inout":
                    fail(f"port '{name}' of {top} is an inout")
                if msb is not None and int(lsb) != 0:
                    fail(f"port '{name}' of {top} does not count from bit 0")
                ports.append((name, direction, int(msb) + 1 if msb is not None else 0))
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line):
                break
    if not inside:
        fail(f"no module {top} in '{netlist}'")
    if not ports:
        fail(f"no ports of {top} in '{netlist}'")
    return ports


def port_bits(name, width):
    return [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]


def flat_name(bit):
    return bit.replace("[", "_").replace("]", "")


# DESIGN FIGURES
def clock_periods(design_path):
    try:
        design = json.loads(read_text(design_path, "design description"))
        periods = {clock["port"]: round(1000 * clock["period_ns"]) for clock in design["clocks"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no clock periods in '{design_path}': {error}")
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        fail(f"'{design_path}' gives no period for {', '.join(missing)}")
    return periods


def mean_arrivals(report_path, scene):
    """mean_ps of each clock at one scene, from the final report's clock arrivals."""
    text = read_text(report_path, "final report")
    means = {}
    section = False
    for line in text.splitlines():
        if line.strip() == "clock arrivals":
            section = True
            continue
        if not section:
            continue
        fields = line.split()
        if not fields or fields[0] == "clock":
            continue
        if len(fields) < 3 or fields[1] not in ("slow", "fast"):
            break
        if fields[1] == scene:
            try:
                means[fields[0]] = float(fields[2])
            except ValueError:
                fail(f"{report_path}: unparsed clock arrival line '{line}'")
    missing = [clock for clock in CLOCKS if clock not in means]
    if missing:
        fail(f"'{report_path}' gives no {scene} mean arrival for {', '.join(missing)}")
    return means


def layer_rc(rc_path):
    """R in kohm/um and C in fF/um of each layer from set_layer_rc, in the kit's Liberty units."""
    layers = {}
    for line in read_text(rc_path, "RC set-up").splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer in ("M5", "M6"):
        if layer not in layers:
            fail(f"no set_layer_rc for {layer} in '{rc_path}'")
        resistance, capacitance = layers[layer]
        # The kit's Liberty units are kohm and fF, so M5 reads about 0.02 kohm/um and 0.14 fF/um.
        # Values far outside that were written in other units.
        if not (1e-3 < resistance < 1.0 and 0.01 < capacitance < 1.0):
            fail(f"{layer} RC {resistance} kohm/um, {capacitance} fF/um in '{rc_path}' is not in kohm and fF per um")
    return layers


# BLOCK PORT NETS
UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}


def block_port_nets(spef_path):
    """Each port net of the block's SPEF: its internal pins, grounded caps and resistors in fF and
    kohm, with nodes named as in the file and the port's own node under the port's name."""
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    section = None
    current = None
    try:
        file = open(spef_path)
    except OSError as error:
        fail(f"cannot read the block's SPEF '{spef_path}': {error.strerror}")
    with file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                if fields[2].upper() not in UNITS:
                    fail(f"unknown unit '{fields[2]}' in '{spef_path}'")
                scale[key[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1])
                current = {"index": fields[1], "name": name, "pins": [], "caps": [], "resistors": [], "port": False}
                section = "net"
            elif key == "*CONN" and current is not None:
                section = "conn"
            elif key == "*CAP" and current is not None:
                section = "cap"
            elif key == "*RES" and current is not None:
                section = "res"
            elif key == "*END" and current is not None:
                if current["port"]:
                    nets[current["name"]] = current
                current = None
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn":
                if key == "*P":
                    current["port"] = True
                elif key == "*I":
                    current["pins"].append((fields[1], fields[2]))
            elif section == "cap" and current["port"]:
                current["caps"].append((fields[1], fields[2] if len(fields) == 4 else None, float(fields[-1])))
            elif section == "res" and current["port"]:
                current["resistors"].append((fields[1], fields[2], float(fields[3])))
    if scale["C"] is None or scale["R"] is None:
        fail(f"no *C_UNIT or *R_UNIT in '{spef_path}'")
    if not nets:
        fail(f"no port nets in '{spef_path}'")
    for net in nets.values():
        net["caps"] = [(first, second, value * scale["C"]) for first, second, value in net["caps"]]
        net["resistors"] = [(first, second, value * scale["R"]) for first, second, value in net["resistors"]]
        net["names"] = names
    return nets


# NETS
class Net:
    def __init__(self, name, driver, layer=None, length=0.0, loads=(), stub=0.0, inside=None):
        self.name = name
        self.inside = inside
        self.driver = driver
        self.layer = layer
        self.length = length
        self.loads = list(loads)
        self.stub = stub


class Harness:
    def __init__(self, rc, port_nets):
        self.rc = rc
        self.port_nets = port_nets
        self.instances = []
        self.nets = []
        self.wires = set()

    def cell(self, master, name, pins):
        self.instances.append((master, name, pins))
        for net in pins.values():
            if net is not None:
                self.wires.add(net)

    def net(self, *args, **options):
        net = Net(*args, **options)
        self.nets.append(net)
        return net

    def spef(self, design):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "flat_harness.py"',
                 '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
        for net in self.nets:
            lines.extend(self.net_lines(net))
        return "\n".join(lines) + "\n"

    def net_lines(self, net):
        resistance, capacitance = self.rc[net.layer] if net.layer else (0.0, 0.0)
        caps = {}
        resistors = []
        node_count = 0

        def node():
            nonlocal node_count
            node_count += 1
            return f"{net.name}:{node_count}"

        def wire(start, end, length):
            pieces = max(1, math.ceil(length / PIECE_UM))
            previous = start
            for index in range(pieces):
                following = end if index == pieces - 1 else node()
                piece = length / pieces
                resistors.append((previous, following, max(resistance * piece, 1e-6)))
                caps[previous] = caps.get(previous, 0.0) + capacitance * piece / 2
                caps[following] = caps.get(following, 0.0) + capacitance * piece / 2
                previous = following

        # A net through a block port carries the block's own part of it, so that the driver's
        # network reaches every pin. The timer joins no two networks at a hierarchical pin, and
        # it finds a driver's network under the top net, so the whole net goes under that name.
        pins = [conn_line(net.driver, "O")] + [conn_line(load, "I") for load in net.loads]
        boundary = None
        if net.inside is not None:
            boundary = node()
            pins = [line for line in pins if not line.startswith("*I u_dei:")]
            pins.extend(self.inside_part(net, boundary, caps, resistors, node))
        ends = {f"u_dei:{net.inside}": boundary} if boundary else {}
        driver = ends.get(spef_pin(net.driver), spef_pin(net.driver))
        if len(net.loads) == 1 and net.stub == 0:
            load = spef_pin(net.loads[0])
            wire(driver, ends.get(load, load), net.length)
        else:
            hub = node()
            wire(driver, hub, net.length)
            for load in net.loads:
                wire(hub, ends.get(spef_pin(load), spef_pin(load)), net.stub)
        total = sum(caps.values())
        lines = [f"*D_NET {net.name} {total:.6g}", "*CONN"]
        lines.extend(pins)
        lines.append("*CAP")
        lines.extend(f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(caps.items(), 1))
        lines.append("*RES")
        lines.extend(f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1))
        lines.extend(["*END", ""])
        return lines

    def inside_part(self, net, boundary, caps, resistors, node):
        block = self.port_nets.get(net.inside)
        if block is None:
            fail(f"the block's SPEF has no net for port '{net.inside}'")
        names = block["names"]
        own = block["index"]
        renamed = {}
        connected = {pin for pin, _ in block["pins"]}

        def rename(name):
            if name in (net.inside, own):
                return boundary
            if name not in renamed:
                index, _, pin = name.partition(":")
                if index == own:
                    renamed[name] = node()
                elif name in connected:
                    renamed[name] = f"u_dei/{names.get(index, index)}:{pin}"
                else:
                    return None
            return renamed[name]

        pins = []
        for pin, direction in block["pins"]:
            index, _, port = pin.partition(":")
            pins.append(f"*I u_dei/{names.get(index, index)}:{port} {direction}")
        # Coupling to other nets is grounded on this net's node, as the timer reduces it.
        for first, second, value in block["caps"]:
            mine = rename(first)
            if mine is None and second is not None:
                mine = rename(second)
            if mine is None:
                fail(f"a capacitor of port net '{net.inside}' has no node on the net")
            caps[mine] = caps.get(mine, 0.0) + value
        for first, second, value in block["resistors"]:
            ends = (rename(first), rename(second))
            if None in ends:
                fail(f"a resistor of port net '{net.inside}' leaves the net")
            resistors.append((ends[0], ends[1], value))
        return pins


def spef_pin(pin):
    instance, _, port = pin.partition("/")
    return f"{instance}:{port}" if port else instance


def conn_line(pin, direction):
    instance, _, port = pin.partition("/")
    if port:
        return f"*I {instance}:{port} {direction}"
    return f"*P {instance} {'I' if direction == 'O' else 'O'}"


# CLOCK TREE
def even_groups(items, largest):
    count = math.ceil(len(items) / largest)
    size, extra = divmod(len(items), count)
    groups = []
    start = 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        groups.append(items[start:end])
        start = end
    return groups


def build_tree(harness, clock, flops, options):
    """Root, repeaters and the port driver of one clock, and the neighbour branch to its flops."""
    root_buffer = f"{clock}_root_buffer"
    harness.cell(ROOT_CELL, root_buffer, {"A": f"{clock}_root", "Y": f"{clock}_trunk_0"})
    harness.net(f"{clock}_root", f"{clock}_root", "M6", options.root_wire, [f"{root_buffer}/A"])
    driver = f"{root_buffer}/Y"
    for stage in range(1, options.repeaters + 1):
        repeater = f"{clock}_repeater_{stage}"
        harness.cell(REPEATER_CELL, repeater, {"A": f"{clock}_trunk_{stage - 1}", "Y": f"{clock}_trunk_{stage}"})
        harness.net(f"{clock}_trunk_{stage - 1}", driver, "M6", options.segment, [f"{repeater}/A"])
        driver = f"{repeater}/Y"

    # The last trunk segment ends at a hub beside the block, where the port driver and the
    # neighbour branch split.
    last = f"{clock}_trunk_{options.repeaters}"
    port_driver = f"{clock}_port_driver"
    chain = [f"{clock}_chain_{stage}" for stage in range(1, options.chain + 1)]
    harness.net(last, driver, "M6", options.segment, [f"{port_driver}/A", f"{chain[0]}/A"], stub=options.stub)
    harness.cell(PORT_DRIVER_CELL, port_driver, {"A": last, "Y": f"{clock}_feed"})
    harness.net(f"{clock}_feed", f"{port_driver}/Y", "M5", options.feed, [f"u_dei/{clock}"], inside=clock)

    # NEIGHBOUR BRANCH
    chain_input = last
    for stage, name in enumerate(chain, 1):
        output = f"{clock}_chain_net_{stage}"
        harness.cell(CHAIN_CELL, name, {"A": chain_input, "Y": output})
        chain_input = output
    for stage in range(1, len(chain)):
        harness.net(f"{clock}_chain_net_{stage}", f"{chain[stage - 1]}/Y", "M5", options.chain_wire, [f"{chain[stage]}/A"])

    # Leaves of up to 16 flops, then levels of up to 8 buffers, up to a single top buffer, each
    # level shared out evenly to keep the neighbours' arrivals together
    groups = even_groups(flops, FLOPS_PER_LEAF)
    level = 0
    loads = [[f"{flop}/CLK" for flop in group] for group in groups]
    while True:
        buffers = []
        for index, pins in enumerate(loads):
            name = f"{clock}_fanout_{level}_{index}"
            output = f"{name}_net"
            harness.cell(FANOUT_CELL, name, {"A": None, "Y": output})
            harness.net(output, f"{name}/Y", "M5", options.leaf_wire, pins, stub=options.stub)
            buffers.append(name)
        if len(buffers) == 1:
            break
        loads = [[f"{name}/A" for name in group] for group in even_groups(buffers, BUFFERS_PER_LEVEL)]
        level += 1
    harness.net(f"{clock}_chain_net_{len(chain)}", f"{chain[-1]}/Y", "M5", options.chain_wire, [f"{buffers[0]}/A"])

    # Inputs of the fanout buffers, now that every level is named
    pins_of = {name: pins for _, name, pins in harness.instances}
    for net in harness.nets:
        for load in net.loads:
            instance, _, pin = load.partition("/")
            if pin == "A" and instance.startswith(f"{clock}_fanout_"):
                pins_of[instance]["A"] = net.name
                harness.wires.add(net.name)
    return chain, groups


# HARNESS
def generate(arguments):
    ports = block_ports(arguments.netlist, arguments.top)
    periods = clock_periods(arguments.design)
    rc = layer_rc(arguments.rc)
    scene = SCENES[arguments.corner]
    means = mean_arrivals(arguments.report, scene)
    harness = Harness(rc, block_port_nets(arguments.block_spef))
    names = {name for name, _, _ in ports}
    missing = [name for name in CLOCKS + TOP_PORTS if name not in names]
    if missing:
        fail(f"{arguments.top} has no port {', '.join(missing)}")

    # Neighbour flops, one a port bit
    connections = {}
    flops = {clock: [] for clock in CLOCKS}
    launch = {clock: [] for clock in CLOCKS}
    capture = {clock: [] for clock in CLOCKS}
    top_ports = []
    for name, direction, width in ports:
        if name in CLOCKS:
            connections[name] = f"{name}_feed"
            continue
        if name in TOP_PORTS:
            top_ports.append((name, direction, width))
            connections[name] = name
            for bit in port_bits(name, width):
                if direction == "input":
                    harness.net(bit, bit, "M5", arguments.data_wire, [f"u_dei/{bit}"], inside=bit)
                else:
                    harness.net(bit, f"u_dei/{bit}", "M5", arguments.data_wire, [bit], inside=bit)
            continue
        clock = next((clock for prefix, clock in NEIGHBOUR_CLOCK if name.startswith(prefix)), None)
        if clock is None:
            fail(f"port '{name}' of {arguments.top} belongs to no neighbour and no top port")
        link = f"{name}_link"
        connections[name] = link
        if width:
            harness.wires.add(f"[{width - 1}:0] {link}")
        for index, bit in enumerate(port_bits(name, width)):
            flop = f"nb_{flat_name(bit)}"
            net = f"{link}[{index}]" if width else link
            if not width:
                harness.wires.add(link)
            if direction == "input":
                harness.cell(FLOP_CELL, flop, {"CLK": None, "D": None, "QN": net})
                harness.net(net, f"{flop}/QN", "M5", arguments.data_wire, [f"u_dei/{bit}"], inside=bit)
                launch[clock].append(flop)
            else:
                harness.cell(FLOP_CELL, flop, {"CLK": None, "D": net, "QN": None})
                harness.net(net, f"u_dei/{bit}", "M5", arguments.data_wire, [f"{flop}/D"], inside=bit)
                capture[clock].append(flop)
            flops[clock].append(flop)

    chains = {}
    leaves = {}
    for clock in CLOCKS:
        if not flops[clock]:
            fail(f"no neighbour ports on {clock}")
        chains[clock], leaves[clock] = build_tree(harness, clock, flops[clock], arguments)
    pins_of = {name: pins for _, name, pins in harness.instances}
    for clock in CLOCKS:
        for index, group in enumerate(leaves[clock]):
            for flop in group:
                pins_of[flop]["CLK"] = f"{clock}_fanout_0_{index}_net"

    os.makedirs(arguments.out, exist_ok=True)
    write(os.path.join(arguments.out, "harness.v"), verilog(arguments.top, top_ports, connections, harness))
    write(os.path.join(arguments.out, "harness.spef"), harness.spef(TOP_MODULE))
    write(os.path.join(arguments.out, "harness.sdc"), sdc(periods, top_ports))
    write(os.path.join(arguments.out, "harness_settings.tcl"),
          settings(arguments, periods, means, scene, chains, launch, capture, flops))
    print(f"flat-harness: harness for {arguments.corner} in {arguments.out}: "
          f"{sum(len(flops[clock]) for clock in CLOCKS)} neighbour flops, {len(harness.nets)} top nets")


TOP_MODULE = "dei_flat_top"


def verilog(top, top_ports, connections, harness):
    lines = ["module " + TOP_MODULE + " ("]
    port_names = [f"{clock}_root" for clock in CLOCKS] + [name for name, _, _ in top_ports]
    lines.append("    " + ",\n    ".join(port_names) + ");")
    for clock in CLOCKS:
        lines.append(f"  input {clock}_root;")
    for name, direction, width in top_ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    declared = set(port_names)
    for wire in sorted(harness.wires):
        if wire in declared or "[" in wire.split()[-1] and not wire.startswith("["):
            continue
        lines.append(f"  wire {wire};")
    lines.append("")
    for master, name, pins in harness.instances:
        connected = ", ".join(f".{pin}({net})" for pin, net in pins.items() if net is not None)
        lines.append(f"  {master} {name} ({connected});")
    lines.append("")
    block_pins = ",\n    ".join(f".{port}({net})" for port, net in connections.items())
    lines.append(f"  {top} u_dei (\n    {block_pins});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sdc(periods, top_ports):
    vclk = periods["vclk"]
    text = f"""# CLOCKS
create_clock -name vclk -period {vclk} [get_ports vclk_root]
create_clock -name fclk -period {periods['fclk']} [get_ports fclk_root]
create_clock -name cfg_clk -period {periods['cfg_clk']} [get_ports cfg_clk_root]
set_clock_uncertainty -setup 30 [get_clocks {{vclk fclk}}]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# TEST MODE
set_case_analysis 0 [get_ports scan_en]

# TOP PORTS
# The roots and the top's own inputs are driven as the block's constraints drive its inputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan ports and resets keep the block's budgets, counted from a neighbour flop of their clock,
# which the session balances to the block's mean register arrival.
foreach {{clock first last}} {{vclk 0 13 fclk 14 14 cfg_clk 15 15}} {{
  set reference [list -clock $clock -reference_pin [get_pins $neighbour_reference($clock)]]
  for {{set chain $first}} {{$chain <= $last}} {{incr chain}} {{
    set_input_delay {{*}}$reference -max 1000 [get_ports scan_in\\[$chain\\]]
    set_input_delay {{*}}$reference -min 0 [get_ports scan_in\\[$chain\\]]
    set_output_delay {{*}}$reference -max 1000 [get_ports scan_out\\[$chain\\]]
    set_output_delay {{*}}$reference -min 0 [get_ports scan_out\\[$chain\\]]
  }}
}}
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_input_delay -clock vclk -reference_pin [get_pins $neighbour_reference(vclk)] 0 [get_ports vclk_rst_n]
set_input_delay -clock cfg_clk -reference_pin [get_pins $neighbour_reference(cfg_clk)] 0 [get_ports cfg_rst_n]

# RESETS
# Both resets are asynchronous and enter synchronizers, so the wire is bounded by one vclk period
# and hold is cut.
set_max_delay {vclk} -ignore_clock_latency -from [get_ports {{vclk_rst_n cfg_rst_n}}]
set_false_path -hold -from [get_ports {{vclk_rst_n cfg_rst_n}}]

# CROSSINGS
# vclk and cfg_clk are asynchronous. Each path between them is bounded by one vclk period with
# clock latency left out, and hold is cut.
set_max_delay {vclk} -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks vclk]
set_max_delay {vclk} -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks cfg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# ELECTRICAL
set_max_transition 80 -clock_path [all_clocks]
"""
    return text


def settings(arguments, periods, means, scene, chains, launch, capture, flops):
    lines = [f"set harness_corner {arguments.corner}", f"set harness_scene {scene}", f"set vclk_period {periods['vclk']}"]
    for clock in CLOCKS:
        lines.append(f"set mean_arrival({clock}) {means[clock]}")
        lines.append(f"set chain_buffers({clock}) {{{' '.join(chains[clock])}}}")
        lines.append(f"set launch_flops({clock}) {{{' '.join(launch[clock])}}}")
        lines.append(f"set capture_flops({clock}) {{{' '.join(capture[clock])}}}")
        lines.append(f"set neighbour_reference({clock}) {flops[clock][0]}/CLK")
    lines.append(f"set chain_choices {{{' '.join(CHAIN_CHOICES)}}}")
    corner = arguments.corner
    for clock in CLOCKS:
        low, high = arguments.insertion[corner]
        lines.append(f"set insertion_range({clock}) {{{low} {high}}}")
        low, high = arguments.port_slew[corner]
        lines.append(f"set port_slew_range({clock}) {{{low} {high}}}")
    lines.append(f"set balance_tolerance {arguments.balance_tolerance}")
    lines.append(f"set harness_conditions {{{conditions_text(arguments)}}}")
    return "\n".join(lines) + "\n"


def conditions_text(arguments):
    insertion = arguments.insertion[arguments.corner]
    slew = arguments.port_slew[arguments.corner]
    return (f"root {ROOT_CELL}, {arguments.repeaters} repeaters {REPEATER_CELL}, {arguments.repeaters + 1} M6 segments of "
            f"{arguments.segment:g} um, port driver {PORT_DRIVER_CELL} with {arguments.feed:g} um of M5, "
            f"neighbour chains of {arguments.chain}; stated at {arguments.corner}: insertion {insertion[0]:g} to "
            f"{insertion[1]:g} ps, port slew {slew[0]:g} to {slew[1]:g} ps")


def write(path, text):
    with open(path + ".new", "w") as file:
        file.write(text)
    os.replace(path + ".new", path)


def window(text):
    try:
        low, high = (float(value) for value in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not LOW:HIGH in ps")
    return low, high


# COMPARISON
def read_slacks(path, prefix=""):
    """endpoint -> (slack_ps, startpoint) from a session's slack table"""
    slacks = {}
    text = read_text(path, "slack table")
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        fail(f"'{path}' does not end with its end line")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line '{line}'")
        endpoint, slack, startpoint = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"{path}:{number}: unparsed slack '{slack}'")
        if prefix:
            if not endpoint.startswith(prefix):
                fail(f"{path}:{number}: endpoint '{endpoint}' is not inside {prefix}")
            endpoint = endpoint[len(prefix):]
        slacks[endpoint] = (value, startpoint)
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    lower = math.floor(position)
    upper = min(lower + 1, len(ordered) - 1)
    return ordered[lower] + (ordered[upper] - ordered[lower]) * (position - lower)


def signoff_check(alone_path, signoff_path):
    """The alone run's hold slack of every endpoint against the sign-off table, in ps"""
    alone = read_slacks(alone_path)
    signoff = {}
    for number, line in enumerate(read_text(signoff_path, "sign-off table").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 3 or fields[2] not in ("hold", "output hold"):
            continue
        if len(fields) != 7:
            fail(f"{signoff_path}:{number}: unparsed slack line")
        try:
            signoff[fields[5]] = (1000 * float(fields[4]), fields[6])
        except ValueError:
            fail(f"{signoff_path}:{number}: unparsed slack '{fields[4]}'")
    if not signoff:
        fail(f"no hold slack lines in '{signoff_path}'")
    missing = [endpoint for endpoint in signoff if endpoint not in alone]
    extra = [endpoint for endpoint in alone if endpoint not in signoff]
    worst = {"internal": 0.0, "port": 0.0}
    counts = {"internal": 0, "port": 0}
    for endpoint, (value, startpoint) in signoff.items():
        if endpoint not in alone:
            continue
        kind = "internal" if "/" in endpoint and "/" in startpoint else "port"
        counts[kind] += 1
        worst[kind] = max(worst[kind], abs(alone[endpoint][0] - value))
    return counts, len(missing), len(extra), worst, missing[:3] + extra[:3]


def condition_rows(path, width):
    rows = {}
    for number, line in enumerate(read_text(path, "conditions table").splitlines(), 1):
        fields = line.split()
        if number == 1 or line.startswith("tree:"):
            continue
        if len(fields) != width or fields[0] not in CLOCKS:
            fail(f"{path}:{number}: unparsed line '{line}'")
        try:
            [float(value) for value in fields[2:min(width, 8)]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
        rows[fields[0]] = fields
    if sorted(rows) != sorted(CLOCKS):
        fail(f"'{path}' does not give every clock")
    return rows


def compare(arguments):
    flat = read_slacks(arguments.flat, "u_dei/")
    alone = read_slacks(arguments.alone)
    lines = []
    failures = []
    corner = arguments.corner

    lines.append(f"INTERNAL HOLD ENDPOINTS AT {corner}")
    lines.append(f"endpoints timed flat {len(flat)}, alone {len(alone)}")
    only_alone = sorted(set(alone) - set(flat))
    only_flat = sorted(set(flat) - set(alone))
    if len(flat) < len(alone):
        failures.append(f"{corner}: the harness times {len(flat)} internal hold endpoints, fewer than the {len(alone)} of the block alone")
    if only_alone:
        lines.append(f"timed alone only: {len(only_alone)}, for example {only_alone[0]}")
        failures.append(f"{corner}: {len(only_alone)} internal hold endpoints of the block alone are not timed flat, for example {only_alone[0]}")
    if only_flat:
        lines.append(f"timed flat only: {len(only_flat)}, for example {only_flat[0]}")
    common = sorted(set(flat) & set(alone))
    if not common:
        fail(f"{corner}: no internal hold endpoint is timed both flat and alone")

    losses = {endpoint: alone[endpoint][0] - flat[endpoint][0] for endpoint in common}
    values = list(losses.values())
    lines.append("")
    lines.append("LOSS OF HOLD SLACK FLAT AGAINST ALONE (ps, positive is worse flat)")
    lines.append(f"{'count':>8} {'mean':>8} {'p50':>8} {'p90':>8} {'p99':>8} {'p99.9':>8} {'worst':>8} {'best':>8}")
    lines.append(f"{len(values):8d} {statistics.mean(values):8.2f} {percentile(values, 0.5):8.2f} {percentile(values, 0.9):8.2f} "
                 f"{percentile(values, 0.99):8.2f} {percentile(values, 0.999):8.2f} {max(values):8.2f} {min(values):8.2f}")
    worse = sum(1 for value in values if value > 0.005)
    lines.append(f"worse flat: {worse}, above 1 ps: {sum(1 for value in values if value > 1.0)}, "
                 f"above 5 ps: {sum(1 for value in values if value > 5.0)}")

    def rows(title, order):
        lines.append("")
        lines.append(title)
        lines.append(f"{'flat':>8} {'alone':>8} {'loss':>8}  endpoint in u_dei  (startpoint flat)")
        for endpoint in order[:20]:
            lines.append(f"{flat[endpoint][0]:8.2f} {alone[endpoint][0]:8.2f} {losses[endpoint]:8.2f}  {endpoint}  ({flat[endpoint][1]})")

    rows("WORST 20 BY FLAT SLACK", sorted(common, key=lambda endpoint: flat[endpoint][0]))
    rows("WORST 20 BY LOSS", sorted(common, key=lambda endpoint: -losses[endpoint]))

    worst_flat = min(value for value, _ in flat.values())
    below = [endpoint for endpoint, (value, _) in flat.items() if value < 0]
    worst_alone = min(value for value, _ in alone.values())
    lines.append("")
    lines.append(f"worst internal hold slack: flat {worst_flat:.2f} ps, alone {worst_alone:.2f} ps; below 0 flat: {len(below)}")
    if below:
        endpoint = min(below, key=lambda name: flat[name][0])
        failures.append(f"{corner}: {len(below)} internal hold endpoints below 0 ps flat, worst {flat[endpoint][0]:.2f} ps at {endpoint}")

    if arguments.flat_conditions and arguments.alone_conditions:
        flat_rows = condition_rows(arguments.flat_conditions, 9)
        alone_rows = condition_rows(arguments.alone_conditions, 4)
        lines.append("")
        lines.append("TOP CLOCK CONDITIONS (ps; arrivals are the rising edge midway between early and late)")
        lines.append(f"{'clock':<8} {'insertion':>9} {'slew':>7} {'slew alone':>10} {'mean':>7} {'target':>8} {'neighbours':>10} {'spread':>7}")
        for clock, fields in flat_rows.items():
            insertion, slew, mean, target, neighbour, spread = (float(value) for value in fields[2:8])
            if clock not in alone_rows:
                fail(f"no {clock} line in '{arguments.alone_conditions}'")
            alone_slew = float(alone_rows[clock][2])
            lines.append(f"{clock:<8} {insertion:9.1f} {slew:7.1f} {alone_slew:10.1f} {mean:7.1f} {target:8.1f} {neighbour:10.1f} {spread:7.1f}")
            if slew < alone_slew:
                failures.append(f"{corner}: {clock} port slew {slew:.1f} ps flat is below the {alone_slew:.1f} ps that the block's constraints give")
        lines.append(f"neighbour chains: " + "; ".join(f"{clock} {fields[8]}" for clock, fields in flat_rows.items()))

    if arguments.ports:
        ports = read_slacks(arguments.ports)
        lines.append("")
        lines.append("PORT-PATH HOLD ENDPOINTS (flat, paths from or to the neighbours and top ports)")
        if not ports:
            failures.append(f"{corner}: no port-path hold endpoint timed flat")
        else:
            ordered = sorted(ports, key=lambda endpoint: ports[endpoint][0])
            lines.append(f"endpoints {len(ports)}, worst {ports[ordered[0]][0]:.2f} ps, below 0: "
                         f"{sum(1 for value, _ in ports.values() if value < 0)}")
            if arguments.all_alone:
                # The same endpoints alone, where the budgets replace the neighbours
                everything = read_slacks(arguments.all_alone)
                inside = [endpoint for endpoint in ports if endpoint.startswith("u_dei/") and endpoint[6:] in everything]
                if inside:
                    gains = [ports[endpoint][0] - everything[endpoint[6:]][0] for endpoint in inside]
                    lines.append(f"inside the block: {len(inside)}, worst flat {min(ports[endpoint][0] for endpoint in inside):.2f} ps, "
                                 f"worst alone {min(everything[endpoint[6:]][0] for endpoint in inside):.2f} ps, "
                                 f"flat minus alone mean {statistics.mean(gains):.2f} ps, least {min(gains):.2f} ps")
            lines.append(f"{'flat':>8}  endpoint  (startpoint)")
            for endpoint in ordered[:10]:
                lines.append(f"{ports[endpoint][0]:8.2f}  {endpoint}  ({ports[endpoint][1]})")

    if arguments.signoff:
        counts, missing, extra, worst, examples = signoff_check(arguments.all_alone, arguments.signoff)
        lines.append("")
        lines.append("ALONE AGAINST SIGN-OFF (hold slack of every endpoint)")
        lines.append(f"register to register: {counts['internal']} endpoints, largest difference {worst['internal']:.4f} ps")
        lines.append(f"port paths: {counts['port']} endpoints, largest difference {worst['port']:.4f} ps")
        lines.append(f"missing alone: {missing}, alone only: {extra}")
        if missing or extra:
            failures.append(f"{corner}: the alone run and sign-off time different hold endpoints ({missing} missing, {extra} extra), "
                            f"for example {examples[0]}")
        # Port budgets count from a reference register that the sign-off helper picks as the one
        # nearest the mean arrival. Two registers can tie to a few fs there, so port paths are
        # only reported.
        if worst["internal"] > 0.01:
            failures.append(f"{corner}: the alone run differs from sign-off by {worst['internal']:.4f} ps at worst, more than 0.01 ps")

    text = "\n".join(lines) + "\n"
    write(arguments.summary, text)
    print(text, end="")
    for failure in failures:
        print(f"flat-harness: FAIL: {failure}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    making = commands.add_parser("generate")
    making.add_argument("--netlist", required=True)
    making.add_argument("--design", required=True)
    making.add_argument("--report", required=True)
    making.add_argument("--rc", required=True)
    making.add_argument("--block-spef", required=True)
    making.add_argument("--corner", required=True, choices=sorted(SCENES))
    making.add_argument("--out", required=True)
    making.add_argument("--top", default="dei_top")
    making.add_argument("--repeaters", type=int, default=3)
    making.add_argument("--segment", type=float, default=150.0, help="M6 between repeaters, um")
    making.add_argument("--root-wire", type=float, default=5.0)
    making.add_argument("--feed", type=float, default=15.0, help="M5 from the port driver to the block port, um")
    making.add_argument("--stub", type=float, default=3.0)
    making.add_argument("--chain", type=int, default=4)
    making.add_argument("--chain-wire", type=float, default=5.0)
    making.add_argument("--leaf-wire", type=float, default=10.0)
    making.add_argument("--data-wire", type=float, default=20.0)
    # Stated conditions of the top clocks, LOW:HIGH in ps, at the one load of each clock port (the
    # block's root clock buffer), so they take in the block's own port wire. The slew stays under
    # the block's 80 ps limit at clock pins.
    making.add_argument("--insertion-ff", type=window, default=(150.0, 210.0))
    making.add_argument("--insertion-ss", type=window, default=(230.0, 310.0))
    making.add_argument("--port-slew-ff", type=window, default=(12.0, 60.0))
    making.add_argument("--port-slew-ss", type=window, default=(25.0, 80.0))
    making.add_argument("--balance-tolerance", type=float, default=1.0)

    comparing = commands.add_parser("compare")
    comparing.add_argument("--corner", required=True)
    comparing.add_argument("--flat", required=True)
    comparing.add_argument("--alone", required=True)
    comparing.add_argument("--ports")
    comparing.add_argument("--flat-conditions")
    comparing.add_argument("--alone-conditions")
    comparing.add_argument("--all-alone")
    comparing.add_argument("--signoff")
    comparing.add_argument("--summary", required=True)

    arguments = parser.parse_args()
    if arguments.command == "generate":
        arguments.insertion = {"FF": arguments.insertion_ff, "SS": arguments.insertion_ss}
        arguments.port_slew = {"FF": arguments.port_slew_ff, "SS": arguments.port_slew_ss}
        generate(arguments)
    else:
        if arguments.signoff and not arguments.all_alone:
            fail("a sign-off table needs the alone run's table of all hold endpoints (--all-alone)")
        compare(arguments)


if __name__ == "__main__":
    main()
