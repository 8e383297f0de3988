include = "signoff/mle_top.limits.toml"
design = "designs/mle_top_eco.json"

# The tile's abstract and timing views, as the tile flow writes them
[vars]
tile_views = "build/tile/views"

# The patched RTL's synthesis, and the released top after the ECO stage
[files]
synth = "build/eco/results/1_2_yosys.v"
odb = "build/eco/results/6_final.odb"
gds = "build/eco/results/6_final.gds"

# RELEASED LAYOUT
[frozen]
start = "build/top/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_32577_"]
reason = "_32577_, the last gate of the old enable of the COUNTS and FREE clock gate, drives nothing once the new enable drives the gate, and the ECO removes it"

# ECO SIZE
# The patch's synthesized cone, the changed enable, holds 27 cells. No more
# may be added, whatever nets of the database the stage can reuse. The stage
# routes again the nets of the cells it adds (11 for the three left after
# reuse) and clears those of the cells within 2 um and one row of them (168),
# and the router's repair of its first pass may touch as many again, so 400
# nets of the top's 34,300 bound a local change.
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "nets_rerouted"
max = 400

# ECO SIZE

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
# scan_out, which then keeps a nominal 5% of the cycle. scan_en and
# test_mode change only with the clocks stopped.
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
output_ns = [0.0, 0.0444]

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
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock gate test inputs, chain stitching and lockup latches are added by the flow after synthesis; the tiles' scan inputs are tied low in the RTL and joined into the chains by the flow, and a tile reads them only with scan_en high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes between clk and hclk flops, open while their clock is low"

[[allow]]
what = "constant_output"
names = ["res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]",
    "res_data[7]", "res_data[40]", "res_data[41]", "res_data[42]",
    "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]",
    "res_data[47]", "res_data[48]", "res_data[49]", "res_data[50]",
    "res_data[51]", "res_data[52]", "res_data[53]", "res_data[54]",
    "res_data[55]", "res_data[56]", "res_data[57]", "res_data[58]",
    "res_data[59]", "res_data[60]", "res_data[61]", "res_data[62]",
    "res_data[63]", "res_data[104]", "res_data[105]", "res_data[106]",
    "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]",
    "res_data[111]", "res_data[112]", "res_data[113]", "res_data[114]",
    "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]",
    "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]",
    "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]",
    "res_data[127]"]
reason = "reserved bits of the result word, 0 by the interface specification (Result format)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave without burst support needs only htrans[1], which tells NONSEQ and SEQ from IDLE and BUSY"

# CROSSINGS
# In capture the resets come straight from the pins (test_mode bypasses
# their synchronizers), and the tester moves them only between capture
# pulses.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "hresetn", "trst_n", "core_reset_n"]
reason = "test_mode bypasses the reset synchronizers in capture, and the tester changes the resets only with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_busy", "mbist_done", "mbist_fail", "mbist_fail_mask", "u_ahb.command_ack_core", "u_ahb.command_requested", "u_ahb.mbist_ack_core", "u_ahb.mbist_requested", "u_tap.start_ack_core", "u_tap.start_requested"]
reason = "request, acknowledge and MBIST status levels of the command, MBIST and TAP handshakes, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset_fabric.stage1", "u_reset_fabric.stage2"]
reason = "fabric reset, asserted asynchronously and released through the hclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2", "u_reset_core_h.stage1", "u_reset_core_h.stage2", "u_reset_result.stage1", "u_reset_result.stage2"]
reason = "core reset, asserted asynchronously and released through the clk and hclk reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the synchronized core reset, released into the TAP's tck domain through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.reply_free", "u_ahb.reply_counts", "u_ahb.reply_handle", "u_ahb.reply_code", "u_ahb.send_op[0]", "u_ahb.send_list", "u_ahb.send_buffer", "u_ahb.send_fields"]
reason = "command and reply fields held by the sender from before its request until the acknowledge, and taken by the receiver only on its synchronized request"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, which clears the TAP flops directly and is released while TMS is high, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_hclk"]
reason = "scan path only: scan_en is 0 outside shift, and in shift clk and hclk are one clock and the latch holds for half a period"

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
