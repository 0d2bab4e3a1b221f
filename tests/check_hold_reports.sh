#!/bin/bash
# The hold comparison and the layout changes on small cases written here, good and bad
work=${CHECKS_DIR:-build/checks}/test_hold_reports
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh

# HOLD COMPARISON
printf 'slack\tmin\thold\t0\t0.001350\tu_a.u_macro/wd_in[2]\tu_in.q[42]/QN\n' > "$work/func.tsv"
printf 'slack\tmin\thold\t0\t0.001752\tu_b.value[36]/SI\tu_b.value[16]/QN\n' >> "$work/func.tsv"
printf 'slack\tmin\thold\t0\t0.001600\tu_b.value[36]/SI\tu_b.value[16]/QN\n' > "$work/shift.tsv"
printf '4.01 u_a.u_macro/wd_in[2] u_in.q[42]/QN\n3.44 u_b.value[36]/SI u_b.value[16]/QN\n' > "$work/flow.txt"
head -1 "$work/flow.txt" > "$work/flow_short.txt"
printf '4.01 u_a.u_macro/wd_in[2]\n' > "$work/flow_unparsed.txt"
printf 'slack\tmin\thold\t0.001350\tu_a.u_macro/wd_in[2]\n' > "$work/func_unparsed.tsv"
compare() { python3 scripts/hold_compare.py --flow "$1" --signoff "${@:2}" --worst 2 --report "$work/compare.txt"; }
expect compare_good pass compare "$work/flow.txt" "$work/func.tsv" "$work/shift.tsv"
expect compare_missing_endpoint "is not in the flow's list" compare "$work/flow_short.txt" "$work/func.tsv" "$work/shift.tsv"
expect compare_unparsed_flow "unparsed line" compare "$work/flow_unparsed.txt" "$work/func.tsv"
expect compare_unparsed_signoff "unparsed line" compare "$work/flow.txt" "$work/func_unparsed.tsv"
expect compare_missing_file "cannot read" compare "$work/flow.txt" "$work/missing.tsv"
if grep -q '^scan in .*+1.84' "$work/compare.txt" 2>/dev/null; then
  echo "ok: compare_figure: the scan-in endpoint reads +1.84 ps against its shift figure"; passed=$((passed + 1))
else
  echo "FAIL: compare_figure: no scan-in class at +1.84 ps in $work/compare.txt"; failed=$((failed + 1))
fi

# LAYOUT CHANGES
cat > "$work/start.def" <<'DEF'
COMPONENTS 3 ;
- a INVx2_ASAP7_75t_R + PLACED ( 100 200 ) N ;
- b BUFx4_ASAP7_75t_R + PLACED ( 300 200 ) FS ;
- f FILLER_ASAP7_75t_R + PLACED ( 400 200 ) N ;
END COMPONENTS
DEF
cat > "$work/new.def" <<'DEF'
COMPONENTS 4 ;
- a INVx2_ASAP7_75t_SL + PLACED ( 100 200 ) N ;
- b BUFx4_ASAP7_75t_R + PLACED ( 310 200 ) FS ;
- hold_margin1 HB1xp67_ASAP7_75t_R + PLACED ( 500 200 ) N ;
- f FILLER_ASAP7_75t_R + PLACED ( 420 200 ) N ;
END COMPONENTS
DEF
sed 's/+ PLACED ( 310 200 ) FS //' "$work/new.def" > "$work/unplaced.def"
sed '/COMPONENTS/d' "$work/new.def" > "$work/no_section.def"
changes() { python3 scripts/layout_changes.py "$1" "$2" --report "$work/changes.txt"; }
expect changes_good pass changes "$work/start.def" "$work/new.def"
if grep -q 'added 1 removed 0 resized 1 moved 1$' "$work/changes.txt" 2>/dev/null; then
  echo "ok: changes_figure: one cell added, one resized, one moved, fill left out"; passed=$((passed + 1))
else
  echo "FAIL: changes_figure: not one added, resized and moved in $work/changes.txt"; failed=$((failed + 1))
fi
expect changes_unplaced "b is not placed" changes "$work/start.def" "$work/unplaced.def"
expect changes_no_section "no COMPONENTS section" changes "$work/start.def" "$work/no_section.def"
expect changes_missing_file "cannot read" changes "$work/start.def" "$work/missing.def"
summary
