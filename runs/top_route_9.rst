top_route_9: the third clock skew table, rebuilt from an empty build folder
============================================================================

The machine that held top_route_8's build folder was replaced, and the
folder went with it. A clean checkout of 2788e15 (06c6e75 from the top's
synthesis on, which adds only the ``SIGNOFF_RECORD`` setting of the
Makefile) rebuilds the tile and the top at nice 5 from an empty build
folder under /var/cache: ``make signoff-tile-built``, then
``make build/top/results/5_6_size.odb``, to stop before the clock skew ECO
stage, the only stage that reads the clock skew table. Every stage up to it
has the inputs of top_route_7 and top_route_8. Synthesis and placement run
on 4 threads, the clock tree, routing and ECO stages on 8. This machine is
an Intel Xeon at 2.0 GHz with 15 cores and 47 GB.

The third clock skew table (commit 88149f4) was written while the build
ran, from probes on its databases.

Stages
------

Times are wall clock from the files' times and the flow's logs, on
2026-12-30 (UTC).

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time
     - Result
   * - tile, to GDS, views and clock slew
     - 1 h 38 min
     - 14:26 to 16:04; detailed routing 67 min (4,042 s), twice
       top_route_8's 34 min on its machine; the router reached 0 violations
   * - tile, sign-off command
     - about 25 min
     - SIGNOFF PASS, 28 checks passed, every recorded figure equal to
       the record (33,113 cells synthesized, 213,733 um of wire, setup
       +1.564 ps, hold +4.577 ps); run beside the top's build with
       ``--out build/signoff/mle_tile_r17 -j 6``
   * - top, synthesis, floorplan and placement
     - 13 min
     - 23,069 cells synthesized, as in top_route_8
   * - top, clock stage
     - 5 min
     -
   * - top, global routing
     - 14 min
     - 592,674 um, no overflow; setup +1.7 ps at SS and hold -29.0 ps at
       FF by the flow's constraints, as in top_route_7 and top_route_8
   * - top, detailed routing
     - 4 h 20 min
     - 16:36 to 20:56, beside a CI run from 17:50. Violations after each
       pass: 15,363, 2,549, 2,147, 206, 36, 13, 13 and 0, as in top_route_7
       and top_route_8
   * - top, ECO stage
     - stopped
     - started 20:56 on 2026-12-30; stopped with the work
   * - top, ECO stage, again
     - 1 h 1 min
     - 2026-12-31, 02:31 to 03:32, from the detailed route's database in
       the same build folder, beside the tile's sign-off run. 14 nets
       buffered for slew, 106 cells swapped. The first detailed route
       stopped on a pin without access point (DRT-1231,
       ``u_result.fifo_data[458]/SE``), the second routed: 1,685, 67, 34,
       10 and 0 violations
   * - top, clock ECO
     - 44 min
     - 5 clock nets over 60 ps at SS; 41, 1, 1, 1 and 0 violations
   * - top, swap and sizing ECO
     - 46 min
     - 1,863, 68, 23 and 0 violations in the sizing ECO's route, as in
       top_route_8
   * - top, clock skew ECO, third table
     - 44 min
     - 15 changes applied (``clkbuf_skew_0``, a BUFx6f SLVT on
       ``net9749`` beside ``clkbuf_split_0_699825``; ``hld_slot[7]`` and
       ``[8]`` were SLVT already from the ECO stage's swaps); 51, 16 and 0
       violations over the router's last passes
   * - top, fill, final report, GDS
     - 6 min
     - by the flow's constraints: setup -1.5 ps at SS at
       ``u_intake.in_header[27]`` (the input delay from the clock tree's
       mean arrival, as in top_route_7 and top_route_8), hold -3.0 ps at
       FF at ``turn_ent1[6]/D`` from ``u_turn.mid_ent1[6]``, 2 endpoints
   * - top, sign-off command with ``--record``, third table
     - stopped after 10 min
     - placement, size, structure, grid, equiv and crossings passed; the
       timing reports were written: hold at FF -2.8 ps at
       ``turn_ent1[6]/D`` in func, mbist and shift, the only endpoint
       under 0 in the FF hold reports; ``hld_hdr[263]/D`` is no longer
       among the misses. Stopped for the fourth round, since its run
       could not pass
   * - top, the project's clock measure, third table
     - 2 min
     - passes in every mode: worst 53.7 ps at SS and 48.1 ps at FF, at
       ``u_result.fifo_data[996]/CLK``; ``hld_slot[7]`` and ``[8]`` are no
       longer over the limit

Probes for the third clock skew table
-------------------------------------

OpenROAD sessions on ``4_cts.odb`` and ``5_1_grt.odb`` with the flow's
constraints, propagated clocks and placement parasitics (so the figures
are estimates, to be read against each other, not against sign-off). The
branch above ``hld_slot[7]`` and ``hld_slot[8]`` is
``clkbuf_split_0_659821`` (x = 510 um), ``wire9750`` (BUFx6f, 466 um),
``clkbuf_split_0_699825`` (BUFx12, 427 um) and
``clkbuf_leaf_226_clk_regs`` (387 um), each the only load of the one
before; the two registers (SDFHx1, LVT) stand at 383 and 393 um, and
``hld_hdr[263]`` (400 um) and ``hld_hdr[260]`` (383 um) on the same leaf.
On ``5_1_grt.odb``, against their place at the end of the branch:

.. list-table::
   :header-rows: 1
   :widths: 34 13 11 14 14 14

   * - Clock pins of ``hld_slot[7]``, ``[8]``
     - ``[8]/CLK`` at SS (ps)
     - slew (ps)
     - ``clkbuf_split_0_699825/A`` (ps)
     - hold ``hld_hdr[263]/D`` at FF (ps)
     - setup from ``[8]``, ``[7]`` (ps)
   * - on their leaf (as built)
     - 852.6
     - 19.8
     - 784.7
     - 51.5
     - 49.8, 53.8
   * - net of ``clkbuf_split_0_699825`` (first table)
     - 823.4
     - 30.8
     - 784.7
     - 46.5
     - 76.3, 81.2
   * - own BUFx6f SLVT on the net of ``wire9750`` beside
       ``clkbuf_split_0_699825`` (third table)
     - 814.8
     - 29.0
     - 786.2
     - 50.0
     - 85.3, 89.9
   * - the same with SLVT registers (third table)
     - 814.9
     - 29.1
     - 786.2
     - 50.0
     - 102.0, 105.3

On ``4_cts.odb`` the second table's place, the net of ``wire9750`` itself,
gave 70.3 ps of slew at ``hld_slot[8]/CLK``, 57.7 ps at
``clkbuf_split_0_699825/A`` (12.5 ps later) and 35.2 ps of hold at
``hld_hdr[263]/D``, 16.3 ps less than as built, which agrees with the
misses of top_route_8 (83.8 ps of slew and -15.0 ps of hold, routed). On
``5_1_grt.odb`` the D inputs of the leaf's other registers
(``hld_hdr[260]`` to ``hld_hdr[264]``) keep 3.5 to 3.6 ps more hold at FF
with the third table than with the first, and 1.4 and 1.3 ps less than
as built at ``hld_hdr[260]`` and ``hld_hdr[261]``; with the second table's place they keep 11.3 ps less than with
the first (16.2 ps less than as built at ``hld_hdr[260]`` and
``hld_hdr[261]``). With
the third table, the scan hold of ``hld_hdr[263]/SI`` and
``hld_hdr[260]/SI`` is 6.0 and 4.1 ps before the delay cells that the table
keeps there. The stage's code was run on ``5_1_grt.odb`` up to its
incremental global route: the new buffer was legalised at x = 427.68 um,
the net of ``wire9750`` held ``wire9750``, ``clkbuf_split_0_699825`` and
the new buffer, and both registers became SDFHx1 SLVT. A buffer line whose
place is not a load of the net, and one whose name does not start with
``clkbuf_``, each stopped the stage with its error.

Fourth clock skew table
-----------------------

The table of commit 84bdb2d adds one entry to the third: a delay cell
(HB1xp67) before ``turn_ent1[6]/D``, for the hold miss above. Its clock
comes through ``clkbuf_5_23_0_clk_regs`` behind ``clkbuf_last_0_612433``,
whose net the ``turn_ctrl[1]`` entry loads. ``make -j6 signoff
SIGNOFF_RECORD=--record`` at nice 5 in the same build folder redoes the
clock skew ECO stage from the sizing ECO's database, the final report and
GDS, and then the sign-off runs and the project's checks.

The run took 4 h 8 min (06:02 to 08:10 on 2026-12-31, with ``make
handoff`` beside it from 07:01 to 07:28):

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time
     - Result
   * - tile, sign-off command
     - 17 min
     - SIGNOFF PASS, 28 checks, every recorded figure equal to the record
   * - top, clock skew ECO, fourth table
     - 44 min
     - 16 changes applied, the new delay cell legalised beside
       ``turn_ent1[6]``; 56, 17 and 0 violations over the router's last
       passes
   * - top, fill, final report, GDS
     - 9 min
     - by the flow's constraints: no hold violation; setup -1.5 ps at SS at
       ``u_intake.in_header[27]`` only (the input delay from the clock
       tree's mean arrival)
   * - top, sign-off command with ``--record``
     - 72 min
     - SIGNOFF PASS, 29 checks (record not applicable under
       ``--record``, which wrote ``runs/signoff.csv``). Setup +5.813 ps at
       SS, hold +2.246 ps at FF, in every mode (estimates); port register
       skew 39.0 ps; clock slew at TT 49.3 ps; IR drop 1.65%; power
       263.09 mW; 23,052 cells synthesized, 30,193 placed, 530,481 um of
       wire; 3,954 excepted endpoints
   * - the project's checks
     - beside the sign-off runs
     - flat timing passes in every mode: setup +5.8 ps at SS, hold
       +1.7 ps at FF (+6.5 ps at SS). Clock measure: worst 53.7 ps at SS,
       48.1 ps at FF. Scan chain trace: 16 chains of 3,712 to 3,721 bits at
       the top and 406 to 407 in the tile; scan wire 1.83% and 0.75%;
       shift simulation through every chain (22,512 cycles at the top).
       MBIST on the final netlist: done after 2,579 ``clk`` cycles from
       the register port and 3,288 through the TAP; the failing-macro cases
       as expected. Four-state simulation on the final netlist and RTL and
       its self-test pass; the mutant proofs pass. Grid IR on the routed
       top: 1.53% on VDD and 1.51% on VSS. The target ended with "every run
       and check passed"
   * - ``make handoff``
     - 27 min
     - HANDOFF PASS at both levels, on two threads beside the sign-off
       runs; the hand-off constraints give sign-off's setup and hold
       slack in every mode and corner (func at SS: setup 5.81 ps, hold
       7.59 ps)

The layout picture ``runs/mle_top_routed.png`` is this layout's final
database, written by the flow's ``top-images`` target.
