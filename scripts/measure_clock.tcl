foreach variable {DATABASE SPEF MODE_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "measure_clock: $variable must name a readable file"
    }
}
foreach variable {LIBERTY MODE CORNER} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "measure_clock: $variable is not set"
    }
}
foreach library $::env(LIBERTY) {
    if {![file readable $library]} {
        error "measure_clock: Liberty file $library is missing"
    }
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# MODE
# One mode and one corner in each session, because a port delay with a
# reference pin can't be read twice.
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set label "$::env(MODE) $::env(CORNER)"
set failures {}

# CLOCK PATH SLEW LIMITS
# Read back from the loaded constraints, so that a limit set in any sourced
# file counts.
close [file tempfile sdc_copy .sdc]
write_sdc -no_timestamp $sdc_copy
set file [open $sdc_copy]
set limits [dict create]
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_max_transition\s+-clock_path\s+(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> limit names]} {
        foreach name $names {
            dict set limits $name $limit
        }
    }
}
close $file
file delete $sdc_copy
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
        lappend failures "$label: the constraints set no clock-path slew limit on $name"
    }
}

# CLOCK TREE SLEW
# Every pin in the clock network, from the ports through buffers and gates to
# the register and macro clock pins
set pins {}
foreach clock [all_clocks] {
    lappend pins {*}[get_property $clock sources]
}
foreach pin [get_pins *] {
    if {[sta::is_clock $pin]} {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "measure_clock: $label has no pin in a clock network"
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
            if {$over < 20} {
                lappend failures [format "$label: %s at %.1f ps, over the %g ps limit of %s" \
                    [get_full_name $pin] $slew [dict get $limits $name] $name]
            }
            incr over
            break
        }
    }
}
set limit_text [join [lmap {name limit} $limits {format "%s %g ps" $name $limit}] ", "]
puts [format "clock slew %s: %d pins, worst %.1f ps at %s, limits %s" \
    $label [llength $pins] $worst $worst_pin [expr {$limit_text eq "" ? "none" : $limit_text}]]
if {$over > 20} {
    lappend failures "$label: [expr {$over - 20}] more pins over their limit"
}

# MACRO CLOCK PINS
# Insertion delay is the propagated arrival of the rising edge, late and
# early with the derates, and skew is the spread of the late arrivals.
if {[info exists ::env(CLOCK_PINS)] && $::env(CLOCK_PINS) ne ""} {
    set all_late {}
    set found 0
    foreach pattern $::env(CLOCK_PINS) {
        set group [get_pins -quiet $pattern]
        if {![llength $group]} {
            lappend failures "$label: no pin matches $pattern"
            continue
        }
        set late {}
        set early {}
        foreach pin $group {
            set arrival [get_property $pin arrival_max_rise]
            if {![sta::is_clock $pin] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
                lappend failures "$label: [get_full_name $pin] has no propagated clock arrival"
                continue
            }
            lappend late $arrival
            lappend early [get_property $pin arrival_min_rise]
            puts [format "clock pin %s %s: late %.1f ps, early %.1f ps, slew %.1f ps" $label [get_full_name $pin] \
                $arrival [lindex $early end] [get_property $pin slew_max]]
        }
        if {[llength $late]} {
            set latest [tcl::mathfunc::max {*}$late]
            set earliest [tcl::mathfunc::min {*}$late]
            puts [format "clock insertion %s %s: %d pins, %.1f to %.1f ps late, %.1f ps early at least, skew %.1f ps" \
                $label $pattern [llength $late] $earliest $latest [tcl::mathfunc::min {*}$early] \
                [expr {$latest - $earliest}]]
            lappend all_late {*}$late
            incr found [llength $late]
        }
    }
    if {[info exists ::env(CLOCK_PIN_COUNT)] && $found != $::env(CLOCK_PIN_COUNT)} {
        lappend failures "$label: $found macro clock pins measured, not $::env(CLOCK_PIN_COUNT)"
    }
    if {[llength $all_late]} {
        set latest [tcl::mathfunc::max {*}$all_late]
        set earliest [tcl::mathfunc::min {*}$all_late]
        puts [format "clock insertion %s all: %d pins, %.1f to %.1f ps late, skew %.1f ps" \
            $label [llength $all_late] $earliest $latest [expr {$latest - $earliest}]]
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures {
        puts "CLOCK FAIL: $failure"
    }
    error "measure_clock: [llength $failures] misses in $label"
}
puts "CLOCK PASS: $label"
