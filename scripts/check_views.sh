#!/bin/bash
set -u
check=${1:-}
views=${2:-}
database=${3:-}
work=${VIEWS_CHECK_DIR:?}/$check
mkdir -p "$work"

fail() {
  echo "views-$check: FAIL: $1"
  exit 1
}

need() {
  for file in "$@"; do
    [ -f "$file" ] || fail "no file '$file'"
  done
}

case $check in
  lef)
    need "$views/dei_top.lef" "$views/dei_top.v"
    python3 scripts/check_views_lef.py "$views/dei_top.lef" "$views/dei_top.v" doc/integration.rst \
      flow/pins.tcl flow/settings.tcl
    ;;

  liberty)
    # The slow view against a report of the final layout with the same constraints and parasitics
    need "$views/dei_top_func.sdc" "$views/dei_top_slow.spef" "$database" \
      "$views/dei_top_slow.lib" "$views/dei_top_typical.lib" "$views/dei_top_fast.lib"
    [ -n "${RUN_PNR:-}" ] || fail "no layout tool given (RUN_PNR)"
    report=$work/layout_ports.tsv
    rm -f "$report"
    CHECK_DB=$database CHECK_SDC=$views/dei_top_func.sdc CHECK_SPEF=$views/dei_top_slow.spef TIMING_REPORT=$report \
      timeout 900 $RUN_PNR scripts/check_views_timing.tcl > "$work/layout_ports.log" 2>&1 ||
      fail "no port report of the layout (exit $?), see $work/layout_ports.log"
    python3 scripts/check_views_liberty.py "$views/dei_top_func.sdc" "$report" \
      "$views/dei_top_slow.lib" "$views/dei_top_typical.lib" "$views/dei_top_fast.lib"
    ;;

  netlist)
    need "$views/dei_top.v"
    [ -n "${OPENROAD:-}" ] || fail "no OpenROAD command given (OPENROAD)"
    log=$work/netlist.log
    CHECK_NETLIST=$views/dei_top.v timeout 900 env $OPENROAD scripts/check_views_netlist.tcl > "$log" 2>&1
    status=$?
    grep -E "^(linked|FAIL)|ERROR|Error" "$log" | head -20
    result=$(tail -1 "$log")
    if [ $status -ne 0 ] || [ "$result" != "check_views_netlist: 0 failures" ]; then
      first=$(grep -m1 -E "^FAIL: |ERROR" "$log")
      fail "${first:+${first#FAIL: }, }exit $status, see $log"
    fi
    echo "views-netlist: PASS"
    ;;

  *)
    echo "usage: check_views.sh lef|liberty|netlist VIEWS_DIR [FINAL_ODB]"
    exit 1
    ;;
esac
