if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    error "measure_utilization: DATABASE must name a readable file"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}

proc area {x0 y0 x1 y1} {
    if {$x1 <= $x0 || $y1 <= $y0} {
        return 0.0
    }
    return [expr {double($x1 - $x0) * ($y1 - $y0) / $::dbu / $::dbu}]
}

proc overlap {region box} {
    lassign $region x0 y0 x1 y1
    return [area [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
        [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]
}

# REGIONS
# A level without tiles is one region, its core. At the top the tile rows
# split the core into the west and east regions, the spine between the rows
# and the channels between neighbouring tiles. The thin strips left above and
# below the rows count as edges.
set regions [dict create]
set tiles {}
if {[info exists ::env(TILES)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $::env(TILES) [$inst getName]]} {
            lappend tiles [$inst getBBox]
        }
    }
    if {![llength $tiles]} {
        error "measure_utilization: no instance matches $::env(TILES)"
    }
}
if {![llength $tiles]} {
    dict set regions core [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
} else {
    set row_start [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
    set row_end [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set north {}
    set south {}
    foreach box $tiles {
        if {[$box yMin] > $middle} {
            lappend north $box
        } else {
            lappend south $box
        }
    }
    if {![llength $north] || ![llength $south]} {
        error "measure_utilization: the tiles do not form a north and a south row"
    }
    set spine_bottom [tcl::mathfunc::max {*}[lmap box $south {$box yMax}]]
    set spine_top [tcl::mathfunc::min {*}[lmap box $north {$box yMin}]]
    dict set regions west [list [list [$core xMin] [$core yMin] $row_start [$core yMax]]]
    dict set regions east [list [list $row_end [$core yMin] [$core xMax] [$core yMax]]]
    dict set regions spine [list [list $row_start $spine_bottom $row_end $spine_top]]
    set channels {}
    foreach row [list $north $south] {
        set row [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row]
        for {set i 1} {$i < [llength $row]} {incr i} {
            set left [lindex $row [expr {$i - 1}]]
            set right [lindex $row $i]
            lappend channels [list [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
                [$right xMin] [expr {max([$left yMax], [$right yMax])}]]
        }
    }
    dict set regions channels $channels
    set north_top [tcl::mathfunc::max {*}[lmap box $north {$box yMax}]]
    set south_bottom [tcl::mathfunc::min {*}[lmap box $south {$box yMin}]]
    dict set regions edges [list \
        [list $row_start $north_top $row_end [$core yMax]] \
        [list $row_start [$core yMin] $row_end $south_bottom]]
}

# FREE AREA
# Each region less the macros and placement blockages on it
set obstructions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend obstructions [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend obstructions [$blockage getBBox]
}
set free [dict create]
dict for {name boxes} $regions {
    set total 0.0
    foreach region $boxes {
        set total [expr {$total + [area {*}$region]}]
        foreach box $obstructions {
            set total [expr {$total - [overlap $region $box]}]
        }
    }
    dict set free $name [expr {max($total, 0.0)}]
}

# CELLS
# Every standard cell but fill and decap, by the region of its centre
set cell_area [dict create]
set cells [dict create]
dict for {name boxes} $regions {
    dict set cell_area $name 0.0
    dict set cells $name 0
}
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home ""
    dict for {name boxes} $regions {
        foreach region $boxes {
            lassign $region x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set home $name
            }
        }
    }
    if {$home eq ""} {
        incr outside
        continue
    }
    dict set cell_area $home [expr {[dict get $cell_area $home] + [area 0 0 [$master getWidth] [$master getHeight]]}]
    dict incr cells $home
}
if {$outside} {
    lappend failures "$outside cells lie in no region"
}

# REPORT
# Channels carry no cells. A level with a ceiling on the free area that its
# cells fill holds every region to it.
set ceiling ""
if {[info exists ::env(TARGETS)]} {
    if {![file readable $::env(TARGETS)]} {
        error "measure_utilization: TARGETS names $::env(TARGETS), which is missing"
    }
    source $::env(TARGETS)
    if {[info exists target(free_utilization_max_pct)]} {
        set ceiling $target(free_utilization_max_pct)
    }
}
dict for {name boxes} $regions {
    set used [dict get $cell_area $name]
    set room [dict get $free $name]
    set count [dict get $cells $name]
    if {$room > 0} {
        set share [expr {100.0 * $used / $room}]
        puts [format "utilization %s: %.1f%% of %.0f um2 free, %d cells of %.0f um2" \
            $name $share $room $count $used]
    } else {
        set share [expr {$count ? 100.0 : 0.0}]
        puts [format "utilization %s: no free area, %d cells of %.0f um2" $name $count $used]
    }
    if {$name eq "channels" && $count} {
        lappend failures "the channels between tiles hold $count [expr {$count == 1 ? "cell" : "cells"}]"
    }
    if {$ceiling ne "" && $name ne "channels" && $share > $ceiling} {
        lappend failures [format "%s is %.1f%% full, more than %s%%" $name $share $ceiling]
    }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures {
        puts "UTILIZATION FAIL: $failure"
    }
    error "measure_utilization: [llength $failures] misses in $::env(DATABASE)"
}
if {$ceiling ne ""} {
    puts "checked: every region at most $ceiling% full"
}
puts "UTILIZATION PASS: $::env(DATABASE)"
