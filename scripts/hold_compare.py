#!/usr/bin/env python3
"""The flow's fast-corner hold slack of each endpoint against sign-off's, worst first.

Sign-off's figure of an endpoint is the lower of its functional and shift runs at FF (sta.tsv of
each). Endpoints are put in classes by their pin and start: macro input, scan in, clock-gate
enable, port register (launched at an input port), output port, register to register. The report
gives, for the worst N endpoints by sign-off's slack, the count, mean, least and greatest
difference (flow minus sign-off) of each class, then one line per endpoint. It fails on a missing
or unparsed file, or when an endpoint of sign-off's worst N is missing from the flow's list.
"""
import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"hold-compare: FAIL: {message}")


def read_signoff(paths):
    ends = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = 0
        with stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                if len(fields) != 7:
                    fail(f"{path}: unparsed line: {line.strip()}")
                slack = float(fields[4]) * 1000.0
                name = fields[5]
                found += 1
                if name not in ends or slack < ends[name][0]:
                    ends[name] = (slack, fields[6], fields[3] == "1")
        if not found:
            fail(f"{path}: no hold slack lines")
    return ends


def read_flow(path):
    ends = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: unparsed line: {line.strip()}")
            ends[fields[1]] = (float(fields[0]), fields[2])
    if not ends:
        fail(f"{path}: no endpoints")
    return ends


def endpoint_class(name, start, is_port):
    pin = name.rsplit("/", 1)[-1]
    if is_port or "/" not in name:
        return "output port"
    if "/" not in start:
        return "port register"
    if ".u_macro/" in name:
        return "macro input"
    if pin == "SI":
        return "scan in"
    if pin in ("ENA", "SE"):
        return "clock-gate enable"
    return "register to register"


parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="endpoint list of flow/hold_endpoints.tcl")
parser.add_argument("--signoff", required=True, nargs="+", help="sta.tsv of each sign-off mode at FF")
parser.add_argument("--worst", type=int, default=200)
parser.add_argument("--report", required=True)
args = parser.parse_args()

signoff = read_signoff(args.signoff)
flow = read_flow(args.flow)
worst = sorted(signoff, key=lambda name: signoff[name][0])[: args.worst]
classes = {}
rows = []
for name in worst:
    slack, start, is_port = signoff[name]
    if name not in flow:
        fail(f"{name} of sign-off's worst {args.worst} is not in the flow's list")
    kind = endpoint_class(name, start, is_port)
    difference = flow[name][0] - slack
    classes.setdefault(kind, []).append(difference)
    rows.append(f"{slack:8.2f} {flow[name][0]:8.2f} {difference:+7.2f}  {kind:21s} {name}  from {start}")

lines = [
    f"# written by scripts/hold_compare.py: the worst {len(worst)} FF hold endpoints of sign-off, ps",
    f"worst: sign-off {signoff[worst[0]][0]:.2f}, flow {min(value[0] for value in flow.values()):.2f}",
    f"{'class':21s} {'count':>5s} {'mean':>7s} {'least':>7s} {'most':>7s}   flow minus sign-off",
]
for kind, values in sorted(classes.items(), key=lambda item: -len(item[1])):
    lines.append(f"{kind:21s} {len(values):5d} {statistics.mean(values):+7.2f} {min(values):+7.2f} {max(values):+7.2f}")
lines.append("")
lines.append(f"{'sign-off':>8s} {'flow':>8s} {'diff':>7s}  {'class':21s} endpoint")
lines.extend(rows)
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[1:3 + len(classes)]))
