read_db $::env(DATABASE)
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width 600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}

if {[info exists ::env(CONGESTION)]} {
    # CONGESTION VIEW
    # The heat map needs the global router's grid, which the database does
    # not keep, so the routing is planned again with the flow's settings.
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -area $area -width [expr {$width * 4 / 3}] $::env(CONGESTION)
} else {
    # ROUTED VIEW
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    save_image -area $area -width $width $::env(IMAGE)
}
exit
