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
     - started 20:56; stopped with the work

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

Not yet run
-----------

The ECO stages after detailed routing, the clock skew ECO with the third
table, the final
report, the sign-off run of the top, the project's checks on the layout and
``make handoff``.
