# HOLD FROM THE TILES AFTER GLOBAL ROUTING
# The repair at global routing times the tiles' clock pins on estimated
# wires, which came out pessimistic: in top_route_3 the routed clock reached
# u_tile3/clk at 439.5 ps at SS against 504.0 ps estimated, while the top's
# own registers moved less, and a top register fed by a tile output lost
# 28 ps of hold (u_turn.mid_ent1[221]: +22.5 ps at global routing, -5.4 ps
# at sign-off). Endpoints whose worst hold path starts in a tile therefore
# get delay cells here up to a margin of TILE_HOLD_MARGIN. The cells go only
# where the setup slack keeps three times the added delay (hold_fix.tcl);
# these paths start a cycle ahead of their capture, so most have hundreds of
# picoseconds of setup slack.
source $::env(TOP_FLOW)/hold_fix.tcl
source $::env(TOP_FLOW)/clock_split.tcl
source $::env(TOP_FLOW)/clock_check.tcl

# REPAIR
# The flow's own repair at this stage is off (SKIP_INCREMENTAL_REPAIR): its
# hold pass legalized the whole top after every move and had not finished
# after 30 minutes in top_route_5. The design and setup repairs run here, and
# hold is mended by the delay cells below.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal
estimate_parasitics -global_routing

set margin $::env(TILE_HOLD_MARGIN)
set candidates {}
foreach pin [hold_fix_endpoints] {
    if {[string match u_tile* [get_full_name $pin]]} {
        continue
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $margin} {
        continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path ne "" && [string match u_tile* [get_full_name [get_property $path startpoint]]]} {
        lappend candidates $pin
    }
}
puts "grt_hold: [llength $candidates] endpoints fed by tiles under $margin ps of hold"

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
hold_fix_pins $candidates $margin hold_fix_grt
# Any other endpoint that the repair left under the flow's margin gets a
# delay cell too (u_result.fifo_data[777]/SI stayed at -25.9 ps in
# top_route_5).
hold_fix $::env(HOLD_SLACK_MARGIN) hold_fix_grt_left

# DESIGN REPAIR AFTER TIMING REPAIR
# In top_route_4 the timing repair here took a buffer off a 295 um wire and
# left it at 0.63 ns of slew. Buffer removal is now off, and the design
# repair runs once more after the timing repair.
repair_design_helper
hold_trim $::env(HOLD_SLACK_MARGIN)
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "grt_hold: $violations placement violations"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
clock_network_check $::env(RESULTS_DIR)/4_clock_buffers.txt "global routing"
electrical_report "after global routing"
