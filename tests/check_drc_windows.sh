#!/bin/bash
# The DRC window union on clips written here, good and bad
work=${CHECKS_DIR:-build/checks}/test_drc_windows
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh
python=python3

# clips RUN X Y LAYERS...: a run folder with one clip of a 30 x 20 um die, its window's shapes at
# x, y (um) on the given layers, and at each x,y of ALSO_AT, and a die-long wire on layer 20
clips() {
  "$python" - "$work/$1/drc" "$2" "$3" "${@:4}" <<'PYTHON'
import os, sys
import klayout.db as db
folder, x, y, layers = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:]
os.makedirs(folder, exist_ok=True)
index = len([name for name in os.listdir(folder) if name.endswith(".gds")])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dei_top")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 20))
top.shapes(layout.layer(20, 0)).insert(db.DBox(0, y + 1, 30, y + 1.1))
places = [(x, y)] + [tuple(map(float, place.split(","))) for place in os.environ.get("ALSO_AT", "").split()]
for number in layers:
    for left, bottom in places:
        top.shapes(layout.layer(int(number), 0)).insert(db.DBox(left, bottom, left + 9, bottom + 9))
layout.write(f"{folder}/window{index}.gds")
PYTHON
}
windows() { "$python" scripts/drc_windows.py "$@" --report "$work/windows.txt"; }

clips first 0.5 0.5 1 2 3 && clips first 20.5 10.5 1 2 3 && clips second 10.5 0.5 1 2 3 || not_made clips
expect good pass windows "$work/first" "$work/second"
if grep -q "^union: 3 of 6 windows checked, 3 by no run" "$work/windows.txt" 2>/dev/null; then
  echo "ok: union: 3 of 6 windows, 3 unchecked"; passed=$((passed + 1))
else
  echo "FAIL: union: not 3 of 6 windows in $work/windows.txt"; failed=$((failed + 1))
fi

mkdir -p "$work/empty/drc"
clips sparse 10.5 10.5 || not_made sparse
clips twice 0.5 0.5 1 2 3 && clips twice 1.5 1.5 1 2 3 || not_made twice
ALSO_AT="10.5,0.5" clips split 0.5 0.5 1 2 || not_made split
expect no_clips "no window clips" windows "$work/first" "$work/empty"
expect no_window_shapes "no shapes to place the window" windows "$work/sparse"
expect split "no window holds nine tenths" windows "$work/split"
expect two_in_one_window "clips fall in 1 windows" windows "$work/twice"
summary
