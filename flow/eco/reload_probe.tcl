# ROUTER READ-BACK PROBE
# Runs the router's first pass over a routed database without any change,
# as an ECO's detailed route begins, and writes the DEF before and after.
#   DATABASE  routed database (6_final.odb)
#   OUT       folder for before.def, after.def and drc.rpt
#   MODE      "plain": the database as it is
#             "clear": the non-default rules taken off for the pass
#             "keep":  as clear, and each such net gets its wire back when
#                      its shapes are unchanged, as flow/eco/apply.tcl does
#   ACCESS    optional file of pins, one a line, whose nets lose their wires
#             before the pass, as the ECO stage's next attempt does after
#             the router stopped on a pin without access point (DRT-1231)
# openroad -exit -no_init -threads 4 flow/eco/reload_probe.tcl
# flow/eco/def_nets_diff.py OUT/before.def OUT/after.def then lists the nets
# whose routing the pass changed.
source [file join [file dirname [file normalize [info script]]] wire_geometry.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set mode $::env(MODE)
if {$mode ni {plain clear keep}} {
    error "probe: MODE must be plain, clear or keep"
}
file mkdir $::env(OUT)
write_def $::env(OUT)/before.def

set unrouted {}
if {[info exists ::env(ACCESS)] && $::env(ACCESS) ne ""} {
    set file [open $::env(ACCESS)]
    foreach pin [split [string trim [read $file]] "\n"] {
        set pin [string trim $pin]
        if {$pin eq ""} {
            continue
        }
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name mterm_name]} {
            error "probe: unparsed pin '$pin'"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
            error "probe: no pin $pin"
        }
        set iterm [$inst findITerm $mterm_name]
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend unrouted [$net getName]
    }
    close $file
}
puts "probe: [llength $unrouted] nets without their wires ([join $unrouted {, }])"

set ruled {}
if {$mode ne "plain"} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        set held NULL
        set geometry {}
        if {$mode eq "keep" && $wire ne "NULL"} {
            set held [odb::dbWire_create $net 1]
            $held append $wire
            set geometry [eco_wire_geometry $wire]
        }
        lappend ruled [list $net $rule $held $geometry]
        $net setNonDefaultRule NULL
    }
}
puts "probe: $mode, [llength $ruled] nets without their non-default rule"

detailed_route -output_drc $::env(OUT)/drc.rpt -droute_end_iter 0 -verbose 1

set kept 0
foreach entry $ruled {
    lassign $entry net rule held geometry
    $net setNonDefaultRule $rule
    if {$held eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_wire_geometry $wire] eq $geometry} {
        odb::dbWire_destroy $wire
        set wire [odb::dbWire_create $net]
        $wire append $held
        incr kept
    }
    odb::dbWire_destroy $held
}
puts "probe: $kept nets got their wires back"
write_def $::env(OUT)/after.def
