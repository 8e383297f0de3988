# CLOCK BALANCE
# The register branch, or the tiles' side, gets delay stages until the mean
# register clock arrival equals the tiles' pin arrival plus their internal
# latency, both at SS by the placement estimate. The tiles' figure is the
# mean of the min and max clock tree path in their slow view.
estimate_parasitics -placement

# PINS
# Register clock pins of clk: flops, latches and clock gates, SRAMs and
# tiles aside
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"} {
        lappend register_pins $pin
    }
}
set tile_pins {}
foreach entry $::tile_clock_pins {
    lappend tile_pins [get_pins [join $entry /]]
}
set block [ord::get_db_block]
set register_root [$block findInst clk_trunk_registers]
set tile_latency [clock_trunk_tile_latency $::env(TILE_SLOW_LIB)]

# One delay stage on the register branch or on the tiles' side, measured,
# then as many more as the difference takes
set stages 0
for {set round 0} {$round < 3} {incr round} {
    set tile_arrival [clock_trunk_mean_arrival $tile_pins]
    set register_arrival [clock_trunk_mean_arrival $register_pins]
    set difference [expr {$tile_arrival + $tile_latency - $register_arrival}]
    puts [format "clock_trunk: tiles %.1f ps, tile latency %.1f ps, registers %.1f ps, difference %.1f ps" \
        $tile_arrival $tile_latency $register_arrival $difference]
    if {abs($difference) < $::env(CLOCK_TRUNK_BALANCE)} {
        break
    }
    if {$round == 0} {
        set count 1
    } else {
        set count [expr {max(1, int(round(abs($difference) / $stage_delay)))}]
    }
    set before $register_arrival
    if {$difference < 0} {
        set before [expr {-$tile_arrival}]
    }
    for {set i 0} {$i < $count} {incr i} {
        if {$difference > 0} {
            set load [$register_root findITerm A]
        } else {
            set load [[$block findInst clk_trunk_tiles] findITerm A]
        }
        set location [[$load getInst] getLocation]
        set net [$load getNet]
        $load disconnect
        set stage_net [clock_trunk_buffer clk_trunk_delay_$stages [lindex $location 0] [lindex $location 1] $net]
        $load connect $stage_net
        incr stages
    }
    estimate_parasitics -placement
    if {$round == 0} {
        if {$difference > 0} {
            set after [clock_trunk_mean_arrival $register_pins]
        } else {
            set after [expr {-[clock_trunk_mean_arrival $tile_pins]}]
        }
        set stage_delay [expr {max(1.0, abs($after - $before))}]
    }
}
if {abs($difference) >= $::env(CLOCK_TRUNK_BALANCE)} {
    write_db $::env(RESULTS_DIR)/4_1_clock_trunk_failed.odb
    error [format "clock_trunk: registers and tiles still %.1f ps apart after %d delay stages" $difference $stages]
}
puts "clock_trunk: $stages delay stages"
