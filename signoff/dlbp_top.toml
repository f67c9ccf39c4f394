include = ["signoff/dlbp_top.limits.toml", "signoff/dlbp_top_bumps.toml", "signoff/dlbp_top_common.toml"]

[vars]
layout = "build/flow/dlbp_top"
