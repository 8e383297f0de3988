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
    ["M9", 20.562, 11.490], ["M9", 20.562, 17.490], ["M9", 20.562, 23.490],
    ["M9", 20.562, 91.490], ["M9", 20.562, 97.490], ["M9", 20.562, 103.490],
    ["M9", 60.562, 51.490], ["M9", 60.562, 57.490], ["M9", 60.562, 63.490],
    ["M9", 60.562, 131.490], ["M9", 60.562, 137.490], ["M9", 60.562, 143.490],
    ["M9", 100.562, 11.490], ["M9", 100.562, 17.490], ["M9", 100.562, 23.490],
    ["M9", 100.562, 91.490], ["M9", 100.562, 97.490], ["M9", 100.562, 103.490],
    ["M9", 140.562, 51.490], ["M9", 140.562, 57.490], ["M9", 140.562, 63.490],
    ["M9", 140.562, 131.490], ["M9", 140.562, 137.490], ["M9", 140.562, 143.490],
    ["M9", 180.562, 11.490], ["M9", 180.562, 17.490], ["M9", 180.562, 23.490],
    ["M9", 180.562, 91.490], ["M9", 180.562, 97.490], ["M9", 180.562, 103.490],
    ["M9", 220.562, 51.490], ["M9", 220.562, 57.490], ["M9", 220.562, 63.490],
    ["M9", 220.562, 131.490], ["M9", 220.562, 137.490], ["M9", 220.562, 143.490],
    ["M9", 260.562, 11.490], ["M9", 260.562, 17.490], ["M9", 260.562, 23.490],
    ["M9", 260.562, 91.490], ["M9", 260.562, 97.490], ["M9", 260.562, 103.490],
    ["M9", 300.562, 51.490], ["M9", 300.562, 57.490], ["M9", 300.562, 63.490],
    ["M9", 300.562, 131.490], ["M9", 300.562, 137.490], ["M9", 300.562, 143.490],
    ["M9", 340.562, 11.490], ["M9", 340.562, 17.490], ["M9", 340.562, 23.490],
    ["M9", 340.562, 91.490], ["M9", 340.562, 97.490], ["M9", 340.562, 103.490],
    ["M9", 380.562, 51.490], ["M9", 380.562, 57.490], ["M9", 380.562, 63.490],
    ["M9", 380.562, 131.490], ["M9", 380.562, 137.490], ["M9", 380.562, 143.490],
    ["M9", 420.562, 11.490], ["M9", 420.562, 17.490], ["M9", 420.562, 23.490],
    ["M9", 420.562, 91.490], ["M9", 420.562, 97.490], ["M9", 420.562, 103.490],
    ["M9", 460.562, 51.490], ["M9", 460.562, 57.490], ["M9", 460.562, 63.490],
    ["M9", 460.562, 131.490], ["M9", 460.562, 137.490], ["M9", 460.562, 143.490],
    ["M9", 500.562, 11.490], ["M9", 500.562, 17.490], ["M9", 500.562, 23.490],
    ["M9", 500.562, 91.490], ["M9", 500.562, 97.490], ["M9", 500.562, 103.490],
    ["M9", 540.562, 51.490], ["M9", 540.562, 57.490], ["M9", 540.562, 63.490],
    ["M9", 540.562, 131.490], ["M9", 540.562, 137.490], ["M9", 540.562, 143.490],
    ["M9", 580.562, 11.490], ["M9", 580.562, 17.490], ["M9", 580.562, 23.490],
    ["M9", 580.562, 91.490], ["M9", 580.562, 97.490], ["M9", 580.562, 103.490],
    ["M9", 620.562, 51.490], ["M9", 620.562, 57.490], ["M9", 620.562, 63.490],
    ["M9", 620.562, 131.490], ["M9", 620.562, 137.490], ["M9", 620.562, 143.490],
    ["M9", 660.562, 11.490], ["M9", 660.562, 17.490], ["M9", 660.562, 23.490],
    ["M9", 660.562, 91.490], ["M9", 660.562, 97.490], ["M9", 660.562, 103.490],
]
sources.VSS = [
    ["M9", 25.562, 51.490], ["M9", 25.562, 57.490], ["M9", 25.562, 63.490],
    ["M9", 25.562, 131.490], ["M9", 25.562, 137.490], ["M9", 25.562, 143.490],
    ["M9", 65.562, 11.490], ["M9", 65.562, 17.490], ["M9", 65.562, 23.490],
    ["M9", 65.562, 91.490], ["M9", 65.562, 97.490], ["M9", 65.562, 103.490],
    ["M9", 105.562, 51.490], ["M9", 105.562, 57.490], ["M9", 105.562, 63.490],
    ["M9", 105.562, 131.490], ["M9", 105.562, 137.490], ["M9", 105.562, 143.490],
    ["M9", 145.562, 11.490], ["M9", 145.562, 17.490], ["M9", 145.562, 23.490],
    ["M9", 145.562, 91.490], ["M9", 145.562, 97.490], ["M9", 145.562, 103.490],
    ["M9", 185.562, 51.490], ["M9", 185.562, 57.490], ["M9", 185.562, 63.490],
    ["M9", 185.562, 131.490], ["M9", 185.562, 137.490], ["M9", 185.562, 143.490],
    ["M9", 225.562, 11.490], ["M9", 225.562, 17.490], ["M9", 225.562, 23.490],
    ["M9", 225.562, 91.490], ["M9", 225.562, 97.490], ["M9", 225.562, 103.490],
    ["M9", 265.562, 51.490], ["M9", 265.562, 57.490], ["M9", 265.562, 63.490],
    ["M9", 265.562, 131.490], ["M9", 265.562, 137.490], ["M9", 265.562, 143.490],
    ["M9", 305.562, 11.490], ["M9", 305.562, 17.490], ["M9", 305.562, 23.490],
    ["M9", 305.562, 91.490], ["M9", 305.562, 97.490], ["M9", 305.562, 103.490],
    ["M9", 345.562, 51.490], ["M9", 345.562, 57.490], ["M9", 345.562, 63.490],
    ["M9", 345.562, 131.490], ["M9", 345.562, 137.490], ["M9", 345.562, 143.490],
    ["M9", 385.562, 11.490], ["M9", 385.562, 17.490], ["M9", 385.562, 23.490],
    ["M9", 385.562, 91.490], ["M9", 385.562, 97.490], ["M9", 385.562, 103.490],
    ["M9", 425.562, 51.490], ["M9", 425.562, 57.490], ["M9", 425.562, 63.490],
    ["M9", 425.562, 131.490], ["M9", 425.562, 137.490], ["M9", 425.562, 143.490],
    ["M9", 465.562, 11.490], ["M9", 465.562, 17.490], ["M9", 465.562, 23.490],
    ["M9", 465.562, 91.490], ["M9", 465.562, 97.490], ["M9", 465.562, 103.490],
    ["M9", 505.562, 51.490], ["M9", 505.562, 57.490], ["M9", 505.562, 63.490],
    ["M9", 505.562, 131.490], ["M9", 505.562, 137.490], ["M9", 505.562, 143.490],
    ["M9", 545.562, 11.490], ["M9", 545.562, 17.490], ["M9", 545.562, 23.490],
    ["M9", 545.562, 91.490], ["M9", 545.562, 97.490], ["M9", 545.562, 103.490],
    ["M9", 585.562, 51.490], ["M9", 585.562, 57.490], ["M9", 585.562, 63.490],
    ["M9", 585.562, 131.490], ["M9", 585.562, 137.490], ["M9", 585.562, 143.490],
    ["M9", 625.562, 11.490], ["M9", 625.562, 17.490], ["M9", 625.562, 23.490],
    ["M9", 625.562, 91.490], ["M9", 625.562, 97.490], ["M9", 625.562, 103.490],
    ["M9", 665.562, 51.490], ["M9", 665.562, 57.490], ["M9", 665.562, 63.490],
    ["M9", 665.562, 131.490], ["M9", 665.562, 137.490], ["M9", 665.562, 143.490],
]
