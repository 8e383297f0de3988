# CLOCKS
set clk_period 888
set hclk_period 2500
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
set mode func
# functional mode, with the reset synchronizers in use
if {![info exists ::env(TEST_MODE_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The flow leaves test_mode free so that its port and the reset bypass
    # nets behind it get buffers: held constant they are skipped by the
    # repair. test_mode changes only with the clocks stopped (see the
    # interface constraints), so its fan-out gets that long.
    set_max_delay 5000 -from [get_ports test_mode]
}
if {![info exists ::env(SCAN_EN_FREE)]} {
    # The flow leaves scan_en free so that the shift paths get hold repair too.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en itself changes only with the clocks stopped for a shift period,
    # so its fan-out to every scan flop and clock gate gets that long.
    set_max_delay 5000 -from [get_ports scan_en]
}

# INTERFACES
source constraints/top/ports.sdc

# CROSSINGS
source constraints/top/crossings.sdc
source constraints/top/fabric_crossings.sdc
