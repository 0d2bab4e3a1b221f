#!/bin/bash
set -u
netlist=${1:-}
spef=${2:-}
design=${3:-}
corners=${4:-both}
out=${5:-}
time_limit=${FLAT_HARNESS_TIMEOUT:-1800}

fail() {
  echo "flat-harness: FAIL: $1"
  exit 1
}

# INPUTS
[ -n "$out" ] || fail "usage: flat_harness.sh NETLIST SPEF DESIGN_JSON FF|SS|both OUTPUT_FOLDER"
[ -f "$netlist" ] || fail "no netlist '$netlist'"
[ -f "$spef" ] || fail "no parasitics file '$spef'"
[ -f "$design" ] || fail "no design description '$design'"
case $corners in
  FF | SS) corner_list=$corners ;;
  both) corner_list="FF SS" ;;
  *) fail "corner '$corners' is not FF, SS or both" ;;
esac
folder=$(dirname "$netlist")
setup=${SETUP_DIR:-$folder/setup}
for file in libs.tcl rc.tcl; do
  [ -f "$setup/$file" ] || fail "no $file in the set-up folder '$setup' (SETUP_DIR)"
done
report=${FLAT_REPORT:-$folder/final_report.txt}
[ -f "$report" ] || fail "no final report '$report' (FLAT_REPORT) for the block's mean clock arrivals"
helpers=${SIGNOFF_HELPERS:-}
if [ -z "$helpers" ] && command -v signoff > /dev/null; then
  helpers=$(dirname "$(dirname "$(realpath "$(command -v signoff)")")")
fi
[ -f "$helpers/sdc.tcl" ] || fail "no sdc.tcl of the sign-off helpers in '$helpers' (SIGNOFF_HELPERS)"
signoff_timing=${FLAT_SIGNOFF_TIMING:-}
if [ -n "$signoff_timing" ]; then
  for corner in $corner_list; do
    [ -f "$signoff_timing/func/$corner/sta.tsv" ] || fail "no sign-off table '$signoff_timing/func/$corner/sta.tsv' (FLAT_SIGNOFF_TIMING)"
  done
fi
extra_sdc=${FLAT_EXTRA_SDC:-}
[ -z "$extra_sdc" ] || [ -f "$extra_sdc" ] || fail "no extra constraints '$extra_sdc' (FLAT_EXTRA_SDC)"
vclk_period=$(python3 -c 'import json, sys; print(round(1000 * next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "vclk")))' "$design") ||
  fail "no vclk period in '$design'"

# The sessions run from the project's root, where the block's constraints name their files.
mkdir -p "$out" || fail "cannot make '$out'"
absolute() { realpath -s "$1"; }
out=$(absolute "$out")
netlist=$(absolute "$netlist")
spef=$(absolute "$spef")
design=$(absolute "$design")
setup=$(absolute "$setup")
report=$(absolute "$report")
helpers=$(absolute "$helpers")
[ -z "$extra_sdc" ] || extra_sdc=$(absolute "$extra_sdc")
[ -z "$signoff_timing" ] || signoff_timing=$(absolute "$signoff_timing")
cd "$(dirname "$(realpath "$0")")/.." || fail "no project root"

# A session passes only when it exits 0 and its last line says it is done.
check_session() {
  local name=$1 status=$2 log=$3
  [ "$status" -eq 124 ] && { echo "$name: time-out after $time_limit s, see $log"; return; }
  local failure
  failure=$(grep -m1 '^flat-harness: FAIL' "$log")
  if [ -n "$failure" ]; then
    echo "${failure#flat-harness: FAIL: }"
  elif [ "$status" -ne 0 ] || [ "$(tail -1 "$log")" != "flat-harness: session done" ]; then
    error=$(grep -m1 -E '^(Error|\[ERROR)' "$log")
    echo "$name did not run to the end (exit $status)${error:+: $error}, see $log"
  fi
}

failures=()
summary=$out/summary.txt
: > "$summary"
for corner in $corner_list; do
  work=$out/$corner
  rm -rf "$work"
  mkdir -p "$work/harness" "$work/flat" "$work/alone"
  started=$(date +%s)

  # HARNESS
  if ! python3 scripts/flat_harness.py generate --netlist "$netlist" --design "$design" --report "$report" \
      --rc "$setup/rc.tcl" --block-spef "$spef" --corner "$corner" --out "$work/harness" ${FLAT_TREE_OPTIONS:-} \
      > "$work/harness.log" 2>&1; then
    failures+=("$corner: $(sed -n 's/^flat-harness: FAIL: //p' "$work/harness.log" | head -1) (see $work/harness.log)")
    continue
  fi

  # SESSIONS
  # One corner a session, the harness and the block alone side by side
  for mode in flat alone; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$work/$mode FLAT_HARNESS=$work/harness FLAT_NETLIST=$netlist \
      FLAT_SPEF=$spef SETUP_DIR=$setup SIGNOFF_HELPERS=$helpers FLAT_VCLK_PERIOD=$vclk_period FLAT_EXTRA_SDC=$extra_sdc \
      timeout "$time_limit" sta -no_splash -exit scripts/flat_harness.tcl > "$work/$mode.log" 2>&1 &
    eval "${mode}_pid=$!"
  done
  wait "$flat_pid"
  flat_status=$?
  problem=$(check_session "the $corner flat session" "$flat_status" "$work/flat.log")
  if [ -n "$problem" ]; then
    kill "$alone_pid" 2> /dev/null
    wait "$alone_pid"
    failures+=("$corner: $problem")
    continue
  fi
  wait "$alone_pid"
  alone_status=$?
  problem=$(check_session "the $corner alone session" "$alone_status" "$work/alone.log")
  [ -z "$problem" ] || { failures+=("$corner: $problem"); continue; }
  seconds=$(( $(date +%s) - started ))

  # COMPARISON
  signoff_table=()
  [ -z "$signoff_timing" ] || signoff_table=(--signoff "$signoff_timing/func/$corner/sta.tsv")
  python3 scripts/flat_harness.py compare --corner "$corner" --flat "$work/flat/internal.tsv" \
    --alone "$work/alone/internal.tsv" --ports "$work/flat/ports.tsv" --all-alone "$work/alone/all.tsv" \
    --flat-conditions "$work/flat/conditions.txt" --alone-conditions "$work/alone/conditions.txt" \
    "${signoff_table[@]}" --summary "$work/summary.txt" > "$work/compare.log" 2>&1
  compare_status=$?
  {
    echo "=== $corner: $netlist, sessions $seconds s"
    grep '^flat-harness: tree:' "$work/flat.log" | sed 's/^flat-harness: //'
    cat "$work/summary.txt" 2> /dev/null
    grep '^flat-harness: shift mode' "$work/flat.log" | sed 's/^flat-harness: //'
    echo
  } >> "$summary"
  if [ $compare_status -ne 0 ]; then
    reason=$(sed -n 's/^flat-harness: FAIL: //p' "$work/compare.log" | paste -sd ';' | sed 's/;/; /g')
    failures+=("${reason:-$corner: the comparison did not run to the end, see $work/compare.log}")
  fi
done

cat "$summary"
if [ ${#failures[@]} -gt 0 ]; then
  joined=$(printf '%s; ' "${failures[@]}")
  fail "${joined%; }"
fi
echo "flat-harness: PASS: $corner_list, every internal hold endpoint at or above 0 ps flat, summary in $summary"
