kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top alone
cells = 30000

# top share of 2.4% at workload power
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained macro power
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist", "capture"]
period_ns = 0.888

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist", "capture"]
period_ns = 2.5

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name = "hdr_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tap_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# full-list throughput
[[goal]]
figure = "bench_headers_per_kcycle"
min = 375

# MBIST run length
[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# outline: two tile rows, spine, west and east regions
[[goal]]
figure = "die_area_um2"
max = 106400
