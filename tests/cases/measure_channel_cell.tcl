# Bad input: one buffer moved into the channel between the first two tiles of
# the north row.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set left [[$block findInst u_tile0] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$left xMax] + 2000}] [expr {[$left yMin] + 10800}]
        puts "moved [$inst getName]"
        break
    }
}
write_db $::env(DAMAGED)
