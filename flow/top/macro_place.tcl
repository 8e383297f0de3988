set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set spine_y [expr {($core_bottom + $core_top) / 2}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return [lsort -dictionary $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# TILES
# The north row runs west to east at R0. The south row is turned by 180
# degrees so that its stream runs back west and its south pins face the spine.
lassign [master_size mle_tile] tile_width tile_height
set tiles [instances_of mle_tile]
if {[llength $tiles] != 8} {
    error "expected 8 tiles, found [llength $tiles]"
}
set row_start [expr {$core_left + $::env(WEST_WIDTH)}]
set row_end [expr {$row_start + 4 * $tile_width + 3 * $::env(TILE_CHANNEL)}]
if {$row_end > $core_right - 20} {
    error "tile rows end at $row_end um and leave no east region"
}
foreach name $tiles {
    # the last number in the name is the tile's place in the stream
    regexp {(\d+)\D*$} $name -> index
    if {$index < 4} {
        set column $index
        # place_macro moves the tile onto the pin tracks, which may be upward
        set y [expr {$core_top - $tile_height - 0.1}]
        set orientation R0
    } else {
        set column [expr {7 - $index}]
        set y $core_bottom
        set orientation R180
    }
    set x [expr {$row_start + $column * ($tile_width + $::env(TILE_CHANNEL))}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# TILE CHANNELS
# The channels carry only the stream between neighbours, so no cell goes
# there. They are taken from the tiles as placed, after snapping to tracks.
set rows [dict create]
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    dict lappend rows [expr {[$box yMin] > $spine_y * $dbu}] $box
}
dict for {row boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set left [lindex $boxes [expr {$i - 1}]]
        set right [lindex $boxes $i]
        odb::dbBlockage_create $block [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
            [$right xMin] [expr {max([$left yMax], [$right yMax])}]
    }
}

# SPINE EAST END
# The stream turns from the north row to the south row beside the east ends
# of the rows, whose pins face east. Turn registers placed in the spine pull
# about a thousand nets through the spine's end, where global routing ran out
# of horizontal tracks (146 overflows at x = 629 um), so the last 20 um of
# the spine takes no cells.
set north_bottom [$core yMax]
set south_top [$core yMin]
set rows_east 0
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    if {[$box yMin] > $spine_y * $dbu} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
    set rows_east [expr {max($rows_east, [$box xMax])}]
}
odb::dbBlockage_create $block [expr {$rows_east - round(20 * $dbu)}] $south_top $rows_east $north_bottom

# LIST SRAMS
# Two columns in the west region, entry half 0 north of the spine and half 1
# south of it. Their pins are on one edge, which is mirrored to face east.
# The stacks draw about 2.7 times the tiles' power density. At the west edge
# they lay west of the first bump column and dropped 2.3% at sign-off
# (top_route_1), so they are centred on that column, where a VDD and a VSS
# M9 strap of its bumps pass over them. The bump array is the one that the
# power grid builds, centred on the die.
lassign [master_size fakeregfile_128x64] sram_width sram_height
set srams [instances_of fakeregfile_128x64]
if {[llength $srams] != 8} {
    error "expected 8 list SRAMs, found [llength $srams]"
}
set column_gap 4.32
set stack_gap 1.08
# the header pins enter between the two stacks
set spine_gap 8.64
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set bump_columns [expr {int(($die_width - $::env(BUMP_SIZE)) / $::env(BUMP_PITCH)) + 1}]
set bump_x [expr {($die_width - ($bump_columns - 1) * $::env(BUMP_PITCH)) / 2}]
set stacks_width [expr {2 * $sram_width + $column_gap}]
set stacks_left [expr {max($core_left + 1.08, round(($bump_x - $stacks_width / 2) / 0.216) * 0.216)}]
if {$stacks_left + $stacks_width > $core_left + $::env(WEST_WIDTH) - 10} {
    error "list SRAM stacks end at [expr {$stacks_left + $stacks_width}] um, too near the tiles"
}
puts "macro_place: list SRAM stacks from x = $stacks_left um, bump column at $bump_x um"
foreach name $srams index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 2}]
    set level [expr {($index % 4) / 2}]
    set x [expr {$stacks_left + $column * ($sram_width + $column_gap)}]
    set offset [expr {$spine_gap / 2 + $level * ($sram_height + $stack_gap)}]
    if {$index < 4} {
        set y [expr {$spine_y + $offset}]
        set orientation MY
    } else {
        set y [expr {$spine_y - $offset - $sram_height}]
        set orientation R180
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# BUFFER SRAM
# East edge just south of the spine, pins facing west toward the result logic.
lassign [master_size fakeram_256x64] buffer_width buffer_height
set buffer [instances_of fakeram_256x64]
set x [expr {$core_right - 1.08 - $buffer_width}]
set y [expr {$spine_y - 8 - $buffer_height}]
place_macro -macro_name $buffer -location [list $x $y] -orientation R0
[$block findInst $buffer] setPlacementStatus FIRM
