# One corner is loaded in each session. With several, every view gets the
# slow corner's clock-to-output, which hides hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEW CONSTRAINTS
# The committed constraints with their sourced files inlined and without
# set_driving_cell and set_load. write_timing_model would count the clock
# driver into every arc, and the top then reads hold about 25 ps better than
# flat timing. The output loads were counted twice, once in the arc and once
# by the model's load table, which made clock to output 9 to 15 ps slow at SS.
proc inline_sdc {path channel} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            inline_sdc $inner $channel
        } elseif {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
            puts $channel $line
        }
    }
    close $file
}

set sdc_copy $::env(VIEWS_DIR)/mle_tile_views.sdc
set channel [open $sdc_copy w]
inline_sdc $::env(TILE_SDC) $channel
close $channel

set ::clock_tree_built 1
source $sdc_copy
set_propagated_clock [all_clocks]

# CLOCK SLEW
# The top drives each tile's clock pin from a driver beside it, and the
# views assume that driver's slew at the corner.
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]

# TIMING VIEW
# The model must not include the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mle_tile_$::env(VIEW) -cell_name mle_tile \
    $::env(VIEWS_DIR)/mle_tile_$::env(VIEW).lib

# ABSTRACT
if {$::env(VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/mle_tile.lef
}
