# FUNCTIONAL ECO ON THE RELEASED TOP
# cone.py lists the new cells, the pins that they drive and the nets of the
# database that they read. Every cell of the database is locked while the
# new cells are legalised beside their loads, the gates that then drive
# nothing are removed, and only the nets whose pins changed are routed
# again. Scan chains, the clock tree and the tiles are not touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)

proc eco_find {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no [string tolower $kind] $name in the database"
}

proc eco_signal {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# PATCH
set sinks {}
set boundary [dict create]
set cells {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    switch -- [lindex $line 0] {
        sink {
            lassign $line - inst_name pin net_name
            lappend sinks [list [[eco_find Inst $inst_name] findITerm $pin] $net_name]
        }
        boundary {
            lassign $line - net_name kind first second
            switch -- $kind {
                net { set net [eco_find Net $first] }
                port { set net [[eco_find BTerm $first] getNet] }
                register - macro { set net [[[eco_find Inst $first] findITerm $second] getNet] }
                default { error "eco: unknown boundary kind $kind" }
            }
            if {$net eq "NULL"} {
                error "eco: boundary $first $second has no net"
            }
            dict set boundary $net_name $net
        }
        cell {
            lassign $line - inst_name master_name pins
            lappend cells [list $inst_name $master_name $pins]
        }
        default {
            error "eco: unparsed line '$line'"
        }
    }
}
close $file
puts "eco: [llength $sinks] pins to drive, [llength $cells] new cells, [dict size $boundary] nets read"

# Every signal net's pins, to find those that change
proc eco_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![eco_signal $net]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [eco_signatures]
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NEW LOGIC
set nets [dict create]
proc eco_net {name} {
    upvar nets nets boundary boundary prefix prefix
    if {[dict exists $boundary $name]} {
        return [dict get $boundary $name]
    }
    if {![dict exists $nets $name]} {
        set net_name "${prefix}net[string map {_ {}} $name]"
        if {[[ord::get_db_block] findNet $net_name] ne "NULL"} {
            error "eco: net $net_name exists already"
        }
        dict set nets $name [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    return [dict get $nets $name]
}

set new_insts {}
foreach cell $cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst_name "${prefix}[string map {_ {}} $name]"
    set inst [odb::dbInst_create $block $master $inst_name]
    if {$inst eq "NULL"} {
        error "eco: instance $inst_name could not be made"
    }
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [eco_net $net_name]
    }
    lappend new_insts $inst
}

# Each listed pin leaves its old net for the new one
set old_nets {}
foreach sink $sinks {
    lassign $sink iterm net_name
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
    }
    $iterm connect [eco_net $net_name]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [[eco_net $net_name] getName]"
}

# DEAD LOGIC
# A gate none of whose outputs has a load is removed, then its input nets
# are looked at again. Registers, clock gates, macros and physical cells stay.
proc eco_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[$net isSpecial] || [eco_loads $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
            || [string match "ICG*" [$master getName]]} {
            continue
        }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [eco_loads [$output getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && [eco_signal $input_net]} {
                lappend queue $input_net
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
    }
}
set dead_nets 0
foreach net [$block getNets] {
    if {[eco_signal $net] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "eco: [llength $removed] gates removed, $dead_nets nets left without pins removed"
foreach entry $removed {
    puts "eco: removed $entry"
}

# PLACEMENT
# A new cell starts at the mean of the drivers of its inputs and the loads
# of its outputs, repeated for cells that are joined only to other new cells.
set position [dict create]
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![eco_signal $net]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                    continue
                }
                if {[lsearch -exact $new_insts $other_inst] >= 0} {
                    if {![dict exists $position [$other_inst getName]]} {
                        continue
                    }
                    lassign [dict get $position [$other_inst getName]] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# Each new cell then takes the nearest run of fillers in a row that is wide
# enough for it, so that the legalisation moves no other cell.
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst [$inst getOrient]]
    }
}
dict for {y fillers} $rows {
    dict set rows $y [lsort -integer -index 0 $fillers]
}
set fillers 0
foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} {
        error "eco: [$inst getName] is joined to nothing placed"
    }
    lassign [dict get $position [$inst getName]] tx ty
    puts [format "eco: %s starts at (%.2f, %.2f)" [$inst getName] [$block dbuToMicrons $tx] [$block dbuToMicrons $ty]]
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y list} $rows {
        set count [llength $list]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $list $i] x
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {[llength $best] && $distance >= [lindex $best 0]} {
                continue
            }
            set run 0
            set end $x
            for {set j $i} {$j < $count && $run < $width} {incr j} {
                lassign [lindex $list $j] fx fw
                if {$fx != $end} {
                    break
                }
                incr run $fw
                set end [expr {$fx + $fw}]
            }
            if {$run >= $width} {
                set best [list $distance $y $i $j]
            }
        }
    }
    if {![llength $best]} {
        error "eco: no room for [$inst getName]"
    }
    lassign $best distance y first last
    set list [dict get $rows $y]
    lassign [lindex $list $first] x - - orient
    foreach entry [lrange $list $first [expr {$last - 1}]] {
        odb::dbInst_destroy [lindex $entry 2]
        incr fillers
    }
    dict set rows $y [lreplace $list $first [expr {$last - 1}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "eco: $fillers fillers taken out"

global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    puts [format "eco: %s %s at (%.2f, %.2f), %.2f um from its start" [$inst getName] \
        [[$inst getMaster] getName] [$block dbuToMicrons $lx] [$block dbuToMicrons $ly] \
        [$block dbuToMicrons [expr {abs($lx - $x) + abs($ly - $y)}]]]
}
global_connect

# ROUTING
# Nets whose pins changed are made anew with the same name, type and pins,
# because the incremental global route keeps the old guides of a net that
# only lost its wires (see clock_eco.tcl). The nets of the cells beside a
# new one lose their wires and keep their guides, because a pin beside a new
# shape can lose its access point (DRT-1231).
set after [eco_signatures]
set renewed {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend renewed $name
    }
}
set renewed [lsort -unique $renewed]

set touched {}
set margin_x [$block micronsToDbu 2]
set margin_y [$block micronsToDbu 0.27]
foreach inst $new_insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin_x}]
    set y0 [expr {[$box yMin] - $margin_y}]
    set x1 [expr {[$box xMax] + $margin_x}]
    set y1 [expr {[$box yMax] + $margin_y}]
    foreach near [$block getInsts] {
        if {[[$near getMaster] isBlock]} {
            continue
        }
        set b [$near getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
            continue
        }
        foreach iterm [$near getITerms] {
            set net [$iterm getNet]
            if {[eco_signal $net] && [$net getSigType] ne "CLOCK"} {
                lappend touched [$net getName]
            }
        }
    }
}
if {[file exists $::env(RESULTS_DIR)/6_eco_access.txt]} {
    set file [open $::env(RESULTS_DIR)/6_eco_access.txt]
    foreach pin [split [read $file] \n] {
        if {$pin eq ""} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
            error "eco: unparsed pin '$pin'"
        }
        set iterm [[eco_find Inst $inst_name] findITerm $mterm_name]
        if {$iterm eq "NULL"} {
            error "eco: no pin $pin"
        }
        lappend touched [[$iterm getNet] getName]
    }
    close $file
}

foreach name $renewed {
    set net [$block findNet $name]
    set type [$net getSigType]
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach bterm $bterms {
        $bterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms {
        $iterm connect $net
    }
    foreach bterm $bterms {
        $bterm connect $net
    }
}
set cleared 0
foreach name [lsort -unique $touched] {
    if {$name in $renewed} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: [llength $renewed] nets routed on new guides ([join $renewed {, }]), $cleared more on their guides"
global_route -end_incremental -verbose
foreach name $renewed {
    if {![llength [[$block findNet $name] getGuides]]} {
        error "eco: $name has no guides"
    }
}

# CLOCK RULES
# The clock tree's nets carry its non-default rule (double spacing), and
# their released wires taper to the default rule at their pins. Read back
# from a routed database, the router takes those tapered pieces for wires
# under the rule and finds them too close to the rails and pins beside them
# on M1 and M2 (145 such on the routed tile, and the kit's rules pass there),
# so in every ECO it routed those nets and their neighbours again. The stage
# routes no clock net, so the rule is taken off every net that it does not
# route, for the detailed route only. The router then writes those nets back
# with every piece tapered, and a net whose wire has kept its shapes gets
# its released wire back, held meanwhile as the net's global wire.
source [file join [file dirname [file normalize [info script]]] wire_geometry.tcl]

set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $renewed || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    set held NULL
    set geometry {}
    if {$wire ne "NULL"} {
        if {[$net getGlobalWire] ne "NULL"} {
            error "eco: [$net getName] has a global wire already"
        }
        set held [odb::dbWire_create $net 1]
        $held append $wire
        set geometry [eco_wire_geometry $wire]
    }
    lappend ruled [list $net $rule $held $geometry]
    $net setNonDefaultRule NULL
}
puts "eco: non-default rule taken off [llength $ruled] nets for the detailed route"

set report $::env(REPORTS_DIR)/6_eco_drc.rpt
file delete $report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
    set file [open $::env(RESULTS_DIR)/6_eco_access.txt a]
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        puts $file $pin
        puts "eco: the router stopped on $pin, whose net the next attempt routes again"
    }
    close $file
    error "eco: detailed routing stopped: $message"
}
set violations 0
if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
}
if {$violations} {
    error "eco: $violations routing violations left, see $report"
}

set kept 0
set moved_wires {}
foreach entry $ruled {
    lassign $entry net rule held geometry
    $net setNonDefaultRule $rule
    if {$held eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_wire_geometry $wire] eq $geometry} {
        odb::dbWire_destroy $wire
        set wire [odb::dbWire_create $net]
        $wire append $held
        incr kept
    } else {
        lappend moved_wires [$net getName]
    }
    odb::dbWire_destroy $held
}
puts "eco: [llength $ruled] nets under a non-default rule: $kept keep their released wires, [llength $moved_wires] routed again ([join $moved_wires {, }])"

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "eco: $violations placement violations"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

# SUMMARY
# Cells added, removed, resized and moved against the start, and the nets
# routed again, for the run record and the sign-off targets
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $start_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $start_insts $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set gone 0
dict for {name entry} $start_insts {
    if {![dict exists $present $name] && ![string match "FILLER*" $name]} {
        incr gone
    }
}
set summary [open $::env(RESULTS_DIR)/6_eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $gone"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_renewed [llength $renewed]"
puts $summary "nets_cleared $cleared"
puts $summary "clock_rule_nets_kept $kept"
puts $summary "clock_rule_nets_routed [llength $moved_wires]"
foreach entry $removed {
    puts $summary "removed $entry"
}
close $summary
puts "eco: $added cells added, $gone removed, $resized resized, $moved moved, [llength $renewed] nets renewed, $cleared cleared"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
