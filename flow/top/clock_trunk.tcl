# CLOCK TRUNK
# The tree builder makes the register tree alone: the tiles' clock pins and
# the SRAMs' are held off it (pre_cts.tcl). This script replaces the
# builder's root wire with a trunk from the clk pin up the middle channel of
# the south row to the centre of the tiles' clock pins on the spine. From there one branch feeds the register
# tree and an H of repeaters feeds a driver beside each tile's clock pin.
# clock_balance.tcl then sets the register branch's delay.

# Liberty figure of the tile's clock pin: mean of its min and max clock tree
# path, rise
proc clock_trunk_tile_latency {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern {timing_type\s*:\s*KIND\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "clock_trunk: no $kind rise arc in $liberty"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc clock_trunk_buffer {name x y input_net {cell ""}} {
    set block [ord::get_db_block]
    if {$cell eq ""} {
        set cell $::env(CLOCK_TRUNK_CELL)
    }
    set master [[ord::get_db] findMaster $cell]
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Repeaters at equal steps from one point to another, none further apart
# than the segment length; returns the net of the last one, at the end point,
# which is of the given cell.
proc clock_trunk_line {name from to input_net {last_cell ""}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / double($::clock_trunk_segment))))}]
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [clock_trunk_buffer ${name}_$step $x $y $net [expr {$step == $steps ? $last_cell : ""}]]
    }
    return $net
}

proc clock_trunk_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ::clock_trunk_segment [expr {$::env(CLOCK_TRUNK_SEGMENT) * $dbu}]

# REGISTER TREE ROOT
# The first net from the clk pin that branches or feeds a tree buffer. The
# repeaters that the builder put ahead of it on its root wire go, and the
# trunk drives that net instead.
set port_net [[$block findBTerm clk] getNet]
set tree_net $port_net
while 1 {
    set loads {}
    foreach iterm [$tree_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [string match clkbuf_* [$inst getName]] \
        || ![string match BUF* [[$inst getMaster] getName]]} {
        break
    }
    set next [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$tree_net ne $port_net} {
        odb::dbNet_destroy $tree_net
    }
    set tree_net $next
}
if {$tree_net eq $port_net} {
    set tree_net [odb::dbNet_create $block clk_trunk_registers_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
puts "clock_trunk: register tree from [$tree_net getName], [llength $loads] loads"

# TILE CLOCK PINS
set north {}
set south {}
foreach entry $::tile_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    if {$y > $spine_y} {
        lappend north [list $iterm $x $y]
    } else {
        lappend south [list $iterm $x $y]
    }
}
if {[llength $north] != 4 || [llength $south] != 4} {
    error "clock_trunk: expected four tile clock pins on each side of the spine"
}
set north [lsort -integer -index 1 $north]
set south [lsort -integer -index 1 $south]
set columns {}
foreach top $north bottom $south {
    lappend columns [expr {([lindex $top 1] + [lindex $bottom 1]) / 2}]
}
set west_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# TRUNK
# The pin's wire runs up the channel, which stays free of cells, to a root
# buffer in the spine row at the channel's end, and on to the centre.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {$spine_y - 6 * $dbu}]
set net [clock_trunk_buffer clk_trunk_root $root_x $root_y $port_net]
set centre_net [clock_trunk_line clk_trunk [list $root_x $root_y] [list $centre_x $spine_y] $net]

# TILE H
# Centre to the west and east branch points, each to its two columns, each
# column to a driver beside the clock pin of its north and its south tile.
# The drivers sit in the spine's row next to the tile edge.
set driver_offset [expr {round(1.5 * $dbu)}]
# The buffers at the centre and at the branch points drive two arms of 73 um
# each, and the placement estimate gave BUFx12 there 52 ps of slew.
set tiles_net [clock_trunk_buffer clk_trunk_tiles $centre_x $spine_y $centre_net $::env(CLOCK_TRUNK_BRANCH_CELL)]
foreach side {west east} side_x [list $west_x $east_x] first {0 2} {
    set side_net [clock_trunk_line clk_trunk_$side [list $centre_x $spine_y] [list $side_x $spine_y] $tiles_net \
        $::env(CLOCK_TRUNK_BRANCH_CELL)]
    foreach column [list $first [expr {$first + 1}]] {
        set column_x [lindex $columns $column]
        set column_net [clock_trunk_line clk_trunk_column$column [list $side_x $spine_y] [list $column_x $spine_y] $side_net]
        foreach entry [list [lindex $north $column] [lindex $south $column]] offset [list [expr {-$driver_offset}] $driver_offset] {
            lassign $entry iterm x y
            set tile [[$iterm getInst] getName]
            set net [clock_trunk_buffer clk_trunk_driver_$tile $x [expr {$y + $offset}] $column_net]
            $iterm connect $net
        }
    }
}

# REGISTER BRANCH
set register_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)] clk_trunk_registers]
[$register_root findITerm A] connect $centre_net
[$register_root findITerm Y] connect $tree_net
set master [$register_root getMaster]
$register_root setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($spine_y - [$master getHeight] / 2)}]
$register_root setPlacementStatus PLACED
global_connect
