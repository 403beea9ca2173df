#!/bin/bash
# Crossbar allocator mutants
# Usage: tests/mutants/xbar_alloc.sh [first seed] [last seed]
# MUTANTS lists the patches to run, all of tests/mutants/xbar_alloc by default. CYCLES and MODES pass to the
# allocator check, and OUT names the scratch folder.

set -o pipefail
cd "$(dirname "$0")/../.."
first=${1:-1}
last=${2:-4}
out=${OUT:-build/mutants/xbar_alloc}
patches=${MUTANTS:-$(ls tests/mutants/xbar_alloc/*.patch)}
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"
start=$SECONDS

if [ -z "$patches" ]; then
  echo "mutants: no patches"
  exit 1
fi

# Check the unmutated RTL on the same seeds first, since a mutant is caught only by a check that passes without it
echo "mutants: checking the unmutated RTL on seeds $first to $last"
if ! OUT="$out/original" tests/xbar_alloc/run.sh "$first" "$last" > "$out/original.log" 2>&1; then
  tail -5 "$out/original.log"
  echo "mutants: the allocator check fails on the unmutated RTL, so no mutant can be judged"
  exit 1
fi
echo "mutants: the unmutated RTL passes ($((SECONDS - start)) s)"

caught=0
survived=0
broken=0
for patch in $patches; do
  name=$(basename "$patch" .patch)
  scratch="$out/$name"
  began=$SECONDS
  rm -rf "$scratch"
  mkdir -p "$scratch/rtl/top"
  cp rtl/top/*.sv "$scratch/rtl/top/"

  # Apply the patch to a copy of rtl/top, and make sure that it changed a file
  if [ ! -f "$patch" ] || ! patch -p1 -d "$scratch" --batch --forward --no-backup-if-mismatch -r - < "$patch" \
    > "$scratch/patch.log" 2>&1; then
    cat "$scratch/patch.log" 2>/dev/null
    echo "mutants: $name: the patch does not apply"
    echo "$name | patch does not apply" >> "$summary"
    broken=$((broken + 1))
    continue
  fi
  if diff -rq rtl/top "$scratch/rtl/top" > /dev/null; then
    echo "mutants: $name: the patch changes nothing"
    echo "$name | patch changes nothing" >> "$summary"
    broken=$((broken + 1))
    continue
  fi

  # Run the allocator check on it, stopping at the first failing run
  echo "mutants: $name: $(head -1 "$patch")"
  status=0
  SOURCE_DIR="$scratch/rtl/top" OUT="$scratch/xbar_alloc" FAIL_FAST=1 \
    tests/xbar_alloc/run.sh "$first" "$last" > "$scratch/run.log" 2>&1 || status=$?
  seconds=$((SECONDS - began))
  first_error=$(grep -h -m 1 "^ALLOC ERROR" "$scratch"/xbar_alloc/*.log 2>/dev/null | head -1)
  failed_run=$(grep -m 1 "FAILED" "$scratch/run.log" | sed 's/^xbar_alloc: //; s/ FAILED.*//')
  if grep -q "build failed" "$scratch/run.log"; then
    tail -5 "$scratch/run.log"
    echo "mutants: $name: the mutant does not build, so it is not judged"
    echo "$name | not judged, build failed" >> "$summary"
    broken=$((broken + 1))
  elif [ "$status" -ne 0 ] && [ -n "$first_error" ]; then
    echo "mutants: $name caught in $seconds s by $failed_run"
    echo "    $first_error"
    echo "$name | caught | $failed_run | $seconds s | ${first_error#ALLOC ERROR }" >> "$summary"
    caught=$((caught + 1))
  elif [ "$status" -eq 0 ]; then
    echo "mutants: $name SURVIVED seeds $first to $last ($seconds s)"
    echo "$name | survived | | $seconds s |" >> "$summary"
    survived=$((survived + 1))
  else
    tail -3 "$scratch/run.log"
    echo "mutants: $name: the check failed without an error line (crash or time-out), so it is not judged"
    echo "$name | not judged, no error line" >> "$summary"
    broken=$((broken + 1))
  fi
done

echo "mutants: $caught caught, $survived survived, $broken not judged, in $((SECONDS - start)) s"
test "$survived" -eq 0 -a "$broken" -eq 0
