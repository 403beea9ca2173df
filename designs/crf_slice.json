{
  "top": "crf_slice",
  "files": ["rtl/lib/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "crf_tb",
    "files": ["rtl/models/fakeregfile_64x64.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=key_table",
                 "+test=entry_life", "+test=release", "+test=group", "+test=atomic", "+test=reset",
                 "+test=registers", "+test=waiting", "+test=arbitration"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/crf_reference.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/crf_slice/config.tcl", "sdc": ["constraints/crf_slice/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
