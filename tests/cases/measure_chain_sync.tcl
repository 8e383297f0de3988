# Bad input: the last flop of chain 2 carries the name of a synchronizer's
# first stage.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set data [[[$block findInst scan_lockup_2] findITerm D] getNet]
foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
        [$iterm getInst] rename u_sync_scan.stage1_q
    }
}
write_db $::env(DAMAGED)
