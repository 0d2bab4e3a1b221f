#!/bin/bash
set -u
database=${1:-}
parasitics=${2:-placement}
work=${CHECKS_DIR:?}/clock
log=$work/clock_report.log
mkdir -p "$work"

fail() {
  echo "clock-report: FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "no database '$database'"
[ "$parasitics" = placement ] || [ -f "$parasitics" ] || fail "no parasitics '$parasitics'"
[ -n "${RUN_PNR:-}" ] || fail "no layout tool given (RUN_PNR)"

CHECK_DB=$database CHECK_PARASITICS=$parasitics timeout 900 $RUN_PNR scripts/clock_report.tcl > "$log" 2>&1
status=$?
grep -E "^(utilization|clock |vclk|fclk|cfg_clk|skew limits|SLVT|FAIL)|Error" "$log"
[ $status -eq 124 ] && fail "time-out after 900 s, see $log"
result=$(tail -1 "$log")
[[ $result == "clock-report: "*" failures" ]] || fail "no result (exit $status), see $log"
if [ $status -ne 0 ] || [ "$result" != "clock-report: 0 failures" ]; then
  first=$(grep -m1 "^FAIL: " "$log")
  fail "${first:+${first#FAIL: }, }exit $status, see $log"
fi
echo "clock-report: PASS on $database"
