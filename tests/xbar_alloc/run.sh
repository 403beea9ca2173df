#!/bin/bash
# Crossbar request path check
# Usage: tests/xbar_alloc/run.sh [first seed] [last seed]
# SOURCE_DIR names another tree's rtl/top to check, MODES the scenarios, CYCLES the length of the random ones.
# FAIL_FAST=1 stops at the first failing run. The full_buffer scenario passes only while it shows the known limit 3c.

set -eo pipefail
cd "$(dirname "$0")/../.."
first=${1:-1}
last=${2:-4}
cycles=${CYCLES:-100000}
modes=${MODES:-random lost_pick two_port passed credits_zero reset atomics streaming lost_stream dry_hold dry_atomics full_buffer}
top=${SOURCE_DIR:-rtl/top}
out=${OUT:-build/xbar_alloc}
mkdir -p "$out"

# Build the four input stages and the allocator with the bench
echo "xbar_alloc: building with $top"
verilator --binary -j 2 --timing -Wno-fatal --top-module alloc_wait_tb -Mdir "$out/obj" \
  tests/xbar_alloc/alloc_wait_tb.sv tests/xbar_alloc/clock_gate_model.sv rtl/lib/crf_clock_gate.sv \
  "$top/crf_age_order.sv" "$top/crf_xbar_in.sv" "$top/crf_xbar_alloc.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "xbar_alloc: build failed"
  exit 1
}

# Run every scenario on every seed, each judged by its end line
failed=0
runs=0
limits=0
for mode in $modes; do
  for seed in $(seq "$first" "$last"); do
    log="$out/$mode.seed$seed.log"
    status=0
    runs=$((runs + 1))
    timeout 900 "$out/obj/Valloc_wait_tb" +mode="$mode" +seed="$seed" +cycles="$cycles" > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^ALLOC PASS" "$log"; then
      failed=$((failed + 1))
      echo "xbar_alloc: $mode, seed $seed FAILED (exit $status)"
      grep -m 3 "ALLOC ERROR" "$log" || tail -3 "$log"
    else
      echo "xbar_alloc: $mode, seed $seed passed"
    fi
    grep "worst\|sends\|judged\|held off\|scenario:" "$log" | sed 's/^/    /'
    if grep -q "scenario: known limit" "$log"; then
      limits=$((limits + 1))
    fi
    if [ "$failed" -gt 0 ] && [ "${FAIL_FAST:-0}" = 1 ]; then
      break 2
    fi
  done
done
echo "xbar_alloc: $failed of $runs runs failed"
if [ "$limits" -gt 0 ]; then
  echo "xbar_alloc: $limits runs showed a listed known limit (3c, a full input buffer), which fails no run"
fi
test "$failed" -eq 0
