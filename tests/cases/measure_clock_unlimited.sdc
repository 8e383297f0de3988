# Bad input: the tile's clock and ports without its margins, so nothing
# limits the slew on the clock path.
set clk_period 888
create_clock -name clk -period $clk_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
source constraints/tile/ports.sdc
