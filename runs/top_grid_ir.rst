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
     - VDD bump pins 7.5 um off their straps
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

Routed top at the workload
--------------------------

Sign-off's ir check of top_route_5_eco4 reads 11.6 mV (1.66%) on VDD and
11.4 mV (1.63%) on VSS at the workload's 262.93 mW, while the run above reads
13.8 and 19.3 mV at 264.89 mW. Both are PSM on the top's own grid fed at the
bumps, so we took the grid-only run from its inputs to sign-off's, one input
at a time. Sign-off's inputs were read from the PSM script its ir check writes
for each net and from the instance table of its power run. Its report::

    drop/VSS  1.6294 % (at most 2), 11.4 mV at clkbuf_sram_u_list_ram6_u_macro (22.896, 7.02)
    drop/VDD  1.664 % (at most 2), 11.6 mV at clkbuf_sram_u_list_ram2_u_macro (22.896, 148.23)

Several inputs were already the same in both runs and were left alone:

* M1 to M7 and V1 to V8 at the same resistance (M1 1.268 ohm per square,
  M7 0.401, V1 17.2 ohm per cut, V8 6.3);
* each tile as one load of 27.36 mW on its M7 pins, which PSM joins at one
  node, so the tile's own grid is ideal in both;
* each SRAM's power on the macro instance itself, spread over its M4 pins,
  which PSM likewise joins at one node;
* the 102 feed points of each net, at the same places.

The floorplan holds 5,512 tap and end cells, not the 4,421 of the first
floorplan above. Each step below ran on one thread with a copy of
``grid_ir.tcl`` changed for that input, three runs at a time, and each row
keeps the changes above it.

.. list-table::
   :header-rows: 1

   * - Step
     - Input changed
     - VDD, mV (%)
     - VSS, mV (%)
     - Worst pin, VDD / VSS
     - Run (s)
   * - 0
     - none: top floorplan, 20 mW of top logic over the taps, 264.89 mW
     - 13.8 (1.97)
     - 19.3 (2.76)
     - row ends at (11.4, 146.1) / (24.0, 4.3)
     - 83
   * - 1
     - routed top (``6_final.odb``) for the floorplan
     - 13.7 (1.96)
     - 19.2 (2.74)
     - the same row ends
     - 104
   * - 2
     - top logic at its workload power, 16.84 mW, still over the taps
     - 12.9 (1.84)
     - 18.1 (2.59)
     - the same row ends
     - 116
   * - 3
     - top logic at its placed cells, each at its own workload power
     - 11.0 (1.57)
     - 15.0 (2.14)
     - ``clkbuf_sram_u_list_ram2_u_macro`` (22.9, 148.2) /
       ``clkbuf_sram_u_list_ram6_u_macro`` (22.9, 7.0)
     - 113
   * - 4
     - SRAMs at the workload's 3.13 and 2.13 mW (stated figure and the
       leakage of the power view)
     - 11.3 (1.61)
     - 15.4 (2.20)
     - the same buffers
     - 93
   * - 5
     - M8 and M9 at sign-off's 0.401 ohm per square for the rcx values,
       0.338 and 0.356
     - 12.3 (1.76)
     - 16.9 (2.41)
     - the same buffers
     - 94
   * - 6
     - feed points as sign-off's 2 x 2 um squares for 0.1 um points
     - 11.6 (1.66)
     - 11.4 (1.63)
     - the same buffers
     - 153

Step 6 gives sign-off's figures at sign-off's pins. The database changes
0.1 mV. On VSS the feed points account for 5.5 of the 7.9 mV between the
two runs and the top logic for 4.2 mV (1.1 from its power, 3.1 from its
placement), while sign-off's higher M8 and M9 resistance adds back 1.5 mV
and the SRAMs' leakage 0.4 mV. On VDD the top logic accounts for 2.7 mV and
the feed points for 0.7 mV.

PSM ties a 0.1 um point to the one M9 node nearest to it, which on these
straps lies on the strap's centre line. That line of nodes is joined to the
V8 arrays under the M8 crossings at one end only. At every bump one of the
three points therefore feeds nothing (its node carries no current in the EM
output), on both nets. The other two reach the arrays through about 0.5 and
2.5 um of the centre line on VDD but 1.5 and 5.5 um on VSS, because the VSS
bumps lie 2.5 um below their M8 straps and the VDD bumps 2.5 um above
theirs. This is why the old run read 2.76% on VSS against 1.97% on VDD on a
grid that is the same for both nets. A 2 um square spans the strap and takes
in the nodes of the via arrays next to it. Squares written into the vsrc file
give the same 11.6 and 11.4 mV as sign-off's pin boxes. With the whole
2 x 16 um bump pin as the source and the inputs of step 6 otherwise, the drop
is 10.8 mV on each net, so three squares per bump stay slightly on the safe
side.

The taps stand only where the top has rows of its own, and 63% of them are in
the west region. Spread evenly, 16.84 mW put 10.6 mW into the west region and
2.1 mW into each of its corners below and above the SRAM stacks, which lie
38 and 53 um from the nearest bumps of one net. The placed logic draws 5.8 mW in the west
region and 0.42 and 0.27 mW in those corners, and 7.5 mW along the spine,
where the spread gave 2.1 mW. The worst pin therefore moves from the row ends
in the corners to the SRAMs' clock buffers beside the stacks.

Sign-off's 1.66% holds against the requirement, and so does the corrected
grid-only run below at 1.53%. Both take the routed layout, every instance at
its workload power and feed points that span the strap. The old 2.76% rested
on an even spread of estimated logic power and on point feeds, and neither
describes the block. With the tile's 0.22% added and scaled to 1.25 times the
workload's power, sign-off gives (1.66 + 0.22) x 1.25 = 2.35% and the
corrected run (1.53 + 0.22) x 1.25 = 2.19%, both within the 3% limit.

Corrected run
~~~~~~~~~~~~~

``make top-grid-ir`` now reads the routed top and the instance table of the
top's sign-off power run (``GRID_IR_DATABASE``, ``GRID_IR_POWER``). Every
instance draws its own workload power, each tile its sign-off power, and each
SRAM the stated figure on top of its leakage. Each feed point is a square as
wide as the bump's pin. M8 and M9 keep the rcx values, because sign-off's
0.401 ohm per square is M7's figure carried up, not kit data. The limit
stays at 2.0%.

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - database
     - top floorplan
     - routed top, top_route_5_eco4
   * - top logic
     - 20 mW over 5,512 taps
     - 16.84 mW at 29,680 placed cells
   * - SRAMs
     - 3.0 and 2.0 mW
     - 3.13 and 2.13 mW
   * - feed points
     - 0.1 um points
     - 2.0 um squares
   * - total power
     - 264.89 mW
     - 262.93 mW
   * - VDD
     - 13.8 mV (1.97%)
     - 10.7 mV (1.53%)
   * - VSS
     - 19.3 mV (2.76%)
     - 10.6 mV (1.51%)

The run takes 78 to 90 s on 2 threads::

    VDD worst 10.7 mV (1.53% of 0.7 V), 102 feed points, 262.93 mW
        tile 8.1 mV at u_tile0 (134.7, 119.7)
        SRAM 10.2 mV at u_list_ram2.u_macro (16.7, 133.4)
        cell 10.7 mV at clkbuf_sram_u_list_ram2_u_macro (22.9, 148.2)
    VSS worst 10.6 mV (1.51% of 0.7 V), 102 feed points, 262.93 mW
        tile 7.3 mV at u_tile7 (134.7, 35.3)
        SRAM 10.0 mV at u_list_ram6.u_macro (16.7, 22.0)
        cell 10.6 mV at clkbuf_sram_u_list_ram6_u_macro (22.9, 7.0)

It is sign-off's figure less 0.9 mV on VDD and 0.8 mV on VSS, which is the
M8 and M9 resistance alone (the same run with 0.401 ohm per square gives
11.6 and 11.4 mV).

Two faults of the script came up on the way. The loaded power was compared
with PSM's total to 0.1%, but PSM prints the total to three digits, so the
step 2 run stopped at 261.74 mW against a printed 2.62e-01 W. The comparison
now allows half of the last printed digit. The kind of each worst pin was
taken from its name, which counts the tie cells of the SRAM wrappers
(``u_list_ram2.u_macro_446``) as SRAMs on the routed top. It is now taken from
the master.

The table must hold exactly the database's instances, so a table of another
layout fails the run. A fifth bad-input case checks this. All five cases now
run on the routed top:

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Message
   * - ``feed_off``
     - VDD bump pins 7.5 um off their straps
     - ``VDD feed point (13.062, 11.490) is not on an M9 wire of VDD``
   * - ``no_bumps``
     - VDD bump pins removed
     - ``no feed points for VDD``
   * - ``tile_open``
     - tile grid removed
     - ``PSM-0069``, after ``PSM-0038`` on the tiles' M7 straps
   * - ``narrow``
     - M8 at 0.4 um
     - ``VDD drops 2.66%, VSS drops 3.43% against the top's 2.0%``
   * - ``power_short``
     - the table without ``clkbuf_sram_u_list_ram6_u_macro``
     - ``clkbuf_sram_u_list_ram6_u_macro has no row in the power table``

All five fail as they must.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

* The run needs the instance table of the top's sign-off run. ``make
  signoff`` still runs ``top-grid-ir`` and ``top-grid-ir-cases`` among the
  project's checks before that run, so from a clean build both fail on the
  missing table, and in an old build they would read the last run's table if
  its instances matched. The two targets must move after the top's sign-off
  run in that target.
* The M8 and M9 resistance. The platform gives none, and the two runs take
  different values for it (0.9 mV apart).
* The workload's activity comes from a simulation without cell delays, so
  glitch power is left out, and the SRAM figures are stated, not measured.
* Each tile's grid is ideal beyond its pins, and its own drop is added from
  the tile's sign-off run.
* Current density, and the steps' script, which was not kept.
