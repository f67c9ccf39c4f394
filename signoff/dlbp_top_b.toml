include = ["signoff/dlbp_top.limits.toml", "signoff/dlbp_top_b_bumps.toml", "signoff/dlbp_top_common.toml"]
name = "dlbp_top-b"

[vars]
layout = "build/flow/dlbp_top_b"
revision_a = "build/flow/dlbp_top"

# revision B places and routes revision A's netlist again on the cut outline,
# so the ports, the north pins' order and the logic stay revision A's
[frozen]
start = "$revision_a/final.def"
keep = ["ports", "pin_order", "logic"]
