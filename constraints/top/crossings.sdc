# TAP AND CORE
# tck and clk are asynchronous. Each crossing is a request through a two-flop
# synchronizer with the data held by the sender, so a path only needs to be
# shorter than one core cycle and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The MBIST status goes back to the TAP under the same handshake.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer of
# its own clock. Its paths are bounded by one cycle of that clock and have no
# hold check. In capture the resets come straight from the pins, and the tester
# moves them only between capture pulses, so one 5 ns shift cycle bounds them.
if {$mode eq "capture"} {
    set core_reset_bound 5000
    set fabric_reset_bound 5000
} else {
    set core_reset_bound $clk_period
    set fabric_reset_bound $hclk_period
}
# The core reset reaches the clk and hclk synchronizers and the ready gates.
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The ready outputs fall with rst_n through the synchronizers' asynchronous
# clear, not on a clock edge, so their output budgets are added back and the
# bound holds from pin to pin.
set_max_delay [expr {$core_reset_bound + $hdr_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports hdr_ready]
set_max_delay [expr {$core_reset_bound + $res_budget}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports res_valid]
# The fabric reset serves the register port alone.
set_max_delay $fabric_reset_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
# The TAP reset clears the TAP flops directly and is bounded by one tck cycle.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
