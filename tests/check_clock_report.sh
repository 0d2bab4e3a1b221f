#!/bin/bash
set -u
database=$1
parasitics=$2
work=${CHECKS_DIR:?}/cases/clock
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# GOOD DESIGN
expect good pass scripts/clock_report.sh "$database" "$parasitics"

# BAD CASES
# Two in five logic cells swapped to SLVT
if GOOD_ODB=$database BAD_ODB=$work/slvt_swap.odb $RUN_PNR tests/cases/clock_slvt_swap.tcl > "$work/slvt_swap.make.log" 2>&1; then
  CHECKS_DIR=$work expect slvt_swap "SLVT share" scripts/clock_report.sh "$work/slvt_swap.odb" "$parasitics"
else
  not_made slvt_swap
fi

# A vclk skew target below the layout's skew
VCLK_SKEW_TARGET=5 expect skew_over_target "vclk skew" scripts/clock_report.sh "$database" "$parasitics"

# A skew target from a hold census without its same-leaf shift links
echo "hold census with no shift link line" > "$work/census_cut.txt"
expect census_cut "no line of bare same-leaf shift paths" python3 scripts/skew_target.py "$work/census_cut.txt"

# Missing inputs are failures, not passes.
expect no_database "no database" scripts/clock_report.sh "$work/missing.odb" "$parasitics"
expect no_parasitics "no parasitics" scripts/clock_report.sh "$database" "$work/missing.spef"

summary
