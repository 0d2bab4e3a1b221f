#!/bin/bash
set -u
if [ $# -lt 2 ]; then
  echo "usage: tests/check_utilization.sh GOOD_DEF LEF..."
  exit 1
fi
good=$1
shift
lefs=()
for lef in "$@"; do
  lefs+=(--lef "$lef")
done
work=${CHECKS_DIR:-build/checks}/utilization_cases
rm -rf "$work"
mkdir -p "$work"
source tests/expect.sh
report() { python3 scripts/utilization.py "$1" "${lefs[@]}" --margin 2.16 --channel 10; }

# GOOD LAYOUT
expect good pass report "$good"

# BAD CASES
macros=$(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' "$good" | grep -c ' fakeram_')
sed '/^COMPONENTS/,/^END COMPONENTS/{/ fakeram_/d}' "$good" \
  | awk -v macros="$macros" '/^COMPONENTS [0-9]+ ;/ { $2 = $2 - macros } { print }' > "$work/no_macros.def"
expect no_macros "no macros placed" report "$work/no_macros.def"
sed '0,/^    - .* TAPCELL_ASAP7_75t_[A-Z]*/s//    - unknown_cell NO_SUCH_MASTER/' "$good" > "$work/unknown_master.def"
expect unknown_master "which no LEF holds" report "$work/unknown_master.def"
sed '/^DIEAREA/d' "$good" > "$work/no_die.def"
expect no_die "no UNITS, DIEAREA or COMPONENTS" report "$work/no_die.def"
expect no_lef "no LEF masters read" python3 scripts/utilization.py "$good" --margin 2.16 --channel 10

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
