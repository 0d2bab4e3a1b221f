import re
import sys

# Every delay of a Liberty view 5% longer, as from a model that keeps the late derate in its delays,
# which a top with the same constraints then derates once more.
factor = 1.05
source, target = sys.argv[1:3]
text = open(source).read()


def scaled(table):
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * factor:.2f}", table.group(2))
    return table.group(1) + values


text, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values)(\([^)]*\);)", scaled, text)
if not count:
    sys.exit(f"no delay table in {source}")
open(target, "w").write(text)
print(f"{count} delay tables times {factor}")
