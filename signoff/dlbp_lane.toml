include = "signoff/dlbp_lane.limits.toml"
design = "designs/dlbp_lane.json"

[vars]
synth = "build/synth/dlbp_lane"
layout = "build/flow/dlbp_lane"

[files]
synth = "$synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlbp_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlbp_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the lane's share of each top cycle: 600 ps outside, 400 ps inside; drivers and loads as at the top's ports
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
