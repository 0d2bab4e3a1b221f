#!/usr/bin/env python3
"""Which 10 um windows of the die the sign-off DRC runs checked, and which none did.

The die is divided into equal windows of about 10 um (18 x 14 on the block, 9.96 x 9.87 um).
Each run folder's drc/window*.gds is one window's clip, which reaches about a micron past its
window. Its window is the square that, grown by that halo, holds the most of its shapes whole,
and at least nine tenths of them; shapes longer than a window (wires that cross it) are left
out. The die is the first clip's top cell extent. The report gives each run's windows, their
union and every window that no run checked. It fails on a run without clips, a clip whose
shapes no square holds so or two squares hold alike, two clips of one run in one window, or
runs with different dies.
"""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"drc-windows: FAIL: {message}")


def clip_window(path, pitch, halo):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / pitch)
    rows = math.ceil(die.height() / pitch)
    width, height = die.width() / columns, die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < width and box.height() < height:
                boxes.append((box.left - die.left, box.bottom - die.bottom, box.right - die.left, box.top - die.bottom))
            shapes.next()
    if not boxes:
        fail(f"{path}: no shapes to place the window")
    votes = {}
    for left, bottom, right, top_edge in boxes:
        for column in range(int((left - halo) // width), int((right + halo) // width) + 1):
            for row in range(int((bottom - halo) // height), int((top_edge + halo) // height) + 1):
                if (left >= column * width - halo and right <= (column + 1) * width + halo
                        and bottom >= row * height - halo and top_edge <= (row + 1) * height + halo):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    counts = ", ".join(f"{count}" for _, count in ranked[:2]) or "none"
    if not ranked or ranked[0][1] < 0.9 * len(boxes):
        fail(f"{path}: no window holds nine tenths of its {len(boxes)} shapes (the most: {counts})")
    if len(ranked) > 1 and ranked[0][1] - ranked[1][1] < 0.005 * len(boxes):
        fail(f"{path}: two windows hold its {len(boxes)} shapes alike ({counts})")
    return ranked[0][0], die


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs")
parser.add_argument("--pitch", type=float, default=10.0, help="nominal window size, um")
parser.add_argument("--halo", type=float, default=1.5, help="um that a clip reaches past its window")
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
        window, extent = clip_window(clip, args.pitch, args.halo)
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
