import re
import sys

# One buffer of the netlist turned into a cell that neither the kit nor the macro has.
source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_(\w+) ", r"\1BUFx2_ASAP7_75t_X ", text, count=1, flags=re.M)
if not count:
    sys.exit(f"no BUFx2 in {source}")
open(target, "w").write(text)
print("one BUFx2 made BUFx2_ASAP7_75t_X")
