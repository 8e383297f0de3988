# ECO APPLIED
# The swaps that eco.tcl chose, made on the routed database as the router
# wrote it, then the flow's fill, in place of its fill stage. A swap only
# changes a cell's threshold-voltage flavour, so no wire changes.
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
