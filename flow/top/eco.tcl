# ECO ON THE ROUTED TOP
# A stage of its own between detailed routing and fill: it reads
# 5_2_route.odb and writes 5_3_fillcell.odb, so that a change here restarts
# from the routed database. Timing is judged on parasitics extracted from
# the routed wires, read for each corner. The repair inserts and resizes
# cells where the routed timing still misses; the nets whose pins were
# changed or moved lose their wires and are routed again, incrementally.
source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_2_route.odb 5_1_grt.sdc
source $::env(TOP_FLOW)/hold_fix.tcl

# The constraints written after the clock tree already hold the port budgets
# from the tree's mean arrivals. Deleting their clocks to read the committed
# file again leaves input delays on a deleted clock, which crashes the timer.
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_eco_in.spef

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_report {label} {
    puts "eco: timing $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# Pins and places of every signal net, to find the nets that an edit touched
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $entries]
    }
    return $signatures
}

proc hold_fix_eco {margin factor reserve prefix} {
    set endpoints [get_pins -quiet -hierarchical {*/SI */D}]
    foreach pin [get_pins -quiet {u_tile*/* u_*ram*/*}] {
        if {[get_property $pin direction] eq "input"} {
            lappend endpoints $pin
        }
    }
    set fixed 0
    set skipped 0
    foreach pin $endpoints {
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold >= $margin} {
            continue
        }
        set setup [get_property $pin slack_max]
        set miss [expr {$margin - $hold}]
        if {$miss <= 8} {
            set cell HB1xp67_ASAP7_75t_R
        } elseif {$miss <= 16} {
            set cell HB2xp67_ASAP7_75t_R
        } elseif {$miss <= 25} {
            set cell HB3xp67_ASAP7_75t_R
        } else {
            set cell HB4xp67_ASAP7_75t_R
        }
        if {$setup eq "" || $setup < $factor * $miss + $reserve} {
            puts "hold_fix_eco: [get_full_name $pin] left, hold $hold ps, setup $setup ps"
            incr skipped
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name ${prefix}_$fixed -net_name ${prefix}_net_$fixed
        incr fixed
    }
    puts "hold_fix_eco: $fixed delay cells, $skipped endpoints left for lack of setup slack"
}

eco_extract $spef
eco_report "routed"

set before [eco_net_signatures]
global_route -start_incremental

# SLEW
# The kit's SRAM pins carry no slew limit, so the flow's repair left wires
# of up to 534 um behind one buffer into them (1.1 ns of slew at the buffer
# SRAM's wd_in pins, top_route_1). Sign-off holds every pin to 320 ps.
set_max_transition 320 [current_design]
repair_design_helper

# HOLD
# repair_timing first, at the flow's margin. Delay cells then go beside the
# endpoints it leaves, at a smaller margin, where the routed setup slack
# covers the cell's delay at SS: about 2.6 times its delay at FF for the HB
# cells (103 ps against 41 ps for HB4 on the hdr_data paths of top_route_1).
repair_timing_helper -hold
hold_fix_eco 3 2.6 3 hold_fix_eco

# SETUP
# Buffer removal crashed the repair on the routed top (UnbufferMove, in
# estimateSlewsAfterBufferRemoval), so it is left out here.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup

detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "eco: $violations placement violations"
}
global_connect

# TOUCHED NETS
set after [eco_net_signatures]
set touched 0
dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
        continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets changed"
global_route -end_incremental

# DETAILED ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

eco_extract $spef
eco_report "after the ECO"

# FILL
# As the flow's fill stage, which this stage replaces
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
file delete $spef
