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
# Sign-off's ir check gives them M7's 0.401 ohm per square instead, which
# reads 1.0 to 1.5 mV higher on this grid.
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
# Each point is a square as wide as the bump's pin, as sign-off feeds it. A
# smaller point lands on the one node of the strap's centre line nearest to
# it, and PSM joins that line to the V8 arrays at one end only, so one point
# of every bump fed nothing and VSS read 5.5 mV high.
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
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}]]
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
        lassign $bump x y feed_size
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
            puts $vsrc [format "%.3f,%.3f,%.3f,%.2f" $x $point_y $feed_size $voltage]
            lappend entries [format {["M9", %.3f, %.3f]} $x $point_y]
        }
        puts $table "    [join $entries {, }],"
    }
    puts $table "\]"
    close $vsrc
    set feed_count($net_name) [expr {3 * [llength $bumps]}]
}
close $table

# LOADS
# Every instance draws its power of the workload run at its own supply pins.
# That run has no power for the tiles, which take their own sign-off figure,
# and only leakage for the SRAMs, whose run-time views leave out internal
# power, so the stated macro figure is added to it.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set power_file [open $::env(POWER_TABLE)]
if {[gets $power_file] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "grid_ir: $::env(POWER_TABLE) is not an instance power table"
}
while {[gets $power_file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "grid_ir: unparsed line in $::env(POWER_TABLE): $line"
    }
    set table_mw([lindex $fields 0]) [expr {[lindex $fields 5] * 1e3}]
}
close $power_file

# The table writes names without escapes. A name that two instances share
# would find its row gone the second time.
set total_mw 0.0
set load_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set row_name [string map {\\ {}} $name]
    if {![info exists table_mw($row_name)]} {
        error "grid_ir: $name has no row in the power table"
    }
    set power_mw $table_mw($row_name)
    unset table_mw($row_name)
    switch -- [[$inst getMaster] getName] {
        mle_tile {
            set power_mw $::env(TILE_MW)
            set kind($name) tile
        }
        fakeregfile_128x64 {
            set power_mw [expr {$power_mw + $::env(LIST_RAM_MW)}]
            set kind($name) SRAM
        }
        fakeram_256x64 {
            set power_mw [expr {$power_mw + $::env(BUFFER_RAM_MW)}]
            set kind($name) SRAM
        }
    }
    if {$power_mw > 0} {
        set_pdnsim_inst_power -inst $name -power [expr {$power_mw * 1e-3}]
        set total_mw [expr {$total_mw + $power_mw}]
        incr load_count
    }
}
if {[array size table_mw]} {
    error "grid_ir: [lindex [array names table_mw] 0] of the power table is not in the database"
}
puts [format "grid_ir: %.2f mW in %d loads" $total_mw $load_count]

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
    if {![regexp {Total power\s*:\s*(\S+)e(\S+) W} $report -> mantissa exponent]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst]} {
        error "grid_ir: no IR report for $net_name"
    }
    # PSM prints the power to three digits
    set psm_power [expr {$mantissa * pow(10, $exponent)}]
    if {abs($psm_power * 1e3 - $total_mw) > 0.5e3 * pow(10, $exponent - 2)} {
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
        set pin_kind [expr {[info exists kind($name)] ? $kind($name) : "cell"}]
        if {![info exists worst_pin($pin_kind)] || $drop > [lindex $worst_pin($pin_kind) 0]} {
            set worst_pin($pin_kind) [list $drop $name $x $y]
        }
    }
    close $voltages

    set percent [expr {100 * $worst / $supply}]
    set line [format "%s worst %.1f mV (%.2f%% of %.1f V), %d feed points, %.2f mW" \
        $net_name [expr {$worst * 1e3}] $percent $supply $feed_count($net_name) $total_mw]
    foreach pin_kind {tile SRAM cell} {
        if {[info exists worst_pin($pin_kind)]} {
            lassign $worst_pin($pin_kind) drop name x y
            append line [format "\n    %s %.1f mV at %s (%.1f, %.1f)" $pin_kind [expr {$drop * 1e3}] $name $x $y]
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
