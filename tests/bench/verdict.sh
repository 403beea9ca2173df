# Verdict of one bench run from its log and exit status
# The bench exits with 0 after BENCH FAIL as well, so only its printed verdict counts.
run_verdict() {
  local log=$1
  local status=$2
  if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "pass"
  elif grep -q "^BENCH FAIL" "$log"; then
    echo "FAIL $(grep -m 1 '^BENCH ERROR' "$log" || grep -m 1 '^BENCH FAIL' "$log")"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL no verdict, timed out"
  else
    echo "FAIL no verdict, exit $status"
  fi
}

# Run the bench once from the project's root, as sign-off runs it
run_bench() {
  local bench=$1
  local log=$2
  shift 2
  timeout 600 prlimit --fsize=500000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+1 "$@" \
    +period_ns=1.111 > "$log" 2>&1
}
