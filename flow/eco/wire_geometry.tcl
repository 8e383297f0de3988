# The shapes of a routed wire as the decoder reads them: paths with their
# layer and type, points, vias and pins, without the rule operands, which
# tell pieces under a net's non-default rule from tapered ones. A patch
# rectangle counts only by its place in the list.
proc eco_wire_geometry {wire} {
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
            default { error "eco: wire of [[$wire getNet] getName]: unknown operation $op" }
        }
    }
    rename $decoder ""
    return $items
}
