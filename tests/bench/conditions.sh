#!/bin/bash
# Latency conditions of the reference model, each dropped in turn
# Usage: tests/bench/conditions.sh OUT
# Each copy of the model leaves one condition out, and the bench test that brings that condition about must then
# fail on a Latency miss.
cd "$(dirname "$0")/../.."
source tests/bench/verdict.sh
out=$1
if [ -z "$out" ]; then
  echo "usage: $0 OUT"
  exit 1
fi
mkdir -p "$out"

names=(entry group table slot)
lines=('failed[CONDITION_ENTRY] = !entry_free(id);'
  'failed[CONDITION_GROUP] = group_use_at_accept[id] >= GROUP_SLOTS - 2;'
  'failed[CONDITION_TABLE] = !s2_on_time[id];'
  'failed[CONDITION_SLOT] = !slot_clear[id];')
tests=(entry_life group key_table slot_waiters)

missed=()
for i in "${!names[@]}"; do
  name=${names[$i]}
  dir="$out/$name"
  mkdir -p "$dir"

  # Write the model without the condition
  if [ "$(grep -cF "${lines[$i]}" tb/crf_reference.sv)" != 1 ]; then
    echo "conditions: $name FAIL, the model has no single line '${lines[$i]}'"
    missed+=("$name")
    continue
  fi
  awk -v line="${lines[$i]}" 'index($0, line) {sub(/=.*/, "= 0;")} {print}' tb/crf_reference.sv \
    > "$dir/crf_reference.sv"

  # Build and run the test that needs the condition
  echo "conditions: $name dropped, running ${tests[$i]}"
  if ! tests/bench/build.sh "$dir" "$dir/crf_reference.sv" > "$dir/build.txt" 2>&1; then
    tail -5 "$dir/build.txt"
    echo "conditions: $name FAIL, the bench did not build"
    missed+=("$name")
    continue
  fi
  status=0
  run_bench "$dir/obj/bench" "$dir/${tests[$i]}.log" +test="${tests[$i]}" || status=$?
  if grep -q "^BENCH ERROR .* reference: Latency: " "$dir/${tests[$i]}.log" &&
    [ "$(run_verdict "$dir/${tests[$i]}.log" "$status" | cut -d ' ' -f 1)" = FAIL ]; then
    echo "conditions: $name PASS, $(grep -m 1 '^judged: Latency' "$dir/${tests[$i]}.log" | cut -d ' ' -f 3-10 | tr -d ,)"
  else
    echo "conditions: $name FAIL, ${tests[$i]} gave no Latency miss without the condition"
    missed+=("$name")
  fi
done
echo "conditions: $((${#names[@]} - ${#missed[@]})) passed, ${#missed[@]} failed${missed[*]:+: ${missed[*]}}"
test "${#missed[@]}" -eq 0
