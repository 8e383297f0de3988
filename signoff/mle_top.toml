include = "signoff/mle_top.limits.toml"
design = "designs/mle_top.json"

# The tile's abstract and timing views, as the tile flow writes them
[vars]
tile_views = "build/tile/views"

[files]
synth = "build/top/results/1_2_yosys.v"
odb = "build/top/results/6_final.odb"
gds = "build/top/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top/capture.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION
# The functional ports keep their budgets in shift, where nothing uses them.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The tester reaches the chains through the chip's pads and test multiplexers,
# which take 40% of the clk period on each side. Outside shift nobody strobes
# scan_out. scan_en and test_mode change only with the clocks stopped.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 0.3552]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.0]

# DRIVERS AND LOADS
# The clocks come from chip-level buffers, every other input from a repeater
# near the pin, and every output sees one such repeater and its wire.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "mle_tile"
lef = "$tile_views/mle_tile.lef"
gds = "build/tile/results/6_final.gds"
lib = { slow = "$tile_views/mle_tile_slow.lib", typical = "$tile_views/mle_tile_typ.lib", fast = "$tile_views/mle_tile_fast.lib" }

# The kit's SRAM views have one corner and carry internal power of their own.
# These copies leave it out, so [power] adds the specification's figure once.
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/top/views/fakeregfile_128x64.lib", typical = "build/top/views/fakeregfile_128x64.lib", fast = "build/top/views/fakeregfile_128x64.lib" }
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/top/views/fakeram_256x64.lib", typical = "build/top/views/fakeram_256x64.lib", fast = "build/top/views/fakeram_256x64.lib" }
model = ["model/macros/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock gate test inputs, chain stitching and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a chain passes from hclk to clk flops, open while hclk is low"

# SUPPLY
# Three feed points, 6 um apart, along the M9 strap under each 16 um bump of
# the 40 um array, as flow/top/bump_sources.tcl prints them from the layout.
# VDD and VSS alternate in both directions.
[power]
sources.VDD = [
    ["M9", 13.742, 10.410], ["M9", 13.742, 16.410], ["M9", 13.742, 22.410],
    ["M9", 13.742, 90.410], ["M9", 13.742, 96.410], ["M9", 13.742, 102.410],
    ["M9", 53.742, 50.410], ["M9", 53.742, 56.410], ["M9", 53.742, 62.410],
    ["M9", 53.742, 130.410], ["M9", 53.742, 136.410], ["M9", 53.742, 142.410],
    ["M9", 93.742, 10.410], ["M9", 93.742, 16.410], ["M9", 93.742, 22.410],
    ["M9", 93.742, 90.410], ["M9", 93.742, 96.410], ["M9", 93.742, 102.410],
    ["M9", 133.742, 50.410], ["M9", 133.742, 56.410], ["M9", 133.742, 62.410],
    ["M9", 133.742, 130.410], ["M9", 133.742, 136.410], ["M9", 133.742, 142.410],
    ["M9", 173.742, 10.410], ["M9", 173.742, 16.410], ["M9", 173.742, 22.410],
    ["M9", 173.742, 90.410], ["M9", 173.742, 96.410], ["M9", 173.742, 102.410],
    ["M9", 213.742, 50.410], ["M9", 213.742, 56.410], ["M9", 213.742, 62.410],
    ["M9", 213.742, 130.410], ["M9", 213.742, 136.410], ["M9", 213.742, 142.410],
    ["M9", 253.742, 10.410], ["M9", 253.742, 16.410], ["M9", 253.742, 22.410],
    ["M9", 253.742, 90.410], ["M9", 253.742, 96.410], ["M9", 253.742, 102.410],
    ["M9", 293.742, 50.410], ["M9", 293.742, 56.410], ["M9", 293.742, 62.410],
    ["M9", 293.742, 130.410], ["M9", 293.742, 136.410], ["M9", 293.742, 142.410],
    ["M9", 333.742, 10.410], ["M9", 333.742, 16.410], ["M9", 333.742, 22.410],
    ["M9", 333.742, 90.410], ["M9", 333.742, 96.410], ["M9", 333.742, 102.410],
    ["M9", 373.742, 50.410], ["M9", 373.742, 56.410], ["M9", 373.742, 62.410],
    ["M9", 373.742, 130.410], ["M9", 373.742, 136.410], ["M9", 373.742, 142.410],
    ["M9", 413.742, 10.410], ["M9", 413.742, 16.410], ["M9", 413.742, 22.410],
    ["M9", 413.742, 90.410], ["M9", 413.742, 96.410], ["M9", 413.742, 102.410],
    ["M9", 453.742, 50.410], ["M9", 453.742, 56.410], ["M9", 453.742, 62.410],
    ["M9", 453.742, 130.410], ["M9", 453.742, 136.410], ["M9", 453.742, 142.410],
    ["M9", 493.742, 10.410], ["M9", 493.742, 16.410], ["M9", 493.742, 22.410],
    ["M9", 493.742, 90.410], ["M9", 493.742, 96.410], ["M9", 493.742, 102.410],
    ["M9", 533.742, 50.410], ["M9", 533.742, 56.410], ["M9", 533.742, 62.410],
    ["M9", 533.742, 130.410], ["M9", 533.742, 136.410], ["M9", 533.742, 142.410],
    ["M9", 573.742, 10.410], ["M9", 573.742, 16.410], ["M9", 573.742, 22.410],
    ["M9", 573.742, 90.410], ["M9", 573.742, 96.410], ["M9", 573.742, 102.410],
    ["M9", 613.742, 50.410], ["M9", 613.742, 56.410], ["M9", 613.742, 62.410],
    ["M9", 613.742, 130.410], ["M9", 613.742, 136.410], ["M9", 613.742, 142.410],
    ["M9", 653.742, 10.410], ["M9", 653.742, 16.410], ["M9", 653.742, 22.410],
    ["M9", 653.742, 90.410], ["M9", 653.742, 96.410], ["M9", 653.742, 102.410],
]
sources.VSS = [
    ["M9", 23.742, 50.410], ["M9", 23.742, 56.410], ["M9", 23.742, 62.410],
    ["M9", 23.742, 130.410], ["M9", 23.742, 136.410], ["M9", 23.742, 142.410],
    ["M9", 63.742, 10.410], ["M9", 63.742, 16.410], ["M9", 63.742, 22.410],
    ["M9", 63.742, 90.410], ["M9", 63.742, 96.410], ["M9", 63.742, 102.410],
    ["M9", 103.742, 50.410], ["M9", 103.742, 56.410], ["M9", 103.742, 62.410],
    ["M9", 103.742, 130.410], ["M9", 103.742, 136.410], ["M9", 103.742, 142.410],
    ["M9", 143.742, 10.410], ["M9", 143.742, 16.410], ["M9", 143.742, 22.410],
    ["M9", 143.742, 90.410], ["M9", 143.742, 96.410], ["M9", 143.742, 102.410],
    ["M9", 183.742, 50.410], ["M9", 183.742, 56.410], ["M9", 183.742, 62.410],
    ["M9", 183.742, 130.410], ["M9", 183.742, 136.410], ["M9", 183.742, 142.410],
    ["M9", 223.742, 10.410], ["M9", 223.742, 16.410], ["M9", 223.742, 22.410],
    ["M9", 223.742, 90.410], ["M9", 223.742, 96.410], ["M9", 223.742, 102.410],
    ["M9", 263.742, 50.410], ["M9", 263.742, 56.410], ["M9", 263.742, 62.410],
    ["M9", 263.742, 130.410], ["M9", 263.742, 136.410], ["M9", 263.742, 142.410],
    ["M9", 303.742, 10.410], ["M9", 303.742, 16.410], ["M9", 303.742, 22.410],
    ["M9", 303.742, 90.410], ["M9", 303.742, 96.410], ["M9", 303.742, 102.410],
    ["M9", 343.742, 50.410], ["M9", 343.742, 56.410], ["M9", 343.742, 62.410],
    ["M9", 343.742, 130.410], ["M9", 343.742, 136.410], ["M9", 343.742, 142.410],
    ["M9", 383.742, 10.410], ["M9", 383.742, 16.410], ["M9", 383.742, 22.410],
    ["M9", 383.742, 90.410], ["M9", 383.742, 96.410], ["M9", 383.742, 102.410],
    ["M9", 423.742, 50.410], ["M9", 423.742, 56.410], ["M9", 423.742, 62.410],
    ["M9", 423.742, 130.410], ["M9", 423.742, 136.410], ["M9", 423.742, 142.410],
    ["M9", 463.742, 10.410], ["M9", 463.742, 16.410], ["M9", 463.742, 22.410],
    ["M9", 463.742, 90.410], ["M9", 463.742, 96.410], ["M9", 463.742, 102.410],
    ["M9", 503.742, 50.410], ["M9", 503.742, 56.410], ["M9", 503.742, 62.410],
    ["M9", 503.742, 130.410], ["M9", 503.742, 136.410], ["M9", 503.742, 142.410],
    ["M9", 543.742, 10.410], ["M9", 543.742, 16.410], ["M9", 543.742, 22.410],
    ["M9", 543.742, 90.410], ["M9", 543.742, 96.410], ["M9", 543.742, 102.410],
    ["M9", 583.742, 50.410], ["M9", 583.742, 56.410], ["M9", 583.742, 62.410],
    ["M9", 583.742, 130.410], ["M9", 583.742, 136.410], ["M9", 583.742, 142.410],
    ["M9", 623.742, 10.410], ["M9", 623.742, 16.410], ["M9", 623.742, 22.410],
    ["M9", 623.742, 90.410], ["M9", 623.742, 96.410], ["M9", 623.742, 102.410],
    ["M9", 663.742, 50.410], ["M9", 663.742, 56.410], ["M9", 663.742, 62.410],
    ["M9", 663.742, 130.410], ["M9", 663.742, 136.410], ["M9", 663.742, 142.410],
]
