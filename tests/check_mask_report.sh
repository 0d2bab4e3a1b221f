#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${CHECKS_DIR:-build/checks}/mask_report_tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# verdict NAME STATUS PATTERN ARGUMENT...: the report of start.gds against the arguments exits
# with STATUS (0 or non-zero) and its last line matches PATTERN
verdict() {
  local name=$1 status=$2 pattern=$3
  shift 3
  python3 scripts/mask_report.py "$work/start.gds" --threads 2 --timeout 60 --report "$work/$name.rpt" "$@" \
    > "$work/$name.log" 2>&1
  local code=$?
  local last
  last=$(tail -1 "$work/$name.log")
  if { [ "$status" = 0 ] && [ $code -eq 0 ]; } || { [ "$status" != 0 ] && [ $code -ne 0 ]; }; then
    # shellcheck disable=SC2053
    if [[ $last == $pattern ]]; then
      echo "PASS $name: $last"; passed=$((passed + 1)); return
    fi
  fi
  echo "FAIL $name: exit $code, $last"; failed=$((failed + 1))
}

# CASES
if ! python3 tests/cases/mask_report_cases.py start dei_top "$work/start.gds" \
     > "$work/start.make.log" 2>&1; then
  echo "FAIL start layout could not be made, see $work/start.make.log"
  exit 1
fi
for case in metal upper_metal moved swapped removed resized unnamed; do
  python3 tests/cases/mask_report_cases.py $case "$work/start.gds" "$work/$case.gds" \
    > "$work/$case.make.log" 2>&1 || echo "$case could not be made" >> "$work/$case.make.log"
done
echo "not a stream file" > "$work/garbage.gds"

# VERDICTS
verdict same 0 "MASK PASS: no layer differs" "$work/start.gds"
verdict metal 0 "MASK PASS: only metal and via layers differ: M2 V2" "$work/metal.gds"
verdict upper_metal 0 "MASK PASS: only metal and via layers differ: M4" "$work/upper_metal.gds"
verdict moved 1 "MASK FAIL: base layers differ: *" "$work/moved.gds"
verdict swapped 1 "MASK FAIL: base layers differ: LVT" "$work/swapped.gds"
verdict removed 1 "MASK FAIL: base layers differ: *" "$work/removed.gds"
verdict resized 1 "MASK FAIL: base layers differ: *" "$work/resized.gds"
verdict unnamed 1 "MASK FAIL: base layers differ: 200/0" "$work/unnamed.gds"
verdict missing 1 "MASK FAIL: no file *" "$work/missing.gds"
verdict garbage 1 "MASK FAIL: cannot read *" "$work/garbage.gds"
verdict wrong_top 1 "MASK FAIL: no cell other_top *" "$work/start.gds" other_top
verdict timeout 1 "MASK FAIL: no verdict within *" "$work/start.gds" --timeout 0.001

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
