--timescale 1ns/1ps
rtl/common/dlbp_pkg.sv
tests/unit/top_icg_model.sv
rtl/common/checks_enable.sv
rtl/common/clock_gate.sv
rtl/macros/fakeram_256x128.sv
rtl/common/sram_256x128.sv
rtl/lane/ctx_cache.sv
rtl/lane/cb_writer.sv
rtl/lane/cb_reader.sv
rtl/lane/lane_front.sv
tests/unit/lane_front_tb.sv
