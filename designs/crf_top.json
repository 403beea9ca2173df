{
  "top": "crf_top",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "crf_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=key_table",
                 "+test=entry_life", "+test=release", "+test=group", "+test=atomic", "+test=reset",
                 "+test=registers", "+test=waiting", "+test=arbitration"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/crf_reference.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "crf_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/crf_top/config.tcl", "sdc": ["constraints/crf_top/func.sdc"]},
  "goal": {"figure": "bench_requests_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
