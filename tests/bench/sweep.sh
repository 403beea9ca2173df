#!/bin/bash
# Random test over a range of seeds, two runs at a time
# Usage: tests/bench/sweep.sh BENCH OUT FIRST LAST
cd "$(dirname "$0")/../.."
source tests/bench/verdict.sh
bench=$1
out=$2
first=$3
last=$4
if [ ! -x "$bench" ] || [ -z "$out" ] || [ -z "$first" ] || [ -z "$last" ]; then
  echo "usage: $0 BENCH OUT FIRST LAST"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/seed*.log "$out/seeds.log"

# Run one seed and print one line for it
run_seed() {
  local seed=$1
  local log="$out/seed$seed.log"
  local status=0
  run_bench "$bench" "$log" +test=random +seed="$seed" || status=$?
  local figure
  figure=$(grep -o 'random_requests_per_ns [0-9.]*' "$log" | cut -d ' ' -f 2)
  local latency
  latency=$(grep -o '^judged: Latency [0-9]*' "$log" | cut -d ' ' -f 3)
  local waits
  waits=$(grep -o 'rule 5 [0-9]* counted waits' "$log" | cut -d ' ' -f 3)
  local uncovered
  uncovered=$(grep -o '^not covered: Latency [0-9]*' "$log" | cut -d ' ' -f 4)
  echo "seed $seed figure ${figure:-none} latency ${latency:-none} waits ${waits:-none} uncovered ${uncovered:-none}" \
    "$(run_verdict "$log" "$status")"
}
export -f run_seed run_bench run_verdict
export out bench

echo "sweep: seeds $first to $last, two at a time, bench $bench"
seq "$first" "$last" | xargs -P 2 -I{} bash -c 'run_seed {}' | tee "$out/seeds.log"
sort -k2,2n "$out/seeds.log" > "$out/seeds.txt"

# Sum up: failing seeds, seeds that judged nothing, the requests that the Latency rule judged and the mean throughput
total=$((last - first + 1))
ran=$(wc -l < "$out/seeds.txt")
failing=$(awk '$11 == "FAIL" {print $2}' "$out/seeds.txt" | tr '\n' ' ')
unjudged=$(awk '$6 == "0" || $8 == "0" || $6 == "none" {print $2}' "$out/seeds.txt" | tr '\n' ' ')
judged=$(awk '$6 != "none" {judged += $6; uncovered += $10} END {printf "%d judged, %d not covered", judged, uncovered}' \
  "$out/seeds.txt")
mean=$(awk '$4 != "none" {sum += $4; n++} END {if (n) printf "%.4f over %d seeds", sum / n, n; else print "none"}' \
  "$out/seeds.txt")
failed=$(awk '$11 == "FAIL"' "$out/seeds.txt" | wc -l)

# Sum the Latency rule's conditions over the seeds, each request under the first condition that it fails and under
# every condition that it fails
conditions() {
  grep -h "^not covered: $1 " "$out"/seed*.log | sed "s/^not covered: $1 //" |
    awk '{for (i = 1; i < NF; i += 2) {if (!($i in sum)) {n++; name[n] = $i}; sum[$i] += $(i + 1)}}
         END {line = ""; for (k = 1; k <= n; k++) {if (k > 1) line = line ", "; line = line name[k] " " sum[name[k]]}
              print (n ? line : "none")}'
}
echo "sweep: random_requests_per_ns mean $mean"
echo "sweep: seeds that judged no request at n + 7 or no counted wait: ${unjudged:-none}"
echo "sweep: ordinary requests at n + 7: $judged"
echo "sweep: not covered, first failing condition: $(conditions "first failing")"
echo "sweep: not covered, every failing condition: $(conditions failing)"
echo "sweep: $failed of $total seeds failed${failing:+: $failing}"
test "$ran" -eq "$total" && test "$failed" -eq 0
