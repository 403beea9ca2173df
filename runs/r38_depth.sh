#!/bin/bash
# Gate depth of the allocator and the input stage
# Usage: runs/r38_depth.sh [RTL_TOP_DIR] [OUT]
# Counts two-input gates without ABC, inverters free, so that a small RTL change moves the figures only where it
# changes the logic, and the four input stages with the allocator with ABC as run r35 did. Neither is a timing figure.
set -eo pipefail
cd "$(dirname "$0")/.."
top=${1:-rtl/top}
out=${2:-build/depth}
mkdir -p "$out"

# Wrap the four input stages and the allocator as the top connects them
connect=
if grep -q "fresh_arrival" "$top/crf_xbar_in.sv"; then
  connect=".fresh_arrival(fresh_arrival[s]),"
fi
cat > "$out/request_path.sv" <<VERILOG
module request_path (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        tl_req_valid,
  input  logic [3:0][6:0]   tl_req_id,
  input  logic [3:0][127:0] tl_req_data,
  output logic [3:0]        tl_req_credit,
  output logic [3:0]        tl_atomic_credit,
  input  logic [3:0]        cl_req_valid,
  input  logic [3:0]        cl_req_atomic,
  input  logic [31:0]       port_map,
  input  logic              take_ready,
  input  logic [3:0]        share_one,
  input  logic [3:0]        share_many,
  output logic              take_valid,
  output logic [1:0]        take_slice,
  output logic [6:0]        take_entry,
  output logic [1:0]        take_port,
  output logic [127:0]      take_data,
  input  logic              issue_valid,
  input  logic [1:0]        issue_port,
  output logic              issue_grant,
  output logic [3:0]        port_ready,
  input  logic [3:0]        port_credit,
  output logic [3:0][4:0]   port_select
);
  logic [3:0]        prompt_due;
  logic [3:0]        fresh_arrival;
  logic [3:0][3:0]   fresh_next;
  logic [3:0][3:0]   waiting_next;
  logic [3:0]        atomic_pending_next;
  logic [3:0][3:0]   grant_port;
  logic [3:0]        grant_fresh;
  logic [3:0]        grant_atomic;
  logic [3:0]        credit_hold;
  logic [3:0][15:0]  source_tag;
  logic [3:0][1:0]   source_port;
  logic [3:0][127:0] source_data;

  for (genvar s = 0; s < 4; s++) begin : g_stage
    crf_xbar_in #(.SLICE(2'(s))) u_stage (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tl_req_valid(tl_req_valid[s]), .tl_req_id(tl_req_id[s]),
      .tl_req_data(tl_req_data[s]), .tl_req_credit(tl_req_credit[s]), .tl_atomic_credit(tl_atomic_credit[s]),
      .cl_req_valid(cl_req_valid[s]), .cl_req_atomic(cl_req_atomic[s]), .port_map(port_map),
      .credit_hold(credit_hold[s]), .prompt_due(prompt_due[s]), $connect
      .fresh_next(fresh_next[s]), .waiting_next(waiting_next[s]), .atomic_pending_next(atomic_pending_next[s]),
      .grant_port(grant_port[s]), .grant_fresh(grant_fresh[s]), .grant_atomic(grant_atomic[s]),
      .out_tag(source_tag[s]), .out_port(source_port[s]), .out_data(source_data[s]));
  end

  crf_xbar_alloc u_alloc (.*);
endmodule
VERILOG

# Map each block to simple gates, and the wrapped request path to two-input gates with ABC
sources="$top/crf_xbar_alloc.sv $top/crf_xbar_in.sv $top/crf_age_order.sv rtl/lib/crf_clock_gate.sv tests/xbar_alloc/clock_gate_model.sv"
for block in crf_xbar_alloc crf_xbar_in request_path; do
  echo "depth: mapping $block from $top"
  if [ "$block" = request_path ]; then
    map="synth -flatten -top $block; abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT"
  else
    map="synth -flatten -noabc -top $block"
  fi
  yosys -q -p "read_slang $sources $out/request_path.sv --top $block; hierarchy -top $block; $map; opt_clean; \
    write_json $out/$block.json" > "$out/$block.log" 2>&1 || { tail "$out/$block.log"; exit 1; }
done

# Report the deepest register inputs and outputs, and how far the named inputs reach
python3 runs/r38_depth.py "$out/crf_xbar_alloc.json" crf_xbar_alloc fresh_arrival fresh_next waiting_next take_ready
python3 runs/r38_depth.py "$out/crf_xbar_in.json" crf_xbar_in tl_req_valid tl_req_data credit_hold
python3 runs/r38_depth.py "$out/request_path.json" request_path tl_req_valid tl_req_data cl_req_valid take_ready
