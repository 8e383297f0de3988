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
