# CLOCK SKEW ECO
# The last ECO stage on the routed top, on the sizing ECO's database. It
# makes the changes that clock_skew.txt lists, each with its reason there:
#   clock FLOP DRIVER  the flop's clock pin leaves its leaf net and joins the
#                      net that DRIVER drives, higher in the same branch of
#                      the register tree, so that the flop launches earlier
#   dummy INST         a dummy load of the tree builder moves beside the
#                      driver of its net, as in clock_eco.tcl
#   delay PIN CELL     a delay cell before a register's input pin, for the
#                      hold that an earlier launch takes
#   swap INST MASTER   a cell takes the master of another threshold-voltage
#                      flavour with the same layout outline (or keeps it,
#                      if it has it already); MASTER may be the flavour
#                      alone (SL, L or R), for the twin of the cell's own
#                      master
#   buffer NAME MASTER DRIVER NEAR
#                      a new clock buffer NAME on the net that DRIVER
#                      drives, placed beside NEAR (a load of that net), so
#                      that the net keeps its length; its output net
#                      (NAME with clkbuf replaced by clknet) is a clock
#                      net, and a later clock line can name NAME as its
#                      DRIVER
# No cell is removed or sized. The clock nets that lose or gain a pin
# get new guides and wires, and so does the net of a moved dummy load; the
# signal nets of the cells beside a moved cell lose their wires and keep
# their guides (DRT-1231, see eco_apply.tcl). Then detailed routing of the
# touched nets and the fill again, as in clock_eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
load_design 5_6_size.odb 5_1_grt.sdc

set block [ord::get_db_block]

# The clock input pin of a register and the output pin of a cell
proc skew_pin {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "clock" && [$mterm getName] eq "CLK"} {
            lappend found $iterm
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "clock_skew_eco: [$inst getName] has [llength $found] pins of kind $direction"
    }
    return [lindex $found 0]
}

# An instance by the timer's name or by the database's, which escapes
# brackets
proc skew_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

set table [file join [file dirname [file normalize [info script]]] clock_skew.txt]
set file [open $table]
set entries {}
set new_buffers {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
        continue
    }
    lassign $line kind a b
    switch -- $kind {
        clock {
            if {[llength $line] != 3} {
                error "clock_skew_eco: unparsed line '$line'"
            }
            set flop [skew_inst $a]
            if {$flop eq "NULL"} {
                error "clock_skew_eco: no instance $a"
            }
            set clock_pin [skew_pin $flop clock]
            if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getSigType] ne "CLOCK"} {
                error "clock_skew_eco: $a is not on a clock net"
            }
            if {$b ni $new_buffers} {
                set driver [skew_inst $b]
                if {$driver eq "NULL"} {
                    error "clock_skew_eco: no instance $b"
                }
                set new_net [[skew_pin $driver output] getNet]
                if {$new_net eq "NULL" || [$new_net getSigType] ne "CLOCK"} {
                    error "clock_skew_eco: $b does not drive a clock net"
                }
            }
        }
        buffer {
            lassign $line kind a b driver_name near_name
            set master [[ord::get_db] findMaster $b]
            if {[llength $line] != 5 || $master eq "NULL" || ![string match clkbuf_* $a]
                || [skew_inst $a] ne "NULL" || $a in $new_buffers} {
                error "clock_skew_eco: unparsed line '$line', no master $b, or $a taken or not named clkbuf_*"
            }
            set driver [skew_inst $driver_name]
            set near [skew_inst $near_name]
            if {$driver eq "NULL" || $near eq "NULL"} {
                error "clock_skew_eco: no instance $driver_name or $near_name"
            }
            set net [[skew_pin $driver output] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                error "clock_skew_eco: $driver_name does not drive a clock net"
            }
            if {[lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $near] < 0} {
                error "clock_skew_eco: $near_name is not a load of the net of $driver_name"
            }
            lappend new_buffers $a
        }
        dummy {
            if {[llength $line] != 2} {
                error "clock_skew_eco: unparsed line '$line'"
            }
            if {[skew_inst $a] eq "NULL"} {
                error "clock_skew_eco: no instance $a"
            }
        }
        delay {
            if {[llength $line] != 3 || ![llength [get_pins -quiet $a]]
                || [[ord::get_db] findMaster $b] eq "NULL"} {
                error "clock_skew_eco: unparsed line '$line', or no pin $a or master $b"
            }
        }
        swap {
            set inst [skew_inst $a]
            if {$inst ne "NULL" && $b in {SL L R}
                && [regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [[$inst getMaster] getName] -> stem]} {
                set b $stem$b
                set line [list $kind $a $b]
            }
            set master [[ord::get_db] findMaster $b]
            if {[llength $line] != 3 || $inst eq "NULL" || $master eq "NULL"} {
                error "clock_skew_eco: unparsed line '$line', or no instance $a or master $b"
            }
            set old [$inst getMaster]
            if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
                || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old getName] -> old_stem]
                || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $b -> new_stem] || $old_stem ne $new_stem} {
                error "clock_skew_eco: $b is not another flavour of [$old getName]"
            }
        }
        default {
            error "clock_skew_eco: unparsed line '$line'"
        }
    }
    lappend entries $line
}
close $file
puts "clock_skew_eco: [llength $entries] changes"

proc skew_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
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

if {[llength $entries]} {
    remove_fillers
    set before [skew_signatures]
    global_route -start_incremental

    set moved {}
    set inserted 0
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    foreach entry $entries {
        lassign $entry kind a b
        switch -- $kind {
            buffer {
                lassign $entry kind a b driver_name near_name
                set near [skew_inst $near_name]
                set net [[skew_pin [skew_inst $driver_name] output] getNet]
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $b] $a]
                lassign [$near getLocation] x y
                $inst setLocation [expr {$x + [[$near getMaster] getWidth]}] $y
                $inst setOrient [$near getOrient]
                $inst setPlacementStatus PLACED
                set out_net [odb::dbNet_create $block [regsub {^clkbuf} $a clknet]]
                if {$out_net eq "NULL"} {
                    error "clock_skew_eco: the net of $a exists already"
                }
                $out_net setSigType CLOCK
                set input ""
                set output ""
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[$mterm getIoType] eq "INPUT"} {
                        lappend input $iterm
                    } elseif {[$mterm getIoType] eq "OUTPUT"} {
                        lappend output $iterm
                    }
                }
                if {[llength $input] != 1 || [llength $output] != 1} {
                    error "clock_skew_eco: $b is not a buffer"
                }
                $input connect $net
                $output connect $out_net
                lappend moved $inst
                puts "clock_skew_eco: new clock buffer $a ($b) on [$net getName] beside $near_name, driving [$out_net getName]"
            }
            swap {
                set inst [skew_inst $a]
                set old [[$inst getMaster] getName]
                if {$old eq $b} {
                    puts "clock_skew_eco: $a is $b already"
                } else {
                    $inst swapMaster [[ord::get_db] findMaster $b]
                    puts "clock_skew_eco: $a $old to $b"
                }
            }
            delay {
                set pin [get_pins $a]
                insert_buffer -buffer_cell $b -load_pins $pin -buffer_name skew_hold_$inserted \
                    -net_name skew_hold_net_$inserted
                incr inserted
                set inst ""
                foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set inst [$iterm getInst]
                    }
                }
                if {$inst eq "" || [[$inst getMaster] getName] ne $b} {
                    error "clock_skew_eco: no $b drives $a"
                }
                $inst setPlacementStatus PLACED
                lappend moved $inst
                puts "clock_skew_eco: [$inst getName] ($b) before $a at [$inst getLocation]"
            }
            clock {
                set flop [skew_inst $a]
                set clock_pin [skew_pin $flop clock]
                set old_net [$clock_pin getNet]
                set new_net [[skew_pin [skew_inst $b] output] getNet]
                $clock_pin disconnect
                $clock_pin connect $new_net
                puts "clock_skew_eco: $a/CLK from [$old_net getName] to [$new_net getName], driven by $b"
            }
            dummy {
                set inst [skew_inst $a]
                set net ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net eq ""} {
                    error "clock_skew_eco: dummy load $a has no input net"
                }
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    error "clock_skew_eco: the net of dummy load $a has no driver"
                }
                lassign [$driver getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
                lappend moved $inst
                puts "clock_skew_eco: dummy load $a moved beside [$driver getName] at [$inst getLocation]"
            }
        }
    }
    if {[llength $moved]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach inst $moved {
            $inst setPlacementStatus FIRM
            puts "clock_skew_eco: [$inst getName] legalised at [$inst getLocation]"
        }
    }
    global_connect

    set after [skew_signatures]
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
    foreach inst $moved {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin_x}]
        set y0 [expr {[$box yMin] - $margin_y}]
        set x1 [expr {[$box xMax] + $margin_x}]
        set y1 [expr {[$box yMax] + $margin_y}]
        foreach near [$block getInsts] {
            set box [$near getBBox]
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            foreach iterm [$near getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
                    lappend touched [$net getName]
                }
            }
        }
    }
    if {[file exists $::env(RESULTS_DIR)/5_7_skew_access.txt]} {
        set file [open $::env(RESULTS_DIR)/5_7_skew_access.txt]
        foreach pin [split [read $file] \n] {
            if {$pin eq ""} {
                continue
            }
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
                error "clock_skew_eco: unparsed pin '$pin'"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
                error "clock_skew_eco: no pin $pin"
            }
            lappend touched [[[$inst findITerm $mterm_name] getNet] getName]
        }
        close $file
    }
    # New nets with the same name, signal type, rule and pins, since the
    # incremental global route keeps the old guides of a net that only lost
    # its wires (see clock_eco.tcl)
    foreach name $renewed {
        set net [$block findNet $name]
        set type [$net getSigType]
        set rule [$net getNonDefaultRule]
        set iterms [$net getITerms]
        if {[llength [$net getBTerms]]} {
            error "clock_skew_eco: $name reaches a port"
        }
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        foreach iterm $iterms {
            $iterm connect $net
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
    puts "clock_skew_eco: [llength $renewed] nets routed on new guides ([join $renewed {, }]), $cleared more on their guides"
    global_route -end_incremental -verbose
    foreach name $renewed {
        if {![llength [[$block findNet $name] getGuides]]} {
            error "clock_skew_eco: $name has no guides"
        }
    }

    # Detailed routing, as in clock_eco.tcl
    set report $::env(REPORTS_DIR)/5_7_skew_drc.rpt
    file delete $report
    set ruled [clock_rules_off clock_skew_eco]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set file [open $::env(RESULTS_DIR)/5_7_skew_access.txt a]
        foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            puts $file $pin
            puts "clock_skew_eco: the router stopped on $pin, whose net the next attempt routes again"
        }
        close $file
        error "clock_skew_eco: detailed routing stopped: $message"
    }
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$violations} {
        error "clock_skew_eco: $violations routing violations left, see $report"
    }
    clock_rules_back clock_skew_eco $ruled
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "clock_skew_eco: $violations placement violations"
}
if {![design_is_routed]} {
    error "clock_skew_eco: the design has unrouted nets"
}
if {[llength $entries]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_7_skew.odb
