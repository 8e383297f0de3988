# PARASITICS PER CORNER
# The stock report reads the SPEF once, which leaves the fast corner on the
# slow corner's annotation. ASAP7 has one set of extraction rules, so the
# same SPEF is read for each corner.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SETUP AT SS, HOLD AT FF
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
