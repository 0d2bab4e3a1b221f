#!/bin/bash
set -u
cd "$(dirname "$0")/.."
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL: FLOW_HOME is not set"
  exit 1
fi
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
work=${CHECKS_DIR:-build/checks}/vt_gain
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# slow_libraries TAG: the slow-corner library of each family for one flavour, comma-separated
slow_libraries() {
  local family files list=""
  for family in AO INVBUF OA SIMPLE SEQ; do
    files=("$nldm"/asap7sc7p5t_${family}_${1}VT_SS_nldm_*.lib*)
    if [ ${#files[@]} -ne 1 ] || [ ! -f "${files[0]}" ]; then
      echo "FAIL: no single $family ${1}VT slow-corner library in $nldm" >&2
      return 1
    fi
    list+=${list:+,}${files[0]}
  done
  echo "$list"
}

# family_file LIST FAMILY: one family's library out of a list
family_file() {
  tr , '\n' <<< "$1" | grep "_$2_"
}

rvt=$(slow_libraries R) && lvt=$(slow_libraries L) && slvt=$(slow_libraries SL) || exit 1

# KIT LIBRARIES
expect kit pass python3 scripts/vt_gain.py --report "$work/kit.txt" RVT="$rvt" LVT="$lvt" SLVT="$slvt"

# BAD LIBRARIES
simple=$(family_file "$slvt" SIMPLE)
if python3 tests/cases/vt_gain_cases.py drop NAND2x1_ASAP7_75t_SL "$simple" "$work/no_nand2.lib" \
     > "$work/no_nand2.make.log" 2>&1; then
  expect no_nand2 "NAND2x1_ASAP7_75t_SL not found" python3 scripts/vt_gain.py --report "$work/no_nand2.txt" \
    RVT="$rvt" LVT="$lvt" SLVT="${slvt/"$simple"/$work/no_nand2.lib}"
else
  not_made no_nand2
fi

simple=$(family_file "$lvt" SIMPLE)
if python3 tests/cases/vt_gain_cases.py cut NOR2x1_ASAP7_75t_L "$simple" "$work/short_table.lib" \
     > "$work/short_table.make.log" 2>&1; then
  expect short_table "values have rows of" python3 scripts/vt_gain.py --report "$work/short_table.txt" \
    RVT="$rvt" LVT="${lvt/"$simple"/$work/short_table.lib}" SLVT="$slvt"
else
  not_made short_table
fi

sequential=$(family_file "$rvt" SEQ)
expect no_library "cannot read" python3 scripts/vt_gain.py --report "$work/no_library.txt" \
  RVT="${rvt/"$sequential"/$work/missing.lib}" LVT="$lvt" SLVT="$slvt"

# POINT OUTSIDE THE TABLES
# The report of the kit run is reused to see that a failed run overwrites it.
cp "$work/kit.txt" "$work/slew_400.txt" 2>/dev/null
expect slew_400 "slew 400 ps lies outside" python3 scripts/vt_gain.py --report "$work/slew_400.txt" --slew 400 \
  RVT="$rvt" LVT="$lvt" SLVT="$slvt"
if grep -q "vt-gain: PASS" "$work/slew_400.txt" 2>/dev/null || [ ! -s "$work/slew_400.txt" ]; then
  echo "FAIL: slew_400_report: the failed run left $work/slew_400.txt without its failure"
  failed=$((failed + 1))
else
  echo "ok: slew_400_report: $(tail -1 "$work/slew_400.txt")"
  passed=$((passed + 1))
fi

summary
