import re
import sys

# The scaler's scl_valid pin moved from the east edge to the middle of the west edge.
source, target = sys.argv[1:3]
text = open(source).read()
width = float(re.search(r"^\s*SIZE (\S+) BY (\S+)", text, re.M).group(1))
pin = re.search(r"^  PIN scl_valid\n.*?^  END scl_valid\n", text, re.S | re.M)
if not pin:
    sys.exit(f"no pin scl_valid in {source}")


def to_west(match):
    left, bottom, right, top = (float(value) for value in match.groups())
    return f"RECT  0 {bottom:g} {right - left:g} {top:g} ;"


moved, count = re.subn(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", to_west, pin.group(0))
if not count or f"{width:g}" not in pin.group(0):
    sys.exit(f"scl_valid of {source} has no shape on the east edge")
open(target, "w").write(text.replace(pin.group(0), moved))
print(f"{count} shapes of scl_valid moved to the west edge")
