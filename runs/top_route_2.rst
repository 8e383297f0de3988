top_route_2: the top's second pass, with the fixes of top_route_1
=================================================================

Commit d034bc0 (synthesis to detailed routing), with the ECO stage of
418f2ac, ``make top-place`` on 4 threads and ``make top-gds`` on 8, after the
tile's tile_route_3. Synthesis to placement took about 6 minutes, the clock
tree 2, global routing 12, detailed routing 111 and the rest 4. The sign-off
run (``signoff run signoff/mle_top.toml -j 10``) read the constraints of
3e49de4, whose only change is the ``scan_out`` budget outside shift. This
run's final netlist has a clock fault (below), so its layout is not the
top's result; the faults it found are fixed in c2862a3 and 8c5f05d and the
layout is made again in top_route_3.

What changed against top_route_1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason (top_route_1 figure)
   * - clock nets split to a 40 ps target after the tree (clock_split.tcl,
       141 buffers)
     - clock slew up to 169 ps inside the tree at SS, 66.8 ps at two clock
       pins at TT
   * - list SRAM stacks centred on the first bump column (x = 12.5 um)
     - IR drop 2.30% / 2.33% at the stacks west of the first column
   * - ``test_mode`` free in the flow's constraints
     - the port and the reset bypass nets were skipped by the repair as
       constants (2.1 ns, 99.7 fF)
   * - a buffer beside each ``scan_out`` pin
     - port_buffers: the pins were driven from the tiles
   * - ``[[inserted]]`` holds ``u_tile*/scan_in*`` at 0
     - the tile scan inputs were a ``tool:`` row in rtl and equiv; with the
       hold both pass 6 of 6 on the top_route_1 netlists
   * - ``scan_out`` budget 5% of the cycle outside shift (was 40%)
     - the tile chains end on falling-edge lockup latches; 40% left 89 ps,
       and the tree stage read -311 ps at ``scan_out[7]``
   * - ECO stage between detailed routing and fill
     - the last slack misses

Placement and routing
---------------------

The SRAM stacks now span the first bump column, with an 11 um strip of
cells west of them (picture of the placed top, ``mle_top_route_2_placed.png``).
Global routing ended with no overflow, the same as top_route_1. Detailed
routing took 111 minutes: 15,162 violations after the first pass, then
2,407, 1,763, 173, 42, 9, 2, 2 and 0. The last two faults sat for three
passes at the north-west corner of the buffer SRAM, between gated clock nets
and the supply rails.

.. image:: mle_top_route_2_placed.png
   :alt: placed top of top_route_2

ECO
---

The first ECO inserted repeaters and delay cells, as ``repair_design`` and
``repair_timing -hold`` chose on extracted parasitics, and routed the touched
nets again (incremental global route, ``detailed_route`` on the routed
database). Tried on the top_route_1 database, its repair took setup from
-44.2 ps to +5.4 ps and hold to the margin, but the router then reported
1.1 million violations at 70% of its first pass; with only 101 delay cells it
reported 355,000 at 20%. Both were stopped and the cause was not found. The
stage now swaps cells between the R, L and SL flavours only, which moves no
cell and no wire (``eco.tcl``). On the top_route_1 database it took setup
from -44.2 to -29.6 ps, hold from -9.5 to -3.3 ps and the setup TNS from
-1,153 to -40 ps, read in a new session on the written database. On this run
it made 634 swaps: hold -25.5 -> -18.8 ps by the flow's constraints, with
171 of 516 endpoints still under 1 ps, most of them the ``hdr_data`` intake.

Sign-off and what it found
--------------------------

The whole run ended ``SIGNOFF FAIL`` with 18 passed; failed: gatesim,
equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical and
record. Its figures were not recorded.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Figure
     - Cause and fix
   * - gatesim, equiv, rtl
     - every test fails on the final netlist; ``u_list_ram5`` ``rclk`` and
       ``wclk`` differ from the synthesised netlist
     - the SRAM clock script took the nearest leaf of ``clk`` for
       ``u_list_ram5``, and that leaf was behind a clock gate. Fixed in
       c2862a3: only ungated leaves serve
   * - routing, lvs, drc
     - 14,592 M2 minimum-area faults, 4,186 corner-spacing faults on M2 to
       M6; 9 wires missing from the GDS; in the deck's sampled windows
       20,184 V1 enclosure and 2,173 M2/M3 corner-spacing faults
     - the ECO session wrote its database after ``extract_parasitics``,
       which drops the router's patch wires. Fixed in 8c5f05d: the swaps
       are chosen in one session and made in another on the routed
       database as written
   * - slack, setup
     - -131.4 ps at SS, 116 endpoints: tile scan outputs into the spine's
       scan inputs
     - the split also took nets of the tiles' branch, and the tile clock
       pins came 585 to 638 ps late at SS against 467 to 515 in
       top_route_1, while the tree builder had balanced them against the
       tiles' internal delay. Fixed in c2862a3: the nets on the way to a
       tile's clock pin are left unsplit
   * - slack, hold
     - -17.8 ps at FF (``u_result.fifo_data``), 46 endpoints
     - the ``hdr_data`` intake and the result FIFO; see top_route_3
   * - clocks
     - slew 69.5 ps at one clock pin at TT; port register skew 49.4 ps
       against 44.4 ps at SS, 24 of 369 port registers
     - the split buffers sit on some leaves of the port registers and not
       on others
   * - electrical
     - slew 0.66 ns at SS at ``place7334/A``, 6 pins; capacitance and port
       buffers pass
     - a 600 um wire behind one buffer that the placement-time repair did
       not see at its length; open
   * - power, ir
     - not run: the workload fails on the final netlist
     - the SRAM clock fault

Passed: lock, design, placement, size, structure (8 latches, 53 constant
outputs and one unread input listed), grid, bench, parasitics, corners,
crossings, coverage, macros, exceptions, constrained, sdc (40 of 40),
mutants (1,227 s), levels and goals.

The project's own clock measure on this layout found the worst slew inside
the tree at 108.4 ps at SS (against 169.0 in top_route_1) with 43 pins over
60 ps (213 in top_route_1): the split buffers' input nets came out about
twice as slow routed as the placement estimate that sized them. The scan
chain trace passed (16 chains of 3,712 to 3,721 bits, 8 lockup latches, scan
wire 2.23%). The grid-only IR run on this floorplan gives VDD 13.8 mV
(1.97%) and VSS 19.3 mV (2.76%) against 15.5 and 21.1 mV on top_route_1's;
with the M9 straps at 3.0 um it gives 11.8 and 16.5 mV.

.. image:: mle_top_route_2_routed.png
   :alt: routed top of top_route_2
