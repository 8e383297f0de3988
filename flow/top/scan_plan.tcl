# CHAIN PLAN
# Chains 0 to 7 take the north tile row and 8 to 15 the south row. Each runs
# out along its row through one tile chain in each tile and back through
# another, and ends at a gate and a buffer beside its scan_out pin on the
# west edge.
# Each also gets an equal share of the top's flops, taken from its half of
# the die in strips west to east, and visits them where its outward run
# passes the strip. The
# clk flops of a share come first, then its hclk flops, with a lockup latch
# at each change of clock. The plan is made again after the clock tree, when
# the flops of each share are ordered by clock leaf.
source $::env(TOP_FLOW)/clock_root.tcl

proc scan_groups {block chains} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_root [$inst findITerm CLK]]
        if {$clock ni {clk hclk}} {
            error "scan flop [$inst getName] is clocked by $clock"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y $clock]
    }
    set count [llength $flops]
    set shares {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend shares [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    }
    set half_chains [expr {$chains / 2}]
    set north_count [tcl::mathop::+ {*}[lrange $shares 0 [expr {$half_chains - 1}]]]
    set by_height [lsort -integer -decreasing -index 2 $flops]
    set halves [list [lrange $by_height 0 [expr {$north_count - 1}]] [lrange $by_height $north_count end]]
    set groups {}
    foreach half $halves first [list 0 $half_chains] {
        set by_x [lsort -integer -index 1 $half]
        set start 0
        for {set chain $first} {$chain < $first + $half_chains} {incr chain} {
            set share [lindex $shares $chain]
            lappend groups [lrange $by_x $start [expr {$start + $share - 1}]]
            incr start $share
        }
    }
    return $groups
}

# Snake through columns west to east. With by_leaf set, the flops of each
# clock leaf stay together and the leaves are visited by their centres.
proc scan_snake {flops column_width by_leaf} {
    set pieces {}
    if {$by_leaf} {
        set leaves [dict create]
        foreach flop $flops {
            dict lappend leaves [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
        }
        dict for {leaf members} $leaves {
            set sum_x 0
            set sum_y 0
            foreach flop $members {
                incr sum_x [lindex $flop 1]
                incr sum_y [lindex $flop 2]
            }
            set size [llength $members]
            lappend pieces [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $members]
        }
    } else {
        foreach flop $flops {
            lappend pieces [list [lindex $flop 1] [lindex $flop 2] [list $flop]]
        }
    }
    set columns [dict create]
    foreach piece $pieces {
        dict lappend columns [expr {[lindex $piece 0] / $column_width}] $piece
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $columns]] {
        set column [lsort -integer -index 1 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach piece $column {
            set members [lsort -integer -index 2 [lindex $piece 2]]
            if {!$upward} {
                set members [lreverse $members]
            }
            lappend order {*}$members
        }
        set upward [expr {!$upward}]
    }
    return $order
}

proc scan_tile_rows {block} {
    set core [$block getCoreArea]
    set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mle_tile"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y > $spine_y} {
            lappend north [list $inst $x]
        } else {
            lappend south [list $inst $x]
        }
    }
    if {[llength $north] != 4 || [llength $south] != 4} {
        error "expected four tiles in each row"
    }
    return [list [lsort -integer -index 1 $north] [lsort -integer -index 1 $south]]
}

# The tile chains of a top chain in order: out along its row and back. The
# south row is turned by 180 degrees, so its odd tile chains run east.
proc scan_tile_stops {rows chain} {
    set pair [expr {2 * ($chain % 8)}]
    if {$chain < 8} {
        set row [lindex $rows 0]
        set outward $pair
        set homeward [expr {$pair + 1}]
    } else {
        set row [lindex $rows 1]
        set outward [expr {$pair + 1}]
        set homeward $pair
    }
    set stops {}
    foreach tile $row {
        lappend stops [list [lindex $tile 0] $outward]
    }
    foreach tile [lreverse $row] {
        lappend stops [list [lindex $tile 0] $homeward]
    }
    return $stops
}

# A net that has lost its last load takes its buffers and tie cells with it.
proc scan_release {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        } else {
            return
        }
    }
}

proc scan_join {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        scan_release $old
    }
    $iterm connect $net
}

# The net that carries test_mode: behind the port's input buffer once the
# ports are buffered, else the port's own
proc scan_test_mode_net {block} {
    set net [[$block findBTerm test_mode] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                return [$output getNet]
            }
        }
    }
    return $net
}

proc scan_output {inst pin} {
    set output [$inst findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

proc scan_latch {block chain clock net location} {
    set name scan_lockup_${chain}_$clock
    set latch [$block findInst $name]
    if {$latch eq "NULL"} {
        set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
        set latch [odb::dbInst_create $block $master $name]
        [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
    }
    scan_join [$latch findITerm D] $net
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return [scan_output $latch Q]
}

# The flop nearest a pin moved to the front of a chain part
proc scan_nearest_first {part iterm} {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {!$ok} {
        error "scan_nearest_first: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
    }
    set best 0
    set best_distance -1
    set position 0
    foreach flop $part {
        set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    return [concat [list [lindex $part $best]] [lreplace $part $best $best]]
}

# STITCH
proc scan_stitch {by_leaf} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set chains 16
    set column_width [expr {round(4.32 * $dbu)}]
    set groups [scan_groups $block $chains]
    set rows [scan_tile_rows $block]
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
    set latches 0
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set group [lindex $groups $chain]

        # scan input buffer beside its pin
        set net [$block findNet scan_in_buffered_$chain]
        if {$net eq "NULL"} {
            set port [$block findBTerm "scan_in\[$chain\]"]
            set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
            [$buffer findITerm A] connect [$port getNet]
            set pin_box [[lindex [$port getBPins] 0] getBBox]
            $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_in_buffered_$chain]
            [$buffer findITerm Y] connect $net
        }

        # tile chains ahead of the share
        set stops [scan_tile_stops $rows $chain]
        set sum_x 0
        foreach flop $group {
            incr sum_x [lindex $flop 1]
        }
        set centre_x [expr {$sum_x / max(1, [llength $group])}]
        set ahead 0
        foreach stop [lrange $stops 0 3] {
            set box [[lindex $stop 0] getBBox]
            if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
                incr ahead
            }
        }
        foreach stop [lrange $stops 0 [expr {$ahead - 1}]] {
            lassign $stop tile index
            scan_join [$tile findITerm "scan_in\[$index\]"] $net
            set net [scan_output $tile "scan_out\[$index\]"]
        }

        # top flops, clk then hclk
        set parts {}
        foreach clock {clk hclk} {
            set part [lsearch -all -inline -exact -index 3 $group $clock]
            if {[llength $part]} {
                lappend parts $clock [scan_snake $part $column_width $by_leaf]
            }
        }
        # A tile chain ends on a lockup latch, which launches on the falling
        # edge, and the SI setup arc is timed at the functional period in
        # every mode. The top flop after a tile chain is therefore the one
        # nearest the tile's scan_out pin, and the one before the next tile's
        # scan_in the one nearest that pin.
        if {[lindex $parts 0] eq "clk"} {
            set part [lindex $parts 1]
            if {$ahead} {
                lassign [lindex $stops [expr {$ahead - 1}]] tile index
                set part [scan_nearest_first $part [$tile findITerm "scan_out\[$index\]"]]
            }
            if {[llength $parts] == 2 && [llength $part] > 2} {
                lassign [lindex $stops $ahead] tile index
                set last [scan_nearest_first [lreverse [lrange $part 1 end]] [$tile findITerm "scan_in\[$index\]"]]
                set part [concat [lrange $part 0 0] [lreverse $last]]
            }
            lset parts 1 $part
        }
        foreach {clock part} $parts {
            if {$clock eq "hclk"} {
                set net [scan_latch $block $chain clk $net [[lindex $part 0 0] getLocation]]
                incr latches
            }
            foreach flop $part {
                set inst [lindex $flop 0]
                scan_join [$inst findITerm SI] $net
                set net [scan_output $inst QN]
            }
            if {$clock eq "hclk"} {
                set net [scan_latch $block $chain hclk $net [[lindex $part end 0] getLocation]]
                incr latches
            }
        }

        # the rest of the row and back, then the pin
        foreach stop [lrange $stops $ahead end] {
            lassign $stop tile index
            scan_join [$tile findITerm "scan_in\[$index\]"] $net
            set output [$tile findITerm "scan_out\[$index\]"]
            set net [scan_output $tile "scan_out\[$index\]"]
        }
        # scan output buffer beside its pin, so that the pin has a driver of
        # the top's own rather than a tile's scan output across the die.
        # Ahead of it an AND gate passes the chain only with test_mode high:
        # in mission mode the pin stays low, as the RTL ties it, rather than
        # following the last flop of the chain, which has no reset.
        set out_buffer [$block findInst scan_out_buffer_$chain]
        if {$out_buffer eq "NULL"} {
            set port [$block findBTerm "scan_out\[$chain\]"]
            set port_net [$port getNet]
            foreach iterm [$port_net getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                } elseif {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
            [$out_buffer findITerm Y] connect $port_net
            set pin_box [[lindex [$port getBPins] 0] getBBox]
            $out_buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
            $out_buffer setPlacementStatus PLACED
            [$out_buffer findITerm A] connect [odb::dbNet_create $block scan_out_unbuffered_$chain]
            set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
            [$out_gate findITerm Y] connect [[$out_buffer findITerm A] getNet]
            [$out_gate findITerm B] connect [scan_test_mode_net $block]
            [$out_gate findITerm A] connect [odb::dbNet_create $block scan_out_ungated_$chain]
            $out_gate setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
            $out_gate setPlacementStatus PLACED
        }
        set out_gate [$block findInst scan_out_gate_$chain]
        if {$out_gate eq "NULL"} {
            error "scan_out\[$chain\] has a buffer but no test_mode gate"
        }
        set end_net [[$out_gate findITerm A] getNet]
        if {$end_net ne $net} {
            $output disconnect
            scan_release $net
            $output connect $end_net
        }
        lappend lengths [llength $group]
    }
    puts "Scan: [tcl::mathop::+ {*}$lengths] top flops in $chains chains of\
        [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
        8 tile chains each, $latches lockup latches"
}
