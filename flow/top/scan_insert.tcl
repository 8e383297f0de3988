set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# SCAN FLOPS
# ASAP7 has no scan twin of DFFHQx4, which synthesis must not use, and SDFH
# has the same inverted output as DFFHQN, so the swap keeps the logic as it
# is. SI is looped to QN until the chains are stitched.
# The TAP's flops stay plain: tck has no fixed phase to the shift clock, and
# the TAP is tested through its own pins.
source $::env(TOP_FLOW)/clock_root.tcl
set skip_patterns $::env(SCAN_SKIP)
set swapped 0
set skipped 0
set tap_flops 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    if {[clock_root [$inst findITerm CLK]] eq "tck"} {
        incr tap_flops
        continue
    }
    set skip 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr skipped
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    [$flop findITerm SE] connect $scan_en
    incr swapped
}
puts "scan_insert: $swapped flops swapped, $skipped synchronizer stages and $tap_flops TAP flops kept"

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $scan_en
    incr gates
}
puts "scan_insert: $gates clock gates on scan_en"

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# CHECK
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master]} {
        error "scan_insert: $master has no scan twin ([$inst getName])"
    }
}
