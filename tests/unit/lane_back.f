rtl/common/dlbp_pkg.sv
tests/unit/top_icg_model.sv
rtl/common/checks_enable.sv
rtl/common/clock_gate.sv
rtl/macros/fakeregfile_128x64.sv
rtl/common/rf_128x64.sv
rtl/lane/back_queue.sv
rtl/lane/il_writer.sv
rtl/lane/il_reader.sv
rtl/lane/scrambler.sv
rtl/lane/lane_out.sv
rtl/lane/lane_back.sv
tests/unit/lane_back_tb.sv
