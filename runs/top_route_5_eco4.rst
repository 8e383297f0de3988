top_route_5_eco4: stronger drivers on the tile inputs left short, routed
=========================================================================

Commit 355b426 (the flow) and fe6ea6a (the sign-off commit, the same flow),
``make top-gds`` on top_route_5_eco3's swap ECO database
(``5_5_swap.odb``, unchanged): one new stage, the sizing ECO, then fill,
final report and GDS on 8 threads. The tile is tile_route_3, unchanged.
The sign-off figures come from ``make -j6 signoff`` in a clean checkout of
fe6ea6a (no flow stage redone).

Why
---

Flat timing of top_route_5_eco3 missed setup by 0.4 ps at SS in func,
mbist and capture at ``u_tile4/g_slot[0].u_slot.fits1_inv``, from
``turn_ent1[176]`` through ``_26419_`` (INVx1, 5.3 fF, 62.4 ps of slew) and
``place8951`` (BUFx2, 8.5 fF) into ``u_tile4/sin_ent1[176]``. All three top
cells are SLVT already, so the swap ECO had nothing left. The swap ECO's
choice had also left four ``u_tile4`` inputs short of their allowance for
the views' optimism (``sin_ent1[172]`` 63.8 for 64.7 ps, ``sin_ent1[176]``
54.3 for 69.1, ``sin_ent1[188]`` 78.4 for 81.1, ``hld_valid`` 90.1 for
97.7).

Before the stage was written, the path was timed flat with ``_26419_`` as
INVx2 and ``place8951`` as BUFx4 in a copy of the final netlist, on the
same parasitics: setup at SS went from -0.4 ps to +4.6 ps, the worst path
moved elsewhere, and a stronger launch register (SDFHx2) added nothing.

What changed
------------

* ``flow/top/eco_size.tcl``: on the swap ECO's database, with the routed
  wires extracted, each tile input pin still short of its allowance has
  the top cells of its worst path tried at each stronger drive of the same
  function and flavour (up to four times, outside ``DONT_USE_CELLS``). A
  cell keeps the one that gives the pin the most slack if that gains at
  least 0.5 ps, keeps its own hold at 1 ps or more, and keeps the loads of
  its input nets at 1 ps of setup or no worse than before.
* ``flow/top/eco_size_apply.tcl``: resizes the listed cells, legalises them
  with every other cell locked, makes the nets of their pins anew so that
  the incremental global route gives them new guides (as the clock ECO
  does), clears the wires of the nets of the cells beside them, and routes
  again in detail. It runs up to three times if the router stops on a pin
  without access point; it did not.

Choice and routing
------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Before
     - After
     - Tile input
   * - ``place8951``
     - BUFx2
     - BUFx6f
     - ``sin_ent1[176]``
   * - ``_26419_``
     - INVx1
     - INVx3
     - ``sin_ent1[176]``
   * - ``place8952``
     - BUFx2
     - BUFx6f
     - ``sin_ent1[188]``
   * - ``place7851``, ``place7852``
     - BUFx6f
     - BUFx12f
     - ``hld_valid``
   * - ``place7853``
     - BUFx10
     - BUFx12f
     - ``hld_valid``
   * - ``_33744_``
     - INVx1
     - INVx2
     - ``hld_valid``

Through the views, on the extracted wires: ``sin_ent1[176]`` 54.3 to
79.9 ps (allowance 69.1), ``sin_ent1[188]`` 78.4 to 91.6 ps (81.1),
``hld_valid`` 90.1 to 100.1 ps (97.7); ``sin_ent1[172]`` was over its
allowance on this database. The flow's worst slack stayed at +2.9 ps setup
and +1.4 ps hold. Eleven nets got new guides and 120 nets beside the sized
cells lost their wires. Detailed routing went from 677 violations after the
first pass to 270, 247, 10, 1, 1 and 0, in 1 hour 13 minutes on 8 threads.
The final report reads +3.2 ps setup at SS. Cell area grows by 0.5 um2; the
cell count is unchanged.

Project's own checks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - flat timing, both levels
     - PASS
     - top, tiles flat: setup +5.3 ps at SS in func, mbist and capture
       (-0.4 ps on top_route_5_eco3), +129.1 ps in shift; hold +1.2 ps at
       FF and +12.4 ps at SS in every mode (+1.4 and +12.4 before)
   * - clock measure, top
     - PASS
     - every mode at SS and FF: worst clock pin 59.7 ps at
       ``clkbuf_split_2_39808/A`` (FF 52.5 ps); tile clock pins 293.0 to
       306.3 ps at SS, 13.3 ps of skew; SRAM clock pins 539.7 to 573.4 ps
   * - clock measure, tile; scan chain trace and wire share
     - PASS
     - 16 chains of 406 to 407 flops in the tile, 16 of 3,712 to 3,721 at
       the top
   * - scan shift simulation
     - PASS
     - every chain at both levels on the final netlists, 22,512 shift
       cycles at the top, 2,634 in the tile
   * - MBIST on the final netlist
     - PASS
     - clean macros: done after 2,579 ``clk`` cycles from the register
       port and 3,288 through the TAP; the planted faults reported as
       failing macros 020 and 100, each as expected
   * - four-state run on the final netlists and on RTL, self-test
     - PASS
     - XPROP PASS at 461.4 ns; both self-test cases fail as they must
   * - grid-only IR run at the top floorplan
     - FAIL
     - VSS 19.3 mV (2.76%) against 2.0%, floorplan unchanged (record of
       top_grid_ir, which now lists eight attempts)

Sign-off (``make -j6 signoff`` at fe6ea6a)
------------------------------------------

SIGNOFF PASS mle_top, 30 checks passed (not applicable: frozen, antenna,
rebuilt, faults), SIGNOFF PASS mle_tile, 28 checks passed. ``make signoff``
itself ends with an error, from the grid-only IR run only. It took 77
minutes, with a separate ``--record`` run of the same commit beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_5_eco3
     - top_route_5_eco4
   * - setup at SS
     - +4.6 ps
     - +5.3 ps, ``hdr_data[74]`` to ``u_intake.in_header[74]``
   * - hold at FF
     - +1.4 ps
     - +1.2 ps, ``u_result.arrive_data[9]`` to ``fifo_data[1944]``
   * - port register skew of ``clk`` at SS, TT, FF (limit 44.4 ps)
     - 40.2, 30.5, 25.1 ps
     - 39.9, 30.2, 24.9 ps
   * - clock slew at TT
     - 49.0 ps
     - 49.0 ps
   * - IR drop VDD, VSS at the workload (limit 2.0%)
     - 1.66%, 1.63%
     - 1.66%, 1.63%
   * - power at the workload
     - 262.93 mW
     - 262.93 mW
   * - DRC, LVS
     - clean
     - clean

Hand-off
--------

``make handoff`` in the same checkout after the sign-off run: HANDOFF PASS
in 367 s. The stand-alone constraints give sign-off's slack to 0.01 ps in
all 21 mode and corner pairs; the mean register arrivals that they write
out are 525.4, 398.0 and 325.7 ps for ``clk`` at the top at SS, TT and FF
(525.1, 397.7 and 325.4 on top_route_5_eco3). ``hdr_ready`` rose 7 ``clk``
cycles after the release of ``rst_n`` on the final netlists.

Release runs
------------

In a second clean checkout of fe6ea6a on the same results, ``signoff run
--record`` at both levels wrote ``runs/signoff.csv`` (SIGNOFF PASS, tile 27
and top 29 checks), and ``signoff run --release`` then gave SIGNOFF PASS at
both levels (tile 28, top 30 checks). The command refuses the two options
together. Its verdict leaves out the project's own checks, so the grid-only
IR row in ``signoff/pending`` stands outside it.

Judgement
---------

The sizing ECO closes flat timing, the last timing miss, on the routed
database without a new layout run, for one detailed route of about 75
minutes. The grid-only IR run at the floorplan is the one own check that
still fails (record of top_grid_ir), so the design is not signed off as
closed. The clock margins of top_route_5_eco3 are unchanged: the worst
clock pin keeps 0.3 ps of the 60 ps limit and the port register skew
keeps 4.2 ps of the planned 8 ps.
