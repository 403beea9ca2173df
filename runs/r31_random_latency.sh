#!/bin/bash
# Random test seeds with a waveform dump
# Usage: [DUMP=1] [BENCH=binary] [JOBS=4] runs/r31_random_latency.sh ALLOCATOR OUT [FIRST] [LAST]
set -eo pipefail
cd "$(dirname "$0")/.."
source=$1
out=$2
first=${3:-1}
last=${4:-300}
jobs=${JOBS:-4}
if [ ! -f "$source" ] || [ -z "$out" ]; then
  echo "usage: $0 ALLOCATOR OUT [FIRST] [LAST]"
  exit 1
fi
mkdir -p "$out"

# Write the wrapper top. It makes no random call, so every seed draws the traffic of the bench as the sign-off run
# builds it. With +dump it writes the whole run to dump.vcd in the seed's folder, about 70 MB.
cat > "$out/dump_top.sv" <<'VERILOG'
`timescale 1ns/1ps
module dump_top;
  crf_tb tb ();

  longint cycle;

  assign cycle = tb.cycle;

  initial begin
    if ($test$plusargs("dump")) begin
      $dumpfile("dump.vcd");
      $dumpvars(0, dump_top);
    end
  end
endmodule
VERILOG

# Write a behavioural model of the clock gate cell, a latch open while the clock is low as in the kit's model
cat > "$out/clock_gate_model.sv" <<'VERILOG'
`timescale 1ns/1ps
module ICGx5_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# Build with the bench's own options, the given allocator in place of the committed one, unless BENCH names a
# bench that is already built. The C++ is compiled without optimization, because the traced model takes over half an
# hour to compile at -O1.
rtl=$(ls rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv | grep -v 'rtl/top/crf_xbar_alloc.sv')
models=$(ls rtl/models/*.sv)
bench=${BENCH:-$out/obj/bench}
if [ ! -x "$bench" ]; then
  echo "r31: building the bench with $source in $out"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module dump_top -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 --trace -Itb -Irtl/lib -Irtl/slice -Irtl/top \
    $models "$out/clock_gate_model.sv" $rtl "$source" tb/*.sv "$out/dump_top.sv" > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "r31: build failed"
    exit 1
  }
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 OBJCACHE= >> "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "r31: compile failed"
    exit 1
  }
fi

# Run one seed in its own folder
run_seed() {
  local seed=$1
  local dir="$out/seed$seed"
  local dump=()
  mkdir -p "$dir"
  if [ -n "$DUMP" ]; then
    dump=(+dump)
  fi
  (cd "$dir" && timeout 600 prlimit --fsize=500000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+1 \
    +test=random +seed="$seed" +period_ns=1.111 "${dump[@]}" > run.log 2>&1) || true
  if grep -q "^BENCH PASS" "$dir/run.log"; then
    echo "seed $seed pass $(grep -o 'random_requests_per_ns [0-9.]*' "$dir/run.log")"
  elif grep -q "^BENCH FAIL" "$dir/run.log"; then
    echo "seed $seed FAIL $(grep -m 1 '^BENCH ERROR' "$dir/run.log")"
  else
    echo "seed $seed FAIL no verdict (exit or timeout)"
  fi
}
export -f run_seed
export out bench DUMP

# Run the seeds and sum up
echo "r31: seeds $first to $last with $source, bench $bench"
seq "$first" "$last" | xargs -P "$jobs" -I{} bash -c 'run_seed {}' | tee "$out/seeds.log"
sort -k2,2n "$out/seeds.log" > "$out/seeds.txt"
failed=$(grep -c FAIL "$out/seeds.txt" || true)
mean=$(for seed in $(seq "$first" "$last"); do
  grep -o 'random_requests_per_ns [0-9.]*' "$out/seed$seed/run.log" || true
done | awk '{sum += $2; n++} END {if (n) printf "%.4f over %d seeds", sum / n, n; else printf "none"}')
echo "r31: $failed of $((last - first + 1)) seeds failed, random_requests_per_ns mean $mean"
test "$failed" -eq 0
