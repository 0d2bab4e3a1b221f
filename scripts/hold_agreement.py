#!/usr/bin/env python3
"""The flow's final hold figures at FF and SS against a sign-off run's, within a bound.

The flow's figure of a corner is the worst of its three clocks in final_report.txt (the fast and
slow columns of the hold table); sign-off's is the worse of its functional and shift figures at
FF or SS in report.json. It fails where they differ by more than the bound, and on a missing
file, table or figure.
"""
import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"hold-agreement: FAIL: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("final_report")
parser.add_argument("signoff_report")
parser.add_argument("--within", type=float, default=0.5, help="ps")
args = parser.parse_args()

try:
    text = open(args.final_report).read()
except OSError as error:
    fail(f"cannot read {args.final_report}: {error}")
table = re.search(r"^hold at the fast and the slow corner\n.*\n((?:\S+ +[-0-9.]+ +[-0-9.]+ +\d+ +[-0-9.]+\n){3})", text, re.M)
if not table:
    fail(f"no hold table of three clocks in {args.final_report}")
rows = [line.split() for line in table.group(1).splitlines()]
flow = {"FF": min(float(row[1]) for row in rows), "SS": min(float(row[4]) for row in rows)}

try:
    figures = json.load(open(args.signoff_report))["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the figures of {args.signoff_report}: {error}")
failing = []
for corner in ("FF", "SS"):
    names = [f"hold_slack_{mode}_{corner}_ns" for mode in ("func", "shift")]
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"no {', '.join(missing)} in {args.signoff_report}")
    signoff = 1000.0 * min(figures[name] for name in names)
    difference = flow[corner] - signoff
    verdict = "pass" if abs(difference) <= args.within else "FAIL"
    if verdict == "FAIL":
        failing.append(corner)
    print(f"hold-agreement: {corner}: flow {flow[corner]:.1f} ps, sign-off {signoff:.2f} ps, "
          f"difference {difference:+.2f} ps, bound {args.within:.1f} ps: {verdict}")
if failing:
    fail(f"{' and '.join(failing)} differ by more than {args.within:.1f} ps")
print("hold-agreement: pass")
