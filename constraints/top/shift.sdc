# CLOCKS
# The chains pass between clk and hclk flops through lockup latches, so both
# clocks come from one shift clock here and the crossings are timed.
set clk_period 5000
set hclk_period 5000
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
set mode shift
# shift bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# every scan flop and clock gate on its test input
set_case_analysis 1 [get_ports scan_en]

# INTERFACES
source constraints/top/ports.sdc

# SHIFT CLOCK SKEW
# Chip integration may deliver clk and hclk up to 50 ps apart at the ports in
# shift. The skew is added to the uncertainty of the paths between them.
set port_skew 50
set_clock_uncertainty -setup [expr {27 + $port_skew}] -from [get_clocks clk] -to [get_clocks hclk]
set_clock_uncertainty -setup [expr {27 + $port_skew}] -from [get_clocks hclk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks clk] -to [get_clocks hclk]
set_clock_uncertainty -hold [expr {8 + $port_skew}] -from [get_clocks hclk] -to [get_clocks clk]

# CROSSINGS
source constraints/top/crossings.sdc

# SYNCHRONIZERS
# The two clocks are one here, but the request synchronizers between them
# still sample asynchronously, as in func: one core cycle and no hold check.
# Their first stages are the only flops that take D across the clocks in
# shift, since every scan flop takes SI.
set sync_inputs [get_pins {*u_sync*stage1*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -through $sync_inputs -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -through $sync_inputs -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -through $sync_inputs -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -through $sync_inputs -to [get_clocks hclk]
