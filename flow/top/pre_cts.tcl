# SRAM AND TILE CLOCKS OFF THE TREE
# The tree builder makes the register tree alone. The SRAMs' clock pins are
# joined to its leaves once it is built, and the tiles' to the clock trunk
# (clock_trunk.tcl). Left on, the builder put the SRAMs on the tiles' macro
# tree, clocked well ahead of the top's flops, and delayed the whole register
# tree to the tiles' internal latency behind long unsplit tile branches.
source $::env(TOP_FLOW)/clock_root.tcl
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fake* $master] && $master ne "mle_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set root [clock_root $iterm]
            if {$master eq "mle_tile"} {
                if {$root ne "clk"} {
                    error "[$inst getName] is clocked from $root"
                }
                lappend ::tile_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
            } else {
                lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $root]
            }
            $iterm disconnect
        }
    }
}
puts "CTS: [llength $::sram_clock_pins] SRAM and [llength $::tile_clock_pins] tile clock pins held off the tree"
