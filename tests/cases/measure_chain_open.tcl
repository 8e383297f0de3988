# Bad input: the scan input of one flop is left open, so its chain breaks
# there and the flops from it on are on no chain.
read_db $::env(DATABASE)
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 3000]
[$flop findITerm SI] disconnect
puts "opened [$flop getName]/SI"
write_db $::env(DAMAGED)
