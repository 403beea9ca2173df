include = "signoff/crf_slice.limits.toml"
design = "designs/crf_slice.json"

[files]
synth = "build/crf_slice/synth.v"
odb = "build/crf_slice/final.odb"
gds = "build/crf_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/crf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crf_slice/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Slice port budgets, derived from the top's in the specification
[[timing.port]]
name = "cl_*"
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
