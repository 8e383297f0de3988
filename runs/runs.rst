Runs
====

One row for each run that decided something. Timing is at SS (0.63 V,
100 C) with 5% derates and 27 ps setup uncertainty, from the flow's own
report at the stage reached, with placement parasitics and ideal clocks
unless the row says otherwise. Hold is at FF before the clock tree.
Overflow and DRC count only once a run has routed.

.. list-table::
   :header-rows: 1
   :widths: 16 8 12 8 8 8 8 8 12 10

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - tile_place_1
     - 0124559
     - detailed placement
     - -5.5
     - -16.9
     - +4.4
     - not routed
     - not routed
     - 4,978
     - 33,571
   * - tile_place_2
     - 79d9248
     - detailed placement
     - -6.2
     - -10.6
     - not read
     - not routed
     - not routed
     - 4,975
     - 31,709 synthesized
   * - tile_route_1
     - 6b88c9c
     - sign-off (SPEF)
     - +2.8
     - 0
     - +2.7
     - 0
     - 0
     - 5,391
     - 36,598
   * - tile_route_2
     - bbc22f8
     - sign-off (SPEF)
     - +1.6
     - 0
     - +4.6
     - 0
     - 0
     - see record
     - see record
   * - top_place_1
     - ac1fff0
     - detailed placement
     - -288.6
     - -708.3
     - -1.0
     - not routed
     - not routed
     - 65,193 (with macros)
     - 25,180
   * - top_place_2
     - 09d965b
     - detailed placement
     - -5.5
     - -20.3
     - -0.5
     - not routed
     - not routed
     - 79,673 (with macros)
     - 25,211

   * - tile_route_3
     - da1d0f7
     - sign-off (SPEF)
     - +1.6
     - 0
     - +4.6
     - 0
     - 0
     - 5,360
     - 33,113 synthesized
   * - top_route_1
     - 2250c66
     - sign-off (SPEF)
     - -44.2
     - -638.6
     - -8.7 (func)
     - 0
     - 0
     - 4,964 (own cells)
     - 22,799 synthesized
   * - top_route_2
     - d034bc0
     - sign-off (SPEF)
     - -131.4
     - -1,048
     - -17.8 (func)
     - 0
     - 0
     - see record
     - see record
   * - top_route_3
     - c2862a3
     - sign-off (SPEF)
     - -60.2
     - -266.9
     - -5.4 (func)
     - 0
     - 0
     - 4,941 (own cells)
     - 22,799 synthesized
   * - top_route_4
     - 079306e
     - sign-off (SPEF)
     - -167.7
     - -645.3
     - -19.4 (func, FF)
     - 0
     - 0
     - 4,932 (own cells)
     - 22,799 synthesized
   * - top_route_5
     - a74befc
     - routed, ECO, sign-off run (synthesis to detailed routing at 90e782a)
     - +4.4 (sign-off; -91.0 flat)
     - 0.0
     - +2.8 (sign-off, FF)
     - 0
     - 0
     - 4,860
     - 29,680
   * - top_route_5_eco2
     - 58d03c7
     - top_route_5's routed database, ECO for the tile inputs, sign-off run
     - +4.3 (sign-off; +4.3 flat)
     - 0.0
     - +1.2 (sign-off and flat, FF)
     - 0
     - 0
     - 4,860
     - 29,680
   * - top_route_6
     - cdc96b3
     - global routing (detailed routing started)
     - -1.7 (flow, global routing parasitics)
     - not read
     - +6.6 (flow, FF)
     - 0
     - not routed
     - not read
     - not read
   * - top_route_5_eco3
     - c786306
     - top_route_5_eco2's ECO database, clock ECO, swap ECO, sign-off run
     - +4.6 (sign-off; -0.4 flat)
     - 0.0
     - +1.4 (sign-off and flat, FF)
     - 0
     - 0
     - 4,860
     - 29,680
   * - top_route_5_eco4
     - fe6ea6a
     - top_route_5_eco3's swap ECO database, sizing ECO, sign-off run
     - +5.3 (sign-off and flat)
     - 0.0
     - +1.2 (sign-off and flat, FF)
     - 0
     - 0
     - 4,860 (+0.5)
     - 29,680
   * - top_route_5_eco5
     - b52acb0
     - release 1.1's final database, functional ECO (3 cells added, 1
       removed, 310 nets routed again), partial sign-off run
     - +4.6 (sign-off)
     - 0.0
     - +1.3 (sign-off, FF)
     - 0
     - 0
     - 4,860 (+0.2)
     - 29,682
   * - release_1_2 rebuild, tile
     - 790be54
     - tile rebuilt from an empty build folder, whole sign-off run
       (SIGNOFF PASS), every figure equal to tile_route_3's
     - +1.6 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 5,360
     - 33,113 synthesized
   * - release_1_2 rebuild, tile, again
     - 7c4087b
     - tile rebuilt from an empty build folder on a new machine, whole
       sign-off run (SIGNOFF PASS), every figure equal to tile_route_3's
     - +1.6 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 5,360
     - 33,113 synthesized
   * - release_1_2 rebuild, top
     - 7c4087b
     - top rebuilt from an empty build folder through the release's four
       ECO stages, whole sign-off run (SIGNOFF PASS), every recorded
       figure equal to top_route_5_eco4's
     - +5.3 (sign-off)
     - 0.0
     - +1.2 (sign-off, FF)
     - 0
     - 0
     - 4,860
     - 29,680
   * - tile_route_3 rebuild for top_route_7
     - 970023f
     - the tile rebuilt from an empty build folder, sign-off run (SIGNOFF
       PASS), every recorded figure equal to tile_route_3's
     - +1.6 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0
     - 5,360
     - 33,113 synthesized
   * - top_route_7
     - 68d1834, cdb307b, 07bbc9f, e9dab32
     - the RTL and constraint changes since release 1.1, routed in detail
       and through the four ECO stages and the clock skew ECO with no
       violation; sign-off's slack check passes, its record check fails
       against release 1.1's record, flat timing misses by 2.9 ps
     - -2.9 (flat, SS); sign-off passes (estimate)
     - -4.5 (flat, 3 endpoints)
     - +0.02 (flat, FF); sign-off passes (estimate)
     - 0
     - 0 (router)
     - not read
     - 23,069 synthesized
   * - top_route_8
     - 882e1d4
     - top_route_7 rebuilt from an empty build folder with the second clock
       skew table, to the final database and GDS; flat setup passes, flat
       hold at FF and the clock measure fail on the long clock net that the
       table gave ``hld_slot[7]`` and ``hld_slot[8]``
     - +5.8 (flat, SS)
     - 0 (flat)
     - -15.0 (flat, FF, 4 endpoints)
     - 0
     - 0 (router)
     - not read
     - 23,069 synthesized
   * - top_route_9
     - 06c6e75, c8f9147, 84bdb2d
     - top_route_8 rebuilt from an empty build folder on a slower machine,
       through every ECO stage; the third clock skew table left one hold
       miss at FF (-2.8 ps), the fourth gives SIGNOFF PASS at both levels
       and every project check passes (sign-off figures)
     - +5.8 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - 0
     - 0 (router)
     - not read
     - 23,069 synthesized

The tile figures count instances after placement, taps included. The top's
cell count is its own logic, and its area includes the eight tiles and nine
SRAMs as placed macros. The run top_place_1 used a placeholder view of the tile
(120.1 x 60.2 um), and top_place_2 views of the placed tile with placement
parasitics, so their tile-to-tile paths are estimates.

The layout pictures (``mle_tile_placed.png`` of tile_place_2 and
``mle_top_placed.png`` of top_place_2) are written by the flow's ``tile-image``
and ``top-image`` targets and reduced in size with ImageMagick's ``convert``.
