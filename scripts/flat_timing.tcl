set start [clock seconds]
foreach variable {NETLISTS SPEF MODE_SDC LIBERTY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat_timing: $variable is not set"
    }
    foreach path $::env($variable) {
        if {![file readable $path]} {
            error "flat_timing: $variable names $path, which is missing"
        }
    }
}
foreach variable {DESIGN MODE CORNER REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "flat_timing: $variable is not set"
    }
}
set label "$::env(DESIGN) $::env(MODE) $::env(CORNER)"
set report [open $::env(REPORT) w]
set failures {}

proc note {line} {
    puts $line
    puts $::report $line
}

# DESIGN
# One corner in each session. With several loaded, the latencies of one
# corner are mixed into the other's clock arrival.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN)

# PARASITICS
# Each instance of a hardened block gets the block's own SPEF, joined to the
# level's nets at the block pins. The level's SPEF must be read first,
# because a net read at the top replaces what the blocks added to it. Both
# were extracted once by the flow at typical RC, so the corner changes the
# cells only.
read_spef $::env(SPEF)
set blocks {}
if {[info exists ::env(BLOCK)] && $::env(BLOCK) ne ""} {
    if {![info exists ::env(BLOCK_SPEF)] || ![file readable $::env(BLOCK_SPEF)]} {
        error "flat_timing: BLOCK_SPEF must name the readable SPEF of $::env(BLOCK)"
    }
    set blocks [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(BLOCK)" *] {
        get_full_name $cell
    }]]
    if {![llength $blocks]} {
        error "flat_timing: $::env(DESIGN) holds no instance of $::env(BLOCK)"
    }
    foreach instance $blocks {
        read_spef -path $instance $::env(BLOCK_SPEF)
    }
}
note "flat timing $label: [llength [get_cells -hierarchical *]] instances, [llength $blocks] of them blocks"

# A driver with loads and no parasitics, or a load left out of its driver's
# parasitics, would be timed with no wire.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
set section ""
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (.*) drivers} $line -> section]} {
        continue
    }
    if {[regexp {^  (\S+)} $line -> load]} {
        lappend bare $load
    } elseif {[regexp {^ (\S+)} $line -> driver] && $section eq "unannotated"} {
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        if {[llength $net] && $net ne "NULL"
            && [llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
            lappend bare $driver
        }
    }
}
if {[llength $bare]} {
    lappend failures "[llength $bare] drivers or loads have no parasitics, such as [join [lrange $bare 0 2] {, }]"
}
note "parasitics $label: SPEF extracted once at typical RC and read unchanged,\
 [llength $bare] drivers or loads without parasitics"

# PORT BUDGET REFERENCE
# Sign-off reads the blocks and SRAMs as Liberty macros, so at_mean_arrival
# there takes the mean clock arrival over the level's own registers. Here it
# would see the registers inside the blocks as well and pick another
# reference pin, so every port delay is given sign-off's reference instead.
# Each register of the level's own counts midway between its earliest early
# and latest late clock arrival at its launching edge, and the reference is
# the register whose rising edge arrives nearest the mean of these, the
# first by name among equals. A level without blocks or macros has the same
# registers here as at sign-off, so there the constraints must already count
# from this register.
set block_prefixes [lmap instance $blocks {string cat $instance /}]
set references [dict create]

proc inside_block {name} {
    foreach prefix $::block_prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

proc launching_edge {pin} {
    set launch ""
    foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
            continue
        }
        # A clock gate or divider passes the clock on and is no sink.
        if {[sta::is_clock [$edge to_pin]]} {
            return ""
        }
        set launch [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    return $launch
}

# Clock arrivals at a pin, by the edge they started from
proc clock_latencies {pin transition clock} {
    set name [get_name $clock]
    set found [dict create]
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> tag_clock mark] && $tag_clock eq $name} {
                set source [expr {$mark eq "^" ? "rise" : "fall"}]
                dict lappend found $source [expr {[$path arrival] - [$clock time $source]}]
            }
        }
        $paths finish
    }
    return $found
}

proc midway {times} {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Found once for each clock, as {pin name whole}
proc port_reference {clock_name given} {
    global references label
    if {[dict exists $references $clock_name]} {
        return [dict get $references $clock_name]
    }
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} {
        error "flat_timing: a port delay names clock $clock_name, which is not one clock"
    }
    worst_slack -max
    set total 0.0
    set count 0
    set left_out 0
    set rising {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set instance [get_cells -of_objects $pin]
        if {[inside_block $name] || [get_property $instance is_memory] || [get_property $instance is_macro]} {
            incr left_out
            continue
        }
        set edge [launching_edge $pin]
        if {$edge eq ""} {
            continue
        }
        set times [concat {*}[dict values [clock_latencies $pin $edge $clock]]]
        if {![llength $times]} {
            continue
        }
        set total [expr {$total + [midway $times]}]
        incr count
        set upright [clock_latencies $pin rise $clock]
        if {[dict exists $upright rise]} {
            lappend rising [list $name $pin [midway [dict get $upright rise]]]
        }
    }
    set whole [expr {$left_out == 0}]
    if {!$count} {
        # Sign-off counts from the clock's ideal edge when no register of the
        # level's own takes the clock.
        dict set references $clock_name [list "" "" $whole]
        note "reference $label $clock_name: no register of the level's own, port delays from the ideal clock edge"
        return [dict get $references $clock_name]
    }
    if {![llength $rising]} {
        error "flat_timing: $clock_name reaches every register inverted, so it has no reference pin"
    }
    set mean [expr {$total / $count}]
    set ranked [lmap entry [lsort -index 0 $rising] {
        list {*}$entry [expr {abs([lindex $entry 2] - $mean)}]
    }]
    lassign [lindex [lsort -real -index 3 $ranked] 0] name pin arrival
    dict set references $clock_name [list $pin $name $whole]
    set line [format "reference %s %s: %s at %.1f ps, mean %.1f ps over %d registers of the level's own" \
        $label $clock_name $name [sta::time_sta_ui $arrival] [sta::time_sta_ui $mean] $count]
    if {$given ne $name} {
        append line ", in place of $given"
    }
    note $line
    return [dict get $references $clock_name]
}

proc port_delay {command arguments} {
    global failures
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock_at [lsearch -exact $arguments -clock]
        if {$clock_at < 0} {
            error "flat_timing: $command with a reference pin and no clock: $arguments"
        }
        set clock_name [lindex $arguments $clock_at+1]
        set given [lindex $arguments $at+1]
        catch {set given [get_full_name $given]}
        lassign [port_reference $clock_name $given] pin name whole
        set right [expr {$name eq "" ? "the ideal clock edge" : "$name, the register nearest the mean"}]
        set miss "$clock_name port delays count from $given in the constraints, not from $right"
        if {$whole && $given ne $name && $miss ni $failures} {
            lappend failures $miss
        }
        if {$pin eq ""} {
            set arguments [lreplace $arguments $at $at+1]
        } else {
            lset arguments $at+1 $pin
        }
    }
    sta_$command {*}$arguments
}
foreach command {set_input_delay set_output_delay} {
    rename $command sta_$command
    proc $command {args} "port_delay $command \$args"
}

# MODE
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated flop untimed in shift and move the mean clock
# arrival that the port budgets count from. In shift the case value of
# scan_en is therefore put on the scan flops' SE pins instead of the port,
# so the gates pass the clock.
if {$::env(MODE) eq "shift"} {
    rename set_case_analysis sta_set_case_analysis
    proc set_case_analysis {value objects} {
        set names {}
        foreach object $objects {
            lappend names [get_full_name $object]
        }
        if {$names eq "scan_en" && $value == 1} {
            set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
            sta_set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
            note "shift: scan_en held at 1 on [llength $scan_flops] scan flops' SE pins"
        } else {
            sta_set_case_analysis $value $objects
        }
    }
}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# UNTIMED ENDPOINTS
# An endpoint that no clock reaches has no slack, so the figures below would
# leave it out.
with_output_to_variable text {check_setup -unconstrained_endpoints}
set untimed 0
regexp {There are (\d+) unconstrained endpoints} $text -> untimed
note "untimed $label: $untimed unconstrained endpoints"
if {$untimed} {
    lappend failures "$untimed endpoints are not timed"
}

# SLACK
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        lappend failures "no $check path is timed"
        note "$check $label: no path"
        continue
    }
    note [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $label $worst $total \
        [sta::endpoint_violation_count $side]]
    if {$worst < 0} {
        lappend failures [format "%s slack %.1f ps" $check $worst]
    }
}

# HOLD INSIDE BLOCKS
# Register to register hold within each block instance, to hold against the
# block timed alone. A level without blocks reports its own.
set registers [all_registers -cells]
set groups [dict create]
if {[llength $blocks]} {
    foreach cell $registers {
        set name [get_full_name $cell]
        set slash [string first / $name]
        if {$slash > 0} {
            dict lappend groups [string range $name 0 [expr {$slash - 1}]] $cell
        }
    }
} else {
    dict set groups design $registers
}
set alone ""
if {[info exists ::env(ALONE_REPORT)] && $::env(ALONE_REPORT) ne ""} {
    if {![file readable $::env(ALONE_REPORT)]} {
        error "flat_timing: ALONE_REPORT names $::env(ALONE_REPORT), which is missing"
    }
    set file [open $::env(ALONE_REPORT)]
    if {![regexp -line {^hold .* inside design: (\S+) ps} [read $file] -> alone]} {
        error "flat_timing: $::env(ALONE_REPORT) has no hold inside the design"
    }
    close $file
}
foreach group [lsort [dict keys $groups]] {
    if {[llength $blocks] && $group ni $blocks} {
        continue
    }
    set cells [dict get $groups $group]
    set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        lappend failures "no hold path inside $group"
        continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set line [format "hold %s inside %s: %.1f ps" $label $group $slack]
    if {$alone ne ""} {
        append line [format ", alone %.1f ps, flat minus alone %.1f ps" $alone [expr {$slack - $alone}]]
    }
    note $line
}

# WORST PATHS
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
}
puts $report $text

# VERDICT
set minutes [expr {([clock seconds] - $start) / 60.0}]
note [format "run time %s: %.1f min" $label $minutes]
if {[llength $failures]} {
    foreach failure $failures {
        note "FLAT FAIL: $label: $failure"
    }
    close $report
    error "flat_timing: [llength $failures] misses in $label"
}
note "FLAT PASS: $label"
close $report
