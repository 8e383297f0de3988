# ECO APPLIED
# The swaps and insertions that eco.tcl chose, made on the routed database
# as the router wrote it, then the flow's fill, in place of its fill stage. A
# swap only changes a cell's threshold-voltage flavour, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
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
    puts "eco_apply: $touched nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1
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
