#!/usr/bin/env python3
"""Nets of an ECO layout against its start, from the two DEF files.

Each signal net falls in one class: new (only in the ECO layout), removed (only in the start),
pins changed (its connections differ), rerouted (same connections, other wiring) or kept. A
rerouted net with a resized cell on it is put down to the resize; any other is given the changed
net whose new wiring lies nearest its own changed wiring, with the distance, since the router
rips up and moves neighbours only where it makes room for the nets it routes. The report ends
with one line per rerouted net. Any DEF line that the parser does not know stops it.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco-nets: {message}")


def read_def(path):
    """Units, cell masters, and for each net its connections and its set of wire elements."""
    units = None
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    units = int(match.group(1))
                match = re.match(r"(COMPONENTS|NETS) \d+ ;", text)
                if match:
                    section = match.group(1)
                continue
            if text == f"END {section}":
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                fail(f"{path}: unparsed statement in {section}: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                masters[words[1]] = words[2]
            else:
                nets[words[1]] = parse_net(words, path)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not nets:
        fail(f"{path}: no NETS section")
    return units, masters, nets


def parse_net(words, path):
    pins = set()
    wires = set()
    index = 2
    while index < len(words) and words[index] == "(":
        pins.add((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    path_words = []
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            if path_words:
                wires.update(elements(layer, path_words, path))
                path_words = []
            if word == "+":
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = words[index + 2]
                    index += 3
                    continue
                if key in ("USE", "SOURCE", "WEIGHT"):
                    index += 3
                    continue
                if key == "NONDEFAULTRULE":
                    index += 3
                    continue
                fail(f"{path}: net {words[1]}: unknown key {key}")
            index += 1
            continue
        if word == "NEW":
            if path_words:
                wires.update(elements(layer, path_words, path))
            layer = words[index + 1]
            path_words = []
            index += 2
            continue
        path_words.append(word)
        index += 1
    return pins, wires


def elements(layer, words, path):
    """Wire elements of one path: ('w', layer, x1, y1, x2, y2), ('v', via, x, y), ('r', ...)."""
    out = []
    x = y = None
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            nx = x if values[0] == "*" else int(values[0])
            ny = y if values[1] == "*" else int(values[1])
            if last is not None:
                out.append(("w", layer, min(last[0], nx), min(last[1], ny), max(last[0], nx), max(last[1], ny)))
            x, y = nx, ny
            last = (x, y)
            index = end + 1
        elif word == "RECT":
            if words[index + 1] != "(":
                fail(f"{path}: RECT without a box")
            values = [int(v) for v in words[index + 2:index + 6]]
            out.append(("r", layer, x, y, *values))
            index += 7
        elif word == "VIRTUAL":
            last = None
            index += 1
        elif word == "MASK" or word == "TAPERRULE" or word == "STYLE":
            index += 2
        elif word == "TAPER":
            index += 1
        elif re.match(r"^[A-Za-z_][\w\[\]\.]*$", word):
            if x is None:
                fail(f"{path}: via {word} before a point")
            out.append(("v", word, x, y))
            index += 1
        else:
            fail(f"{path}: unparsed wire word {word}")
    if not out and x is not None:
        out.append(("p", layer, x, y))
    return out


def box(element):
    if element[0] == "w":
        return element[2:6]
    if element[0] == "r":
        return (element[2] + element[4], element[3] + element[5], element[2] + element[6], element[3] + element[7])
    return (element[2], element[3], element[2], element[3])


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units, start_masters, start = read_def(args.start)
    units_eco, eco_masters, eco = read_def(args.eco)
    if units != units_eco:
        fail("the two DEFs differ in units")
    # Fill takes new masters where the rows changed; fill cells carry no net.
    resized = {inst for inst, master in eco_masters.items()
               if inst in start_masters and start_masters[inst] != master and "FILL" not in master.upper()}

    new = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    changed = []
    rerouted = []
    for name in sorted(set(start) & set(eco)):
        if start[name][0] != eco[name][0]:
            changed.append(name)
        elif start[name][1] != eco[name][1]:
            rerouted.append(name)

    # Boxes of the new wiring of every new or pin-changed net, and of every net of a resized cell,
    # on a coarse grid
    cell = 2 * units
    grid = {}
    on_resized = [name for name in rerouted if any(inst in resized for inst, _ in eco[name][0])]
    for name in new + changed + on_resized:
        for element in eco[name][1] - start.get(name, (set(), set()))[1]:
            b = box(element)
            for gx in range(b[0] // cell, b[2] // cell + 1):
                for gy in range(b[1] // cell, b[3] // cell + 1):
                    grid.setdefault((gx, gy), []).append((b, name))

    lines = []
    causes = {"resize": 0, "neighbour": 0}
    for name in rerouted:
        old, now = start[name][1], eco[name][1]
        cells = sorted(inst for inst, _ in eco[name][0] if inst in resized)
        moved = (old ^ now)
        length_old = sum(e[4] - e[2] + e[5] - e[3] for e in old if e[0] == "w") / units
        length_now = sum(e[4] - e[2] + e[5] - e[3] for e in now if e[0] == "w") / units
        if cells:
            causes["resize"] += 1
            lines.append(f"{name}  resized cell {', '.join(cells)}  wire {length_old:.2f} -> {length_now:.2f} um")
            continue
        best = None
        for element in moved:
            b = box(element)
            for radius in range(0, 6):
                found = False
                for gx in range(b[0] // cell - radius, b[2] // cell + radius + 1):
                    for gy in range(b[1] // cell - radius, b[3] // cell + radius + 1):
                        for other, other_name in grid.get((gx, gy), []):
                            distance = gap(b, other) / units
                            if best is None or (distance, other_name) < best:
                                best = (distance, other_name)
                            found = True
                if found:
                    break
        causes["neighbour"] += 1
        if best is None:
            lines.append(f"{name}  no changed net within 10 um  wire {length_old:.2f} -> {length_now:.2f} um")
        else:
            lines.append(f"{name}  neighbour of {best[1]} at {best[0]:.3f} um  wire {length_old:.2f} -> {length_now:.2f} um")

    with open(args.report, "w") as out:
        out.write(f"# written by scripts/eco_nets.py from the start and the ECO DEF\n")
        out.write(f"nets new {len(new)} removed {len(removed)} pins_changed {len(changed)} "
                  f"rerouted {len(rerouted)} total {len(new) + len(removed) + len(changed) + len(rerouted)}\n")
        out.write(f"rerouted by resize {causes['resize']} by neighbour {causes['neighbour']}\n")
        out.write(f"resized cells {len(resized)}: {' '.join(sorted(resized))}\n")
        for line in lines:
            out.write(line + "\n")
    print(open(args.report).read().split("\n", 3)[1:3])


if __name__ == "__main__":
    main()
