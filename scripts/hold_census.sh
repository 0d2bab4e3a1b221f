#!/bin/bash
set -u
folder=${1:-}
work=${CHECKS_DIR:?}/hold_census
time_limit=${HOLD_CENSUS_TIMEOUT:-600}

fail() {
  echo "hold-census: FAIL: $1"
  exit 1
}

[ -n "$folder" ] || fail "no database folder given"
[ -d "$folder" ] || fail "no database folder '$folder'"
before=${HOLD_CENSUS_BEFORE:-cts}
for file in final.odb final_rcx.spef $before.odb; do
  [ -f "$folder/$file" ] || fail "no file '$folder/$file'"
done
setup=$folder/setup
[ -f "$setup/libs.tcl" ] || setup=${SETUP_DIR:-}
[ -n "$setup" ] && [ -f "$setup/libs.tcl" ] || fail "no set-up (libs.tcl) in '$folder/setup' or SETUP_DIR"
[ -n "${RUN_PNR:-}" ] || fail "no layout tool given (RUN_PNR)"
[ -n "${ESTIMATES_HOOK:-}" ] && [ -f "$ESTIMATES_HOOK" ] || fail "no estimates hook '${ESTIMATES_HOOK:-}' (ESTIMATES_HOOK)"
helpers=${SIGNOFF_HELPERS:-}
if [ -z "$helpers" ] && command -v signoff > /dev/null; then
  helpers=$(dirname "$(dirname "$(realpath "$(command -v signoff)")")")
fi
[ -f "$helpers/sdc.tcl" ] || fail "no sdc.tcl of the sign-off helpers in '$helpers' (SIGNOFF_HELPERS)"

# The sessions run from the project's root, which the flow's scripts name their files from.
mkdir -p "$work" || fail "cannot make '$work'"
work=$(realpath -s "$work")
folder=$(realpath -s "$folder")
setup=$(realpath -s "$setup")
hook=$(realpath -s "$ESTIMATES_HOOK")
helpers=$(realpath -s "$helpers")
cd "$(dirname "$(realpath "$0")")/.." || fail "no project root"
rm -f "$work"/after.* "$work"/before.* "$work/hold_census.txt"

# after: final.odb on extracted parasitics; before: cts.odb on placement estimates
started=$(date +%s)
for part in after before; do
  log=$work/$part.log
  HOLD_CENSUS_PART=$part HOLD_CENSUS_TABLES=$work/$part.txt FLOW_DIR=$folder SETUP_DIR=$setup \
    SDC_FILE=${SDC_DIR:-constraints}/flow.sdc ESTIMATES_HOOK=$hook ESTIMATE_MODEL=${ESTIMATE_MODEL:-fitted} \
    SIGNOFF_HELPERS=$helpers HOLD_CENSUS_BEFORE=$before HOLD_CENSUS_MARGIN=${HOLD_CENSUS_MARGIN:-} timeout "$time_limit" $RUN_PNR scripts/hold_census.tcl > "$log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "time-out after $time_limit s in the $part part, see $log"
  if [ "$(tail -1 "$log")" != "hold-census: done" ] || [ $status -ne 0 ]; then
    error=$(grep -m1 -E '^(Error|\[ERROR)' "$log")
    fail "the $part part did not run to the end (exit $status)${error:+: $error}, see $log"
  fi
  [ -s "$work/$part.txt" ] || fail "no tables from the $part part, see $log"
done
# Extracted parasitics of another netlist are read with warnings only.
misfits=$(grep -cE '^\[WARNING STA-16(47|54)\]' "$work/after.log")
[ "$misfits" -eq 0 ] || fail "the SPEF files do not fit final.odb ($misfits warnings of pins or nodes missing), see $work/after.log"

# READING THE RESULT
# Each table must be there with its total row, and the hold cells of table 1 must add up.
after=$work/after.txt
before_tables=$work/before.txt
grep -q "^HOLD CELLS BY END PIN CLASS AND CLOCK TREE RELATION$" "$after" || fail "no table of hold cells in $after"
cells=$(sed -n 's/^hold cells: \([0-9][0-9]*\);.*/\1/p' "$after")
total=$(awk '$1 == "total" && $2 ~ /^[0-9]+$/ { print $2; exit }' "$after")
[ -n "$cells" ] && [ -n "$total" ] || fail "no hold cell count or total row in $after"
[ "$cells" -gt 0 ] || fail "no hold cells in $folder/final.odb"
[ "$cells" = "$total" ] || fail "the table counts $total hold cells of $cells, see $after"
grep -q "^THE 20 WORST HOLD PATHS BEFORE REPAIR$" "$before_tables" || fail "no table of worst paths in $before_tables"
ranks=$(grep -cE '^[0-9]+ ' "$before_tables")
[ "$ranks" -ge 1 ] && [ "$ranks" -le 20 ] || fail "$ranks ranked paths in $before_tables"
grep -q "^total  *$ranks paths" "$before_tables" || fail "no total row of the worst paths in $before_tables"
grep -q "^HOLD-VIOLATING ENDPOINTS BEFORE REPAIR$" "$before_tables" || fail "no table of violating endpoints in $before_tables"
[ "$(grep -cE '^total +[0-9]+ +[0-9]+ ' "$before_tables")" -ge 1 ] || fail "no total rows of the endpoint tables in $before_tables"

{
  echo "hold census of $folder ($(date -u +%Y-%m-%dT%H:%M:%SZ), $(( $(date +%s) - started )) s)"
  cat "$after" "$before_tables"
} > "$work/hold_census.txt"
cat "$work/hold_census.txt"
echo "hold-census: $cells hold cells, tables in $work/hold_census.txt"
