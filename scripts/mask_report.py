import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

METAL = {f"M{level}" for level in range(1, 10)} | {f"V{level}" for level in range(1, 9)}
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
SOURCE = re.compile(r"\s*(\d+)/(\d+)")
NUMBER_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s+")
MAP_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")

# Exit codes: 0 pass, 1 a base layer differs, 2 the check could not run
PASS, FAIL, ERROR = 0, 1, 2

output = []
report_path = None


class CheckError(Exception):
    pass


# OUTPUT
def say(text=""):
    print(text, flush=True)
    output.append(text)


# The report is written before the verdict is printed, so that a report that cannot be written
# never leaves a PASS on the screen.
def finish(verdict, status):
    output.append(verdict)
    if report_path:
        try:
            with open(report_path, "w") as handle:
                handle.write("\n".join(output) + "\n")
        except OSError as error:
            print(f"MASK FAIL: cannot write {report_path}: {error.strerror}", flush=True)
            return ERROR
    print(verdict, flush=True)
    return status


# LAYER NAMES
# The kit's layer properties name most layers, each name led by its number, which is dropped. The
# LEF/DEF map of the technology file adds the layers that the DEF reader makes (DIEAREA on 235/0).
def layer_names(tech_dir):
    properties = os.path.join(tech_dir, "asap7.lyp")
    technology = os.path.join(tech_dir, "asap7.lyt")
    names = {}
    try:
        for entry in ElementTree.parse(properties).iter("properties"):
            match = SOURCE.match(entry.findtext("source") or "")
            name = " ".join(NUMBER_PREFIX.sub("", entry.findtext("name") or "").split())
            if match and name:
                words = name.split()
                if len(words) > 1 and words[-1].lower() in PURPOSES:
                    base = "_".join(words[:-1])
                else:
                    base = "_".join(words)
                names.setdefault((int(match.group(1)), int(match.group(2))), (name, base))
        lefdef_map = ElementTree.parse(technology).findtext("reader-options/lefdef/layer-map") or ""
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer map in {tech_dir}: {error}")
    for name, layer, datatype in MAP_ENTRY.findall(lefdef_map):
        names.setdefault((int(layer), int(datatype)), (name, name.split(".")[0]))
    if not names:
        raise CheckError(f"no layer names in {properties}")
    return names


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    return layout, top


def compare(args):
    if db is None:
        raise CheckError("no klayout Python module")
    names = layer_names(args.tech)
    say(f"Mask report for {args.top}")
    say(f"start  {args.start}")
    say(f"new    {args.new}")
    say(f"layer names from {args.tech}")

    started = time.monotonic()
    start_layout, start_top = read_layout(args.start, args.top)
    new_layout, new_top = read_layout(args.new, args.top)
    if abs(start_layout.dbu - new_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {start_layout.dbu:g} um against {new_layout.dbu:g} um")
    read_time = time.monotonic() - started

    # XOR BY TILES
    # Every layer goes through one tiling pass, so that each tile's shapes are fetched once. A
    # tile's result is clipped to the tile, and pieces of one polygon are merged again below.
    layers = sorted({(info.layer, info.datatype)
                     for layout in (start_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.dbu = start_layout.dbu
    results = {}
    for number, layer in enumerate(layers):
        processor.input(f"start{number}", start_top.begin_shapes_rec(start_layout.layer(*layer)))
        processor.input(f"new{number}", new_top.begin_shapes_rec(new_layout.layer(*layer)))
        results[layer] = db.Region()
        processor.output(f"xor{number}", results[layer])
        processor.queue(f"_output(xor{number}, start{number} ^ new{number})")
    started = time.monotonic()
    processor.execute("mask XOR")
    xor_time = time.monotonic() - started

    # DIFFERENCES
    differing = []
    for layer in layers:
        region = results[layer].merged()
        if not region.is_empty():
            differing.append((layer, region.area() * start_layout.dbu ** 2, region.count()))
    say(f"compared {len(layers)} layers with {args.threads} threads and {args.tile:g} um tiles: "
        f"read {read_time:.1f} s, XOR {xor_time:.1f} s")
    changed = {layer for layer, _, _ in differing}
    unnamed_equal = [f"{layer}/{datatype}" for layer, datatype in layers
                     if (layer, datatype) not in names and (layer, datatype) not in changed]
    if unnamed_equal:
        say(f"equal layers without a name in the kit's map: {' '.join(unnamed_equal)}")
    say()
    if not differing:
        return finish("MASK PASS: no layer differs", PASS)

    say(f"{'layer':<16s} {'L/D':>8s} {'XOR_um2':>14s} {'polygons':>9s}")
    metal, base = [], []
    for (layer, datatype), area, count in differing:
        number = f"{layer}/{datatype}"
        name, family = names.get((layer, datatype), ("(no name)", number))
        say(f"{name:<16s} {number:>8s} {area:14.6f} {count:9d}")
        group = metal if family in METAL else base
        if family not in group:
            group.append(family)
    say()
    for (layer, datatype), _, _ in differing:
        if (layer, datatype) not in names:
            say(f"{layer}/{datatype} has no name in the kit's layer map, so it counts as a base layer")
    if base:
        return finish(f"MASK FAIL: base layers differ: {' '.join(base)}", FAIL)
    metal.sort(key=lambda family: (family[0] != "M", int(family[1:])))
    return finish(f"MASK PASS: only metal and via layers differ: {' '.join(metal)}", PASS)


def worker(args):
    global report_path
    report_path = args.report
    try:
        status = compare(args)
    except CheckError as error:
        status = finish(f"MASK FAIL: {error}", ERROR)
    except BaseException as error:
        status = finish(f"MASK FAIL: {type(error).__name__}: {error}", ERROR)
    sys.exit(status)


# COMMAND LINE
class Arguments(argparse.ArgumentParser):
    def error(self, message):
        print(self.format_usage().strip())
        print(f"MASK FAIL: {message}")
        sys.exit(ERROR)


def main():
    global report_path
    parser = Arguments(prog="mask_report.py")
    parser.add_argument("start", metavar="START_GDS")
    parser.add_argument("new", metavar="NEW_GDS")
    parser.add_argument("top", metavar="TOP", nargs="?", default="dei_top")
    parser.add_argument("--report", metavar="FILE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, metavar="UM")
    parser.add_argument("--timeout", type=float, default=1200.0, metavar="SECONDS")
    parser.add_argument("--tech", metavar="DIR",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"))
    args = parser.parse_args()
    report_path = args.report
    if report_path and os.path.exists(report_path):
        os.remove(report_path)
    if args.threads < 1 or not args.tile > 0 or not args.timeout > 0:
        return finish("MASK FAIL: threads, tile and timeout must be positive", ERROR)

    # The compare runs in a child process, because a KLayout call cannot be interrupted from
    # Python. The parent kills it at the time-out and gives the verdict itself.
    child = multiprocessing.get_context("fork").Process(target=worker, args=(args,))
    child.start()
    child.join(args.timeout)
    if child.is_alive():
        child.kill()
        child.join()
        return finish(f"MASK FAIL: no verdict within {args.timeout:g} s", ERROR)
    if child.exitcode not in (PASS, FAIL, ERROR):
        return finish(f"MASK FAIL: the compare stopped with code {child.exitcode}", ERROR)
    return child.exitcode


if __name__ == "__main__":
    sys.exit(main())
