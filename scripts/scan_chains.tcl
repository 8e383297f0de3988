if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "scan_chains: DATABASE must name a readable file"
}
foreach variable {SCANDEF CHAINS CHAIN_SPREAD_PCT SCAN_WIRE_MAX_PCT SYNC_FIRST_STAGE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "scan_chains: $variable is not set"
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set failures {}
set checked {}

# BLOCK CHAINS
# A hardened block is entered at a scan_in pin and left at the scan_out pin
# that its own scan DEF pairs with it, after as many bits as that chain has.
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
        dict set blocks [$master getName] 1
    }
}
proc read_scandef {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {DESIGN\s+(\S+)\s*;} $text -> name]} {
        error "scan_chains: $path names no design"
    }
    set chains [dict create]
    foreach body [split $text ";"] {
        if {![regexp {^\s*-\s+\S+} $body]} {
            continue
        }
        if {![regexp {\+\s*START\s+PIN\s+(\S+)} $body -> input]
            || ![regexp {\+\s*STOP\s+PIN\s+(\S+)} $body -> output]} {
            error "scan_chains: a chain in $path has no START or STOP pin"
        }
        set bits 0
        set last_bits ""
        foreach {element count} [regexp -all -inline {\(\s*BITS\s+(\d+)\s*\)} $body] {
            incr bits $count
            set last_bits $count
        }
        dict set chains $input [list $output $bits [expr {$last_bits eq "0"}]]
    }
    if {![dict size $chains]} {
        error "scan_chains: $path holds no chain"
    }
    return [list $name $chains]
}
set block_chains [dict create]
foreach name [dict keys $blocks] {
    if {![info exists ::env(BLOCK_SCANDEF)] || ![file readable $::env(BLOCK_SCANDEF)]} {
        error "scan_chains: $design holds $name, so BLOCK_SCANDEF must name its readable scan DEF"
    }
    lassign [read_scandef $::env(BLOCK_SCANDEF)] scandef_design chains
    if {$scandef_design ne $name} {
        error "scan_chains: $::env(BLOCK_SCANDEF) describes $scandef_design, not $name"
    }
    dict set block_chains $name $chains
    dict for {input chain} $chains {
        lassign $chain output bits latched
        if {!$latched} {
            lappend failures "$name chain from $input has no lockup latch at its output"
        }
    }
    lappend checked "[dict size $chains] chains of $name from $::env(BLOCK_SCANDEF)"
}

# LINKS
# From a net, through buffers, inverters and test_mode gates, to the scan
# inputs it reaches:
# flop SI, latch D, block scan_in and the scan_out ports. Functional loads are
# passed over.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
# An AND gate passes the chain from one input when its other input comes
# from the test_mode port, through buffers only: it holds scan_out low in
# mission mode. The timing repair may swap the gate's inputs, so either pin
# may carry the chain.
proc is_test_gate {inst pin} {
    if {![string match AND2* [[$inst getMaster] getName]] || $pin ni {A B}} {
        return 0
    }
    set net [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "test_mode"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc scan_sinks {net} {
    set sinks {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend sinks [list block $iterm]
                }
            } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
                lappend sinks [list flop $iterm]
            } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
                lappend sinks [list latch $iterm]
            } elseif {[is_buffer $master] || [is_test_gate $inst $pin]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [list $sinks [dict keys $seen]]
}

# The port at the root of a clock net, up through the tree's buffers,
# inverters and gates, or the first other cell found on the way.
proc clock_root {net} {
    global roots
    set start $net
    while {![info exists roots($start)]} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set roots($start) [$bterm getName]
                break
            }
        }
        if {[info exists roots($start)]} {
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            set roots($start) "undriven [$net getName]"
        } elseif {[is_buffer [$driver getMaster]]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set roots($start) [$driver getName]
        }
    }
    return $roots($start)
}

proc clock_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "none"
    }
    return [clock_root [$iterm getNet]]
}

# CHAINS
set sync_pattern $::env(SYNC_FIRST_STAGE)
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend scan_inputs [list $index $bterm]
    }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {[llength $scan_inputs] != $::env(CHAINS)} {
    lappend failures "[llength $scan_inputs] scan_in ports, not $::env(CHAINS)"
}

set chains {}
set link_nets {}
set flop_chain [dict create]
set scan_clocks [dict create]
foreach entry $scan_inputs {
    lassign $entry index port
    set net [$port getNet]
    if {$net eq "NULL"} {
        lappend failures "scan_in\[$index\] is not connected"
        continue
    }
    set elements {}
    set visited [dict create]
    set bits 0
    set domain ""
    set latched 0
    set reached ""
    set previous "scan_in\[$index\]"
    while {1} {
        lassign [scan_sinks $net] sinks nets
        lappend link_nets {*}$nets
        if {[llength $sinks] != 1} {
            set names [lmap sink $sinks {[lindex $sink 1] getName}]
            if {[llength $sinks]} {
                lappend failures "chain $index forks after $previous into [join [lrange $names 0 3] {, }]"
            } else {
                lappend failures "chain $index breaks after $previous: its output reaches no scan input"
            }
            break
        }
        lassign [lindex $sinks 0] kind term
        if {$kind eq "port"} {
            set reached [$term getName]
            break
        }
        set inst [$term getInst]
        set name [$inst getName]
        set in_pin [[$term getMTerm] getName]
        if {[dict exists $visited $name/$in_pin]} {
            lappend failures "chain $index loops back to $name"
            break
        }
        dict set visited $name/$in_pin 1
        if {$kind ne "block"} {
            dict lappend flop_chain $name $index
        }
        switch $kind {
            flop {
                set out_pin QN
                set count 1
                set clock [clock_of $inst CLK]
            }
            latch {
                set out_pin Q
                set count 0
                set clock [clock_of $inst CLK]
            }
            block {
                set master_name [[$inst getMaster] getName]
                set block_chain [dict get $block_chains $master_name]
                if {![dict exists $block_chain $in_pin]} {
                    lappend failures "chain $index enters $name at $in_pin, which starts no chain of $master_name"
                    break
                }
                lassign [dict get $block_chain $in_pin] out_pin count
                set clock [clock_of $inst clk]
            }
        }
        dict set scan_clocks $clock 1
        if {[string match $sync_pattern $name]} {
            lappend failures "chain $index passes through synchronizer first stage $name"
        }

        # A chain may pass between clocks only through a lockup latch.
        if {$kind eq "latch"} {
            set latched 1
        } else {
            if {$domain ne "" && $clock ne $domain && !$latched} {
                lappend failures "chain $index passes from $domain to $clock at $name without a lockup latch"
            }
            set domain $clock
            set latched [expr {$kind eq "block"}] ;# a block's chain ends on its own latch
        }

        lappend elements [list $name $in_pin $out_pin $count $kind]
        incr bits $count
        set previous $name
        set output [$inst findITerm $out_pin]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend failures "chain $index stops at $name, whose $out_pin is open"
            break
        }
        set net [$output getNet]
    }
    if {$reached eq ""} {
        continue
    }
    if {$reached ne "scan_out\[$index\]"} {
        lappend failures "chain $index reaches $reached, not scan_out\[$index\]"
    }
    if {![dict size $blocks] && [lindex $elements end 4] ne "latch"} {
        lappend failures "chain $index ends on [lindex $elements end 0], not on a lockup latch"
    }
    lappend chains [list $index $reached $bits $elements]
}

# A chain's output, traced back through buffers, must not come from a
# synchronizer's first stage.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[is_buffer [$driver getMaster]] || [is_test_gate $driver A]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[is_test_gate $driver B]} {
            set net [[$driver findITerm B] getNet]
        } else {
            break
        }
    }
    if {$driver ne "" && [string match $sync_pattern [$driver getName]]} {
        lappend failures "[$bterm getName] ends on synchronizer first stage [$driver getName]"
    }
}

# COVERAGE AND BALANCE
set flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set name [$inst getName]
    if {![dict exists $flop_chain $name]} {
        lappend missing $name
    } elseif {[llength [dict get $flop_chain $name]] > 1} {
        lappend failures "scan flop $name is on chains [join [dict get $flop_chain $name] {, }]"
    }
}
if {[llength $missing]} {
    lappend failures "[llength $missing] of $flops scan flops are on no chain, such as [join [lrange $missing 0 2] {, }]"
}
if {[llength $chains] != $::env(CHAINS)} {
    lappend failures "[llength $chains] chains reach a scan_out port, not $::env(CHAINS)"
}
if {[llength $chains]} {
    set lengths [lmap chain $chains {lindex $chain 2}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    if {$spread > $::env(CHAIN_SPREAD_PCT)} {
        lappend failures [format "chains run from %d to %d bits, %.2f%% below the longest, more than %s%%" \
            $shortest $longest $spread $::env(CHAIN_SPREAD_PCT)]
    }
    lappend checked [format "%d chains of %d to %d bits (%.2f%%), %d scan flops" \
        [llength $chains] $shortest $longest $spread $flops]
    set latches 0
    foreach chain $chains {
        foreach element [lindex $chain 3] {
            if {[lindex $element 4] eq "latch"} {
                incr latches
            }
        }
    }
    lappend checked "$latches lockup latches, scan clocks [join [lsort [dict keys $scan_clocks]] {, }]"
}

# SCAN WIRE
# A net is scan-only when every load is a scan input or a buffer whose own
# net is scan-only. A flop output with functional loads is not counted.
proc scan_only {net} {
    global scan_only_net
    if {[info exists scan_only_net($net)]} {
        return $scan_only_net($net)
    }
    set scan_only_net($net) 0
    set result 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            set result 0
        }
    }
    foreach iterm [$net getITerms] {
        if {!$result} {
            break
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set result [string match scan_in* $pin]
        } elseif {[string match SDFH* [$master getName]]} {
            set result [expr {$pin eq "SI"}]
        } elseif {[string match DLL* [$master getName]]} {
            set result [expr {$pin eq "D"}]
        } elseif {[is_buffer $master]} {
            set output [$inst findITerm Y]
            set result [expr {[$output getNet] ne "NULL" && [scan_only [$output getNet]]}]
        } else {
            set result 0
        }
    }
    set scan_only_net($net) $result
    return $result
}

# The routed length of every signal net, as the global router reports it
# from the detailed route
set lengths_file [file rootname $::env(SCANDEF)]_wire.csv
report_wire_length -net * -detailed_route -file $lengths_file
set file [open $lengths_file]
gets $file
set wire_length [dict create]
set total 0.0
while {[gets $file line] >= 0} {
    if {![regexp {^drt: (\S+) (\S+) \d+} $line -> name length]} {
        error "scan_chains: unread line in $lengths_file: $line"
    }
    dict set wire_length $name $length
    set total [expr {$total + $length}]
}
close $file
set scan_wire 0.0
set scan_nets 0
foreach net [lsort -unique $link_nets] {
    set name [$net getName]
    if {[scan_only $net] && [dict exists $wire_length $name]} {
        set scan_wire [expr {$scan_wire + [dict get $wire_length $name]}]
        incr scan_nets
    }
}
if {$total == 0} {
    lappend failures "$::env(DATABASE) holds no routed signal wire"
} else {
    set share [expr {100.0 * $scan_wire / $total}]
    if {$share > $::env(SCAN_WIRE_MAX_PCT)} {
        lappend failures [format "scan wire is %.2f%% of the routed signal wire, more than %s%%" \
            $share $::env(SCAN_WIRE_MAX_PCT)]
    }
    lappend checked [format "scan wire %.0f um on %d nets of %.0f um on %d routed nets (%.2f%%)" \
        $scan_wire $scan_nets $total [dict size $wire_length] $share]
}


# VERDICT
foreach line $checked {
    puts "checked: $line"
}
file delete -force $::env(SCANDEF)
if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "SCAN FAIL: $failure"
    }
    error "scan_chains: [llength $failures] misses in $::env(DATABASE)"
}

# SCAN DEF
# The chains as stitched, for test generation and for the level above. The
# lockup latches are written with no bits.
set file [open $::env(SCANDEF) w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $design ;"
puts $file ""
puts $file "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
    lassign $chain index reached bits elements
    puts $file "- chain_$index"
    puts $file "  + START PIN scan_in\[$index\]"
    puts $file "  + ORDERED"
    foreach element $elements {
        lassign $element name in_pin out_pin count
        puts $file "    $name ( IN $in_pin ) ( OUT $out_pin ) ( BITS $count )"
    }
    puts $file "  + STOP PIN $reached ;"
}
puts $file "END SCANCHAINS"
puts $file ""
puts $file "END DESIGN"
close $file
puts "SCAN PASS: $::env(DATABASE), chains in $::env(SCANDEF)"
