--timescale 1ns/1ps
rtl/common/dlbp_pkg.sv
rtl/common/checks_enable.sv
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/sram_256x128.sv
rtl/common/rf_128x64.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_128x64.sv
tests/unit/top_icg_model.sv
rtl/top/core_reset.sv
rtl/top/pt_stage.sv
rtl/top/in_slice.sv
rtl/top/distributor.sv
rtl/top/lru_order.sv
rtl/top/scheduler.sv
rtl/top/context_table.sv
rtl/top/packer_lane.sv
rtl/top/beat_arbiter.sv
rtl/top/out_slice.sv
rtl/top/apb_slave.sv
rtl/top/event_counter.sv
rtl/top/apb_core.sv
rtl/top/dlbp_top.sv
rtl/lane/back_queue.sv
rtl/lane/cb_reader.sv
rtl/lane/cb_writer.sv
rtl/lane/ctx_cache.sv
rtl/lane/dlbp_lane.sv
rtl/lane/il_reader.sv
rtl/lane/il_writer.sv
rtl/lane/lane_back.sv
rtl/lane/lane_front.sv
rtl/lane/lane_out.sv
rtl/lane/scrambler.sv
tests/unit/top_bench_pkg.sv
tests/unit/top_apb_master.sv
tests/unit/top_smoke_tb.sv
