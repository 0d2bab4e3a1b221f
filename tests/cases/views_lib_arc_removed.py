import re
import sys

# The setup arc of dma_valid left out of a Liberty view, as a timing model does for a port whose
# path the constraints leave out.
source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'^    pin\("dma_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
if not pin:
    sys.exit(f"no pin dma_valid in {source}")
arcs = re.findall(r"^      timing\(\) \{\n.*?^      \}\n", pin.group(0), re.S | re.M)
setup = [arc for arc in arcs if "timing_type : setup_rising;" in arc]
if not setup:
    sys.exit(f"dma_valid of {source} has no setup arc")
kept = pin.group(0)
for arc in setup:
    kept = kept.replace(arc, "")
open(target, "w").write(text.replace(pin.group(0), kept))
print(f"{len(setup)} setup arcs of dma_valid removed")
