import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import spare_census as census

CASES = ("cluster_removed", "ties_removed", "gates_used", "truncated")

if len(sys.argv) < 4 or sys.argv[1] not in CASES:
    sys.exit(f"usage: spare_census_cases.py {'|'.join(CASES)} GOOD_DEF BAD_DEF [LEF...]")
case, source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = census.read_text(source)
head, tail = census.components_span(text, source)
body = text[head.end():tail.start()]


def without(pattern, body):
    kept, removed = re.subn(rf"^[ \t]*-[ \t]+{pattern}[^;]*;[^\n]*\n", "", body, flags=re.M)
    if not removed:
        sys.exit(f"no component of {source} matches {pattern}")
    count = int(head.group(1)) - removed
    return text[:head.start()] + f"COMPONENTS {count} ;" + kept + text[tail.start():], removed


# CLUSTER REMOVED
# The cluster to drop is the one whose loss opens the widest gap. Samples nearest to it are
# measured again against the others, and every other sample keeps its distance.
if case == "cluster_removed":
    layout = census.read_def(source, *census.read_lefs(lefs))
    clusters = census.clusters_of(layout["spares"], layout["units"])
    if len(clusters) < 2:
        sys.exit(f"{source} has {len(clusters)} spare clusters, two are needed")
    numbers = list(clusters)
    positions = [(clusters[number]["x"], clusters[number]["y"]) for number in numbers]
    points = census.samples_of(layout["rows"], layout["macros"], layout["units"])
    distances, indices = census.nearest(points, positions)
    widest = {}
    for distance, index in zip(distances, indices):
        widest[index] = max(widest.get(index, 0.0), distance)
    farthest = {}
    for index, number in enumerate(numbers):
        others = [value for other, value in widest.items() if other != index]
        orphans = [point for point, nearest in zip(points, indices) if nearest == index]
        rest = positions[:index] + positions[index + 1:]
        farthest[number] = max(others + (census.nearest(orphans, rest)[0] if orphans else []))
    chosen = max(numbers, key=lambda number: (farthest[number], -number))
    result, removed = without(rf"spare_{chosen}_\S+", body)
    print(f"cluster {chosen} removed ({removed} cells), farthest point {max(distances):.3f} um "
          f"before and {farthest[chosen]:.3f} um after")

# TIE CELLS REMOVED
elif case == "ties_removed":
    tied = sorted({int(number) for number in re.findall(r"^[ \t]*-[ \t]+spare_(\d+)_tie", body, re.M)})
    if not tied:
        sys.exit(f"no spare tie cell in {source}")
    result, removed = without(rf"spare_{tied[0]}_tie(?:lo|hi)\S*", body)
    print(f"{removed} tie cells of cluster {tied[0]} removed")

# GATES USED
# Every spare gate's output joins one new net, as if a change had taken them all.
elif case == "gates_used":
    gates = re.findall(rf"^[ \t]*-[ \t]+(spare_\d+_(?:{'|'.join(census.GATES)})_\d+)\s", body, re.M)
    nets = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    if not gates or not nets:
        sys.exit(f"no spare gate or no NETS section in {source}")
    net = "- spare_gates_used " + " ".join(f"( {name} Y )" for name in gates) + " + USE SIGNAL ;\n"
    result = text[:nets.start()] + f"NETS {int(nets.group(1)) + 1} ;\n" + net + text[nets.end():].lstrip("\n")
    print(f"{len(gates)} spare gates joined to one net")

# TRUNCATED
# The cut falls mid-line, as a full disk or an interrupted copy leaves it.
else:
    cut = (head.end() + tail.start()) // 2
    result = text[:cut]
    print(f"cut after {cut} of {len(text)} characters, inside COMPONENTS")

with open(target, "w") as handle:
    handle.write(result)
