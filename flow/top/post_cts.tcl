# CLOCK TRUNK AND TILES
source $::env(TOP_FLOW)/clock_trunk.tcl

# CLOCK NET SLEW
# See clock_split.tcl. The target leaves room under the 60 ps clock-path
# limit for the difference between the placement estimate and the routed
# wires. The trunk's nets lead to the tiles and are left alone.
source $::env(TOP_FLOW)/clock_split.tcl
clock_split 40 $::env(CTS_BUF_LIST) clkbuf_split

# REGISTERS AGAINST TILES
source $::env(TOP_FLOW)/clock_balance.tcl

# PORT REGISTERS
source $::env(TOP_FLOW)/clock_ports.tcl

# SRAM CLOCKS ON THE LEAVES
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# input of the nearest leaf buffer of its clock's register tree, so that it
# sees the leaf's latency without loading the leaf. A list SRAM's two clock
# pins take 50 fF, which gave a BUFx12 63.6 ps of slew, so it is a BUFx24.
# Only leaves whose path from the port passes no clock gate serve: in
# top_route_2 u_list_ram5 was put on a gated leaf, which stopped its clock
# whenever that gate's registers held (gate-level runs failed, and equiv
# found its clock pins changed).
proc clock_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ![clock_gated [$inst findITerm A]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst $x $y [clock_root [$inst findITerm A]]]
    }
}
set srams [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root
    dict lappend srams [list $inst_name $root] $pin_name
}
dict for {key pin_names} $srams {
    lassign $key inst_name root
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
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
        error "no $root leaf for $inst_name"
    }
    set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
    set buffer [odb::dbInst_create $block $sram_master clkbuf_sram_[string map {. _} $inst_name]]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_sram_[string map {. _} $inst_name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation [expr {$pin_x - [$sram_master getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "CTS: $inst_name on its own buffer beside [$best getName], [expr {$best_distance / 1000.0}] um away"
}
global_connect

# SPLITS AFTER LEGALIZATION
# Legalization moves some split buffers away from their groups' centres (one
# net went from under 40 to 76.5 ps), so the clock nets are split again on
# legal positions until legalization leaves them under the target.
source $::env(TOP_FLOW)/clock_check.tcl
for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    lassign [clock_network_worst_slew] worst worst_pin
    puts [format "clock_split: legal round %d, worst clock network slew %.1f ps at %s" $round $worst $worst_pin]
    if {$worst <= 50} {
        break
    }
    clock_split 40 $::env(CTS_BUF_LIST) clkbuf_resplit$round
}

# CLOCK NETWORK AS BUILT
clock_network_write $::env(RESULTS_DIR)/4_clock_buffers.txt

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
clock_network_check $::env(RESULTS_DIR)/4_clock_buffers.txt "clock tree repair"

# LAST SPLIT
# The slews read after the repairs came out higher than those read right
# after the SRAMs were hung on (67.2 against 45.3 ps at one SRAM buffer's
# input, a net of 68 um), so the clock nets are split once more here. Only
# these splits may join the list.
estimate_parasitics -placement
lassign [clock_network_worst_slew] worst worst_pin
puts [format "clock_split: after the repairs, worst clock network slew %.1f ps at %s" $worst $worst_pin]
if {$worst > 50} {
    clock_split 40 $::env(CTS_BUF_LIST) clkbuf_last
    detailed_placement
    clock_network_check $::env(RESULTS_DIR)/4_clock_buffers.txt "last split" clkbuf_last_*
    clock_network_write $::env(RESULTS_DIR)/4_clock_buffers.txt
}
estimate_parasitics -placement
electrical_report "after the clock tree repair"
