#!/usr/bin/env python3
import re
import sys

# The specification's 30 ps stands on 22.1 ps of FF hold kept by bare same-leaf shift paths (10th
# percentile, beyond the 8 ps uncertainty). A layout whose links keep less gets a proportionally
# smaller target, and never more than 30 ps.
SPEC_TARGET_PS = 30.0
SPEC_LINK_SLACK_PS = 22.1


def fail(reason):
    print(f"skew-target: FAIL: {reason}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: skew_target.py HOLD_CENSUS_TXT")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    fail(f"cannot read {sys.argv[1]}: {error.strerror}")
found = re.search(r"^bare shift paths on one leaf: (\d+), fast hold slack min (-?[\d.]+) ps, "
                  r"10th percentile (-?[\d.]+) ps, median (-?[\d.]+) ps$", text, re.MULTILINE)
if not found:
    fail(f"no line of bare same-leaf shift paths in {sys.argv[1]}")
paths = int(found.group(1))
link_slack = float(found.group(3))
if paths < 100:
    fail(f"only {paths} bare same-leaf shift paths in {sys.argv[1]}")
if link_slack <= 0:
    fail(f"the 10th percentile of same-leaf shift hold is {link_slack} ps")
target = min(SPEC_TARGET_PS, SPEC_TARGET_PS * link_slack / SPEC_LINK_SLACK_PS)
print(f"{target:.1f}")
print(f"skew-target: {target:.1f} ps from {paths} same-leaf shift paths, 10th percentile {link_slack} ps "
      f"against {SPEC_LINK_SLACK_PS} ps for {SPEC_TARGET_PS:.0f} ps", file=sys.stderr)
