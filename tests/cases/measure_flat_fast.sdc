# Bad input: the tile's functional constraints at 800 ps, which its slot
# paths can't meet.
set clk_period 800
create_clock -name clk -period $clk_period [get_ports clk]
source constraints/tile/margins.sdc
set_case_analysis 0 [get_ports scan_en]
source constraints/tile/ports.sdc
