#!/bin/bash
set -u
kind=$1
work=${CHECKS_DIR:?}/reset
log=$work/$kind.log
mkdir -p "$work"

fail() {
  echo "reset-sim $kind: FAIL: $1"
  exit 1
}

[ -n "${RUN_SIM:-}" ] || fail "no simulator given (RUN_SIM)"
scripts/cell_models.sh "$work/cells" > /dev/null || fail "no cell models"

# The RTL instantiates the kit's clock gate, so both runs take the cell models.
case $kind in
  rtl)
    design=(${RTL_FILES:?})
    defines=()
    ;;
  netlist)
    netlist=${2:-}
    [ -f "$netlist" ] || fail "no netlist '$netlist'"
    design=("$netlist")
    defines=(+define+NETLIST)
    ;;
  *)
    fail "unknown kind '$kind', expected rtl or netlist"
    ;;
esac
for file in "${design[@]}"; do
  [ -f "$file" ] || fail "no file '$file'"
done

defines+=(${RESET_DEFINES:-})
timeout 600 $RUN_SIM reset_tb -f "$work/cells/cells.f" "${design[@]}" models/fakeram_*.sv \
  "${defines[@]}" tests/reset_tb.sv > "$log" 2>&1
status=$?

grep -E "released|ERROR" "$log" | head -8
[ $status -eq 124 ] && fail "time-out after 600 s, see $log"
result=$(grep -E "^RESET (PASS|FAIL)" "$log")
[ -n "$result" ] || fail "the simulation gave no result (exit $status), see $log"
if [ $status -ne 0 ] || [[ $result != "RESET PASS"* ]]; then
  first=$(grep -m1 "^ERROR" "$log" | sed 's/^ERROR: [^ ]*: //')
  fail "${first:+$first, }${result#RESET FAIL: }, exit $status"
fi
echo "reset-sim $kind: $result"
