# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The kit's SRAM views are typical only, so they get twice the derate, on
# their delays and on their setup and hold checks. For a check, OpenSTA
# applies the late factor to setup and the early factor to hold, so both
# lengthen the check.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# CLOCK SLEW
# The kit's clock pins are held to 60 ps at typical, and the tree is built to
# meet that at the slow corner.
set_max_transition 60 -clock_path [all_clocks]

# DRIVERS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk hclk tck}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n hresetn trst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {hdr_valid hdr_data[*] res_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {tap_tdi tap_tms}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in[*]}]

# LOADS
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# HEADER INTAKE
set hdr_budget 578
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $hdr_budget [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$outside -max $hdr_budget [get_ports hdr_ready]
set_output_delay {*}$outside -min 0 [get_ports hdr_ready]

# MATCH RESULT
set res_budget 400
set_input_delay {*}$outside -max $res_budget [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max $res_budget [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# SCAN AND TEST
# The tester reaches the chains through the chip's pads and test multiplexers,
# which take 40% of the cycle on each side. It strobes scan_out only in
# shift. In the other modes scan_out keeps a nominal 5% of the cycle: the
# tile chains end on lockup latches, which launch on the falling edge, and
# 40% of the functional cycle would leave them 89 ps to reach the pin.
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
if {$mode eq "shift"} {
    set_output_delay {*}$outside -max [expr {0.4 * $clk_period}] [get_ports {scan_out[*]}]
} else {
    set_output_delay {*}$outside -max [expr {0.05 * $clk_period}] [get_ports {scan_out[*]}]
}
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The tester changes scan_en and test_mode only with the clocks stopped, so
# they are given the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# AHB-LITE
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$outside -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# TAP
# tap_tdo leaves on the falling edge and is sampled on the next rising one.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 [get_ports {tap_tdi tap_tms}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tdi tap_tms}]
set_output_delay {*}$outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# RESETS
# The crossing constraints bound each reset from its pin, with the clock
# latency ignored. A zero input delay on the reset's own clock gives those
# paths a launch clock, so that the paths that the reset bypass opens in
# shift and capture are timed as well. It counts from the clock edge at the
# pin: a reference register would add its latency, which the bound does not
# take off (-495 ps at SS from rst_n to the result side's synchronizer).
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock hclk -max 0 [get_ports hresetn]
set_input_delay -clock hclk -min 0 [get_ports hresetn]
set_input_delay -clock tck -max 0 [get_ports trst_n]
set_input_delay -clock tck -min 0 [get_ports trst_n]
