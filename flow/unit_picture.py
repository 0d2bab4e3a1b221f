import fnmatch
import re
from collections import Counter, defaultdict

import pya

# Values from the command line: def_file, lefs, settings, output, small_output

# GROUPS AND COLOURS
UNIT_COLOURS = {
    "u_cadence": 0xE6194B,
    "u_regs": 0x3CB44B,
    "u_motion": 0x4363D8,
    "u_window": 0xF58231,
    "u_out": 0x911EB4,
    "u_in": 0x42D4F4,
    "u_passthru": 0xF032E6,
    "u_ela": 0xBFEF45,
    "u_interp": 0x469990,
    "u_hist": 0x9A6324,
    "u_filmblend": 0xFFE119,
    "u_store_prev": 0x800000,
    "u_store_cur": 0x000075,
    "top level": 0xDCBEFF,      # valid bits, sideband, stage gates, reset synchronizers
}
NEUTRAL_COLOURS = {
    "clock tree": 0x404040,
    "buffers": 0xB0B0B0,        # hold, repair and port buffers
    "other": 0xE0E0E0,
}
STORE_LABELS = {"current": "F(n)", "previous": "F(n-2)", "history": "history"}
TOP_LEVEL = re.compile(r"(gen_sideband|gen_stage|valid)\[|u_(root|front)_gate$"
                       r"|u_(vclk|cfg)_reset_sync$")
BUFFERS = re.compile(r"(hold|rebuffer|load_slew|input|output)\d+$")
UNNAMED = re.compile(r"_\d+_$")
LARGEST_FANOUT = 24


def group_of(name):
    if UNNAMED.match(name):
        return None
    top = re.split(r"[./]", name, maxsplit=1)[0]
    if top in UNIT_COLOURS:
        return top
    if TOP_LEVEL.match(top):
        return "top level"
    if name.startswith("clkbuf"):
        return "clock tree"
    if BUFFERS.match(name):
        return "buffers"
    return "other"


# STORES
settings_text = open(settings).read()  # noqa: F821
macro_masters = re.search(r"set macro_master (\{[^}]*\}|\S+)", settings_text).group(1).strip("{}").split()
store_words = re.search(r"set macro_stores \{(.*?)\n\}", settings_text, re.S).group(1).split()
stores = [(store_words[i], store_words[i + 1].strip("{}")) for i in range(0, len(store_words), 3)]

# CELL SIZES
sizes = {}
for path in lefs.split():  # noqa: F821
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# COMPONENTS AND NETS
cells = {}
net_members = []
section = None
collecting = False
with open(def_file) as lines:  # noqa: F821
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("DIEAREA", "COMPONENTS", "NETS", "END"):
            if words[0] == "DIEAREA":
                die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            section = None if words[0] == "END" else words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            place = words.index("(")
            x, y = int(words[place + 1]), int(words[place + 2])
            width, height = sizes[master]
            if words[place + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(x, y, x + round(width * 1000), y + round(height * 1000))
            cells[name] = [master, box, group_of(name)]
        elif section == "NETS":
            if words[0] == "-":
                net_members.append([])
                collecting = True
            if collecting:
                connections = re.split(r"[+;]", line, maxsplit=1)[0]
                for inst in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", connections):
                    inst = inst.replace("\\", "")
                    if inst in cells:
                        net_members[-1].append(inst)
                collecting = not re.search(r"[+;]", line)

# UNIT OF UNNAMED LOGIC
# Synthesis leaves about half of the logic with generated names (_12345_). Each such cell takes the
# unit that most of its neighbours belong to, round by round outwards from the named cells. Nets of
# more than LARGEST_FANOUT cells (resets, enables, most clock nets) cross units and have no vote.
nets_of = defaultdict(list)
for number, members in enumerate(net_members):
    if len(members) <= LARGEST_FANOUT:
        for name in members:
            nets_of[name].append(number)
pending = {name for name, cell in cells.items() if cell[2] is None}
while pending:
    decided = {}
    for name in pending:
        votes = Counter()
        for number in nets_of[name]:
            for other in net_members[number]:
                if cells[other][2] in UNIT_COLOURS:
                    votes[cells[other][2]] += 1
        if votes:
            decided[name] = votes.most_common(1)[0][0]
    if not decided:
        break
    for name, group in decided.items():
        cells[name][2] = group
    pending -= decided.keys()
for name in pending:
    cells[name][2] = "other"

# MACROS
macros = []
for name, (master, box, group) in cells.items():
    if master in macro_masters:
        store = next(store for store, pattern in stores if fnmatch.fnmatchcase(name, pattern))
        macros.append((box, group, STORE_LABELS[store]))
colours = {**UNIT_COLOURS, **NEUTRAL_COLOURS}
counts = Counter(cell[2] for cell in cells.values() if cell[0] not in macro_masters)
groups = [group for group in colours if counts[group]]
for group in groups:
    print(f"{group:16s} {counts[group]:6d} cells")
print(f"{len(macros)} macros: " + ", ".join(sorted(label for box, group, label in macros)))

# DRAWING
# Qt needs its GUI application to draw text, and under klayout -zz it crashes at the first label,
# so this script runs under klayout -z with the offscreen platform. Anything that can fail is
# done above, because an exception with a painter open also ends in a crash.


def draw(path, width):
    margin = 6
    font = pya.QFont("Sans Serif")
    font.setPixelSize(max(10, round(width / 60)))
    metrics = pya.QFontMetrics(font)
    swatch = metrics.height() - 4
    legend_width = swatch + 6 + max(metrics.width(group) for group in groups)
    scale = (width - legend_width - 3 * margin) / die.width()
    height = round(die.height() * scale) + 2 * margin

    def rect(box):
        return pya.QRectF(margin + (box.left - die.left) * scale,
                          margin + (die.top - box.top) * scale,
                          box.width() * scale, box.height() * scale)

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(0xFFFFFF)
    painter = pya.QPainter(image)
    painter.setPen(pya.QPen(pya.QColor(0x808080)))
    painter.drawRect(rect(die))

    # Cells are drawn without antialiasing. With it the rows blur into stripes and the file is
    # about four times larger.
    for master, box, group in cells.values():
        if master not in macro_masters:
            painter.fillRect(rect(box), pya.QColor(colours[group]))
    painter.setRenderHint(pya.QPainter.Antialiasing)

    # macros
    for box, group, text in macros:
        area = rect(box)
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor(colours[group])), 2.0))
        painter.setBrush(pya.QBrush(pya.QColor(0xF2F2F2)))
        painter.drawRect(area)
        label = pya.QFont(font)
        label.setBold(True)
        label.setPixelSize(max(10, round(area.width * 0.4)))
        painter.setFont(label)
        painter.setPen(pya.QColor(0x000000))
        painter.save()
        painter.translate(area.center())
        painter.rotate(-90)
        painter.drawText(pya.QRectF(-area.height / 2, -area.width / 2, area.height, area.width),
                         pya.Qt.AlignCenter.to_i(), text)
        painter.restore()

    # legend
    painter.setFont(font)
    painter.setPen(pya.QColor(0x000000))
    pitch = min(1.5 * metrics.height(), (height - 2 * margin) / len(groups))
    left = width - margin - legend_width
    for row, group in enumerate(groups):
        top = margin + row * pitch
        square = pya.QRectF(left, top + (pitch - swatch) / 2, swatch, swatch)
        painter.fillRect(square, pya.QColor(colours[group]))
        painter.drawText(pya.QRectF(left + swatch + 6, top, legend_width, pitch),
                         (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i(), group)
    painter.end()

    image.save(path, "PNG")
    print(f"wrote {path}: {width} x {height}")


draw(output, 900)  # noqa: F821
draw(small_output, 400)  # noqa: F821
