#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC runs checked, and which none did.

The die is divided into equal windows of about 10 um (18 x 14 on the block, 9.96 x 9.87 um).
Each run folder's drc/window*.gds is one window's clip. Its window is the grid square that holds
the centres of most of its shapes, since a clip also keeps whole the wires that cross its window
and the cells at its edge. The die is the first clip's top cell extent. The report gives each
run's windows, their union and every window that no run checked. It fails on a run without
clips, a clip whose shapes no square holds the most of by twice the next, two clips of one run
in one window, or runs with different dies.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc-windows: FAIL: {message}")


def clip_window(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / math.ceil(die.width() / pitch)
    height = die.height() / math.ceil(die.height() / pitch)
    votes = {}
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < die.width() and box.height() < die.height():
                center = box.center()
                square = (int((center.x - die.left) // width), int((center.y - die.bottom) // height))
                votes[square] = votes.get(square, 0) + 1
            shapes.next()
    if not votes:
        fail(f"{path}: no shapes to place the window")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 2 > ranked[0][1]:
        fail(f"{path}: no window holds most of its shapes ({ranked[0][1]} and {ranked[1][1]})")
    return ranked[0][0], die


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
parser.add_argument("--pitch", type=float, default=10.0, help="nominal window size, um")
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
width, height = die.width() / columns, die.height() / rows
union = set().union(*checked.values())
unchecked = sorted((x, y) for x in range(columns) for y in range(rows) if (x, y) not in union)
lines = [
    f"# written by scripts/drc_windows.py: windows of {width:.3f} x {height:.3f} um on a {die.width():.3f} x "
    f"{die.height():.3f} um die, {columns} x {rows} = {columns * rows}",
]
for run, windows in checked.items():
    lines.append(f"{os.path.basename(os.path.normpath(run))}: {len(windows)} windows")
lines.append(f"union: {len(union)} of {columns * rows} windows checked, {len(unchecked)} by no run")
lines.append("unchecked (column, row from the south-west, x and y from the die's corner in um):")
for x, y in unchecked:
    lines.append(f"  {x:2d} {y:2d}  x {x * width:6.1f} y {y * height:6.1f}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[: len(checked) + 2]))
