# CLOCK RULES IN AN ECO ROUTE
# The clock tree's nets carry its non-default rule (double spacing), and
# their routed wires taper to the default rule at their pins. Read back from
# a routed database, the router takes those tapered pieces for wires under
# the rule and finds them too close to the rails and pins beside them on M1
# and M2, where the kit's rules pass, so in every ECO it routed those nets
# and their neighbours again (about 1,700 violations in its first pass on
# the top). Each ECO stage therefore takes the rule off every ruled net that
# still has its wire, for the detailed route only, and holds that wire as
# the net's global wire. Nets whose wires the stage cleared keep the rule
# and are routed under it. After the route, every net gets its rule back,
# and one whose wire has kept its shapes gets its own wire back.

# The shapes of a routed wire as the decoder reads them, without the rule
# operands that tell pieces under the rule from tapered ones
proc clock_rules_geometry {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 { lappend items [list $op [[$decoder getLayer] getName] [$decoder getWireType]] }
            4 { lappend items [list $op [$decoder getPoint]] }
            5 { lappend items [list $op [$decoder getPoint_ext]] }
            6 { lappend items [list $op [[$decoder getVia] getName]] }
            7 { lappend items [list $op [[$decoder getTechVia] getName]] }
            8 { lappend items [list $op] }
            9 { lappend items [list $op [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
            10 { lappend items [list $op [[$decoder getBTerm] getName]] }
            11 { }
            12 { break }
            default { error "clock_rules: wire of [[$wire getNet] getName]: unknown operation $op" }
        }
    }
    rename $decoder ""
    return $items
}

proc clock_rules_off {stage} {
    set ruled {}
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr routed
            continue
        }
        if {[$net getGlobalWire] ne "NULL"} {
            error "$stage: [$net getName] has a global wire already"
        }
        set held [odb::dbWire_create $net 1]
        $held append $wire
        lappend ruled [list $net $rule $held [clock_rules_geometry $wire]]
        $net setNonDefaultRule NULL
    }
    puts "$stage: non-default rule taken off [llength $ruled] nets for the detailed route, kept on $routed nets to be routed"
    return $ruled
}

proc clock_rules_back {stage ruled} {
    set kept 0
    set moved {}
    foreach entry $ruled {
        lassign $entry net rule held geometry
        $net setNonDefaultRule $rule
        set wire [$net getWire]
        if {$wire ne "NULL" && [clock_rules_geometry $wire] eq $geometry} {
            odb::dbWire_destroy $wire
            set wire [odb::dbWire_create $net]
            $wire append $held
            incr kept
        } else {
            lappend moved [$net getName]
        }
        odb::dbWire_destroy $held
    }
    puts "$stage: [llength $ruled] ruled nets routed before: $kept keep their wires, [llength $moved] routed again ([join $moved {, }])"
}
