# ECO APPLIED
# The swaps and insertions that eco.tcl chose, made on the routed database
# as the router wrote it, then the flow's fill, in place of its fill stage. A
# swap only changes a cell's threshold-voltage flavour, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set swaps [open $::env(RESULTS_DIR)/5_2_eco_swaps.txt]
set count 0
foreach line [split [read $swaps] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "eco_apply: unparsed line '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no instance $name or no master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "eco_apply: $name would change size from [$old getName] to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "eco_apply: $count cells swapped"

# INSERTIONS
# Delay cells at the pins that eco.tcl listed. Every net whose pins changed
# or moved loses its wires and is routed again. No parasitics are extracted
# in this session: extraction dropped the router's patch wires (top_route_2).
# A trial on top_route_4 with four cells routed clean in 64 minutes, since
# the router assigns tracks to every net again.
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $entries]
    }
    return $signatures
}

# Every instance's location
proc eco_locations {} {
    set locations [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

# The signal nets of every cell within 2 um and one row of a cell that is
# new or has moved since $locations. The router computes pin access only
# for pins of nets it routes; a cell beside a new one whose net kept its
# wires stopped the router with DRT-1231 (a pin without access point) ten
# minutes in, on u_result.fifo_data[1840] in top_route_5's first ECO.
proc eco_neighbour_nets {locations} {
    set block [ord::get_db_block]
    set margin_x [$block micronsToDbu 2]
    set margin_y [$block micronsToDbu 0.27]
    set bin [$block micronsToDbu 10]
    set boxes [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} {
            continue
        }
        incr changed
        set box [$inst getBBox]
        set box [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
            [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
        for {set bx [expr {[lindex $box 0] / $bin}]} {$bx <= [lindex $box 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $box 1] / $bin}]} {$by <= [lindex $box 3] / $bin} {incr by} {
                dict lappend boxes "$bx $by" $box
            }
        }
    }
    set nets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
        if {![dict exists $boxes $key]} {
            continue
        }
        foreach near [dict get $boxes $key] {
            if {[$box xMax] < [lindex $near 0] || [$box xMin] > [lindex $near 2]
                || [$box yMax] < [lindex $near 1] || [$box yMin] > [lindex $near 3]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend nets [$net getName]
                }
            }
            break
        }
    }
    set nets [lsort -unique $nets]
    puts "eco_apply: $changed new or moved cells, [llength $nets] nets of the cells beside them"
    return $nets
}

# Detailed routing of the touched nets. The router can still stop on a pin
# without access point of a net it was not given (DRT-1231). Its pins are
# then added to 5_2_eco_access.txt and the session stops; the stage runs
# this script again in a new session, which reroutes those nets too. A second
# detailed_route in the same session, tried on top_route_5, left 1,027
# violations on nets the ECO never touched. The router's violations are
# counted from its report, and any left stops the stage.
proc eco_detailed_route {} {
    set report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
    file delete $report
    set ruled [clock_rules_off eco_apply]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {[llength $pins]} {
            set file [open $::env(RESULTS_DIR)/5_2_eco_access.txt a]
            foreach {all pin} $pins {
                puts $file $pin
                puts "eco_apply: the router stopped on $pin, whose net the next attempt routes again"
            }
            close $file
        }
        error "eco_apply: detailed routing stopped: $message"
    }
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$violations} {
        error "eco_apply: $violations routing violations left, see $report"
    }
    clock_rules_back eco_apply $ruled
}

# Nets whose pins stopped an earlier attempt of this stage
proc eco_access_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set path $::env(RESULTS_DIR)/5_2_eco_access.txt
    if {![file exists $path]} {
        return $nets
    }
    set file [open $path]
    foreach pin [split [read $file] \n] {
        if {$pin eq ""} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
            error "eco_apply: unparsed pin '$pin' in $path"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
            error "eco_apply: no pin $pin"
        }
        lappend nets [[[$inst findITerm $mterm_name] getNet] getName]
    }
    close $file
    return [lsort -unique $nets]
}

set file [open $::env(RESULTS_DIR)/5_2_eco_inserts.txt]
set inserts {}
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "eco_apply: unparsed line '$line'"
    }
    lappend inserts $line
}
close $file
puts "eco_apply: [llength $inserts] delay cells to insert"

set file [open $::env(RESULTS_DIR)/5_2_eco_slew.txt]
set slews {}
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 5} {
        error "eco_apply: unparsed line '$line'"
    }
    lappend slews $line
}
close $file
puts "eco_apply: [llength $slews] slew buffers to insert"

if {([llength $inserts] || [llength $slews]) && !$::env(ECO_INSERTS)} {
    puts "eco_apply: ECO_INSERTS is 0, [llength $inserts] delay cells and [llength $slews] slew buffers left out"
    foreach entry [concat $inserts $slews] {
        puts "eco_apply: left out $entry"
    }
} elseif {[llength $inserts] || [llength $slews]} {
    set before [eco_net_signatures]
    set locations [eco_locations]
    global_route -start_incremental
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    set count 0
    foreach entry $inserts {
        lassign $entry pin_name cell
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
            error "eco_apply: no pin $pin_name"
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        incr count
    }
    set count 0
    foreach entry $slews {
        lassign $entry net_name cell x y load_names
        set loads {}
        foreach name $load_names {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "eco_apply: no single pin $name"
            }
            lappend loads $pin
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew_$count -net_name eco_slew_net_$count
        # the buffer is the new driver of the loads; the tool may append a
        # number to the name given
        set inst ""
        foreach iterm [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
            error "eco_apply: no $cell drives the loads of $net_name"
        }
        puts "eco_apply: [$inst getName] on $net_name at [$inst getLocation] for $x $y um"
        incr count
    }
    detailed_placement
    global_connect
    set after [eco_net_signatures]
    set touched 0
    dict for {name entries} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    set near [concat [eco_neighbour_nets $locations] [eco_access_nets]]
    foreach name $near {
        if {[dict exists $after $name] && [dict exists $before $name] && [dict get $before $name] ne [dict get $after $name]} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
    puts "eco_apply: $touched nets to route again, with the nets of the cells beside new or moved ones"
    global_route -end_incremental
    eco_detailed_route
    if {[check_antennas]} {
        repair_antennas
        eco_detailed_route
    }
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "eco_apply: $violations placement violations"
}
if {![design_is_routed]} {
    error "eco_apply: the design has unrouted nets"
}

# FILL
# As the flow's fill stage, which this stage replaces
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
