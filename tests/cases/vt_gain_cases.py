import gzip
import re
import sys

# Bad copies of a kit library, written as plain text: "drop" leaves one cell out, "cut" takes the
# last value off the last row of the cell's first cell_rise table.
action, cell, source, target = sys.argv[1:5]
opener = gzip.open if source.endswith(".gz") else open
with opener(source, "rt") as handle:
    text = handle.read()
found = re.search(rf"^  cell \({re.escape(cell)}\) \{{\n.*?^  \}}\n", text, re.S | re.M)
if not found:
    sys.exit(f"no cell {cell} in {source}")
block = found.group(0)

if action == "drop":
    changed = ""
elif action == "cut":
    table = re.search(r"cell_rise \(\w+\) \{.*?values \((.*?)\);", block, re.S)
    if not table:
        sys.exit(f"{cell} has no cell_rise table")
    values = table.group(1)
    short = re.sub(r',\s*[-0-9.e+]+"(?=[^"]*$)', '"', values)
    if short == values:
        sys.exit(f"the first cell_rise of {cell} has no row to cut")
    changed = block[:table.start(1)] + short + block[table.end(1):]
else:
    sys.exit(f"unknown action {action}")

with open(target, "w") as handle:
    handle.write(text[:found.start()] + changed + text[found.end():])
print(f"{cell} {'removed' if action == 'drop' else 'with its first cell_rise cut short'}: {target}")
