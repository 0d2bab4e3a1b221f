#!/usr/bin/env python3
import re
import sys

CHAINS = 4

netlist_in, spef_in, netlist_out, spef_out = sys.argv[1:5]


def fail(text):
    print(f"hold bypass: {text}")
    sys.exit(1)


# HOLD CHAINS
# The repair's hold cells are buffers named holdN (the margin's hold_margin* cells stay). The
# chains of the slowest cells (HB4 before HB3 and so on, longer chains first) are taken whole,
# because they mend the largest misses and a hold margin cannot cover their loss.
netlist = open(netlist_in).read()
cells = {}
for match in re.finditer(r"\n\s*(\w+)\s+(hold\d+)\s*\(\s*\.A\(([^()\s]+)\),\s*\.Y\(([^()\s]+)\)\);", netlist):
    cells[match.group(2)] = (match.group(0), match.group(3), match.group(4), match.group(1))
if not cells:
    fail(f"no hold cells in {netlist_in}")
driver_of = {output: name for name, (_, _, output, _) in cells.items()}
ports = set(re.findall(r"^\s*(?:input|output)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", netlist, re.M))

chains = []
for name, (_, net_in, _, _) in sorted(cells.items(), key=lambda item: int(item[0][4:])):
    if net_in in driver_of:
        continue
    chain = [name]
    while True:
        following = [other for other, (_, source, _, _) in cells.items() if source == cells[chain[-1]][2]]
        if len(following) != 1:
            break
        chain.append(following[0])
    nets = {cells[cell][1] for cell in chain} | {cells[cell][2] for cell in chain}
    if not nets & ports:
        chains.append(chain)


def weight(chain):
    masters = [cells[cell][3] for cell in chain]
    return sum(int(match.group(1)) if (match := re.match(r"HB(\d)", master)) else 0.5 for master in masters)


chains = sorted(chains, key=weight, reverse=True)[:CHAINS]
if len(chains) < CHAINS:
    fail(f"fewer than {CHAINS} hold chains in {netlist_in}")

# NETLIST
# Each cell goes, and the loads of its output net move to its input net.
merged = {}
for chain in chains:
    head = cells[chain[0]][1]
    for cell in chain:
        statement, _, output, _ = cells[cell]
        netlist = netlist.replace(statement, "", 1)
        merged[output] = (head, cell)
for output, (head, _) in merged.items():
    netlist = re.sub(rf"^\s*wire {re.escape(output)};\n", "", netlist, flags=re.M)
    netlist = re.sub(rf"(?<![\w$\\]){re.escape(output)}(?![\w$])", head, netlist)
open(netlist_out, "w").write(netlist)

# PARASITICS
# The output net's parasitics join the input net's, where the cell's pins were, with a 1 ohm link.
text = open(spef_in).read()
head_end = text.index("*D_NET")
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:head_end], re.M))
index_of = {name: index for index, name in names.items()}
blocks = re.split(r"(?=^\*D_NET )", text[head_end:], flags=re.M)
by_net = {block.split()[1]: position for position, block in enumerate(blocks) if block}

for output, (head, cell) in merged.items():
    if output not in index_of or head not in index_of or cell not in index_of:
        fail(f"net {output}, net {head} or cell {cell} is not in {spef_in}")
    source, sink, instance = index_of[head], index_of[output], index_of[cell]
    kept = blocks[by_net[source]].rstrip("\n").split("\n")
    moved = blocks[by_net[sink]].rstrip("\n").split("\n")
    link_in, link_out = f"{source}:{90000 + len(kept)}", f"{source}:{90001 + len(kept)}"

    def rename(line):
        line = re.sub(rf"(?<!\S){re.escape(sink)}:(\d+)", lambda match: f"{source}:{100000 + int(match.group(1))}", line)
        line = line.replace(f"{instance}:A", link_in).replace(f"{instance}:Y", link_out)
        return line

    sections = {}
    for part, lines in (("kept", kept), ("moved", moved)):
        section = None
        for line in lines[1:]:
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.split()[0]
                continue
            if line.startswith("*END") or not line.strip():
                continue
            if section == "*CONN" and f"{instance}:" in line:
                continue
            fields = rename(line).split()
            if section in ("*CAP", "*RES"):
                fields = fields[1:]
            sections.setdefault(section, []).append(" ".join(fields))
    sections["*RES"].append(f"{link_in} {link_out} 1")
    total = float(kept[0].split()[2]) + float(moved[0].split()[2])
    lines = [f"*D_NET {source} {total:.6g}", "*CONN"] + sections["*CONN"]
    lines += ["*CAP"] + [f"{number} {line}" for number, line in enumerate(sections["*CAP"], 1)]
    lines += ["*RES"] + [f"{number} {line}" for number, line in enumerate(sections["*RES"], 1)]
    blocks[by_net[source]] = "\n".join(lines + ["*END", "", ""])
    blocks[by_net[sink]] = ""
    for position, block in enumerate(blocks):
        if f"{sink}:" in block:
            blocks[position] = "\n".join(rename(line) for line in block.split("\n"))

open(spef_out, "w").write(text[:head_end] + "".join(blocks))
print(f"hold bypass: {sum(len(chain) for chain in chains)} hold cells in {len(chains)} chains taken out: "
      + ", ".join(" ".join(chain) for chain in chains))
