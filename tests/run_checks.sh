#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# Judge a signoff run by its verdict line
signoff_check() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

mkdir -p build/checks

check top_function signoff_check build/checks/top_function.log \
  signoff/crf_top.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/crf_top.function
check slice_function signoff_check build/checks/slice_function.log \
  signoff/crf_slice.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/crf_slice.function
check slice_placement make slice-place THREADS="$threads"
check slice_floorplan make slice-check
check slice_early signoff_check build/checks/slice_early.log \
  signoff/crf_slice.toml --early build/crf_slice/global_place.odb -j "$threads"
check top_synthesis make top-synth
check slice_views make top-views SLICE_VIEW_STAGE=placed
check top_early signoff_check build/checks/top_early.log \
  signoff/crf_top.toml --early build/crf_top/synth.v -j "$threads"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "checks: $passed passed, $failed failed"
test "$failed" -eq 0
