read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set out $::env(IR_DIR)
file delete -force $out
file mkdir $out
set supply 0.7

# LAYER RESISTANCE
# Only the set_layer_rc lines of setRC.tcl are taken, in kOhm per um, because
# its set_wire_rc lines need a Liberty file and PSM does not use them. The
# platform leaves M8 and M9 out, so they take the RESOVER values of the kit's
# rcx rules, which are also kOhm per um at the 0.04 um minimum width.
set_cmd_units -resistance kOhm -capacitance fF -distance um -time ns
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $platform_rc

set rules [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set rules_text [read $rules]
close $rules
foreach layer_name {M8 M9} {
    regexp {\d+$} $layer_name level
    if {![regexp "Metal $level RESOVER 0\\s+DIST count \\d+ width (\\S+)\\s+\\S+ \\S+ \\S+ (\\S+)" \
            $rules_text -> rules_width resistance]} {
        error "grid_ir: no RESOVER table for $layer_name in the rcx rules"
    }
    set min_width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    if {abs($rules_width - $min_width) > 1e-6} {
        error "grid_ir: the rcx rules give $layer_name at $rules_width um, the LEF at $min_width um"
    }
    set_layer_rc -layer $layer_name -resistance $resistance
    puts [format "grid_ir: %s %.4g kOhm/um, %.3f ohm/sq" $layer_name $resistance \
        [expr {$resistance * 1000 * $min_width}]]
}

# Layers named here are made almost ideal, to find where a drop comes from.
if {[info exists ::env(IDEAL_LAYERS)]} {
    foreach layer_name $::env(IDEAL_LAYERS) {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "grid_ir: no layer $layer_name"
        }
        if {[$layer getType] eq "CUT"} {
            set_layer_rc -via $layer_name -resistance 1e-9
        } else {
            set_layer_rc -layer $layer_name -resistance 1e-9
        }
        puts "grid_ir: $layer_name made ideal"
    }
}

# GRID UNDER TEST
# A trial grid script replaces the floorplan's grid. The supply wires and bump
# pins are removed first, because the script makes the pins again.
if {[info exists ::env(GRID_TCL)]} {
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach bterm [$net getBTerms] {
            odb::dbBTerm_destroy $bterm
        }
    }
    source $::env(GRID_TCL)
    pdngen
}

# A bad input damages the design here.
if {[info exists ::env(CASE)]} {
    source $::env(CASE)
}

# FEED POINTS
# Sign-off's rule, as bump_sources.tcl prints it: three points 6 um apart
# along the M9 pin of each bump. Only pins of the bump's length count,
# because pdngen adds short pins where straps reach the die edge. PSM moves a
# point that misses its net's M9 to the nearest node without a word, so every
# point is checked here.
set m9 [$tech findLayer M9]
set bump_length [expr {round($::env(BUMP_SIZE) * $dbu)}]
set table [open $out/sources.toml w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bumps {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $m9 && [$box getDY] == $bump_length} {
                    lappend bumps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                }
            }
        }
    }
    if {![llength $bumps]} {
        error "grid_ir: no feed points for $net_name, it has no bump pins"
    }

    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set vsrc [open $out/$net_name.vsrc w]
    puts $table "sources.$net_name = \["
    foreach bump [lsort -real -index 0 [lsort -real -index 1 $bumps]] {
        lassign $bump x y
        set entries {}
        foreach point_y [list [expr {$y - 6}] $y [expr {$y + 6}]] {
            set on_strap 0
            foreach strap $straps {
                lassign $strap left bottom right top
                if {$x * $dbu >= $left && $x * $dbu <= $right
                    && $point_y * $dbu >= $bottom && $point_y * $dbu <= $top} {
                    set on_strap 1
                    break
                }
            }
            if {!$on_strap} {
                error [format "grid_ir: %s feed point (%.3f, %.3f) is not on an M9 wire of %s" \
                    $net_name $x $point_y $net_name]
            }
            puts $vsrc [format "%.3f,%.3f,0.1,%.2f" $x $point_y $voltage]
            lappend entries [format {["M9", %.3f, %.3f]} $x $point_y]
        }
        puts $table "    [join $entries {, }],"
    }
    puts $table "\]"
    close $vsrc
    set feed_count($net_name) [expr {3 * [llength $bumps]}]
}
close $table

# PROVISIONAL CELLS
# The floorplan holds the tie cells at provisional places, stacked over the
# tiles, until global placement. They draw no power and are taken out here.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# LOADS
# Each tile and SRAM draws its power at its own supply pins. The top's own
# logic is not placed yet, so its power is shared out over the tap cells,
# which stand evenly along every row.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set loads {}
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] {
        mle_tile { set power_mw $::env(TILE_MW) }
        fakeregfile_128x64 { set power_mw $::env(LIST_RAM_MW) }
        fakeram_256x64 { set power_mw $::env(BUFFER_RAM_MW) }
        default {
            if {[$master getType] eq "CORE_WELLTAP"} {
                lappend taps $inst
            }
            continue
        }
    }
    lappend loads [list [$inst getName] $power_mw]
}
if {![llength $taps]} {
    error "grid_ir: no tap cells to carry the top logic"
}
set tap_mw [expr {$::env(TOP_LOGIC_MW) / double([llength $taps])}]
foreach tap $taps {
    lappend loads [list [$tap getName] $tap_mw]
}
set total_mw 0.0
foreach load $loads {
    lassign $load name power_mw
    set_pdnsim_inst_power -inst $name -power [expr {$power_mw * 1e-3}]
    set total_mw [expr {$total_mw + $power_mw}]
}
puts [format "grid_ir: %.2f mW in %d loads, %.4f mW on each of %d taps" \
    $total_mw [llength $loads] $tap_mw [llength $taps]]

# ANALYSIS
# A PSM warning fails the run too, since an unconnected shape or instance
# leaves its current out of the figures. The loaded power is compared with
# the sum above for the same reason.
set summary [open $out/summary.txt w]
set over {}
foreach net_name {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net_name -error_file $out/$net_name.open.rpt
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
        -voltage_file $out/$net_name.voltage.csv
    set report [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) PSM-\d+\][^\n]*} $report message]} {
        error "grid_ir: $message"
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> psm_power]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
        error "grid_ir: no IR report for $net_name"
    }
    if {abs($psm_power * 1e3 - $total_mw) > 1e-3 * $total_mw} {
        error [format "grid_ir: PSM loaded %.3f mW of %.3f mW on %s" \
            [expr {$psm_power * 1e3}] $total_mw $net_name]
    }

    # worst pin of each kind of load
    set voltages [open $out/$net_name.voltage.csv]
    gets $voltages
    array unset worst_pin
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] name - - x y pin_voltage
        set drop [expr {$net_name eq "VDD" ? $supply - $pin_voltage : $pin_voltage}]
        switch -glob -- $name {
            u_tile* { set kind tile }
            u_*ram* { set kind SRAM }
            default { set kind row }
        }
        if {![info exists worst_pin($kind)] || $drop > [lindex $worst_pin($kind) 0]} {
            set worst_pin($kind) [list $drop $name $x $y]
        }
    }
    close $voltages

    set percent [expr {100 * $worst / $supply}]
    set line [format "%s worst %.1f mV (%.2f%% of %.1f V), %d feed points, %.2f mW" \
        $net_name [expr {$worst * 1e3}] $percent $supply $feed_count($net_name) $total_mw]
    foreach kind {tile SRAM row} {
        if {[info exists worst_pin($kind)]} {
            lassign $worst_pin($kind) drop name x y
            append line [format "\n    %s %.1f mV at %s (%.1f, %.1f)" $kind [expr {$drop * 1e3}] $name $x $y]
        }
    }
    puts "grid_ir: $line"
    puts $summary $line
    if {[info exists ::env(IR_LIMIT_PCT)] && $percent > $::env(IR_LIMIT_PCT)} {
        lappend over [format "%s drops %.2f%%" $net_name $percent]
    }
}
close $summary

if {[llength $over]} {
    error "grid_ir: [join $over {, }] against the top's $::env(IR_LIMIT_PCT)%"
}
