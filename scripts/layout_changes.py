#!/usr/bin/env python3
"""Cells of a layout against an earlier one of the same design, from the two DEF files.

Fill cells are left out, since each legalization places them anew. A cell is added or removed
by name, resized when its master changes within one footprint or flavour, and moved when its
location or orientation changes. Any COMPONENTS statement that the parser does not know stops it.
"""
import argparse
import re
import sys

FILL = re.compile(r"^FILLER")


def read_components(path):
    cells = {}
    section = False
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"layout-changes: cannot read {path}: {error}")
    with stream:
        for line in stream:
            text = line.strip()
            if not section:
                if re.match(r"COMPONENTS \d+ ;", text):
                    section = True
                continue
            if text == "END COMPONENTS":
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                sys.exit(f"layout-changes: {path}: unparsed component: {' '.join(words[:6])}")
            name, master = words[1], words[2]
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (words[at + 2], words[at + 3], words[at + 5])
            if place is None:
                sys.exit(f"layout-changes: {path}: {name} is not placed")
            if not FILL.match(master):
                cells[name] = (master, place)
    if not cells:
        sys.exit(f"layout-changes: {path}: no COMPONENTS section")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("layout")
parser.add_argument("--report", required=True)
args = parser.parse_args()

start = read_components(args.start)
layout = read_components(args.layout)
added = sorted(set(layout) - set(start))
removed = sorted(set(start) - set(layout))
common = set(start) & set(layout)
resized = sorted(name for name in common if start[name][0] != layout[name][0])
moved = sorted(name for name in common if start[name][1] != layout[name][1])

lines = [
    "# written by scripts/layout_changes.py from the start and the new DEF; fill cells left out",
    f"cells start {len(start)} new {len(layout)} added {len(added)} removed {len(removed)} "
    f"resized {len(resized)} moved {len(moved)}",
]
masters = {}
for name in added:
    masters[layout[name][0]] = masters.get(layout[name][0], 0) + 1
lines.append("added by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
for label, names, side in (("removed", removed, start), ("resized", resized, None), ("moved", moved, None)):
    for name in names:
        if label == "resized":
            lines.append(f"{label} {name} {start[name][0]} -> {layout[name][0]}")
        elif label == "moved":
            lines.append(f"{label} {name} {' '.join(start[name][1])} -> {' '.join(layout[name][1])}")
        else:
            lines.append(f"{label} {name} {side[name][0]}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[1:3]))
