-f tests/unit/top_common.f
tests/unit/top_bench_pkg.sv
tests/unit/top_apb_master.sv
tests/unit/top_owned_tb.sv
