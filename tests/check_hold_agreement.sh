#!/bin/bash
# The hold agreement on a final report and a sign-off run, and on bad copies of each
# Without arguments, on a final report and sign-off figures written here that agree within 0.3 ps
work=${CHECKS_DIR:-build/checks}/test_hold_agreement
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh
report=${1:-$work/final_report.txt}
signoff=${2:-$work/report.json}
if [ $# -eq 0 ]; then
  cat > "$report" <<'REPORT'
hold at the fast and the slow corner
clock       fast_ps       tns_ps    failing    slow_ps
vclk            7.0          0.0          0       21.7
fclk            9.9          0.0          0       41.1
cfg_clk         8.7          0.0          0       19.4
REPORT
  cat > "$signoff" <<'FIGURES'
{"figures": {"hold_slack_func_FF_ns": 0.00702, "hold_slack_shift_FF_ns": 0.00702,
             "hold_slack_func_SS_ns": 0.01965, "hold_slack_shift_SS_ns": 0.01965}}
FIGURES
fi

expect design pass python3 scripts/hold_agreement.py "$report" "$signoff"

python3 - "$signoff" "$work" <<'PYTHON' > "$work/cases.make.log" 2>&1 || not_made cases
import json, sys
report = json.load(open(sys.argv[1]))
figures = report["figures"]
shifted = dict(report, figures=dict(figures, hold_slack_shift_FF_ns=figures["hold_slack_shift_FF_ns"] - 0.001))
json.dump(shifted, open(f"{sys.argv[2]}/shifted.json", "w"))
short = dict(report, figures={key: value for key, value in figures.items() if key != "hold_slack_func_SS_ns"})
json.dump(short, open(f"{sys.argv[2]}/short.json", "w"))
PYTHON
sed '/^hold at the fast/,+5d' "$report" > "$work/no_table.txt"
sed 's/^\(vclk  *[-0-9.]*  *[-0-9.]*  *[0-9]*  *\)\([-0-9.]*\)$/\1 10.0/' "$report" > "$work/slow_lowered.txt"

expect ff_lower_by_1ps "FAIL: FF differ" python3 scripts/hold_agreement.py "$report" "$work/shifted.json"
expect ss_lowered "FAIL: SS differ" python3 scripts/hold_agreement.py "$work/slow_lowered.txt" "$signoff"
expect no_ss_figure "no hold_slack_func_SS_ns" python3 scripts/hold_agreement.py "$report" "$work/short.json"
expect no_hold_table "no hold table" python3 scripts/hold_agreement.py "$work/no_table.txt" "$signoff"
expect missing_run "cannot read the figures" python3 scripts/hold_agreement.py "$report" "$work/missing.json"
summary
