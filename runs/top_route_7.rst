top_route_7: the top with the list order, STATUS and READ_COUNTS changes
========================================================================

``make -j6 signoff`` at nice 5 in a clean checkout, from an empty build
folder: the tile at commit 970023f (its files are unchanged since), the
top's synthesis and placement at 9d9dfc9, its clock stage and global
routing at 68d1834, whose earlier stages have the same inputs, and the
second detailed routing at cdb307b, whose flow and constraint files are
those of 68d1834. Synthesis and placement run on 4 threads,
the clock tree, global routing and detailed routing on 8, beside CI runs
and the model, bench and proof work, so the times below are longer than on
an idle machine.

Changes against top_route_5_eco4
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - RTL
     - A READ_COUNTS loads ``COUNTS`` and ``FREE`` only when it ends OK. An
       overflow APPEND decided while the pass being read is past the
       priority list's last row joins that pass's write-back and is never
       written straight into the list. The register port's synchronizers
       of the core's MBIST status and acknowledges have no fabric reset.
   * - constraints
     - The SRAM macros' setup and hold checks get the 10% derate of their
       typical-only views (``set_timing_derate -cell_check``, early and
       late), as their delays already did.
   * - clock stage
     - A late port register first gets a new buffer two stages up, as
       before. One still late in a later round, and behind no clock gate,
       moves to the nearby ungated leaf whose output is nearest the mean,
       and the spread is measured after the last of four rounds.
   * - ECO stages
     - The detailed route of the ECO, clock ECO and sizing ECO stages takes
       the clock tree's non-default rule off every ruled net that keeps its
       wire and gives each its wire back afterwards
       (``flow/top/clock_rules.tcl``).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time
     - Result
   * - tile, to GDS and views
     - 1 h 50 min
     - the same files as tile_route_3; detailed routing took 13,429,
       1,879, 1,541, 57, 2, 1, 1 and 0 violations over its passes
   * - tile, sign-off command
     - about 10 min
     - SIGNOFF PASS, 28 checks passed; each of the 12 figures that
       runs/signoff.csv holds for the tile is equal (setup +1.564 ps at SS,
       hold +4.577 ps at FF, 27.36 mW, 213,733 um of wire)
   * - top, synthesis
     - 6 min
     - 23,069 cells (22,799 in top_route_5). The sign-off command's gatesim
       check on this netlist (``--only gatesim``): every one of the 12
       bench runs passes from each of its four start states (seed1 to
       seed3, ones); its final-netlist item could not run, since no final
       netlist exists yet
   * - top, floorplan and placement
     - 17 min
     -
   * - top, clock stage, first try
     - 6 min
     - port registers 160.2, 130.5 and 114.6 ps from their mean over the
       three rounds, two late ``res_`` port registers left on their new
       buffer; after the later splits of that buffer's long net,
       ``u_result.out_valid`` and ``u_result.queue_count[1]`` at 711.3 ps
       against a mean of 545.8 ps (165 ps, sign-off allows 44.4 ps). Stopped
       during global routing.
   * - top, clock stage, second try
     - 6 min
     - every late register moved to another leaf at once: 264 registers
       moved, 30.3, 49.2 and 41.0 ps from the mean, with 84.3 ps of slew on
       an overloaded leaf. Stopped.
   * - top, clock stage, third try
     - 6 min
     - 160.2, 130.5 and then 15.9 ps from the mean, 32 delay stages and 4
       registers moved to another leaf; worst clock network slew 45.6 ps
       after the repairs, by estimate
   * - top, global routing
     - 17 min
     - 20.73% of resources used, no overflow, 592,900 um. Setup +1.7 ps at
       SS and hold -29.0 ps at FF by the flow's constraints. The hold miss
       is ``u_result.fifo_data[488]`` to ``u_result.word_result[15]``, whose
       capture leaf sits behind three split buffers stacked on one branch
       (321.0 ps launch, 425.3 ps capture at FF); its setup slack of
       117.8 ps is under the 137 ps that the delay cell for a 39 ps miss
       needs at global routing, and over the 86 ps that the ECO stage asks.
       Next worst -4.3 ps at ``turn_ent1[6]``. Worst clock network slew
       61.7 ps at ``clk_trunk_west_1/A`` by estimate.
   * - top, detailed routing, first try
     - stopped
     - started at 00:25 UTC on 8 threads, peak 14.6 GB; 15,363
       violations after the first pass (15,265 in top_route_5), and the
       second pass at 50% with 10,127 after 34 minutes, when the work was
       stopped. A stage cut off keeps nothing
   * - top, tile checks again
     - 18 min
     - the tile's clock slew runs and its sign-off run, which ``make
       signoff`` repeats, beside the top's detailed routing: SIGNOFF PASS,
       28 checks passed
   * - top, detailed routing, second try
     - 4 h 52 min
     - from the global routing database at 03:55 UTC, 8 threads, peak
       15.3 GB. Violations after each pass: 15,363, 2,549, 2,147, 206, 36,
       13, 13 and 0 (top_route_5: 15,265, 2,573, 1,837, 55, 14, 6 and 0 in
       2 h 8 min). The passes took 46, 64, 49, 31, 25, 17, 6 and 48 minutes.
       The last 13 sat in one spot of the result path at the east edge
       (x 650 to 666 um, y 76 to 84 um, M2 to M4). 530,641 um of wire and
       365,967 vias
   * - top, ECO stage, choice
     - 6 min
     - on parasitics extracted from the routed wires, by the flow's
       constraints: setup -43.9 ps at SS and hold -44.8 ps at FF before the
       ECO. Swaps to faster flavours for setup (13) and for the tiles' inputs
       (94) and to slower ones for hold (21), 106 cells in all, leave setup -0.7 ps at
       ``u_buffer_ram.u_macro/ce_in`` (an SRAM input, whose setup check now
       carries the 10% derate) and hold -17.7 ps at
       ``u_result.word_result[15]`` and -8.3 ps at ``hld_hdr[260]``; 3 delay
       cells and 14 slew buffers are to be inserted
   * - top, SRAM inputs, probe
     - 10 min
     - a scratch OpenROAD session on ``5_2_route.odb`` before the ECO
       stage's swaps, parasitics extracted in the session, the flow's
       constraints: worst setup at an SRAM input +338.0 ps at SS
       (``u_buffer_ram.u_macro/addr_in[2]``), worst hold +19.1 ps at SS
       and -25.0 ps at FF (``u_list_ram0.u_macro/wdata_in[12]``, library
       hold 55.0 ps, the 50 ps of the typical view with the 10% derate).
       This probe shows no setup miss at ``ce_in``, where the ECO stage
       reports -0.7 ps after its swaps; the difference is not explained
   * - top, ECO stage, route
     - about 1 h
     - run again from the routed database at 07bbc9f, whose flow files are
       those of 68d1834: the ECO stage's choice repeated (106 swaps, 3 delay
       cells, 14 slew buffers). The clock tree's non-default rule was taken
       off 166 nets that keep their wires. The first attempt's router
       stopped in its first pass with DRT-1231 (no access point) on
       ``u_result.fifo_data[458]$_DFFE_PP_/SE``, a pin whose net the ECO
       did not touch, as before. The second attempt, which routes that net
       again, had 1,685 violations after its first pass, 10 after its
       second and 0 after its third; 366,281 vias, 74,990 fill cells
   * - top, clock ECO
     - about 27 min
     - five clock nets with a pin over 60 ps at SS (worst 78.8 ps at
       ``clk_trunk_column1_1/A``), three trunk nets and two split nets of
       the register tree, routed again on M6 and M7; 41, 1, 1, 1 and 0
       violations over the router's passes
   * - top, swap ECO
     - 10 min
     - 96 swaps; by the flow's constraints setup -10.5 ps at SS at
       ``u_tile5/hld_slot[2]`` through the tile's view, hold +1.9 ps at FF;
       three slew buffers that the choice asked for were left out, as this
       stage inserts none
   * - top, sizing ECO
     - about 45 min
     - 19 cells on 10 tile input paths given stronger drives, ``-4.4`` ps
       left at ``u_tile5/hld_slot[2]`` by the stage's own timing; 1,863
       violations after the router's first pass, then 68, 23 and 0
   * - top, fill and final report
     - 10 min
     - setup -6.5 ps at SS (``hld_slot[8]`` to ``u_tile5/hld_slot[2]``),
       TNS -15.2 ps, hold +2.2 ps at FF, by the flow's constraints
   * - tile, sign-off command
     - about 15 min
     - SIGNOFF PASS, 28 checks passed
   * - top, sign-off command
     - 1 h 13 min
     - SIGNOFF FAIL: 28 checks passed (among them drc, lvs, macros,
       electrical, clocks, ir, routing and gatesim), slack and record
       failed. Setup -6.497 ps at SS in func, mbist and capture, 3
       endpoints: ``u_tile5/hld_slot[2]`` -6.5 ps and ``hld_slot[1]`` -2.2
       ps from ``hld_slot[8]`` and ``hld_slot[7]``, and
       ``u_buffer_ram.u_macro/wd_in[63]`` -1.8 ps from ``buffer_test_sel``
       (an estimate, since it ends at an SRAM). Hold +2.246 ps at FF with
       the derated SRAM checks. The record check failed on the excepted
       endpoints, 3,954 against 4,010 in the run table's record of
       release 1.1. Power 263.09 mW, 530,510 um of wire
   * - top, the project's checks
     - stopped
     - flat timing: setup -34.1 ps at SS in func, mbist and capture, 13
       endpoints, the worst ``hld_slot[8]`` through ``u_tile5/hld_slot[2]``
       to a clock gate of the tile, ``hld_slot[7]`` -33.1 ps,
       ``turn_ctrl[1]`` through ``u_tile4/sin_ctrl[1]`` -33.0 ps,
       ``hld_slot[5]`` -7.0 ps and ``u_intake.column_valid[3]`` -6.7 ps;
       hold passes (+4.1 ps at SS, +0.01 ps at FF at
       ``u_result.arrive_data[27]``). The clock measure: 61.7 ps at
       ``clkload21/A`` at SS in every mode, over the 60 ps limit, a dummy
       load of the tree builder 35 um from its driver. Scan chain trace
       and scan wire share (1.83%) pass. The rest was stopped with the run
       (see the clock skew ECO)
   * - top, clock skew ECO
     - 41 min
     - a new stage after the sizing ECO (``flow/top/clock_skew_eco.tcl``,
       its changes and their reasons in ``flow/top/clock_skew.txt``). The
       launch registers of the misses sit at the end of long branches of
       the register tree: ``hld_slot[7]`` and ``hld_slot[8]`` at 891 ps at
       SS, 364 ps after the mean of the top's registers. Their hold to the
       tiles is about 290 ps at FF; only the scan hold to the next flop,
       30 to 38 ps, limits an earlier clock. The stage moves the clock pins
       of ``hld_slot[7]``, ``hld_slot[8]``, ``u_intake.column_valid[3]``,
       ``buffer_test_sel`` and ``turn_ctrl[1]`` one level up their branch
       (about 30 to 44 ps earlier at SS by the buffer delays), adds a delay
       cell before ``turn_ent1[3]/SI`` for the scan hold that
       ``turn_ctrl[1]`` then loses, gives the two hold buffers behind
       ``hld_slot[5]`` a faster flavour and moves ``clkload21`` beside its
       driver. While its router ran, the sign-off target's grid IR
       sub-make read the changed flow file and started the same stage a
       second time into the same log; that run and the rest of the sign-off
       target were stopped, so the stage's log holds both runs' lines.
       The router had 42, 10 and 0 violations over its passes. By a scratch OpenROAD session on
       its database (parasitics extracted in the session, the flow's
       constraints) the moves gained 31 to 33 ps of setup at SS on the
       paths of the five moved registers and 68 ps behind the faster hold
       buffers, and left 8.0 to 18.2 ps of scan hold at FF on the moved
       registers
   * - top, fill, final report, GDS
     - about 15 min
     - at e9dab32, whose flow files are those of cd18760: setup -1.6 ps at
       SS (``hdr_data[27]`` to ``u_intake.in_header[27]``, whose input
       delay the flow's constraints take from the clock tree's mean
       arrival; sign-off and flat timing, which take it from the register
       nearest the mean, give it +2.7 ps), hold 0.0 ps at FF
   * - tile, sign-off command
     - about 30 min
     - SIGNOFF PASS, 28 checks passed
   * - top, sign-off command
     - 1 h 16 min
     - SIGNOFF FAIL on the record check alone: 29 checks passed, among
       them slack (96 of 96 items: setup +2.705 ps at SS, hold +0.018 ps at
       FF, every mode and corner, the SRAM checks derated; estimates), drc,
       lvs, macros, electrical, clocks, ir, routing, gatesim and mutants.
       The record check compares with the record of release 1.1 and fails
       on the excepted endpoints, 3,954 against 4,010, as the RTL changes
       alter them. Power 263.08 mW, 530,440 um of wire
   * - top, the project's checks
     - not finished
     - flat timing: setup -2.9 ps at SS in func, mbist and capture, 3
       endpoints (``hld_slot[8]`` to a clock gate of ``u_tile5`` -2.86 ps,
       ``turn_ctrl[1]`` to ``u_tile4``'s ``key_hit1`` register -1.09 ps,
       ``hld_slot[7]`` to a clock gate of ``u_tile5`` -0.53 ps); hold
       passes (+4.3 ps at SS, +0.02 ps at FF at ``turn_ent1[6]``). The
       clock measure passes in every mode: worst 54.4 ps at SS at
       ``clkbuf_5_17_0_clk_regs/A``. Scan chain trace and scan wire share
       (1.83%) pass; shift simulation passes through all 16 chains (3,712 to
       3,721 bits, 22,512 shift cycles); MBIST on the final netlist passes
       with clean and failing macros (done after 2,579 ``clk`` cycles from
       the register port and 3,288 through the TAP); the four-state
       simulation passes. The mutant proofs and the grid IR run were still
       running when the work stopped
   * - top, second clock skew table, trial
     - stopped
     - in a scratch build folder from ``5_6_size.odb``: ``hld_slot[7]`` and
       ``hld_slot[8]`` one more level up (the net of ``wire9750``) with an
       HB3xp67 before the scan inputs of ``hld_hdr[260]`` and
       ``hld_hdr[263]``, ``turn_ctrl[1]`` one more level up (the net of
       ``clkbuf_last_0_612433``) with an HB4xp67 and an HB1xp67 before
       ``turn_ent1[3]/SI``. Its router was killed by the kernel's
       out-of-memory killer in its second pass, beside the sign-off run

.. image:: mle_top_route_7_routed.png
   :alt: routed top_route_7 after the clock skew ECO

The routed top after the clock skew ECO (``build/top/mle_top_routed.png``):
list SRAMs at the west, the spine between the two rows of tiles, the
result path and buffer SRAM at the east.

.. image:: mle_top_route_7_congestion.png
   :alt: global routing congestion of top_route_7

Global routing congestion (``make build/top/mle_top_congestion.png``,
reduced with ImageMagick): the tiles are obstructed, the spine runs at 60
to 80%, and the hot spots are the intake beside the list SRAMs at the west
and the result path at the east, as in top_route_5.

Not yet run
-----------

A layout with flat timing met, the sign-off command's run with
``--record`` on it and ``make handoff`` have not run. The databases of
every stage are kept in the build folder.
