#!/bin/bash
# Landing checks

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()
declare -A pids starts

# Count one result
count() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $seconds s"
  fi
}

# Run one check and count it
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local status=0
  "$@" || status=$?
  count "$name" "$status" $((SECONDS - start))
}

# Judge a signoff run by its verdict line
signoff_check() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Start a signoff run in the background. Its output goes to its log alone, which is shown when the run ends.
# The run gets a process group of its own, so that the trap can stop all of it when the script is interrupted.
trap 'for pid in "${pids[@]}"; do kill -- -"$pid" 2>/dev/null; done' EXIT
start_signoff() {
  local name=$1
  shift
  echo "=== $name started: signoff run $*"
  set -m
  signoff_check "build/checks/$name.log" "$@" > /dev/null &
  set +m
  pids[$name]=$!
  starts[$name]=$SECONDS
}

# Wait for a background run, then show its log and count it
finish_signoff() {
  local name=$1
  local status=0
  echo "=== $name: waiting for its background run"
  wait "${pids[$name]}" || status=$?
  unset "pids[$name]"
  cat "build/checks/$name.log"
  count "$name" "$status" $((SECONDS - starts[$name]))
}

mkdir -p build/checks

# Give the flow and the early runs one core and the top's function run the rest. The flow works on one thread for most
# of its time, and the top's mutant proofs keep every core that they get busy.
flow_threads=1
function_threads=$((threads > 1 ? threads - 1 : 1))

start_signoff top_function signoff/crf_top.toml --only lock,design,bench,mutants,coverage \
  -j "$function_threads" --out build/signoff/crf_top.function

check xbar_alloc tests/xbar_alloc/run.sh
check xbar_alloc_mutants make --no-print-directory xbar-alloc-mutants
check metal_shapes_cases make --no-print-directory metal-shapes-cases
check gds_via_names make --no-print-directory gds-via-names-case
check random_sweep make random-sweep-short
check slice_placement make slice-place THREADS="$flow_threads" FLOW_THREADS="$flow_threads"
check slice_floorplan make slice-check THREADS="$flow_threads" FLOW_THREADS="$flow_threads"
check slice_early signoff_check build/checks/slice_early.log \
  signoff/crf_slice.toml --early build/crf_slice/global_place.odb -j "$flow_threads"
check top_synthesis make top-synth THREADS="$flow_threads" FLOW_THREADS="$flow_threads"
check slice_views make top-views SLICE_VIEW_STAGE=placed THREADS="$flow_threads" FLOW_THREADS="$flow_threads"
check top_early signoff_check build/checks/top_early.log \
  signoff/crf_top.toml --early build/crf_top/synth.v -j "$flow_threads"

# Run the slice's function check on every core once the others are free
finish_signoff top_function
check slice_function signoff_check build/checks/slice_function.log \
  signoff/crf_slice.toml --only lock,design,bench,mutants,coverage -j "$threads" --out build/signoff/crf_slice.function

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "checks: $passed passed, $failed failed"
echo "checks took $SECONDS s"
test "$failed" -eq 0
