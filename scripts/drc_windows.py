#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC runs checked, and which none did.

Each run folder's drc/window*.gds is one window's clip. Its window is the grid square that holds
the median of its layers' extent centres, since wires that cross the window keep their full
length in some layers. The die is the first clip's top cell extent. The report gives each
run's windows, their union and every window that no run checked. It fails on a run without
clips, a clip with shapes on fewer than three layers, two clips of one run in one window, or
runs with different dies.
"""
import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc-windows: FAIL: {message}")


def clip_window(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        center = region.bbox().to_dtype(layout.dbu).center()
        xs.append(center.x)
        ys.append(center.y)
    if len(xs) < 3:
        fail(f"{path}: shapes on {len(xs)} layers, too few to place the window")
    die = top.dbbox()
    x, y = statistics.median(xs), statistics.median(ys)
    return (int(math.floor((x - die.left) / pitch)), int(math.floor((y - die.bottom) / pitch))), die


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
parser.add_argument("--pitch", type=float, default=10.0, help="um")
parser.add_argument("--report", required=True)
args = parser.parse_args()

die = None
checked = {}
for run in args.runs:
    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not clips:
        fail(f"no window clips in {run}/drc")
    windows = set()
    for clip in clips:
        window, extent = clip_window(clip, args.pitch)
        if die is None:
            die = extent
        elif (extent.width(), extent.height()) != (die.width(), die.height()):
            fail(f"{clip}: a die of {extent.width()} x {extent.height()} um, not {die.width()} x {die.height()} um")
        windows.add(window)
    if len(windows) != len(clips):
        fail(f"{run}: {len(clips)} clips fall in {len(windows)} windows")
    checked[run] = windows

columns = int(math.ceil(die.width() / args.pitch))
rows = int(math.ceil(die.height() / args.pitch))
union = set().union(*checked.values())
unchecked = sorted((x, y) for x in range(columns) for y in range(rows) if (x, y) not in union)
lines = [
    f"# written by scripts/drc_windows.py: {args.pitch:g} um windows of a {die.width():.3f} x {die.height():.3f} um die, "
    f"{columns} x {rows} = {columns * rows}",
]
for run, windows in checked.items():
    lines.append(f"{os.path.basename(os.path.normpath(run))}: {len(windows)} windows")
lines.append(f"union: {len(union)} of {columns * rows} windows checked, {len(unchecked)} by no run")
lines.append("unchecked (column, row from the south-west, x and y from the die's corner in um):")
for x, y in unchecked:
    lines.append(f"  {x:2d} {y:2d}  x {x * args.pitch:6.1f} y {y * args.pitch:6.1f}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[: len(checked) + 2]))
