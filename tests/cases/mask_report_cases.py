import os
import re
import sys

import klayout.db as db

CASES = ("start", "metal", "upper_metal", "moved", "swapped", "removed", "resized", "unnamed")
SITE = 0.054    # um
ROW = 0.27    # um
CELL = re.compile(r"(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"FILLER|TAPCELL|DECAP")

if len(sys.argv) != 4 or sys.argv[1] not in CASES:
    sys.exit(f"usage: mask_report_cases.py {'|'.join(CASES)} SOURCE_GDS|TOP TARGET_GDS")
case, source, target = sys.argv[1:]


def kit_gds(flavour):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds")
    return os.path.join(folder, f"asap7sc7p5t_28_{flavour}_220121a.gds")


# Cells are copied one by one, because reading a whole library into the layout would merge any
# cell of the same name into the one that is there.
def kit_cell(layout, name):
    cell = layout.cell(name)
    if cell is not None:
        return cell
    flavour = CELL.match(name).group(2)
    library = db.Layout()
    library.read(kit_gds(flavour))
    if library.cell(name) is None:
        sys.exit(f"no cell {name} in {kit_gds(flavour)}")
    cell = layout.create_cell(name)
    cell.copy_tree(library.cell(name))
    return cell


def box(layout, top, layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


def write(layout, top):
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(target, options)
    print(f"wrote {target}")


# Fillers, taps and decaps are passed over, so that the change hits a logic cell
def first_instance(top, pattern=r""):
    for instance in top.each_inst():
        name = instance.cell.name
        if CELL.match(name) and not PHYSICAL.match(name) and re.match(pattern, name):
            return instance
    sys.exit(f"no cell instance in {top.name} matches {pattern}")


# START LAYOUT
# Two rows of R cells, the second flipped, with M2 and M3 straps joined by V1 and V2 vias
if case == "start":
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(source)
    row_cells = [
        ("INVx1_ASAP7_75t_R", 0), ("NAND2x1_ASAP7_75t_R", 4), ("INVx1_ASAP7_75t_R", 10),
        ("NAND2x1_ASAP7_75t_R", 14), ("INVx2_ASAP7_75t_R", 20),
    ]
    for row in range(2):
        for name, site in row_cells:
            cell = kit_cell(layout, name)
            if row:
                place = db.DCplxTrans(1, 0, True, site * SITE, 2 * ROW)
            else:
                place = db.DCplxTrans(site * SITE, 0)
            top.insert(db.DCellInstArray(cell.cell_index(), place))
    box(layout, top, 20, 0.0, 0.117, 1.4, 0.135)
    box(layout, top, 20, 0.0, 0.405, 1.4, 0.423)
    box(layout, top, 30, 0.189, 0.0, 0.207, 0.54)
    box(layout, top, 21, 0.189, 0.117, 0.207, 0.135)
    box(layout, top, 25, 0.189, 0.405, 0.207, 0.423)
    write(layout, top)
    sys.exit()

layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# METAL CHANGE
# An M2 strap and a V2 via in the top cell, clear of the other straps
if case == "metal":
    box(layout, top, 20, 0.3, 0.261, 1.2, 0.279)
    box(layout, top, 25, 0.6, 0.261, 0.618, 0.279)
elif case == "upper_metal":
    box(layout, top, 40, 0.0, 0.189, 1.4, 0.213)

# ONE CELL CHANGED
elif case == "moved":
    instance = first_instance(top)
    instance.transform(db.DTrans(db.DVector(SITE, 0)))
elif case == "swapped":
    instance = first_instance(top, r".*_R$")
    instance.cell_index = kit_cell(layout, instance.cell.name[:-1] + "L").cell_index()
elif case == "removed":
    first_instance(top).delete()
elif case == "resized":
    instance = first_instance(top, r"INVx1_")
    instance.cell_index = kit_cell(layout, instance.cell.name.replace("x1_", "x2_", 1)).cell_index()

# A shape on a layer that the kit does not name
elif case == "unnamed":
    box(layout, top, 200, 0.0, 0.0, 0.1, 0.1)

write(layout, top)
