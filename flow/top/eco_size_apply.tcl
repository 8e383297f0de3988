# SIZING ECO, CHANGES
# The cells that eco_size.tcl listed in 5_6_size.txt take their stronger
# masters on the swap ECO's database. A stronger cell is wider, so each is
# legalised with every other cell locked, and the nets of its pins get new
# guides and wires. Then detailed routing of the touched nets and the fill
# again, as in clock_eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
load_design 5_5_swap.odb 5_1_grt.sdc

set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/5_6_size.txt]
set entries {}
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "eco_size_apply: unparsed line '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_size_apply: no instance $name or no master $master_name"
    }
    set old_pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
    if {[lsort [lmap mterm [$master getMTerms] {$mterm getName}]] ne $old_pins} {
        error "eco_size_apply: $master_name has other pins than [[$inst getMaster] getName]"
    }
    lappend entries [list $inst $master]
}
close $file
puts "eco_size_apply: [llength $entries] cells to size"

if {[llength $entries]} {
    # Every signal net's pins and their places
    proc size_signatures {} {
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

    remove_fillers
    set before [size_signatures]
    global_route -start_incremental

    set sized {}
    foreach entry $entries {
        lassign $entry inst master
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        lappend sized $inst
        puts "eco_size_apply: [$inst getName] $old to [$master getName] at [$inst getLocation]"
    }

    # Only the sized cells may move in the legalisation
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $sized {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $sized {
        puts "eco_size_apply: [$inst getName] legalised at [$inst getLocation]"
    }
    global_connect

    # The nets of a sized cell's pins are made anew with the same name,
    # signal type and pins, because the incremental global route keeps the
    # old guides of a net that only lost its wires (see clock_eco.tcl). The
    # signal nets of the cells within 2 um and one row of a sized cell lose
    # their wires and keep their guides, because a pin beside a new shape can
    # lose its access point (DRT-1231, see eco_apply.tcl).
    set renewed {}
    foreach inst $sized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend renewed [$net getName]
            }
        }
    }
    set after [size_signatures]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend renewed $name
        }
    }
    set renewed [lsort -unique $renewed]

    set touched {}
    set margin_x [$block micronsToDbu 2]
    set margin_y [$block micronsToDbu 0.27]
    foreach inst $sized {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin_x}]
        set y0 [expr {[$box yMin] - $margin_y}]
        set x1 [expr {[$box xMax] + $margin_x}]
        set y1 [expr {[$box yMax] + $margin_y}]
        foreach near [$block getInsts] {
            set b [$near getBBox]
            if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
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
    if {[file exists $::env(RESULTS_DIR)/5_6_size_access.txt]} {
        set file [open $::env(RESULTS_DIR)/5_6_size_access.txt]
        foreach pin [split [read $file] \n] {
            if {$pin eq ""} {
                continue
            }
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
                error "eco_size_apply: unparsed pin '$pin'"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
                error "eco_size_apply: no pin $pin"
            }
            lappend touched [[[$inst findITerm $mterm_name] getNet] getName]
        }
        close $file
    }

    foreach name $renewed {
        set net [$block findNet $name]
        set type [$net getSigType]
        set iterms [$net getITerms]
        if {[llength [$net getBTerms]]} {
            error "eco_size_apply: $name reaches a port"
        }
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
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
    puts "eco_size_apply: [llength $renewed] nets routed on new guides ([join $renewed {, }]), $cleared more on their guides"
    global_route -end_incremental -verbose
    foreach name $renewed {
        if {![llength [[$block findNet $name] getGuides]]} {
            error "eco_size_apply: $name has no guides"
        }
    }

    # Detailed routing, as in clock_eco.tcl
    set report $::env(REPORTS_DIR)/5_6_size_drc.rpt
    file delete $report
    set ruled [clock_rules_off eco_size_apply]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set file [open $::env(RESULTS_DIR)/5_6_size_access.txt a]
        foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            puts $file $pin
            puts "eco_size_apply: the router stopped on $pin, whose net the next attempt routes again"
        }
        close $file
        error "eco_size_apply: detailed routing stopped: $message"
    }
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$violations} {
        error "eco_size_apply: $violations routing violations left, see $report"
    }
    clock_rules_back eco_size_apply $ruled
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "eco_size_apply: $violations placement violations"
}
if {![design_is_routed]} {
    error "eco_size_apply: the design has unrouted nets"
}
if {[llength $entries]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_6_size.odb
