#!/bin/bash
set -u
netlist=$1
spef=$2
design=$3
work=${CHECKS_DIR:?}/cases/flat_harness
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# GOOD LAYOUT
expect good pass scripts/flat_harness.sh "$netlist" "$spef" "$design" FF "$work/good"

# BAD CASES
expect no_parasitics "no parasitics file" scripts/flat_harness.sh "$netlist" "$work/missing.spef" "$design" FF "$work/no_parasitics"

# A session cut off by its time limit
FLAT_HARNESS_TIMEOUT=5 expect time_out "time-out after 5 s" \
  scripts/flat_harness.sh "$netlist" "$spef" "$design" FF "$work/time_out"

# Top clocks left ideal
echo "unset_propagated_clock [all_clocks]" > "$work/ideal.sdc"
FLAT_EXTRA_SDC=$work/ideal.sdc expect ideal_tree "ideal clock at the top" \
  scripts/flat_harness.sh "$netlist" "$spef" "$design" FF "$work/ideal_tree"

# A top tree without repeaters or wire, far below the stated insertion
FLAT_TREE_OPTIONS="--repeaters 0 --segment 0 --feed 0" expect bare_tree "outside the stated" \
  scripts/flat_harness.sh "$netlist" "$spef" "$design" FF "$work/bare_tree"

# Four chains of hold cells taken out, their nets joined in the netlist and the parasitics
if python3 tests/cases/flat_harness_hold_bypass.py "$netlist" "$spef" "$work/hold_bypass.v" "$work/hold_bypass.spef" \
    > "$work/hold_bypass.make.log" 2>&1; then
  FLAT_REPORT=${FLAT_REPORT:-$(dirname "$netlist")/final_report.txt} SETUP_DIR=${SETUP_DIR:-$(dirname "$netlist")/setup} \
    expect hold_bypass "below 0 ps flat" \
    scripts/flat_harness.sh "$work/hold_bypass.v" "$work/hold_bypass.spef" "$design" FF "$work/hold_bypass"
else
  not_made hold_bypass
fi

summary
