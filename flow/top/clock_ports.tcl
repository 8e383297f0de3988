# PORT REGISTERS
# Sign-off holds each register on a port path within 44.4 ps of the mean of
# those registers at every corner. The register tree leaves them where its
# leaves fall (497 to 569 ps at SS in top_route_5's first clock stage), so
# the early ones get delay stages on a clock net of their own behind their
# leaf, until every one lies within the target of the mean at SS. The late
# ones first move to a new buffer two stages up. A register still late
# after that, and behind no clock gate, moves to the nearby ungated leaf
# whose output is nearest the mean. In top_route_7's first clock stage two
# res_ port registers stayed 114.6 ps late on their new buffer after three
# rounds, and the later splits of its long net took them to 165 ps. Moving
# every late register to another leaf at once, tried next, overloaded those
# leaves (264 registers moved, 41.0 ps left).

# Registers reached from a port through combinational cells, or reaching a
# port through them, as their clock pins
proc port_register_clock_pins {inputs outputs} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach {ports direction} [list $inputs forward $outputs backward] {
        set queue {}
        foreach name $ports {
            foreach bterm [$block getBTerms] {
                if {[string match $name [$bterm getName]] && [$bterm getNet] ne "NULL"} {
                    lappend queue [$bterm getNet]
                }
            }
        }
        set seen [dict create]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                set output [$iterm isOutputSignal]
                if {($direction eq "forward" && $output) || ($direction eq "backward" && !$output)} {
                    continue
                }
                if {[string match ICG* [$master getName]]} {
                    continue
                }
                set clock [$inst findITerm CLK]
                if {$clock ne "NULL"} {
                    dict set found [$clock getName] $clock
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {($direction eq "forward" && [$other isOutputSignal]) || \
                        ($direction eq "backward" && [$other isInputSignal])} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return [dict values $found]
}

proc port_register_spread {pins} {
    set sum 0.0
    set arrivals {}
    foreach iterm $pins {
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {$arrival eq ""} {
            error "clock_ports: [$iterm getName] has no clock arrival"
        }
        lappend arrivals [list $iterm $arrival]
        set sum [expr {$sum + $arrival}]
    }
    return [list [expr {$sum / [llength $pins]}] $arrivals]
}

estimate_parasitics -placement
set port_pins {}
foreach iterm [port_register_clock_pins {hdr_valid hdr_data* res_ready scan_in* rst_n} {hdr_ready res_valid res_data*}] {
    set clocks [get_property [get_pins [$iterm getName]] clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend port_pins $iterm
    }
}
if {![llength $port_pins]} {
    error "clock_ports: no port register found"
}
# A delay stage behind the leaf for the early ones. The late ones move to a
# tree buffer of their own two stages up, which skips the leaf buffer and the
# one ahead of it.
proc clock_port_stage {net iterms cell} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clk_port_delay_*]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lappend pins [get_pins [$iterm getName]]
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set location [list [expr {$sum_x / double([llength $iterms]) / $dbu}] [expr {$sum_y / double([llength $iterms]) / $dbu}]]
    set made [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -load_pins_on_diff_nets -location $location -buffer_name clk_port_delay_$index -net_name clk_port_delay_net_$index]
    set buffer [$block findInst [get_full_name $made]]
    if {$buffer eq "NULL"} {
        error "clock_ports: insert_buffer made no clk_port_delay_$index"
    }
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}

# Behind a clock gate, seen from the clock pin up to the port
proc clock_port_gated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Ungated leaves of the register tree with their output arrival and place
proc clock_port_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$inst getName]] || [clock_port_gated [$inst findITerm A]]} {
            continue
        }
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        if {$arrival eq ""} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend leaves [list [[$inst findITerm Y] getNet] $arrival $x $y]
    }
    return $leaves
}

# The leaf within reach whose output is nearest the mean, the reach growing
# until one is found
proc clock_port_move {iterm leaves mean} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[$iterm getInst] getLocation] x y
    foreach reach {40 80 160} {
        set best ""
        set best_error 0.0
        foreach leaf $leaves {
            lassign $leaf net arrival leaf_x leaf_y
            if {$net eq [$iterm getNet] || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * $dbu} {
                continue
            }
            set error [expr {abs($arrival - $mean)}]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne ""} {
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $best
            clock_port_prune $old
            return 1
        }
    }
    return 0
}

# A clock buffer left driving nothing goes, with its net
proc clock_port_prune {net} {
    set driver ""
    foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
            return
        }
        set driver [$candidate getInst]
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        puts "clock_ports: [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

set target $::env(CLOCK_PORT_SKEW_TARGET)
set added 0
set moved 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    lassign [port_register_spread $port_pins] mean arrivals
    set early [dict create]
    set late [dict create]
    set worst 0.0
    foreach entry $arrivals {
        lassign $entry iterm arrival
        set worst [expr {max($worst, abs($arrival - $mean))}]
        if {$arrival < $mean - $target} {
            dict lappend early [[$iterm getNet] getName] $iterm
        } elseif {$arrival > $mean + $target} {
            dict lappend late [[$iterm getNet] getName] $iterm
        }
    }
    puts [format "clock_ports: %d port registers, mean %.1f ps, worst %.1f ps from it, %d early and %d late leaves" \
        [llength $port_pins] $mean $worst [dict size $early] [dict size $late]]
    if {![dict size $early] && ![dict size $late]} {
        break
    }
    dict for {net_name iterms} $early {
        clock_port_stage [[ord::get_db_block] findNet $net_name] $iterms $::env(CLOCK_PORT_DELAY_CELL)
        incr added
    }
    set leaves [clock_port_leaves]
    dict for {net_name iterms} $late {
        if {$round > 0 && ![clock_port_gated [lindex $iterms 0]]} {
            foreach iterm $iterms {
                incr moved [clock_port_move $iterm $leaves $mean]
            }
            continue
        }
        set net [[ord::get_db_block] findNet $net_name]
        for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                set net "NULL"
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            continue
        }
        clock_port_stage $net $iterms $::env(CTS_BUF_LIST)
        incr added
    }
}
global_connect
estimate_parasitics -placement
lassign [port_register_spread $port_pins] mean arrivals
set worst 0.0
foreach entry $arrivals {
    set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}]
}
puts [format "clock_ports: %d delay stages, %d registers moved to another leaf, mean %.1f ps, worst %.1f ps from it" \
    $added $moved $mean $worst]
