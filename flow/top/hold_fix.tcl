# HOLD LEFT BY THE REPAIR
# repair_timing can spend all its passes on one endpoint that it cannot mend.
# Every endpoint still under the margin then gets one delay cell beside its
# pin, sized to the miss, wherever its setup slack keeps three times the delay
# added at FF.
proc hold_fix {margin prefix} {
    hold_fix_pins [hold_fix_endpoints] $margin $prefix
}

# register data and scan inputs, and the tiles' inputs
proc hold_fix_endpoints {} {
    set endpoints [get_pins -quiet -hierarchical {*/SI */D}]
    foreach pin [get_pins -quiet {u_tile*/*}] {
        if {[get_property $pin direction] eq "input"} {
            lappend endpoints $pin
        }
    }
    return $endpoints
}

proc hold_fix_pins {endpoints margin prefix} {
    set fixed 0
    set skipped 0
    foreach pin $endpoints {
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold >= $margin} {
            continue
        }
        set setup [get_property $pin slack_max]
        set miss [expr {$margin - $hold}]
        if {$miss <= 8} {
            set cell HB1xp67_ASAP7_75t_R
        } elseif {$miss <= 16} {
            set cell HB2xp67_ASAP7_75t_R
        } elseif {$miss <= 25} {
            set cell HB3xp67_ASAP7_75t_R
        } else {
            set cell HB4xp67_ASAP7_75t_R
        }
        if {$setup eq "" || $setup < 3 * $miss + 20} {
            incr skipped
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name ${prefix}_$fixed -net_name ${prefix}_net_$fixed
        incr fixed
    }
    puts "hold_fix: $fixed delay cells, $skipped endpoints left for lack of setup slack"
}

# HOLD CELLS ON SETUP MISSES
# A hold cell is sized at FF, where it is about half as slow as at SS, and
# the repair's passes can leave a path with hold to spare and setup short
# (top_route_5's global route: hdr_data[4] into the intake at -31.5 ps setup
# at SS with +54.9 ps hold at FF behind an HB4). On the worst path to each
# setup miss, each delay cell is made smaller, one size at a time, while the
# worst hold slack through it stays above the margin.
proc hold_trim {margin} {
    set trimmed 0
    set endpoints {}
    foreach pin [hold_fix_endpoints] {
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup < 0} {
            lappend endpoints $pin
        }
    }
    foreach pin $endpoints {
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} {
            continue
        }
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            set iterm [sta::sta_to_db_pin $point_pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^HB([2-4])xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
                continue
            }
            while {$size > 1} {
                set old [[$inst getMaster] getName]
                incr size -1
                replace_cell [$inst getName] HB${size}xp67_ASAP7_75t_$flavour
                set hold [get_property $point_pin slack_min]
                if {$hold eq "" || $hold < $margin} {
                    replace_cell [$inst getName] $old
                    break
                }
                incr trimmed
            }
        }
    }
    puts "hold_trim: [llength $endpoints] setup misses, $trimmed delay cells made smaller"
}
