top_route_8: top_route_7 rebuilt, with the second clock skew table
===================================================================

The machine that held top_route_7's build folder was replaced, and the
folder went with it. ``make -j6 signoff`` at nice 5 in a clean checkout of
882e1d4, from an empty build folder under /var/cache, rebuilds the tile and
the top from the committed files. Its files differ from those of
top_route_7's last stage (e9dab32, flow of cd18760) only in the clock skew
table (``flow/top/clock_skew.txt``), which is read by the clock skew ECO
stage alone, so every stage before it has the inputs of top_route_7.
Synthesis and placement run on 4 threads, the clock tree, routing and ECO
stages on 8. Up to the end of detailed routing the build had the machine
to itself apart from a CI run and the mutant proofs (both finished by
16:30 UTC), so its times are shorter than top_route_7's.

Changes against top_route_7
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Change
   * - clock skew table
     - ``hld_slot[7]`` and ``hld_slot[8]`` take their clock from the net of
       ``wire9750``, one level above ``clkbuf_split_0_699825``, with an
       HB3xp67 before the scan inputs of ``hld_hdr[260]`` and
       ``hld_hdr[263]``; ``turn_ctrl[1]`` takes its clock from the net of
       ``clkbuf_last_0_612433``, one level above
       ``clkbuf_5_23_0_clk_regs``, with an HB4xp67 and an HB1xp67 before
       ``turn_ent1[3]/SI``. The other entries are those of top_route_7.
       Their reasons are in the table's comments.

Stages
------

Times are wall clock from the files' times and the flow's logs, on
2026-12-29 (UTC).

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Stage
     - Time
     - Result
   * - tile, to GDS and views
     - 55 min
     - 14:57 to 15:52; detailed routing 34 min
   * - tile, sign-off command
     - 11 min
     - SIGNOFF PASS, 28 checks passed; 33,113 cells synthesized, 35,467
       placed, 213,733 um of wire, as in tile_route_3
   * - top, synthesis
     - 1 min
     - 23,069 cells, as in top_route_7
   * - top, floorplan and placement
     - 9 min
     -
   * - top, clock stage
     - 4 min
     -
   * - top, global routing
     - 11 min
     - 592,674 um; setup +1.7 ps at SS and hold -29.0 ps at FF by the
       flow's constraints, as in top_route_7
   * - top, detailed routing
     - 2 h 17 min
     - 16:18 to 18:37, peak 15.2 GB. Violations after each pass: 15,363,
       2,549, 2,147, 206, 36, 13, 13 and 0, as in top_route_7
   * - top, ECO stage
     - 23 min
     - the choice of top_route_7: 106 swaps and 14 slew buffers. The first
       attempt's router stopped with DRT-1231 on
       ``u_result.fifo_data[458]$_DFFE_PP_/SE``, as in top_route_7; the
       second had 1,685, 67, 34, 10 and 0 violations over its passes
   * - top, clock ECO
     - 17 min
     - 41, 1, 1, 1 and 0 violations over the router's passes
   * - top, swap ECO
     - 2 min
     - 96 swaps, the same two slew buffers left out as in top_route_7
   * - top, sizing ECO
     - 20 min
     - 19 cells to size, as in top_route_7. 1,863, 68, 23 and 0 violations over the router's passes, as in top_route_7
   * - top, clock skew ECO
     - 20 min
     - 12 changes applied; ``hld_slot[7]`` and ``hld_slot[8]`` moved to
       ``net9749`` (driven by ``wire9750``, a BUFx6f), four delay cells
       inserted and legalised, 16 nets routed on new guides; 1,259, 53, 10,
       1, 1 and 0 violations over the router's passes
   * - top, fill, final report, GDS
     - 5 min
     - setup -1.5 ps at SS at ``u_intake.in_header[27]`` (the input delay
       from the clock tree's mean arrival, as in top_route_7), hold
       -13.9 ps at FF from ``hld_hdr[135]`` to ``hld_hdr[263]/D``, by the
       flow's constraints
   * - top, the project's checks, first part
     - stopped
     - flat timing: setup +5.8 ps at SS in func, mbist and capture (the
       2.9 ps miss of top_route_7 is gone), hold +6.8 ps at SS and -15.0 ps
       at FF in capture, mbist and shift, 4 endpoints (func at FF had not
       finished). The clock measure fails in
       every mode: 83.8 ps of slew at SS at ``hld_slot[8]/CLK``, 82.7 ps at
       ``hld_slot[7]/CLK`` and 72.8 ps at ``clkbuf_split_0_699825/A``,
       against 60 ps. The tile's scan chain trace and its cases pass; the
       top's sign-off run had passed its grid, routing, bench and lvs
       checks when the work stopped

Not yet run
-----------

The cause of both misses: ``wire9750`` sits at x = 466 um,
``clkbuf_split_0_699825`` at 427 um, and ``hld_slot[7]`` and
``hld_slot[8]`` at 393 and 383 um. Their move stretched ``net9749`` from
about 40 um to about 83 um behind the same BUFx6f, so its slew passes 60 ps
and ``clkbuf_split_0_699825``, which clocks ``hld_hdr[263]`` among others,
sees its clock later, which takes the hold of ``hld_hdr[263]/D``. The next
table must give the two registers their earlier clock without loading
``net9749`` with that wire, for example a stronger ``wire9750`` or a buffer
of their own beside them, and be judged by the flow's final report, flat
timing and the clock measure before the sign-off runs.

The sign-off runs of the top, the rest of the project's checks (scan shift,
MBIST and four-state simulation on the final netlist, the grid IR run), a
run with ``--record`` and ``make handoff`` have not run on this layout.
``make mutant-proofs`` passed at a17b0f3, whose RTL is this layout's
(21 min). The build folder holds every stage's database.

.. image:: mle_top_route_8_routed.png
   :alt: routed top_route_8 after the clock skew ECO

The routed top after the clock skew ECO (``build/top/mle_top_routed.png``).
