kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 19,000 cells
cells = 38000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# encoder stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# mapper stream
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# pass-through bus
[[timing.port]]
name = "pt_in*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "pt_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# the top's share of the 2.5% static drop per rail
[limits]
ir_drop_pct = 1.75

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 2.5

# sustained workload, four lanes at 64 bits a cycle
[[goal]]
figure = "bench_peak_bits_per_cycle"
min = 256.0
