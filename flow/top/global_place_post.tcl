# before the chains are stitched by location
source $::env(TOP_FLOW)/east_place.tcl
source $::env(TOP_FLOW)/scan_stitch.tcl

# new scan cells need their supplies and wires
global_connect
estimate_parasitics -placement

source $::env(TOP_FLOW)/placed_checks.tcl
