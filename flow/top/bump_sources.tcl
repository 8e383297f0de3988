# Prints sign-off's feed points, three along the M9 strap under each bump pin
# of the placed database, as the [power] table of signoff/mle_top.toml.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "bump_sources: $net_name has no bump pins"
    }
    set bumps {}
    # The straps reach the die edge, where pdngen adds short pins of its own.
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {abs([$box getDY] - $::env(BUMP_SIZE) * $dbu) > 1} {
                continue
            }
            lappend bumps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
        }
    }
    set points {}
    foreach bump [lsort -real -index 0 [lsort -real -index 1 $bumps]] {
        lassign $bump x y layer
        lappend points [format {["%s", %.3f, %.3f], ["%s", %.3f, %.3f], ["%s", %.3f, %.3f]} \
            $layer $x [expr {$y - 6}] $layer $x $y $layer $x [expr {$y + 6}]]
    }
    puts "sources.$net_name = \["
    foreach line $points {
        puts "    $line,"
    }
    puts "\]"
}
