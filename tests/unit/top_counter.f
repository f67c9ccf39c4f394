--timescale 1ns/1ps
rtl/common/checks_enable.sv
rtl/common/clock_gate.sv
tests/unit/top_icg_model.sv
rtl/top/event_counter.sv
tests/unit/top_counter_tb.sv
