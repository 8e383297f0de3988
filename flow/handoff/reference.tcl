foreach variable {DATABASE SPEF LIBERTY MODE_SDC CORNER OUT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "reference: $variable is not set"
    }
}
set root [expr {[info exists ::env(CONSTRAINTS_ROOT)] ? $::env(CONSTRAINTS_ROOT) : "."}]
set out_path [file normalize $::env(OUT)]
foreach path [list $::env(DATABASE) $::env(SPEF) $root/$::env(MODE_SDC) {*}$::env(LIBERTY)] {
    if {![file exists $path] || [file size $path] == 0} {
        error "reference: $path is missing or empty"
    }
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# SIGN-OFF CONSTRAINTS
# Read as sign-off reads them, one mode at one corner with the clocks
# propagated, so that at_mean_arrival picks the same reference registers.
# They source their inner files from the project's root, here the copy's.
set ::clock_tree_built 1
set here [pwd]
cd $root
source $::env(MODE_SDC)
cd $here

# REFERENCE PINS
# The constraints as the timer holds them name each reference pin.
set effective [file rootname $out_path].effective.sdc
write_sdc -no_timestamp $effective
set file [open $effective]
set text [read $file]
close $file
set references [dict create]
foreach {match clock pin} [regexp -all -inline -- \
        {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
}

# The arrivals are read from a timing updated with every constraint.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

set out [open $out_path.new w]
foreach clock [lsort [dict keys $references]] {
    set pins [dict keys [dict get $references $clock]]
    if {[llength $pins] != 1} {
        error "reference: $clock has [llength $pins] reference pins in $::env(MODE_SDC): [join $pins {, }]"
    }
    set pin [lindex $pins 0]
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrival $clock]} {
        error "reference: $pin has no rising arrival of $clock"
    }
    set seconds [lindex [dict values [dict get $arrival $clock]] 0]
    puts $out [format "reference %s %s %.1f %.1f %s" $clock $::env(CORNER) \
        [sta::time_sta_ui $seconds] [mean_clock_arrival $clock] $pin]
}

# Kept to compare the hand-off constraints against these
puts $out [format "slack setup %.2f hold %.2f" $setup $hold]
close $out
file rename -force $out_path.new $out_path
