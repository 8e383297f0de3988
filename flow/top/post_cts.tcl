# SRAM CLOCKS ON THE LEAVES
# Each SRAM clock pin joins the nearest leaf of its clock's register tree.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y [clock_root [$inst findITerm A]]]
    }
}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_inst x y leaf_root
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no $root leaf for $inst_name/$pin_name"
    }
    $iterm connect [[$best findITerm Y] getNet]
    puts "CTS: $inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# SCAN LINKS BY CLOCK LEAF
# With the 5% clock derates a link between two leaves of the tree loses most
# of its hold slack, so each chain part now visits its flops leaf by leaf.
source $::env(TOP_FLOW)/scan_plan.tcl
scan_stitch 1
global_connect

# The new links lost the placement's buffers on long wires.
estimate_parasitics -placement
repair_design_helper

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
delete_clock [all_clocks]
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
# The HB delay cells give a hold fix in one cell where a BUFx2 needs two or
# three. The platform bars every xp cell, so these are freed here only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
source $::env(TOP_FLOW)/hold_fix.tcl
hold_fix $::env(HOLD_SLACK_MARGIN) hold_fix_cts
detailed_placement
set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "$violations placement violations after the clock tree repair"
}
