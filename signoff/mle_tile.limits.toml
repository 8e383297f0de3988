kind = "block"
kit = "asap7"

# twice the planned 23,000 cells
cells = 46000

# tile share of 2.4% at workload power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.888

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# outline: 2:1 at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 9340
