-f tests/unit/top_common.f
tests/unit/top_pt_tb.sv
