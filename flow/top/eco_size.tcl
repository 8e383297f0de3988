# SIZING ECO, CHOICE
# The swap ECO leaves tile input paths whose cells are SLVT already short of
# the allowance for the tile's optimistic views (ECO_TILE_*): on
# top_route_5_eco3 four pins of u_tile4, and flat timing missed setup by
# 0.4 ps at u_tile4/sin_ent1[176]. The top cells of those paths get a
# stronger drive of the same function and flavour here, and
# eco_size_apply.tcl makes the changes and routes the touched nets. As in
# eco.tcl, the parasitics are extracted from the routed wires in this session,
# which is therefore never written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_swap.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

source $::env(TOP_FLOW)/eco_slew.tcl

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_6_size.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The cells on the worst setup path to a pin, endpoint first, each as its
# instance name, without the tiles and SRAMs
proc size_path_cells {pin} {
    set names {}
    foreach end [find_timing_paths -path_delay max -to $pin] {
        foreach point [lreverse [get_property $end points]] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [$inst getName] ni $names} {
                lappend names [$inst getName]
            }
        }
    }
    return $names
}

proc size_slack {pin} {
    set ends [find_timing_paths -path_delay max -to $pin]
    if {![llength $ends]} {
        return 1e30
    }
    return [get_property [lindex $ends 0] slack]
}

# The same function and flavour at up to four times the drive, weakest first.
# Cells in DONT_USE_CELLS are left out.
proc size_stronger {master} {
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> stem drive suffix flavour]} {
        return {}
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^[string map {+ \\+} $stem]x(\\d+)(f?)_ASAP7_75t_$flavour\$" $name -> other_drive]} {
                continue
            }
            if {$other_drive <= $drive || $other_drive > 4 * $drive} {
                continue
            }
            if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
                continue
            }
            set excluded 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                lappend candidates [list $other_drive $other]
            }
        }
    }
    return [lmap entry [lsort -real -index 0 $candidates] {lindex $entry 1}]
}

# Worst setup slack over the loads of the nets that drive an instance's
# inputs, which a larger input pin slows down
proc size_input_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[llength $pin] != 1} {
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Worst hold slack at an instance's outputs
proc size_output_hold {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# TILE INPUTS
# Each tile input pin short of its allowance has the cells of its worst path
# tried at each stronger drive, and each cell keeps the one that gives the
# pin the most slack, if that gains at least 0.5 ps, leaves the cell's hold
# at or over the hold margin, and leaves the loads of its input nets at or
# over the setup margin (or no worse than before).
proc size_tile_inputs {offset factor margin setup_margin hold_margin} {
    set block [ord::get_db_block]
    set entries {}
    foreach pin [eco_tile_input_pins] {
        set slew [get_property $pin slew_max]
        set slack [get_property $pin slack_max]
        if {$slew eq "" || $slack eq "" || $slack > 1e20} {
            continue
        }
        set target [expr {$offset + $factor * $slew + $margin}]
        if {$slack < $target} {
            lappend entries [list $pin $slack $target]
        }
    }
    set sizes 0
    set results {}
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry pin slack target
        foreach name [size_path_cells $pin] {
            if {[size_slack $pin] >= $target} {
                break
            }
            set inst [$block findInst $name]
            set old [$inst getMaster]
            set input_before [size_input_slack $inst]
            set best $old
            set best_slack [size_slack $pin]
            foreach master [size_stronger $old] {
                $inst swapMaster $master
                set new_slack [size_slack $pin]
                set input_slack [size_input_slack $inst]
                if {$new_slack > $best_slack + 0.5 && [size_output_hold $inst] >= $hold_margin
                    && ($input_slack >= $setup_margin || $input_slack >= $input_before)} {
                    set best $master
                    set best_slack $new_slack
                }
            }
            $inst swapMaster $best
            if {$best ne $old} {
                puts [format "eco_size: %s %s to %s, %s %.1f ps" $name [$old getName] [$best getName] \
                    [get_full_name $pin] $best_slack]
                incr sizes
            }
        }
        lappend results [format "%s %.1f to %.1f for %.1f" [get_full_name $pin] $slack [size_slack $pin] $target]
    }
    puts "eco_size: $sizes cells sized up on [llength $entries] tile input pins under their allowance"
    return $results
}

set original_masters [dict create]
foreach inst [$block getInsts] {
    dict set original_masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco_size: timing before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Margins as in eco.tcl
set results [size_tile_inputs $::env(ECO_TILE_OFFSET) $::env(ECO_TILE_SLEW_FACTOR) $::env(ECO_TILE_SLEW_MARGIN) 1 1]

# The timer's figures after swapMaster are read again from the parasitics,
# as eco.tcl does
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
puts "eco_size: timing after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach line $results {
    lassign $line name
    puts "eco_size: $line, [format %.1f [size_slack [get_pins $name]]] ps on the parasitics read again"
}

# SIZE LIST
set sizes [open $::env(RESULTS_DIR)/5_6_size.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $original_masters $name]} {
        error "eco_size: instance $name is new"
    }
    if {[dict get $original_masters $name] ne $master} {
        puts $sizes [list $name $master]
        incr count
    }
}
close $sizes
puts "eco_size: $count cells to size"
file delete $spef
