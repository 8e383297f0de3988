# BUFFER SRAM TEST PORT BESIDE THE MACRO
# The RTL registers the buffer SRAM's test port beside the macro and reduces
# the read word there to two flags, so that only those two bits cross the
# die to the MBIST controller (design plan, memory BIST). The placer pulls
# the flag registers and the address and write-data registers west to the
# controller, which leaves the read word's AND and OR trees across the die:
# in top_route_3 a wire of about 600 um inside that tree missed setup by
# 60.2 ps with 0.88 ns of slew at SS.
#
# After global placement, and before the chains are stitched by location,
# the two flag registers and the reduction trees are moved beside the read
# word registers, which the placer keeps at the macro's read data pins. The
# repair and legalization that follow see them there, and the wires that
# then cross the die run from the flag registers to the controller. The
# write side is left where the placer put it: its multiplexers into the
# macro follow the controller's select, and moving its registers alone
# would make the wires cross twice.
proc east_place {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set east_x [expr {[$core xMax] - round($::env(EAST_WIDTH) * 1000)}]

    # the read side's registers, by name, with their counts
    set groups {buffer_test_word 64 buffer_test_zero 1 buffer_test_ones 1}
    set registers [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(buffer_test_(?:word|zero|ones))(\\?\[\d+\\?\])?\$} $name -> group]} {
            dict lappend registers $group $inst
        }
    }
    foreach {group count} $groups {
        set found [expr {[dict exists $registers $group] ? [llength [dict get $registers $group]] : 0}]
        if {$found != $count} {
            error "east_place: $found registers of $group, expected $count"
        }
    }

    # The read word registers sit at the macro's read data pins: their mean
    # place is the anchor.
    set sum_x 0
    set sum_y 0
    foreach inst [dict get $registers buffer_test_word] {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set anchor_x [expr {$sum_x / 64}]
    set anchor_y [expr {$sum_y / 64}]
    if {$anchor_x < $east_x} {
        error "east_place: the read word registers lie at x [expr {$anchor_x / 1000.0}] um, west of the east region"
    }

    # The reduction trees: every cell between the read word registers and the
    # two flag registers' data pins.
    set word [dict get $registers buffer_test_word]
    set cone [dict create]
    set queue {}
    foreach flag {buffer_test_zero buffer_test_ones} {
        lappend queue [[lindex [dict get $registers $flag] 0] findITerm D]
    }
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            error "east_place: the flag logic reaches a port or an open pin at [[$iterm getInst] getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            error "east_place: net [$net getName] in the flag logic has no driver"
        }
        if {$driver in $word || [dict exists $cone [$driver getName]]} {
            continue
        }
        if {[[$driver getMaster] isSequential]} {
            error "east_place: the flag logic reaches register [$driver getName]"
        }
        dict set cone [$driver getName] $driver
        if {[dict size $cone] > 400} {
            error "east_place: the flag logic has more than 400 cells"
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }

    # Flags and trees at the anchor
    set moved 0
    foreach inst [concat [dict values $cone] [dict get $registers buffer_test_zero] \
                      [dict get $registers buffer_test_ones]] {
        $inst setLocation $anchor_x $anchor_y
        incr moved
    }
    puts "east_place: [dict size $cone] cells of flag logic and the two flag registers moved beside the\
        buffer SRAM (anchor [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}] um)"
}
east_place
