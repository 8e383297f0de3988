# CLOCK ECO, CHANGES
# The second session of the clock ECO stage: the changes that
# clock_eco_select.tcl listed in 5_4_clock_nets.txt, made on the database
# that the ECO stage wrote, then detailed routing of the touched nets and
# the fill again. No cell is added or removed and no cell changes size:
# dummy loads and leaf drivers move, and nets between clock buffers get new
# wires on CLOCK_ECO_LAYERS. The global router gives the clock layer range
# to clock nets that drive no register (GlobalRouter::getNetLayerRange), so
# leaf nets keep the signal layers.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]

set file [open $::env(RESULTS_DIR)/5_4_clock_nets.txt]
set entries {}
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength $line] < 2 || [lindex $line 1] ni {dummy layers centre}
        || ([lindex $line 1] ne "layers" && [llength $line] != 3)} {
        error "clock_eco: unparsed line '$line'"
    }
    if {[$block findNet [lindex $line 0]] eq "NULL"} {
        error "clock_eco: no net [lindex $line 0]"
    }
    lappend entries $line
}
close $file
puts "clock_eco: [llength $entries] changes"

if {[llength $entries]} {
    # Every signal net's pins and their places, to find the nets that the
    # moves touch
    proc clock_eco_signatures {} {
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

    # The driving cell of a net
    proc clock_eco_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        error "clock_eco: [$net getName] has no driving cell"
    }

    remove_fillers
    set before [clock_eco_signatures]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    # The layer range must be set before the incremental global route starts,
    # which reads it once
    set_routing_layers -clock $::env(CLOCK_ECO_LAYERS)
    global_route -start_incremental

    # Only the cells that move here may move in the legalisation. The clock
    # tree's cells are FIRM, which the legaliser leaves alone: a moved one is
    # PLACED while it is legalised, and FIRM again after.
    proc clock_eco_move {inst x y} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
    }
    set moved {}
    set rerouted {}
    foreach entry $entries {
        lassign $entry net_name kind inst_name
        set net [$block findNet $net_name]
        switch $kind {
            dummy {
                set inst [$block findInst $inst_name]
                set driver [[clock_eco_driver $net] getInst]
                lassign [$driver getLocation] x y
                clock_eco_move $inst [expr {$x + [[$driver getMaster] getWidth]}] $y
                lappend moved $inst
                puts "clock_eco: dummy load $inst_name moved beside [$driver getName] at [$inst getLocation]"
            }
            centre {
                set inst [$block findInst $inst_name]
                set xs {}
                set ys {}
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    lappend xs $x
                    lappend ys $y
                }
                set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
                set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
                set master [$inst getMaster]
                clock_eco_move $inst [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
                lappend moved $inst
                puts "clock_eco: driver $inst_name of $net_name moved to the centre of its loads, [$inst getLocation]"
            }
            layers {
                lappend rerouted $net_name
                puts "clock_eco: $net_name routed again on $::env(CLOCK_ECO_LAYERS)"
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
            puts "clock_eco: [$inst getName] legalised at [$inst getLocation]"
        }
    }
    global_connect

    # Wires are destroyed on the rerouted nets, on every net whose pins moved,
    # and on the signal nets of the cells beside a moved cell (a pin beside a
    # new place can lose its access point, DRT-1231, see eco_apply.tcl). The
    # other clock nets beside a moved cell keep their wires.
    set after [clock_eco_signatures]
    set touched {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend touched $name
        }
    }
    set margin_x [$block micronsToDbu 2]
    set margin_y [$block micronsToDbu 0.27]
    foreach inst $moved {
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
    if {[file exists $::env(RESULTS_DIR)/5_4_clock_access.txt]} {
        set file [open $::env(RESULTS_DIR)/5_4_clock_access.txt]
        foreach pin [split [read $file] \n] {
            if {$pin eq ""} {
                continue
            }
            if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
                error "clock_eco: unparsed pin '$pin'"
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
                error "clock_eco: no pin $pin"
            }
            lappend touched [[[$inst findITerm $mterm_name] getNet] getName]
        }
        close $file
    }
    # The incremental global route reroutes only nets that it sees change: a
    # net that only lost its wires, or whose driver was disconnected and
    # connected again, kept its old guides in a trial on top_route_5_eco2.
    # The nets to route again on new guides (those of CLOCK_ECO_LAYERS and
    # those whose pins moved) are therefore made anew, with the same name,
    # signal type and pins. The others keep their guides and lose their wires.
    proc clock_eco_renew {name} {
        set block [ord::get_db_block]
        set net [$block findNet $name]
        set type [$net getSigType]
        set iterms [$net getITerms]
        if {[llength [$net getBTerms]]} {
            error "clock_eco: $name reaches a port"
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
    set renewed $rerouted
    foreach name $touched {
        if {[dict exists $before $name] && [dict get $before $name] ne [dict get $after $name]} {
            lappend renewed $name
        }
    }
    set renewed [lsort -unique $renewed]
    foreach name $renewed {
        clock_eco_renew $name
    }
    set touched [lsort -unique $touched]
    set cleared 0
    foreach name $touched {
        if {$name in $renewed} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "clock_eco: [llength $renewed] nets routed on new guides ([join $renewed {, }]), $cleared more on their guides"
    global_route -end_incremental -verbose
    foreach name $renewed {
        set layers [dict create]
        foreach guide [[$block findNet $name] getGuides] {
            dict incr layers [[$guide getLayer] getName]
        }
        puts "clock_eco: guides of $name by layer: $layers"
        if {![dict size $layers]} {
            error "clock_eco: $name has no guides"
        }
    }
    # A net routed again for its layers must have guides on them
    lassign [split $::env(CLOCK_ECO_LAYERS) -] low high
    foreach name $rerouted {
        set length 0
        foreach guide [[$block findNet $name] getGuides] {
            if {[[$guide getLayer] getName] in [list $low $high]} {
                set box [$guide getBox]
                incr length [expr {max([$box dx], [$box dy])}]
            }
        }
        if {$length == 0} {
            error "clock_eco: $name has no guide on $::env(CLOCK_ECO_LAYERS)"
        }
        puts [format "clock_eco: %s has %.1f um of guides on %s" $name [expr {$length / 1000.0}] $::env(CLOCK_ECO_LAYERS)]
    }

    # Detailed routing, as in eco_apply.tcl: a pin without access point
    # (DRT-1231) is listed for the next attempt, and any violation left
    # stops the stage.
    set report $::env(REPORTS_DIR)/5_4_clock_drc.rpt
    file delete $report
    set ruled [clock_rules_off clock_eco]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set file [open $::env(RESULTS_DIR)/5_4_clock_access.txt a]
        foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
            puts $file $pin
            puts "clock_eco: the router stopped on $pin, whose net the next attempt routes again"
        }
        close $file
        error "clock_eco: detailed routing stopped: $message"
    }
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$violations} {
        error "clock_eco: $violations routing violations left, see $report"
    }
    clock_rules_back clock_eco $ruled
}

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
    error "clock_eco: $violations placement violations"
}
if {![design_is_routed]} {
    error "clock_eco: the design has unrouted nets"
}
if {[llength $entries]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
orfs_write_db $::env(RESULTS_DIR)/5_4_clock.odb
