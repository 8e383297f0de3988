# CLOCK NET SPLITTING
# The top's flops lie mostly along the spine, a band 16 um tall and 600 um
# long, and the tree builder left branch nets there whose loads lay up to
# 108 um apart, and one net to two tile clock pins 150 um apart (top_route_1:
# 139 ps and 164 ps of slew at the slow corner, by placement estimate,
# against the clock-path limit of 60 ps). Each clock net whose slowest load
# is over the target gets its loads cut into groups along the net's longer
# side, each behind a buffer of its own at the group's centre, except the
# nets on the way to the tiles' clock pins. A load alone
# in its group gets its buffer halfway from the driver. The passes repeat
# until no net is over the target or a pass changes nothing.

# The nets of the clock network from the clock ports down, through buffers,
# inverters and clock gates
proc clock_split_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk hclk tck} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set nets {}
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
                set out [$inst findITerm Y]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set out [$inst findITerm GCLK]
            } else {
                continue
            }
            if {[$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
    return $nets
}

# The clock nets on the way from a port to a tile's clock pin
proc clock_split_macro_nets {nets} {
    set clock_nets [dict create]
    foreach net $nets {
        dict set clock_nets [$net getName] 1
    }
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mle_tile"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
                continue
            }
            while {$net ne "NULL" && ![dict exists $found [$net getName]]} {
                dict set found [$net getName] 1
                set next "NULL"
                foreach candidate [$net getITerms] {
                    if {![$candidate isOutputSignal]} {
                        continue
                    }
                    set driver [$candidate getInst]
                    foreach pin {A CLK} {
                        set input [$driver findITerm $pin]
                        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                            set next [$input getNet]
                            break
                        }
                    }
                }
                set net $next
            }
        }
    }
    return $found
}

proc clock_split_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split every clock net over target_ps. Returns the number of buffers added.
proc clock_split_pass {target_ps buffer_cell prefix pass} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set added 0
    set nets [clock_split_nets]
    set macro_nets [clock_split_macro_nets $nets]
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {![llength $loads]} {
            continue
        }
        # A net with one load is split only over a long wire: each split of
        # a short one put a buffer halfway and the next pass did it again,
        # which stacked five buffers ahead of one flop (top_route_5's first
        # clock stage, u_result.fifo_data[777], 60 ps late and -35 ps hold).
        if {[llength $loads] == 1 && $driver ne ""} {
            lassign [clock_split_centre [list $driver]] driver_x driver_y
            lassign [clock_split_centre $loads] load_x load_y
            if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 60 * [[ord::get_db_block] getDefUnits]} {
                continue
            }
        }
        # The tiles' clock pins keep the tree builder's branches, which
        # balance them against the tiles' internal insertion delay: split,
        # they came 120 ps later than the top's flops (top_route_2).
        if {[dict exists $macro_nets [$net getName]]} {
            continue
        }
        # slowest load, from the timer
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net]} {
            error "clock_split: the timer has no net [$net getName]"
        }
        set worst 0
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $target_ps} {
            continue
        }
        if {$driver eq ""} {
            set driver_xy [clock_split_centre $loads]
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        } else {
            set driver_xy [clock_split_centre [list $driver]]
        }
        # groups along the longer side of the loads' box
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [clock_split_centre [list $iterm]] x y
            lappend xs $x
            lappend ys $y
        }
        set along [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
            ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set sorted {}
        foreach iterm $loads {
            lappend sorted [concat [list $iterm] [clock_split_centre [list $iterm]]]
        }
        set sorted [lsort -integer -index $along $sorted]
        set groups [expr {min([llength $loads], max(2, int(ceil($worst / double($target_ps)))))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            set group {}
            foreach entry [lrange $sorted $first [expr {$first + $size - 1}]] {
                lappend group [lindex $entry 0]
            }
            lassign [clock_split_centre $group] x y
            if {[llength $group] == 1} {
                set x [expr {([lindex $driver_xy 0] + $x) / 2}]
                set y [expr {([lindex $driver_xy 1] + $y) / 2}]
            }
            set name ${prefix}_${pass}_$added
            # Through the resizer, which keeps the timer's wires up to date:
            # buffers made in the database directly kept the wires of their
            # nets from before the split until the next session.
            set dbu [$block getDefUnits]
            set pins {}
            foreach iterm $group {
                lappend pins [get_pins [$iterm getName]]
            }
            set made [insert_buffer -buffer_cell [$master getName] -net [get_nets [$net getName]] -load_pins $pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${prefix}_net_${pass}_$added]
            set buffer [$block findInst [get_full_name $made]]
            if {$buffer eq "NULL"} {
                error "clock_split: insert_buffer made no $name ($made)"
            }
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            incr added
        }
    }
    return $added
}

proc clock_split {target_ps buffer_cell prefix} {
    set total 0
    for {set pass 0} {$pass < 5} {incr pass} {
        estimate_parasitics -placement
        set added [clock_split_pass $target_ps $buffer_cell $prefix $pass]
        puts "clock_split: pass $pass, $added buffers"
        incr total $added
        if {!$added} {
            break
        }
    }
    global_connect
    estimate_parasitics -placement
    puts "clock_split: $total buffers on the clock nets, target $target_ps ps"
    return $total
}
