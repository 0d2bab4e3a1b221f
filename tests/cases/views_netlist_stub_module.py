import re
import sys

# The unknown cell of the case above, with an empty module of its own in the netlist, which would
# let a link pass on a black box.
source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_(\w+) ", r"\1BUFx2_ASAP7_75t_X ", text, count=1, flags=re.M)
if not count:
    sys.exit(f"no BUFx2 in {source}")
text += "\nmodule BUFx2_ASAP7_75t_X (A, Y);\n input A;\n output Y;\nendmodule\n"
open(target, "w").write(text)
print("one BUFx2 made BUFx2_ASAP7_75t_X, with an empty module")
