# STAND-IN START FOR A TRIAL OF THE ECO STAGE
# Writes a routed top with fillers, in the form of the release's final
# database (6_final.odb, .def and .v), from an earlier routed stage, so that
# the ECO stage (cone.py, then apply.tcl) can be tried on the top before the
# release's own final database has been rebuilt. Not part of make: a trial
# only, and its results are not the release's.
#   RESULTS_DIR  folder with the routed database and its SDC
#   DATABASE     file name of the routed database in it (5_2_route.odb)
#   SDC          file name of its SDC (5_1_grt.sdc)
# Run through the ORFS Makefile's run target with the top's configuration:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk ... \
#       run RUN_SCRIPT=flow/eco/standin.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) $::env(SDC)
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "standin: $fillers fillers in the routed database"
if {$fillers == 0} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
