# ORFS sources this file inside a procedure, so the edge procedure below
# reads the die from globals.
global dbu die_left die_right die_bottom
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set spine_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach port [get_ports $pattern] {
            lappend matched [get_name $port]
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spreads the pins evenly from first to last along one edge, alternating over
# the layers and snapping each pin to a track of its layer.
proc place_edge_pins {names edge first last layers} {
    set count [llength $names]
    set step [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0}]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set position [expr {$first + $i * $step}]
        if {$edge eq "south"} {
            set origin [expr {[lindex [$grid getGridX] 0] / double($::dbu)}]
            set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($::dbu)}]
        } else {
            set origin [expr {[lindex [$grid getGridY] 0] / double($::dbu)}]
            set pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($::dbu)}]
        }
        set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
        switch $edge {
            west { set location [list $::die_left $position] }
            east { set location [list $::die_right $position] }
            south { set location [list $position $::die_bottom] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location \
            -force_to_die_boundary
    }
}

# HEADER INTAKE
# West edge between the two SRAM stacks, at the spine.
set names [ports_matching {rst_n hdr_valid hdr_ready hdr_data[*]}]
place_edge_pins $names west [expr {$spine_y - 3.8}] [expr {$spine_y + 3.8}] {M4 M6}

# MATCH RESULT
# East edge at the spine, above the buffer SRAM.
set names [ports_matching {res_valid res_ready res_data[*]}]
place_edge_pins $names east [expr {$spine_y - 4}] [expr {$spine_y + 4}] {M4 M6}

# REGISTER PORT, TAP AND TEST
# South edge under the west region, between the SRAM columns and the tiles.
# The response pins sit among the write data, because a COMMAND write is
# checked and answered within its data phase.
set names [ports_matching {hclk hresetn ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwrite ahb_hsel
    ahb_hready ahb_hwdata[*] ahb_hreadyout ahb_hresp ahb_hrdata[*]
    tck trst_n tap_tdi tap_tms tap_tdo test_mode scan_en scan_in[*] scan_out[*]}]
place_edge_pins $names south 28 62 {M5}

# CORE CLOCK
# South edge in the channel between the two middle tiles of the south row,
# below the centre of the tiles' clock pins, where the clock trunk starts
# (clock_trunk.tcl). From the west edge the trunk took 226 ps at SS to reach
# the centre.
set tile_master [[ord::get_db] findMaster mle_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set clock_x [expr {$core_left + $::env(WEST_WIDTH) + 2 * $tile_width + 1.5 * $::env(TILE_CHANNEL)}]
place_edge_pins clk south $clock_x $clock_x {M5}

# Every port is placed and fixed here, so the flow's own pin placement
# later finds nothing to move.
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED}} {
        error "port [$term getName] is not placed and fixed"
    }
}
