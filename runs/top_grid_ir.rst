top_grid_ir: grid-only IR run of the top floorplan
==================================================

Base commit da1d0f7, ``make top-grid-ir top-grid-ir-trials
top-grid-ir-cases`` with ``GRID_IR_DATABASE`` set to a top floorplan made by
the top flow's floorplan stage from the routed tile's views (tile 136.62 x
68.31 um, die 686.124 x 154.98 um, 17 x 4 bumps). Each PSM run takes about
75 s on 2 threads.

The loads are the tile's sign-off power (27.36 mW per tile), 3 mW per list
SRAM and 2 mW for the buffer SRAM, and 20 mW for the top's own logic shared
over the 4,421 tap cells, 264.9 mW in all. The top logic has no workload run
yet, so its figure is the tile's power scaled by placed cells. M8 and M9 take
the RESOVER values of the kit's rcx rules, 8.45e-3 and 8.89e-3 kOhm per um at
the 0.04 um minimum width, which is 0.338 and 0.356 ohm per square. The limit
is the top's 2.0% of 0.7 V, 14.0 mV on each net.

Feed points
-----------

The committed grid fails before any drop is computed. pdngen trims every M9
strap back to its last M8 crossing of the same net, and at the outer bump
rows that crossing lies inside or short of the bump pin. On the floorplan above 21 of the 102 VDD points and 44 of the 102 VSS
points of sign-off's rule lie off the M9 straps, and 6 VDD and 12 VSS bumps
have no point on a strap at all. PSM would move each such point to the
nearest M9 node without a message, so the run stops on the first one::

    grid_ir: VDD feed point (18.062, 11.490) is not on an M9 wire of VDD

With ``-extend_to_boundary`` on the M9 stripes every strap runs from die edge
to die edge and all 204 points lie on metal. pdngen then adds short pins where
the straps meet the die edge. The run counts only pins of the bump's length.

Drop
----

Every trial below has M9 extended to the die edge.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Worst tile, VDD / VSS (mV)
   * - 1.6 um at 20 um (``extended``)
     - 22.5 (3.21%)
     - 36.0 (5.14%)
     - 13.5 / 16.6
   * - same, M8, V8 and M9 ideal
     - 5.7
     - 8.8
     - 4.9 / 4.8
   * - 2.0 um at 20 um (``wide``)
     - 19.9 (2.84%)
     - 31.7 (4.53%)
     - 11.8 / 14.1
   * - 2.0 um at 10 um (``pitch_10``)
     - 15.5 (2.21%)
     - 21.1 (3.01%)
     - 8.4 / 10.8
   * - same, without SRAM power
     - 8.4 (1.20%)
     - 10.1 (1.44%)
     - 8.4 / 10.1
   * - same, top logic at 40 mW
     - 20.8 (2.97%)
     - 28.8 (4.11%)
     - 8.7 / 11.2
   * - 2.0 um at 10 um, M9 3.0 um (``pitch_10_m9_3``)
     - 13.5 (1.93%)
     - 18.2 (2.60%)
     - 7.2 / 8.8
   * - 2.0 um at 10 um, bump array at the west edge (``pitch_10_west``)
     - 12.8 (1.83%)
     - 17.3 (2.47%)
     - 8.5 / 10.7

The pitch is per net. At 10 um the VDD and VSS straps of a pair lie 2.5 um
either side of the bump centre, so both still pass under every bump, and the
offsets are wrapped into the first pitch so that both nets reach the core's
south and west edges.

With M8, V8 and M9 ideal only 5.7 and 8.8 mV remain, so the mesh carries most
of the drop. Width alone cannot close it, because the LEF caps M8 at 2.0 um,
and 2.0 um at the committed pitch still gives 19.9 and 31.7 mV. Halving the
pitch at 2.0 um roughly halves the mesh's share.

What remains is set by the list SRAMs rather than by the straps. In every
trial the worst pins are the two SRAM stacks and the rows beside them at the
west edge (``u_list_ram2`` for VDD, ``u_list_ram6`` for VSS, x 2 to 23 um).
The stacks draw 24 mW in 21 x 145 um, about 2.7 times the tile's power
density, west of the first bump column, where bumps of one net are 80 um apart
along the column. Without the SRAMs' power the 10 um grid holds 8.4 and
10.1 mV. A 3 um M9 or a bump array moved to the west edge takes off only 2 to
4 mV more. The top logic's estimate matters as well: 20 mW more adds 3 to
4 mV at the SRAMs and 5 to 8 mV at the worst row.

Recommended grid
----------------

* M9 stripes with ``-extend_to_boundary``, so that sign-off's feed points lie
  on metal.
* M8 and M9 at 2.0 um on a 10 um pitch per net, the pairs 2.5 um either side
  of each bump centre, offsets wrapped into the first pitch (``pitch_10``).
  Each layer is then 40% covered.

This grid meets the share over the tiles, the spine and the east region
(rows at most 9.0 mV, tiles 10.8 mV), and misses it by 1.5 mV on VDD and
7.1 mV on VSS at the west SRAM stacks. Closing
that needs a change to the floorplan or the budget: stacks away from the die
edge or split between bump columns, or a larger top share for the SRAM
region.

Adopted grid
------------

The recommended grid went into ``flow/top/pdn.tcl`` at commit 8e12752, and
sign-off's feed points were printed again from the new floorplan. The trial
recipes were removed from the make fragment then, because their edits apply
to the grid before it. The bad-input cases were rewritten for the new grid.
The west SRAM stacks stay over the top's share on this estimate, which is
listed as open.

Placeholder floorplan
---------------------

The top floorplan of the last top run still holds the placeholder tile
abstract (120.1 x 60.2 um, 11 M7 supply pins per net, die 620.028 x
149.04 um). On it the extended grid gives 24.3 mV on VDD and 25.9 mV on VSS,
worst at the tiles. PSM puts each pin's current at the pin's centre, and with
11 pins each pin carries 3.6 mA along 8 to 12 um of M7 to the nearest M8 strap
of its net. The routed tile has 26 pins per net, so these figures were not
used.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Message
   * - ``feed_off``
     - VDD bump pins 5 um off their straps
     - ``is not on an M9 wire of VDD``
   * - ``no_bumps``
     - VDD bump pins removed
     - ``no feed points for VDD``
   * - ``tile_open``
     - tile grid removed, so the tiles' M7 pins are not joined
     - ``PSM-0069``
   * - ``narrow``
     - M8 at 0.4 um
     - ``against the top's``

All four fail as they must.

Floorplan and macro grid trials
-------------------------------

Three more trials on the adopted grid, on top_route_5's floorplan database
(commit 57557ad), with the same loads. The eastern column of list SRAMs was
moved east in a copy of the database, and ``grid_ir.tcl`` built the grid
again from ``flow/top/pdn.tcl`` (``GRID_TCL``) or from a copy of it with
M6 and M7 straps added to the SRAMs' macro grid. The first row is the
committed floorplan through the same path and repeats the requirement run.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD (mV)
     - VSS (mV)
     - Worst VSS pin
   * - committed floorplan, grid built again
     - 13.8 (1.97%)
     - 19.3 (2.76%)
     - row at (24.0, 4.3)
   * - eastern SRAM column 10.8 um east
     - 12.9 (1.84%)
     - 18.1 (2.59%)
     - row at (24.0, 4.9)
   * - eastern SRAM column 21.6 um east (columns 26 um apart)
     - 12.3 (1.76%)
     - 17.4 (2.49%)
     - row at (24.0, 4.9)
   * - SRAM macro grid with M6 at 2.7 um and M7 at 5.4 um pitch
     - 13.4 (1.91%)
     - 18.4 (2.63%)
     - row at (11.4, 11.3)
   * - both of the last two
     - 12.0 (1.71%)
     - 17.3 (2.47%)
     - row at (11.4, 11.3)

To find where the drop arises, layers were made ideal on the committed
floorplan (``IDEAL_LAYERS``). The worst VSS pin then reads 16.2 mV with M1,
V1 and M2 ideal, 10.3 mV with M4 to M6 and V4, V5 ideal, 9.8 mV with M7,
V6 and V7 ideal, and 4.3 mV with M8, V8 and M9 ideal. No single layer
carries the drop, and neither spreading the SRAMs nor a denser grid over
them reaches the share: the worst pins stay in the south-west corner of the
die, where the nearest VSS bumps lie 38 um east and 53 um north. Closing it
on these loads needs a VSS bump nearer that corner, which the 40 um array of
alternating bumps does not give (moved to the west edge, 2.47% above), or a
larger share for the top. None of these trials was taken further than the
drop run.

Not checked
-----------

* DRC and routing of the trial grids. pdngen built them without errors, but
  the 10 um M8 doubles the V7 arrays over the tiles' M7 pins and the top's M7
  straps.
* The tile's pins are joined at one node, as PSM models a macro, so the run
  holds the tile's own grid ideal beyond its pins.
* Current density. The top logic's 20 mW is an estimate.
* The sign-off ir check itself. Its feed points in ``signoff/mle_top.toml``
  belonged to a 677.484 x 152.82 um die and matched neither floorplan, so the
  requirement run also failed on that comparison until they were printed
  again.
