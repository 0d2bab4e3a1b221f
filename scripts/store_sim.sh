#!/bin/bash
set -u
wide_dir=${1:-${M128_DIR:-build/m128}/src/rtl}
derivative=${M128_DIR:-build/m128}/src/rtl

fail() {
  echo "store-sim: FAIL: $1"
  exit 1
}

[ -n "${RUN_SIM:-}" ] || fail "no simulator given (RUN_SIM)"

# SOURCES
# Both stores are named dei_linestore, so the released one is renamed in its copy.
released_files=(rtl/dei_linestore.sv rtl/dei_sram.sv models/fakeram_256x64.sv)
wide_files=("$wide_dir/dei_linestore.sv" "$derivative/dei_sram_wide.sv" models/fakeram_256x128.sv)
for file in "$derivative/dei_pkg.sv" "${released_files[@]}" "${wide_files[@]}" tests/store_tb.sv; do
  [ -f "$file" ] || fail "no file '$file'"
done

work=${CHECKS_DIR:-build/checks}/store_sim
rm -rf "$work"
mkdir -p "$work/released" "$work/wide"
cp "${released_files[@]}" "$work/released/"
cp "${wide_files[@]}" "$work/wide/"
cp "$derivative/dei_pkg.sv" tests/store_tb.sv "$work/"

sed -i 's/^module dei_linestore\b/module dei_linestore_released/' "$work/released/dei_linestore.sv"
[ "$(grep -c '^module dei_linestore_released\b' "$work/released/dei_linestore.sv")" = 1 ] ||
  fail "the released store could not be renamed"
[ "$(grep -c '^module dei_linestore\b' "$work/wide/dei_linestore.sv")" = 1 ] ||
  fail "no module dei_linestore in $wide_dir/dei_linestore.sv"

sources=("$work/dei_pkg.sv" "$work"/released/*.sv "$work"/wide/*.sv "$work/store_tb.sv")

# RUNS
seeds="1 2 3 4"
first_failure=
for seed in $seeds; do
  log=$work/seed$seed.log
  start=$(date +%s.%N)
  timeout 30 $RUN_SIM store_tb "${sources[@]}" +seed=$seed > "$log" 2>&1
  status=$?
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')

  result=$(grep -E "^STORE (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 124 ]; then
    message="time-out after 30 s, see $log"
  elif [ -z "$result" ]; then
    message="the simulation gave no result (exit $status), see $log"
  elif [[ $result != "STORE PASS"* ]]; then
    message=$(grep -m1 "^FAIL" "$log")
    message=${message:-$result}
  elif [ $status -ne 0 ]; then
    message="the simulator exited with $status after the pass, see $log"
  else
    echo "store-sim seed $seed: $result ($seconds s)"
    continue
  fi
  echo "store-sim seed $seed: FAIL: $message ($seconds s)"
  first_failure=${first_failure:-"seed $seed: $message"}
  [ $status -ne 124 ] || break
done

[ -z "$first_failure" ] || fail "$first_failure"
echo "store-sim: $(echo $seeds | wc -w) seeds passed"
