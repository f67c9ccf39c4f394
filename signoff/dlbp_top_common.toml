# the top is large, so every tool of the sign-off gets three times its usual time
patience = 3
design = "designs/dlbp_top.json"

[vars]
synth = "build/synth/dlbp_top"
lane = "build/flow/dlbp_lane"

[files]
synth = "$synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlbp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlbp_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the four lane partitions, hardened and placed as macros, with the views of
# the routed lane and its own whole sign-off run
[[macro]]
name = "dlbp_lane"
lef = "$lane/final_views/dlbp_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/final_views/dlbp_lane_ss.lib", typical = "$lane/final_views/dlbp_lane_tt.lib", fast = "$lane/final_views/dlbp_lane_ff.lib" }
report = "build/signoff/lane_whole/report.json"

# every top port is driven by a BUFx2 and loads 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan ports keep the encoder stream's budget; shift runs every port at 10 ns
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# resets and their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "rst_n and presetn are held high while shifting, and the synchronizers' second stages shift as part of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronously asserted core reset, released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "asynchronously asserted APB reset, released through a two-flop synchronizer in the pclk domain"

# seven of the beat arbiter's pairwise order flags
[[retimed]]
registers = ["u_beat_arbiter.*"]
reason = "seven of the beat arbiter's pairwise order flags (first, lower_below, lower_equal, upper_equal) have next states in the synthesized netlist that differ register by register from the RTL's; the equivalence proof of the synthesized netlist against the RTL, with registers free, passes, and the final netlist equals the synthesized one (equiv)"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are 32-bit words on word addresses, so the byte offset in the address's two low bits selects nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# apb handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.xfer_req"]
reason = "four-phase request from the APB side, synchronized in the core by u_apb_core.u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.xfer_ack"]
reason = "four-phase acknowledge from the core, synchronized in the APB side by u_apb_slave.u_sync_ack"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.east_rst_n"]
reason = "the core's reset state from the east column's reset flop, seen by the APB side through u_apb_slave.u_sync_core so that transfers during a core reset end with PSLVERR"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.xfer_write", "u_apb_slave.xfer_word", "u_apb_slave.xfer_wdata"]
reason = "direction, address and write data are loaded only while the request is low and held until the acknowledge falls; the core takes them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.xfer_rdata", "u_apb_core.xfer_error"]
reason = "read data and error are set before the acknowledge rises and held until the next transfer ends; they have no reset, so a core reset that clears the acknowledge leaves them as they were while the APB side can still take them when the synchronized acknowledge is seen"
