#!/bin/bash
set -euo pipefail
database=$1
tools=$(dirname "$0")

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$FLOW_DIR/equiv")
rm -rf "$work"
mkdir -p "$work/in"
libraries=$(echo "source $SETUP_DIR/libs.tcl; puts [join \$lib_slow \" \"]" | tclsh)

# Netlist, without the taps, and without scan_out, which the RTL ties low
cat > "$work/netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL*} $work/in/placed.v
TCL
$RUN_PNR "$work/netlist.tcl" > "$work/netlist.log" 2>&1
python3 - "$work/in/placed.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PY

# Reference from the RTL, and the hints of synthesis
gatesyn ref --top dei_top $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1
cp -r "$FLOW_DIR/synth/stages" "$work/in/stages"

list=$(printf "'%s', " $libraries)
sed -e "s|@LIBRARIES@|[${list%, }]|" -e "s|@THREADS@|$THREADS|" "$tools/equiv.yaml" > "$work/job.yaml"
cd "$work"
$RUN_EQUIV job.yaml
python3 - report.json <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = report["designs"][0]["compare_points"]
print(f"equivalence: {report['verdict']}, {report['comparison']['compare_points_compared']} of "
      f"{points['collected']} compare points proven ({points['top_outputs']} outputs, "
      f"{points['other']} macro pins, {points['sequential_inputs']} register inputs)")
print(f"equivalence: {report['claim']}")
sys.exit(0 if report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0 else 1)
PY
