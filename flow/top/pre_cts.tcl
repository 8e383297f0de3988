# SRAM CLOCKS OFF THE TREE
# The tree builder puts SRAMs on the tiles' macro tree and clocks them well
# ahead of the top's flops. Their clock pins are taken off here and joined
# to the register tree's leaves once it is built.
source $::env(TOP_FLOW)/clock_root.tcl
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [clock_root $iterm]]
            $iterm disconnect
        }
    }
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
