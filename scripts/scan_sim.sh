#!/bin/bash
set -u
database=${1:-}
work=${CHECKS_DIR:?}/scan
mkdir -p "$work"

fail() {
  echo "scan-sim: FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "no database '$database'"
[ -n "${RUN_SIM:-}" ] && [ -n "${RUN_PNR:-}" ] || fail "no simulator or layout tool given (RUN_SIM, RUN_PNR)"
scripts/cell_models.sh "$work/cells" > /dev/null || fail "no cell models"

# CHAINS AND NETLIST
rm -f "$work/chains.svh" "$work/netlist.v"
SCAN_DB=$database SCAN_DIR=$work timeout 600 $RUN_PNR scripts/scan_chains.tcl > "$work/chains.log" 2>&1
status=$?
grep -E "^chain|Error" "$work/chains.log"
[ $status -eq 0 ] && [ -f "$work/chains.svh" ] && [ -f "$work/netlist.v" ] ||
  fail "the chains of $database could not be traced (exit $status), see $work/chains.log"

# SHIFT
timeout 900 $RUN_SIM scan_tb -f "$work/cells/cells.f" "$work/netlist.v" models/fakeram_*.sv \
  +incdir+"$work" tests/scan_tb.sv > "$work/shift.log" 2>&1
status=$?
grep -E "ERROR" "$work/shift.log" | head -8
[ $status -eq 124 ] && fail "time-out after 900 s, see $work/shift.log"
result=$(grep -E "^SCAN (PASS|FAIL)" "$work/shift.log")
[ -n "$result" ] || fail "the simulation gave no result (exit $status), see $work/shift.log"
if [ $status -ne 0 ] || [[ $result != "SCAN PASS"* ]]; then
  first=$(grep -m1 "^ERROR" "$work/shift.log" | sed 's/^ERROR: [^ ]*: //')
  fail "${first:+$first, }${result#SCAN FAIL: }, exit $status"
fi
echo "scan-sim: $result"
