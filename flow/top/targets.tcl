# OUTLINE AND UTILIZATION
# The top's outline is set by the tile rows and the SRAM stacks, so its cells
# are held only to a ceiling on the area left free for them. The aspect
# follows the placed tile of 136.62 x 68.31 um (die 686.124 x 154.98 um).
set target(aspect) 4.43
set target(aspect_tolerance) 0.05
set target(free_utilization_max_pct) 50.0

# KEEP-OUTS
set target(macros) 17
set target(macro_halo_um) 1.0
set target(macro_orientations) {R0 R180 MY}

# MACROS
# instance pattern, orientations and the edge that the signal pins face
set target(macro_rules) {
    u_tile[0-3]       R0          -
    u_tile[4-7]       R180        -
    u_list_ram*       {MY R180}   east
    u_buffer_ram*     R0          west
}
set target(channels) {
    u_tile*  12.0
}

# PINS
# pattern, die edge and the layers allowed there
set target(pins) {
    hdr_*      west   {M4 M6}
    rst_n      west   {M4 M6}
    res_*      east   {M4 M6}
    ahb_*      south  {M5}
    hclk       south  {M5}
    clk        south  {M5}
    hresetn    south  {M5}
    tap_*      south  {M5}
    tck        south  {M5}
    trst_n     south  {M5}
    test_mode  south  {M5}
    scan_*     south  {M5}
}
# The intake and result pins lie on the spine between the tile rows, the
# south pins under the west region, and the core clock in the channel between
# the two middle tiles of the south row.
set target(pin_spans) {
    hdr_*      61.5  88.5
    rst_n      61.5  88.5
    res_*      61.5  88.5
    ahb_*      1.1   65.8
    hclk       1.1   65.8
    clk        349.2 359.2
    hresetn    1.1   65.8
    tap_*      1.1   65.8
    tck        1.1   65.8
    trst_n     1.1   65.8
    test_mode  1.1   65.8
    scan_*     1.1   65.8
}

# ROUTING
set target(top_signal_layer) M7

# SCAN
# The top's chains are stitched after placement, so none is traced yet.
set target(chains) 0
set target(chain_spread_pct) 2.0

# THRESHOLD VOLTAGE
set target(slvt_pct) 32.0

# FLOW SETTINGS
set target(flow_config) flow/top/config.mk
set target(flow_settings) {
    MAX_ROUTING_LAYER M7
    TILE_CHANNEL 10.044
    BUMP_PITCH 40
}
