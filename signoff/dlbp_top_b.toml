include = ["signoff/dlbp_top.limits.toml", "signoff/dlbp_top_b_bumps.toml", "signoff/dlbp_top_common.toml"]
name = "dlbp_top-b"

[vars]
layout = "build/flow/dlbp_top_b"
