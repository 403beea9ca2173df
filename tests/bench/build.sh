#!/bin/bash
# Bench build beside sign-off
# Usage: tests/bench/build.sh OUT [REPLACEMENT ...]
# A replacement takes the place of the committed RTL or bench file of its name, or is added when no file has that
# name.
set -eo pipefail
cd "$(dirname "$0")/../.."
out=$1
if [ -z "$out" ]; then
  echo "usage: $0 OUT [REPLACEMENT ...]"
  exit 1
fi
shift
jobs=${JOBS:-2}
mkdir -p "$out"

# Model the clock gate cell ICGx5 as a latch that is open while the clock is low, the function of the kit's cell
cat > "$out/clock_gate_model.sv.new" <<'VERILOG'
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
mv "$out/clock_gate_model.sv.new" "$out/clock_gate_model.sv"

# Collect the sources, with the replacements in place
sources=(rtl/models/*.sv "$out/clock_gate_model.sv")
for file in rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv tb/*.sv; do
  chosen=$file
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      chosen=$replacement
    fi
  done
  sources+=("$chosen")
done
for replacement in "$@"; do
  if [ ! -f "$replacement" ]; then
    echo "bench build: no file $replacement"
    exit 1
  fi
  if ! printf '%s\n' "${sources[@]}" | grep -qxF "$replacement"; then
    sources+=("$replacement")
  fi
done

# Build again only when a source or the list changed
sha256sum "${sources[@]}" > "$out/sources.new"
if [ -x "$out/obj/bench" ] && cmp -s "$out/sources.new" "$out/sources.sha"; then
  echo "bench build: $out/obj/bench is up to date"
  rm "$out/sources.new"
  exit 0
fi
rm -rf "$out/obj" "$out/sources.sha"
for replacement in "$@"; do
  echo "bench build: $replacement replaces the committed file"
done

# Build with the sign-off bench's Verilator options. The C++ is compiled without optimization, because at -O1 its
# largest file alone takes over half an hour.
echo "bench build: verilating into $out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module crf_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -Itb -Irtl/lib -Irtl/slice -Irtl/top "${sources[@]}" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "bench build: verilator failed"
  exit 1
}
echo "bench build: compiling with $jobs jobs"
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0 OBJCACHE= \
  >> "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "bench build: compile failed"
  exit 1
}
mv "$out/sources.new" "$out/sources.sha"
echo "bench build: $out/obj/bench"
