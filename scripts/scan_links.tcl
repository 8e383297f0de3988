foreach variable {DATABASE SPEF MODE_SDC} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        error "scan_links: $variable must name a readable file"
    }
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# LINKS OUT OF TILE CHAINS
# Each tile chain ends on a lockup latch, which launches on the falling edge.
# The worst setup path through each tile scan output, and the worst of all.
set rows {}
foreach pin [get_pins {u_tile*/scan_out[*]}] {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} {
        continue
    }
    lappend rows [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path endpoint]]]
}
if {![llength $rows]} {
    error "scan_links: no timed path leaves a tile scan output in $::env(MODE)"
}
set rows [lsort -real -index 0 $rows]
lassign [lindex $rows 0] slack from to
puts [format "scan links %s %s: %d tile scan outputs timed, worst setup %.1f ps from %s to %s" \
    $::env(MODE) $::env(CORNER) [llength $rows] $slack $from $to]
