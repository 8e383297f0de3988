source $::env(TOP_FLOW)/scan_plan.tcl
scan_stitch 0
