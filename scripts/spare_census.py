import argparse
import bisect
import math
import re
import sys

try:
    import numpy
except ImportError:
    numpy = None

NAME = "spare-census"
PITCH = 0.5    # sampling grid, um
GATES = ("nand2", "nor2", "inv", "aoi22", "oai22", "buf")
TIES = ("tielo", "tiehi")
KINDS = GATES + TIES + ("flop",)
SPARE = re.compile(r"spare_(\d+)_(%s)(?:_?\d+)?" % "|".join(KINDS))
TURNED = {"E", "W", "FE", "FW"}    # these swap width and height
ORIENT = r"(N|S|E|W|FN|FS|FE|FW)"
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+" + ORIENT
                 + r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?(?:\s+\+[^;]*)?\s*;")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*" + ORIENT + r"(?!\S)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

output = []
report_path = None


# OUTPUT
def say(text=""):
    print(text)
    output.append(text)


# The report is written before the result is printed, so that a report that cannot be
# written never leaves a PASS on the screen.
def finish(result, status):
    output.append(f"{NAME}: {result}")
    if report_path:
        try:
            with open(report_path, "w") as handle:
                handle.write("\n".join(output) + "\n")
        except OSError as error:
            print(f"{NAME}: FAIL: cannot write {report_path}: {error.strerror}")
            sys.exit(1)
    print(output[-1])
    sys.exit(status)


def fail(text):
    finish(f"FAIL: {text}", 1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"cannot read {path}: not a text file")


def clusters_lacking(numbers, what):
    listed = ", ".join(str(number) for number in numbers)
    if len(numbers) == 1:
        return f"cluster {listed} has no {what}"
    return f"clusters {listed} have no {what}"


# LEF SIZES
# Only the outline of each MACRO and SITE is read. Pins and obstructions have no SIZE, and
# the SITE reference inside a MACRO opens no block. Property definitions are cut out first
# because their MACRO lines name properties, not masters.
def without_properties(text):
    return re.sub(r"^[ \t]*PROPERTYDEFINITIONS\b.*?^[ \t]*END[ \t]+PROPERTYDEFINITIONS\b", "",
                  text, flags=re.M | re.S)


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        block = None
        text = without_properties(read_text(path))
        for match in re.finditer(r"^[ \t]*(MACRO|SITE|SIZE|END)\b([^\n]*)", text, re.M):
            keyword, rest = match.group(1), match.group(2).split()
            if keyword in ("MACRO", "SITE") and block is None and rest:
                block = (keyword, rest[0])
            elif keyword == "END" and block and rest[:1] == [block[1]]:
                block = None
            elif keyword == "SIZE" and block:
                size = re.fullmatch(r"\s*([\d.]+)\s+BY\s+([\d.]+)\s*;\s*", match.group(2))
                if not size:
                    fail(f"{path}: unparsed line '{match.group(0).strip()}'")
                table = macros if block[0] == "MACRO" else sites
                table.setdefault(block[1], (float(size.group(1)), float(size.group(2))))
    return macros, sites


# DEF
def components_span(text, path):
    head = re.search(r"^[ \t]*COMPONENTS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not head:
        fail(f"{path} has no COMPONENTS section")
    tail = re.compile(r"^[ \t]*END[ \t]+COMPONENTS\b", re.M).search(text, head.end())
    if not tail:
        fail(f"the COMPONENTS section of {path} has no END COMPONENTS")
    return head, tail


def outline(x, y, orient, size, units):
    if size is None:
        return (x, y, x, y)
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def read_def(path, macro_sizes, sites):
    text = read_text(path)
    head, tail = components_span(text, path)
    if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text[tail.end():], re.M):
        fail(f"{path} has no END DESIGN, the file is cut short")
    header = without_properties(text[:head.start()])

    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", header, re.M)
    if not units or int(units.group(1)) <= 0:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    die = re.search(r"^[ \t]*DIEAREA\b([^;]*);", header, re.M)
    if not die:
        fail(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(points) < 2 or POINT.sub("", die.group(1)).strip():
        fail(f"{path}: unparsed line '{die.group(0).strip()}'")
    die = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))

    # ROWS
    rows = []
    for statement in re.finditer(r"^[ \t]*ROW\b[^;]*;", header, re.M):
        match = ROW.fullmatch(statement.group(0).strip())
        if not match:
            fail(f"{path}: unparsed line '{statement.group(0).strip()}'")
        _, site, x, y, orient, columns, lines, step_x, step_y = match.groups()
        if site not in sites:
            fail(f"no LEF SIZE of site {site}, which the rows of {path} use")
        width, height = (round(side * units) for side in sites[site])
        if orient in TURNED:
            width, height = height, width
        columns, lines = int(columns or 1), int(lines or 1)
        step_x, step_y = int(step_x or 0), int(step_y or 0)
        x, y = int(x), int(y)
        rows.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    if not rows:
        fail(f"{path} has no ROW statement")

    # COMPONENTS
    # Every statement must parse, but only spare cells and macros need a placement.
    statements = text[head.end():tail.start()].split(";")
    if statements.pop().strip():
        fail(f"the COMPONENTS section of {path} ends in an unterminated statement")
    declared = int(head.group(1))
    if len(statements) != declared:
        fail(f"{path} declares {declared} components and holds {len(statements)}")
    macros, spares, missing = [], [], set()
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            fail(f"{path}: unparsed component '{' '.join(statement.split())[:100]}'")
        name, master, rest = match.groups()
        spare = name.startswith("spare_")
        if not spare and not master.startswith("fakeram_"):
            continue
        place = PLACEMENT.search(rest)
        if not place:
            fail(f"{path}: {name} has no placement")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if spare:
            kind = SPARE.fullmatch(name)
            if not kind:
                fail(f"{path}: unparsed spare cell name {name} (kinds: {', '.join(KINDS)})")
            box = outline(x, y, orient, macro_sizes.get(master), units)
            spares.append((int(kind.group(1)), kind.group(2), name, master, box))
        elif master in macro_sizes:
            macros.append(outline(x, y, orient, macro_sizes[master], units))
        else:
            missing.add(master)
    if missing:
        fail(f"no LEF SIZE of macro {', '.join(sorted(missing))}")
    # A spare gate is in use once its output joins a net.
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    used = set(re.findall(r"\(\s*(spare_\d+_\w+)\s+Y\s*\)", nets.group(1))) if nets else set()
    return {"path": path, "units": units, "die": die, "rows": rows, "macros": macros,
            "spares": spares, "components": declared, "used": used, "has_nets": nets is not None}


# CLUSTERS
def clusters_of(spares, units):
    groups = {}
    for cluster, kind, name, master, box in spares:
        groups.setdefault(cluster, []).append((kind, box))
    clusters = {}
    for cluster, cells in sorted(groups.items()):
        boxes = [box for _, box in cells]
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / units
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / units
        counts = {kind: 0 for kind in KINDS}
        for kind, _ in cells:
            counts[kind] += 1
        clusters[cluster] = {"x": x, "y": y, "cells": len(cells), "counts": counts}
    return clusters


# PLACEABLE SAMPLES
# Rows are the core. A sample on a row edge counts, and one on a macro edge is kept because
# the macro covers only its inside.
def samples_of(rows, macros, units):
    step = round(PITCH * units)
    left, bottom = min(row[0] for row in rows), min(row[1] for row in rows)
    right, top = max(row[2] for row in rows), max(row[3] for row in rows)
    xs = list(range(left, right, step)) + [right]
    ys = list(range(bottom, top, step)) + [top]
    grid = [bytearray(len(xs)) for _ in ys]
    for x0, y0, x1, y1 in rows:
        first, last = bisect.bisect_left(xs, x0), bisect.bisect_right(xs, x1)
        for line in grid[bisect.bisect_left(ys, y0):bisect.bisect_right(ys, y1)]:
            line[first:last] = b"\1" * (last - first)
    for x0, y0, x1, y1 in macros:
        first, last = bisect.bisect_right(xs, x0), bisect.bisect_left(xs, x1)
        for line in grid[bisect.bisect_right(ys, y0):bisect.bisect_left(ys, y1)]:
            line[first:last] = bytes(max(last - first, 0))
    return [(xs[i] / units, ys[j] / units) for j, line in enumerate(grid)
            for i, inside in enumerate(line) if inside]


def nearest(points, positions):
    if numpy is not None:
        xy = numpy.array(points, dtype=float).reshape(-1, 2)
        best = numpy.full(len(xy), numpy.inf)
        index = numpy.zeros(len(xy), dtype=int)
        for number, (x, y) in enumerate(positions):
            squares = (xy[:, 0] - x) ** 2 + (xy[:, 1] - y) ** 2
            closer = squares < best
            best[closer] = squares[closer]
            index[closer] = number
        return numpy.sqrt(best).tolist(), index.tolist()
    distances, indices = [], []
    for x, y in points:
        square, number = min(((x - px) ** 2 + (y - py) ** 2, number)
                             for number, (px, py) in enumerate(positions))
        distances.append(math.sqrt(square))
        indices.append(number)
    return distances, indices


# COMMAND LINE
class Arguments(argparse.ArgumentParser):
    def error(self, message):
        say(self.format_usage().strip())
        fail(message)


def main():
    global report_path
    parser = Arguments(prog="spare_census.py", add_help=False)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--limit", type=float, default=25.0, metavar="UM")
    parser.add_argument("--report", metavar="FILE")
    parser.add_argument("--lef", action="append", default=[], metavar="FILE")
    parser.add_argument("--left", action="store_true", help="count only the spare gates that no change has used")
    args = parser.parse_args()
    report_path = args.report
    if not args.limit > 0 or math.isinf(args.limit):
        fail(f"limit {args.limit} um is not a positive distance")

    macro_sizes, sites = read_lefs(args.lef)
    layout = read_def(args.def_file, macro_sizes, sites)
    units, die, rows = layout["units"], layout["die"], layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    say(f"layout {layout['path']}: {layout['components']} components, {len(layout['macros'])} macros")
    say(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        f"core {(core[2] - core[0]) / units:.3f} x {(core[3] - core[1]) / units:.3f} um "
        f"in {len(rows)} rows")
    spares = layout["spares"]
    if not spares:
        fail(f"no spare cells in {layout['path']}")
    if args.left:
        if not layout["has_nets"]:
            fail(f"{layout['path']} has no NETS section, so the spares in use are unknown")
        used = sorted(layout["used"])
        say(f"spare gates in use: {len(used)}" + (f" ({' '.join(used)})" if used else ""))
        spares = [spare for spare in spares if spare[2] not in layout["used"]]

    # CLUSTER TABLE
    clusters = clusters_of(spares, units)
    say()
    say(f"{'cluster':>7s} {'x_um':>9s} {'y_um':>9s} {'cells':>5s} " + " ".join(f"{kind:>5s}" for kind in KINDS))
    for number, cluster in clusters.items():
        say(f"{number:7d} {cluster['x']:9.3f} {cluster['y']:9.3f} {cluster['cells']:5d} "
            + " ".join(f"{cluster['counts'][kind]:5d}" for kind in KINDS))
    say()
    unsized = sorted({master for _, _, _, master, box in spares if master not in macro_sizes})
    say(f"spare cells: {len(spares)} in {len(clusters)} clusters")
    if unsized:
        say(f"spare cell area: unknown, no LEF SIZE of {', '.join(unsized)}")
    else:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for *_, box in spares) / units ** 2
        say(f"spare cell area: {area:.3f} um2")
    say(f"spare flops: {sum(cluster['counts']['flop'] for cluster in clusters.values())}")

    # FINDINGS
    findings = []
    outside = [name for _, _, name, _, box in spares
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    if outside:
        findings.append(f"{len(outside)} spare cells lie outside the die (first {outside[0]})")
    covered = [name for _, _, name, _, box in spares
               if any(box[0] < macro[2] and box[2] > macro[0] and box[1] < macro[3] and box[3] > macro[1]
                      for macro in layout["macros"])]
    if covered:
        findings.append(f"{len(covered)} spare cells overlap a macro (first {covered[0]})")
    no_tie = [number for number, cluster in clusters.items()
              if not any(cluster["counts"][kind] for kind in TIES)]
    if no_tie:
        findings.append(clusters_lacking(no_tie, "tie cell"))
    no_gate = [number for number, cluster in clusters.items()
               if not any(cluster["counts"][kind] for kind in GATES)]
    if no_gate:
        findings.append(clusters_lacking(no_gate, "gate"))

    # FARTHEST POINT
    points = samples_of(rows, layout["macros"], units)
    if not points:
        fail("no placeable sample in the rows")
    numbers = list(clusters)
    distances, indices = nearest(points, [(clusters[n]["x"], clusters[n]["y"]) for n in numbers])
    far = max(range(len(points)), key=distances.__getitem__)
    farthest, (x, y) = distances[far], points[far]
    say(f"placeable samples: {len(points)} on a {PITCH} um grid")
    say(f"farthest core point from a spare cluster: {farthest:.3f} um at ({x:.3f}, {y:.3f}), "
        f"limit {args.limit} um")
    say(f"nearest cluster to that point: {numbers[indices[far]]}")
    if farthest > args.limit:
        findings.append(f"farthest core point is {farthest:.3f} um from a spare cluster, "
                        f"over the limit of {args.limit} um")

    for finding in findings:
        say(f"finding: {finding}")
    if findings:
        fail("; ".join(findings))
    finish("PASS", 0)


if __name__ == "__main__":
    main()
