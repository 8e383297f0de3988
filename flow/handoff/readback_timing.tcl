foreach variable {DESIGN NETLIST LIBERTY SPEF SDC CORNER REFERENCE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "readback: $variable is not set"
    }
}
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(REFERENCE) {*}$::env(LIBERTY)] {
    if {![file exists $path]} {
        error "readback: $path is missing"
    }
    if {[file size $path] == 0} {
        error "readback: $path is empty"
    }
}
set design $::env(DESIGN)
set failures {}

# NETLIST AND PARASITICS
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "readback: unread annotation report: $report"
}

# Drivers whose output has no load (the tree's dummy loads, spare ties)
# carry no wire and are left out of the SPEF.
set loaded {}
set listing 0
foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set listing 1
        continue
    }
    if {[string match "Found *" $line]} {
        set listing 0
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "readback: unread driver '$name' in the annotation report"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
puts "checked: $::env(SPEF), $unannotated drivers without parasitics ([llength $loaded] with loads),\
    $partial partially annotated"
if {[llength $loaded] || $partial} {
    lappend failures "$::env(SPEF) leaves [llength $loaded] loaded drivers unannotated, such as\
        [join [lrange $loaded 0 2] {, }], and $partial in part"
}

# CONSTRAINTS
# Read as chip integration reads them, with the corner set and nothing of
# the sign-off tool loaded.
if {[llength [info commands at_mean_arrival]]} {
    error "readback: the sign-off helper is loaded"
}
set mle_corner $::env(CORNER)
read_sdc $::env(SDC)
if {[llength [info commands at_mean_arrival]]} {
    error "readback: $::env(SDC) loads the sign-off helper, which chip integration does not have"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The same slack as the sign-off constraints gave on the routed database
set file [open $::env(REFERENCE)]
set text [read $file]
close $file
if {![regexp -line {^slack setup (\S+) hold (\S+)$} $text -> reference_setup reference_hold]} {
    error "readback: $::env(REFERENCE) holds no slack line"
}
puts [format "checked: %s at %s, setup %.2f ps (sign-off constraints %.2f), hold %.2f ps (%.2f)" \
    [file tail $::env(SDC)] $::env(CORNER) $setup $reference_setup $hold $reference_hold]
if {abs($setup - $reference_setup) > 0.01 || abs($hold - $reference_hold) > 0.01} {
    lappend failures [format "%s at %s times setup %.2f and hold %.2f ps, the sign-off constraints %.2f and %.2f" \
        $::env(SDC) $::env(CORNER) $setup $hold $reference_setup $reference_hold]
}

# VERDICT
foreach failure $failures {
    puts "READBACK FAIL: $failure"
}
if {[llength $failures]} {
    error "readback: [llength $failures] misses in the timing views of $design"
}
puts "READBACK PASS: $::env(SDC) and $::env(SPEF) at $::env(CORNER) on $::env(NETLIST)"
