# CLOCK NET CHECK
# The clock network's buffers as the clock stage left them are written to a
# list. Each later stage compares: a buffer that a timing, hold or design
# repair put into a clock net, or one that it took out, stops the flow.
proc clock_network_buffers {} {
    set names {}
    foreach net [clock_split_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    lappend names [$inst getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# The list is written once the network is legal, and its buffers are fixed
# in place: the legalizations after the timing and hold repairs had moved
# split buffers away and left a net at 76.5 ps.
proc clock_network_write {path} {
    set names [clock_network_buffers]
    set file [open $path w]
    puts $file [join $names "\n"]
    close $file
    set block [ord::get_db_block]
    foreach name $names {
        [$block findInst $name] setPlacementStatus FIRM
    }
}

proc clock_network_check {path stage {allowed ""}} {
    if {![file readable $path]} {
        error "clock_network_check: no clock buffer list $path"
    }
    set file [open $path]
    set before [lsort -unique [split [string trim [read $file]] "\n"]]
    close $file
    set after [clock_network_buffers]
    set added {}
    foreach name $after {
        if {[lsearch -sorted -exact $before $name] < 0 && ($allowed eq "" || ![string match $allowed $name])} {
            lappend added $name
        }
    }
    set removed {}
    foreach name $before {
        if {[lsearch -sorted -exact $after $name] < 0} {
            lappend removed $name
        }
    }
    puts "clock_network_check: $stage, [llength $after] clock buffers, [llength $added] added, [llength $removed] removed"
    if {[llength $added] || [llength $removed]} {
        error "clock_network_check: $stage changed the clock network: added [lrange $added 0 9], removed [lrange $removed 0 9]"
    }
}

# Worst slew in the clock network, and its pin
proc clock_network_worst_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach net [clock_split_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# Worst slew, capacitance and fanout at every corner, and the worst slew in
# the clock network
proc electrical_report {stage} {
    puts "electrical: $stage"
    report_check_types -max_slew -max_capacitance -max_fanout
    lassign [clock_network_worst_slew] worst worst_pin
    puts [format "electrical: worst clock network slew %.1f ps at %s" $worst $worst_pin]
}
