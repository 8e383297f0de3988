# Bad input: the test_mode gate ahead of scan_out[0] takes its enable from
# scan_en instead, so chain 0 no longer passes it and breaks there. The
# enable is the input that the chain's net does not reach.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set gate [$block findInst scan_out_gate_0]
if {$gate eq "NULL"} {
    error "no scan_out_gate_0 in $::env(DATABASE)"
}
set enable [$gate findITerm B]
if {[string match scan_out_ungated_* [[$enable getNet] getName]]} {
    set enable [$gate findITerm A]
}
$enable disconnect
$enable connect [[$block findBTerm scan_en] getNet]
puts "moved [$gate getName]/[[$enable getMTerm] getName] to scan_en"
write_db $::env(DAMAGED)
