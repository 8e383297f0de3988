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

# FUNCTIONAL CROSSINGS
# The two clocks are one here, but every scan flop takes SI, so the
# functional paths between clk and hclk flops carry nothing. The scan links
# between the clocks start at lockup latches, which stay timed. The only
# flops that still take D across the clocks are synchronizer first stages,
# which sample asynchronously as in func. The flop paths are timed in func,
# mbist and capture, and here bounded by one shift cycle with no hold check.
set hclk_flops [all_registers -clock hclk -edge_triggered]
set clk_flops [all_registers -clock clk -edge_triggered]
set_max_delay $clk_period -ignore_clock_latency -from $hclk_flops -to [get_clocks clk]
set_false_path -hold -from $hclk_flops -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from $clk_flops -to [get_clocks hclk]
set_false_path -hold -from $clk_flops -to [get_clocks hclk]
