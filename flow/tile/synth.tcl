source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set synth_args [list -top $::env(DESIGN_NAME) -flatten \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v \
    {*}[env_var_or_empty SYNTH_ARGS]]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:
opt -purge

# REGISTER NAMES
# Each flop is named after the register bit that it holds. The flops below
# store the inverted value, so the name carries _inv: the check of the final
# netlist against the RTL then pairs them by function and not by name.
splitnets
yosys rename -wire -suffix _inv t:*DFF*

# CLOCK GATES
# The test input is tied low here and moved to scan_en with the scan flops.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# ASAP7 flops have QN only. Storing the inverted value puts the inverter on
# the D side, where ABC folds it into the logic, and the flop then drives its
# loads and ports directly.
dfflegalize -cell {$_DFF_P_} x
set dff_map $::env(OBJECTS_DIR)/dff_map.v
set map_file [open $dff_map w]
puts $map_file "module \\\$_DFF_P_ (input D, input C, output Q);"
puts $map_file "    DFFHQNx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) _TECHMAP_REPLACE_ (.CLK(C), .D(~D), .QN(Q));"
puts $map_file "endmodule"
close $map_file
techmap -map $dff_map
techmap
opt

# CELL MAPPING
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
