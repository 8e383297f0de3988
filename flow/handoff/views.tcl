foreach variable {DESIGN DATABASE SPEF LIBERTY VIEW_SDC CORNER OUT_DIR} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "views: $variable is not set"
    }
}
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(VIEW_SDC) {*}$::env(LIBERTY)] {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
}
set design $::env(DESIGN)
set corner $::env(CORNER)

# One corner is loaded in each session. With several, every view gets the
# slow corner's clock-to-output, which hides hold at the level above.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# TIMING VIEW
# The hand-off constraints without set_driving_cell, and without the source
# latency, which the level above adds from its own tree.
set mle_corner $corner
source $::env(VIEW_SDC)
set_clock_latency -source 0 [all_clocks]

# The tile assumes the slew that the top's clock driver beside its pin
# delivers, as the tile flow's views do.
if {[info exists ::env(CLOCK_SLEW)]} {
    if {![string is double -strict $::env(CLOCK_SLEW)]} {
        error "views: CLOCK_SLEW is '$::env(CLOCK_SLEW)', not a number of ps"
    }
    set_input_transition $::env(CLOCK_SLEW) [get_ports clk]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_DIR)/${design}_$corner.lib

# ABSTRACT
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
