# Bad input: the tile's header load budget counted from a chain's lockup
# latch, not from the register nearest the mean clock arrival.
set clk_period 888
create_clock -name clk -period $clk_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set outside [list -clock clk -reference_pin [get_pins scan_lockup_0/CLK]]
set_input_delay {*}$outside -max 250 [get_ports hld_*]
set_input_delay {*}$outside -min 0 [get_ports hld_*]
