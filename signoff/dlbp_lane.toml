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

# inputs that the built lane does not read
[[allow]]
what = "unread_input"
names = ["ctx_push_slot[2]", "ctx_push_slot[3]", "ctx_recall_slot[2]", "ctx_recall_slot[3]"]
reason = "the slot ports carry four bits for caches of up to 16 entries; the lane is built with four, so only bits 1:0 select an entry and the upper bits are read by assertions alone"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take their test enable from scan_en and no other cell reads test_mode, so the port has no load inside the lane"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
