#!/usr/bin/env bash
# Landing checks

set -uo pipefail
export TMPDIR=/tmp
passed=0
failed=0

# Run one check and count it
check() {
  local name=$1
  shift
  echo "ci: running $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "ci: PASS $name"
    passed=$((passed + 1))
  else
    echo "ci: FAIL $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

# Require an exact verdict line of a sign-off run, not only its exit code
signoff_partial() {
  local log=$1
  shift
  "$@" | tee "$log"
  grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log"
}

check top_function signoff_partial build/ci/top_function.out \
  signoff run signoff/jaluit_eq.toml --only lock,design,bench,coverage,mutants -j "${CI_JOBS:-6}" --out build/ci/signoff_top_function
check slice_function signoff_partial build/ci/slice_function.out \
  signoff run signoff/tap_slice.toml --only lock,design,bench,coverage,mutants -j "${CI_JOBS:-6}" --out build/ci/signoff_slice_function
check loop_count python3 scripts/loop_count.py
check eco_diff_seed python3 tests/eco_diff_seed.py
check slice_place make place-slice THREADS=8
check slice_floorplan make check-slice THREADS=8
check spare_report_test make spare-report-test SPARE_TEST_ODB=build/tap_slice/7_place.odb SPARE_TEST_DIR=build/ci/spare_test
check antenna_strict_test make antenna-strict-test ANTENNA_TEST_DIR=build/ci/antenna_test
check targets_test make targets-test
check slice_scan_shift make scan-sim-slice
check netsim_cells make netsim-cells NETSIM_DIR=build/ci/netsim
check slice_early signoff_partial build/ci/slice_early.out \
  signoff run signoff/tap_slice.toml --early build/tap_slice/7_place.odb --out build/ci/signoff_slice_early
check slice_abstract make abstract-slice ABSTRACT_ODB=build/tap_slice/7_place.odb THREADS=8
check top_synth make synth-top ABSTRACT_ODB=build/tap_slice/7_place.odb THREADS=8
check top_early signoff_partial build/ci/top_early.out \
  signoff run signoff/jaluit_eq.toml --early build/jaluit_eq/1_synth.v --out build/ci/signoff_top_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
