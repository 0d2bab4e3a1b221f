#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/ci
THREADS=${THREADS:-8}
export THREADS
passed=0
failed=0

# Every step runs, and the log's tail is shown, whatever the steps before it gave.
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  tail -15 "build/ci/$name.log"
}

# The sign-off command exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 on FAIL and ERROR.
step function signoff run signoff/dei_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step place_check make place-check
step place_check_tests make test-checks
step report_tests make test-hold-reports test-drc-windows
step equivalence make equiv EQUIV_STAGE=scan_stitch
step early_signoff signoff run signoff/dei_top.toml --early build/flow/scan_stitch.def

# ECO 1: its patched RTL and testbench, and its patch finder on small cases
step eco1_sources make eco1-src
step eco1_function signoff run signoff/dei_top_eco1.toml --only design,bench,coverage,mutants --out build/signoff/ci-eco1
step eco_cones_tests make test-eco-cones

# The 1.3 GHz grade: its layout through the tree with the placement, floorplan and spare census
# checks, and the flavour gain's tests. Its function at 769 ps runs in its sign-off (make signoff).
step g13_place_check make g13-place-check
step vt_gain_tests tests/check_vt_gain.sh
# The block's final layout is built for the grade's pins, so the flat harness's bad cases run on it.
step flat_harness_tests make test-flat-harness

# ECO 2: its patched sources with their design check, and the mask report's tests. Its bench,
# coverage, mutants, layout and the tests of its reset cases run in make signoff.
step eco2_sources make eco2-src
step eco2_design signoff run signoff/dei_top_g13_eco2.toml --only design --out build/signoff/ci-eco2
step mask_report_tests make test-mask-report

# The derivative with 256x128 line stores: its sources, the unit bench of its store with the
# bench's bad stores, its design and bench checks, its layout through the tree with the
# placement, floorplan and spare census checks, and the sign-off command's early checks. Its
# coverage, mutants and layout run in make signoff.
step m128_sources make m128-src
step m128_store make m128-store-sim test-m128-store-sim
step m128_function signoff run signoff/dei_top_m128.toml --only design,bench --out build/signoff/ci-m128
step m128_place_check make m128-place-check
step m128_early_signoff signoff run signoff/dei_top_m128.toml --early build/m128/flow/scan_stitch.def --out build/signoff/ci-m128-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
