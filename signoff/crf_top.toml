include = "signoff/crf_top.limits.toml"
design = "designs/crf_top.json"

[files]
synth = "build/crf_top/synth.v"
odb = "build/crf_top/final.odb"
gds = "build/crf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crf_top/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# An AHB-Lite slave tells a transfer (NONSEQ, SEQ) from IDLE and BUSY by HTRANS[1] alone
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: HTRANS[1] alone separates NONSEQ and SEQ from IDLE and BUSY, which the slave answers alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The slice, hardened once and placed four times
[[macro]]
name = "crf_slice"
lef = "build/crf_top/views/crf_slice.lef"
gds = "build/crf_slice/final.gds"
lib = { slow = "build/crf_top/views/crf_slice_slow.lib", typical = "build/crf_top/views/crf_slice_typical.lib", fast = "build/crf_top/views/crf_slice_fast.lib" }

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
