import argparse
import gzip
import re
import sys

NAME = "utilization"


def fail(text):
    print(f"{NAME}: FAIL: {text}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# LEF MASTERS
# Size and class of each MACRO
def read_masters(paths):
    masters = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                fail(f"no SIZE or CLASS for {name} in {path}")
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(filter(None, kind.groups())))
    if not masters:
        fail("no LEF masters read")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core and of its placeable area")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--margin", type=float, required=True, help="core to die, um")
    parser.add_argument("--channel", type=float, required=True, help="least gap between macros that is a pin channel, um")
    parser.add_argument("--report")
    args = parser.parse_args()
    masters = read_masters(args.lef)
    text = read_text(args.def_file)

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        fail(f"{args.def_file} has no UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    core = (x0 + args.margin, y0 + args.margin, x1 - args.margin, y1 - args.margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # CELLS AND MACROS
    cell_area = 0.0
    cells = 0
    macros = []
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components.group(2), re.M | re.S)
    if len(entries) != int(components.group(1)):
        fail(f"{len(entries)} components read, the DEF declares {components.group(1)}")
    for name, master, rest in entries:
        if master not in masters:
            fail(f"{name} is a {master}, which no LEF holds")
        width, height, kind = masters[master]
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            if not place:
                fail(f"macro {name} is not placed")
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))
            continue
        cell_area += width * height
        cells += 1
    if not macros:
        fail("no macros placed")
    macro_area = sum((box[3] - box[1]) * (box[4] - box[2]) for box in macros)

    # PIN CHANNELS
    # A gap of at least the channel width between two macros flush with the same core edge, as
    # deep as the shorter of the two
    channels = []
    for edge in ("south", "north"):
        row = sorted((box for box in macros if abs((box[2] if edge == "south" else box[4]) - core[1 if edge == "south" else 3]) < 1e-3),
                     key=lambda box: box[1])
        for left, right in zip(row, row[1:]):
            gap = right[1] - left[3]
            if gap >= args.channel:
                depth = min(left[4] - left[2], right[4] - right[2])
                channels.append((left[0], right[0], gap, depth))
    channel_area = sum(gap * depth for _, _, gap, depth in channels)
    placeable = core_area - macro_area - channel_area

    lines = [
        f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2",
        f"{len(macros)} macros {macro_area:.1f} um2, {len(channels)} pin channels {channel_area:.1f} um2, "
        f"placeable area outside them {placeable:.1f} um2",
        f"{cells} cells {cell_area:.1f} um2 (fill left out)",
        f"utilization of the core {100 * (cell_area + macro_area) / core_area:.1f}%, "
        f"of the placeable area {100 * cell_area / placeable:.1f}%",
    ]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
