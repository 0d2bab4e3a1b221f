#!/bin/bash
set -u
work=${CHECKS_DIR:?}/cases/eco_cones
cases=tests/cases/eco_cones
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh
libraries=$(echo "source ${SETUP_DIR:?}/libs.tcl; puts \$lib_slow" | tclsh)

# cones NAME CHANGED: the patch from the routed case to a changed netlist
cones() {
  mkdir -p "$work/$1"
  python3 scripts/eco_cones.py --routed $cases/routed.v --changed "$2" --patch "$work/$1/patch.tcl" \
    --report "$work/$1/report.txt" --work "$work/$1" --prefix case $libraries
}

# The register's input changes only when sixteen inputs are all 1, which random values miss, so
# the change is found only through the proof's counterexample.
rare() {
  cones rare $cases/changed.v || return 1
  grep -q "changed: 1," "$work/rare/report.txt" || { echo "the rare change was not found"; return 1; }
  grep -q "^patterns: 2048 random and 0 " "$work/rare/report.txt" && { echo "found without a counterexample"; return 1; }
  echo "rare change found after $(grep -o '[0-9]* proof rounds' "$work/rare/report.txt")"
}
expect rare pass rare

# The proof of a finished patch: the routed case against itself and against the changed one
proof() {
  mkdir -p "$work/$1"
  python3 scripts/eco_cones.py --equal --routed $cases/routed.v --changed "$2" --patch "$work/$1/patch.tcl" \
    --report "$work/$1/report.txt" --work "$work/$1" $libraries
}
expect proof_equal pass proof proof_equal $cases/equal.v
expect proof_changed "compare points differ" proof proof_changed $cases/changed.v

# BAD INPUTS
expect equal "nothing to patch" cones equal $cases/equal.v
expect dropped "registers of the layout are gone" cones dropped $cases/dropped.v
expect missing "cannot read" cones missing $cases/none.v

summary
