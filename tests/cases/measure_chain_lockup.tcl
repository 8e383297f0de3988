# Bad input: chain 5 bypasses its lockup latch, so its last flop drives the
# latch's output buffer directly.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_5]
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $data
    }
}
[$latch findITerm D] disconnect
write_db $::env(DAMAGED)
