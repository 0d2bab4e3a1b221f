import re
import sys

# The M5 obstruction shrunk to the southern half of the block, as if the top could route over
# the northern macro row on M5.
source, target = sys.argv[1:3]
text = open(source).read()
obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
layer = obstruction and re.search(r"(LAYER M5 ;\n\s+RECT\s+\S+ \S+ \S+ )(\S+)( ;)", obstruction.group(0))
if not layer:
    sys.exit(f"no M5 obstruction in {source}")
top = float(layer.group(2))
opened = obstruction.group(0).replace(layer.group(0), f"{layer.group(1)}{top / 2:g}{layer.group(3)}")
open(target, "w").write(text.replace(obstruction.group(0), opened))
print(f"M5 obstruction ends at {top / 2:g} um instead of {top:g}")
