#!/bin/bash
# Directed bench tests
# Usage: tests/bench/directed.sh BENCH OUT TEST ...
cd "$(dirname "$0")/../.."
source tests/bench/verdict.sh
bench=$1
out=$2
if [ ! -x "$bench" ] || [ -z "$out" ] || [ $# -lt 3 ]; then
  echo "usage: $0 BENCH OUT TEST ..."
  exit 1
fi
shift 2
mkdir -p "$out"

# Run each test and keep its log
failed=()
for test in "$@"; do
  echo "directed: running $test"
  status=0
  run_bench "$bench" "$out/$test.log" +test="$test" || status=$?
  verdict=$(run_verdict "$out/$test.log" "$status")
  echo "directed: $test $verdict"
  grep "^judged:" "$out/$test.log" | sed 's/^/    /'
  if [ "$verdict" != pass ]; then
    failed+=("$test")
  fi
done
echo "directed: ${#failed[@]} of $# tests failed${failed[*]:+: ${failed[*]}}"
test "${#failed[@]}" -eq 0
