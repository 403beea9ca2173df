#!/bin/bash
# Bench on a top netlist in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=${SCRATCH:-/var/cache/crf/gatesim}
name=$1
work=$scratch/verilator_$name

# Run a built model
if [ -n "$RUN" ]; then
  test=$2
  shift 2
  cd "$work"
  echo "running $name +test=$test $*"
  ./bench +test=$test "$@" > "$work/$test.log" 2>&1 || true
  grep -E "FIGURE cycles|BENCH|arbitration:" "$work/$test.log" | tail -40
  exit 0
fi

# Build with the cell models and slice RTL
netlist=$2
jobs=${3:-1}
mkdir -p "$work"
echo "building $name from $netlist"
verilator --binary -j 1 --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --timescale 1ns/1ps -CFLAGS ${OPT:--O1} --top-module ${TOP:-crf_tb} --Mdir "$work/obj" -o ../bench ${VERILATOR_EXTRA} \
  "$root"/rtl/lib/*.sv "$root"/rtl/models/*.sv "$root"/rtl/slice/*.sv "$root"/tb/*.sv \
  ${CELLS:-$scratch/cells/cell_models.v} "$netlist" ${PROBE} > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; exit 1; }
echo "built $name"
