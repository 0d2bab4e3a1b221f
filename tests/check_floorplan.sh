#!/bin/bash
set -u
flow=${FLOW_DIR:?}
work=$flow/cases
mkdir -p "$work"
passed=0
failed=0

# The design with its chains ordered after the tree passes, and every bad case made from it fails with its own message
run_check() {
  FLOORPLAN_DEF=$flow/floorplan.def PLACED_DEF=$1 $RUN_PNR scripts/check_floorplan.tcl > "$2" 2>&1
}

if run_check "$flow/scan_order.def" "$work/good.log"; then
  passed=$((passed + 1))
else
  echo "FAIL: the placed design does not pass"; grep FAIL "$work/good.log"
  failed=$((failed + 1))
fi

# A utilization ceiling under the placed design's, as a grade in a fixed slot states one
ceiling=$work/ceiling_settings.tcl
{ [ -n "${GRADE_SETTINGS:-}" ] && echo "source $GRADE_SETTINGS"; echo "set utilization_ceiling 55.0"; } > "$ceiling"
if GRADE_SETTINGS=$ceiling run_check "$flow/scan_order.def" "$work/ceiling.log"; then
  echo "FAIL: utilization_ceiling passes the check"; failed=$((failed + 1))
elif grep -q "FAIL: utilization .* is over 55.0%" "$work/ceiling.log"; then
  echo "ok: utilization_ceiling: $(grep -m1 "FAIL: utilization" "$work/ceiling.log")"; passed=$((passed + 1))
else
  echo "FAIL: utilization_ceiling fails for another reason"; grep FAIL "$work/ceiling.log" | head -3; failed=$((failed + 1))
fi

# Bad cases with the message each must fail with. The derivative, whose settings give the west
# edge's clear span, has one macro row and cases of its own.
cases() {
  if [ -n "${GRADE_SETTINGS:-}" ] && grep -q '^ *set west_clear_height' "$GRADE_SETTINGS"; then
    cat <<'CASES'
floorplan_m128_history_low u_hist.u_sram.u_macro reaches into the west edge's clear span from 0.000
floorplan_m128_no_obstruction which has no routing obstruction on M5
floorplan_m128_history_last history macro does not start the north row
floorplan_m128_pair_mirrored is MY, expected R0
floorplan_m128_channel_narrow is 12.926 um, expected 14
floorplan_m128_west_wire of a west pin runs over u_hist
CASES
  else
    cat <<'CASES'
floorplan_macro_rotated is R180, expected
floorplan_pin_moved pin scl_valid is on the west edge
floorplan_chain_crossing chain 3 (vclk) holds
floorplan_chain_leaf_order chain 3 enters leaf
floorplan_macro_back_gap stands 0.020 um off its neighbour's back
CASES
  fi
}

while read -r case expected; do
  bad=$work/$case.def
  if ! GOOD_ODB=$flow/scan_order.odb BAD_DEF=$bad $RUN_PNR tests/cases/$case.tcl > "$work/$case.make.log" 2>&1; then
    echo "FAIL: $case could not be made"; failed=$((failed + 1)); continue
  fi
  if run_check "$bad" "$work/$case.log"; then
    echo "FAIL: $case passes the check"; failed=$((failed + 1))
  elif grep -q "FAIL: .*$expected" "$work/$case.log"; then
    echo "ok: $case: $(grep -m1 "FAIL: .*$expected" "$work/$case.log")"; passed=$((passed + 1))
  else
    echo "FAIL: $case fails for another reason"; grep FAIL "$work/$case.log" | head -3; failed=$((failed + 1))
  fi
done < <(cases)

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
