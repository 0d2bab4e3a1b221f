#!/bin/bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: tests/check_spare_census.sh GOOD_DEF NO_SPARES_DEF LEF..."
  exit 1
fi
good=$1
no_spares=$2
shift 2
lefs=()
for lef in "$@"; do
  lefs+=(--lef "$lef")
done
work=${CHECKS_DIR:-build/checks}/spare_census
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# GOOD LAYOUT
expect good pass python3 scripts/spare_census.py "$good" "${lefs[@]}" --report "$work/good.rpt"

# BAD CASES
expect no_spares "no spare cells" python3 scripts/spare_census.py "$no_spares" "${lefs[@]}"

# The cluster whose loss opens the widest gap
if python3 tests/cases/spare_census_cases.py cluster_removed "$good" "$work/cluster_removed.def" "$@" \
     > "$work/cluster_removed.make.log" 2>&1; then
  expect cluster_removed "over the limit" python3 scripts/spare_census.py "$work/cluster_removed.def" "${lefs[@]}"
else
  not_made cluster_removed
fi

# A copy cut short in the middle of COMPONENTS
if python3 tests/cases/spare_census_cases.py truncated "$good" "$work/truncated.def" \
     > "$work/truncated.make.log" 2>&1; then
  expect truncated "no END COMPONENTS" python3 scripts/spare_census.py "$work/truncated.def" "${lefs[@]}"
else
  not_made truncated
fi

# One cluster without its tie cells
if python3 tests/cases/spare_census_cases.py ties_removed "$good" "$work/ties_removed.def" \
     > "$work/ties_removed.make.log" 2>&1; then
  expect ties_removed "no tie cell" python3 scripts/spare_census.py "$work/ties_removed.def" "${lefs[@]}"
else
  not_made ties_removed
fi

# Every spare gate taken by a change, counted as spares left
if python3 tests/cases/spare_census_cases.py gates_used "$good" "$work/gates_used.def" \
     > "$work/gates_used.make.log" 2>&1; then
  expect gates_used_left "no gate" python3 scripts/spare_census.py "$work/gates_used.def" --left "${lefs[@]}"
else
  not_made gates_used
fi

# A missing layout is a failure, not a pass.
expect no_def "cannot read" python3 scripts/spare_census.py "$work/missing.def" "${lefs[@]}"

summary
