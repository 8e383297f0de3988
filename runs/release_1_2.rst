release_1_2: rebuild from an empty build folder
===============================================

Release 1.1's runs started from a build folder that already held every
stage, so no stage ran and they did not show that the committed files
rebuild the released layout. From an empty build folder in a clean checkout
of 6720190, ``make -j6 signoff`` stopped in its first minute::

    [ERROR ORD-0007] .../3_2_place_iop.odb does not exist

``flow/tile/tile.mk`` gave one ORFS sub-make the goals
``do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp``, and under the
outer make's ``-j6`` the sub-make ran them together, since they share no
prerequisites in ORFS's makefile. Commit 28e46a5 gives the ORFS sub-make
``-j1`` at both levels, so each call keeps its stages in order whatever
``-j`` the outer make has.

Rebuild
-------

A clean checkout of 28e46a5 with an empty build folder under /var/cache,
``make -j6 signoff`` at nice 5, beside the ECO's runs and the project's
checks. The run resumes at the stages already built when it is started
again, so it can span more than one session. Times are wall clock from the
flow's own logs.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Notes
   * - tile
     - synthesis
     - 1 min 10 s
     -
   * - tile
     - floorplan
     - 55 s
     -
   * - tile
     - placement (global, resizing, detailed)
     - 7 min 20 s
     - global placement 3 min 4 s
   * - tile
     - clock tree
     - 1 min 43 s
     -
   * - tile
     - global routing
     - 3 min 51 s
     -
   * - tile
     - detailed routing
     - 41 min 32 s
     - 8 threads
   * - tile
     - fill, final report, GDS, views, clock slew runs
     - 6 min 13 s
     -
   * - top
     - synthesis
     - 1 min 6 s
     -
   * - top
     - floorplan
     - 1 min 1 s
     -
   * - top
     - placement
     - 5 min 46 s
     - global placement 2 min 34 s
   * - top
     - clock tree, with the project's clock stage
     - 3 min 11 s
     -
   * - top
     - global routing, with its repairs
     - 8 min 34 s
     -
   * - top
     - detailed routing
     - 2 h 35 min
     - 8 threads, beside the ECO's routing (the release took 2 h 9 min)
   * - top
     - ECO stage (swaps, delay cells, buffers) and its routing
     - not finished when the session ended
     - its choice files are byte for byte the release's

The rebuild repeats the release so far. The tile's final netlist and DEF
are byte for byte those of tile_route_3 (its GDS file differs, which was
not looked into), and its detailed routing ends with 0 violations. The
top's placed database is byte for byte the release's, and the logs of its
clock tree and global routing stages differ from the release's only in run
times (the clock stage with the same tile delays, port register spreads of
29.9, 21.0 and 16.3 ps and 139 split buffers).

The top's detailed routing ends with 0 violations, as the release's did.
The first ECO stage chose exactly the release's swaps, slew buffers and
(no) delay cells from it. Its routing, the clock, swap and sizing ECO
stages, fill, GDS, the release 1.2 ECO and the sign-off runs had not
finished when the session ended, and the run resumes there.

Second rebuild
--------------

The machine that held that build folder was replaced, and the folder went
with it, so the rebuild began again from an empty build folder: a clean
checkout of 01437ec, then, 53 minutes in, of 790be54, whose ``make
signoff`` starts each sign-off run once the level that it reads is built.
The second start found the tile's stages built by the first (content
stamps) and went on from the tile's clock slew runs. ``make -j6 signoff``
at nice 5.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Notes
   * - tile
     - synthesis
     - 1 min 34 s
     -
   * - tile
     - floorplan
     - 1 min 15 s
     -
   * - tile
     - placement (global, resizing, detailed)
     - 6 min 10 s
     - global placement 2 min 34 s
   * - tile
     - clock tree
     - 1 min 40 s
     -
   * - tile
     - global routing
     - 3 min 38 s
     -
   * - tile
     - detailed routing
     - 32 min 24 s
     - 8 threads, beside a CI run
   * - tile
     - fill, final report, GDS
     - 3 min 15 s
     - views and clock slew runs followed
   * - tile
     - sign-off command (``signoff run signoff/mle_tile.toml``)
     - 10 min 11 s
     - SIGNOFF PASS (28 checks passed, 6 not applicable), beside the top's
       synthesis and placement; setup +1.564 ps at SS, hold +4.577 ps at
       FF, 213,733 um of wire and 27.36 mW, each equal to the figure that
       runs/signoff.csv holds for tile_route_3
   * - top
     - synthesis
     - 59 s
     -
   * - top
     - floorplan
     - 1 min 23 s
     -
   * - top
     - placement
     - 9 min 20 s
     - global placement 4 min 49 s
   * - top
     - clock tree, with the project's clock stage
     - 4 min 7 s
     -
   * - top
     - global routing, with its repairs
     - 8 min 23 s
     -
   * - top
     - detailed routing
     - 2 h 36 min 42 s
     - 8 threads, beside the router probes of the tile (record of
       top_route_5_eco5) and a CI run; 15,265 violations after the first
       pass and 0 at the end, as in the release; peak memory 15.8 GB
   * - top
     - ECO stage's choice (``flow/top/eco.tcl``)
     - about 7 min
     - 122 cells to another flavour, no delay cell, 17 slew buffers: the
       figures of top_route_5_eco2, whose stage this is

The ECO stage's first routing attempt (``5_3_eco_apply_1``, 24 minutes)
stopped on a pin without access point
(``u_result.fifo_data\[1840\]$_DFFE_PP_/D``), which the stage lists for
its next attempt, as it is written to do. The session ended there, and the
run was started again at b901e2b in the next one, with the build folder
intact.

Third start
-----------

``make -j6 signoff`` in a clean checkout of b901e2b with the second
rebuild's build folder, at nice 5. It found every stage up to the top's
detailed routing built and went on from the release's first ECO stage.
The sign-off runs are not stamped, so the tile's ran again.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Notes
   * - tile
     - sign-off command, again
     - about 10 min
     - SIGNOFF PASS, 28 checks passed, the same figures
   * - top
     - ECO stage, first routing attempt
     - 18 min
     - stopped by DRT-1231 on ``u_result.fifo_data\[1840\]$_DFFE_PP_/D``
       at 70% of its first pass, with 1,034 violations, as in the second
       rebuild
   * - top
     - ECO stage, second attempt
     - 1 h 59 min
     - detailed routing 1 h 56 min on 8 threads, peak 16.3 GB; violations
       after each pass 1,741, 617, 607, 26, 8, 4, 4 and 0; 74,962 filler
       cells
   * - top
     - clock ECO stage
     - not finished
     - its choice took about a minute; its routing had 926, 341, 338 and
       22 violations after its first four passes, about 28 minutes a
       pass, when the machine was shut down

The machine was replaced with the build folder on it, so the rebuild began
a third time from an empty build folder.

Fourth start
------------

``make -j6 signoff`` in a clean checkout of 7c4087b with an empty build
folder under /var/cache, at nice 5, started at 02:27 UTC, beside one CI
run of the same commit (56 min) during the tile's detailed routing and the
top's first stages. Times from the flow's own logs.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Notes
   * - tile
     - synthesis
     - 1 min 36 s
     -
   * - tile
     - floorplan
     - 1 min 24 s
     -
   * - tile
     - placement (global, resizing, detailed)
     - 7 min 15 s
     - global placement 2 min 46 s
   * - tile
     - clock tree
     - 2 min 6 s
     -
   * - tile
     - global routing
     - 4 min 49 s
     -
   * - tile
     - detailed routing
     - 39 min 40 s
     - 8 threads, 0 violations at the end
   * - tile
     - fill, final report, GDS, views, clock slew runs
     - 8 min 16 s
     - the tile's build took 1 h 5 min in all
   * - tile
     - sign-off command (``signoff run signoff/mle_tile.toml``)
     - about 10 min
     - SIGNOFF PASS (28 checks passed, 6 not applicable) beside the top's
       first stages; every figure that runs/signoff.csv holds for
       tile_route_3 is equal (setup +1.564 ps at SS, hold +4.577 ps at FF,
       213,733 um of wire, 27.36 mW, 33,113 synthesized cells)
   * - top
     - synthesis
     - 1 min 7 s
     -
   * - top
     - floorplan
     - 1 min 39 s
     -
   * - top
     - placement
     - 9 min 33 s
     - global placement 4 min 54 s
   * - top
     - clock tree, with the project's clock stage
     - 4 min 0 s
     -
   * - top
     - global routing, with its repairs
     - 8 min 8 s
     - 21.11% of resources used, no overflow, setup +3.4 ps and hold
       +7.2 ps by the flow's constraints, as in the release
   * - top
     - detailed routing
     - 2 h 30 min 41 s
     - 8 threads, beside the end of the CI run for its first 22 minutes;
       violations after each pass 15,265, 2,573, 1,837, 55, 14, 6 and 0,
       15,265 and 0 as in the release; peak memory 15.8 GB
   * - top
     - ECO stage's choice (``flow/top/eco.tcl``)
     - about 2 min
     - 122 cells to another flavour, no delay cell, 17 slew buffers, as in
       top_route_5_eco2
   * - top
     - ECO stage's routing
     - not finished
     - started at 06:30 UTC; the work stopped before it could end, and a
       stage cut off keeps nothing, so the next start begins it again

Fifth start
-----------

``make -j6 signoff`` again in the same checkout of 7c4087b with the fourth
start's build folder, at nice 5, started at 07:35 UTC. It found every
stage up to the top's detailed routing built. Times from the files'
dates and the router's own figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
     - Notes
   * - tile
     - clock slew runs and sign-off command, again (not stamped)
     - about 16 min, beside the top
     - SIGNOFF PASS, 28 checks passed, the same figures
   * - top
     - ECO stage's choice, again
     - about 5 min
     - 122 swaps, no delay cell, 17 slew buffers, the same lists
   * - top
     - ECO stage, first routing attempt
     - 18 min
     - stopped by DRT-1231 on ``u_result.fifo_data\[1840\]$_DFFE_PP_/D``
       at 70% of its first pass with 1,034 violations, as in the second
       and third rebuilds
   * - top
     - ECO stage, second attempt
     - 1 h 35 min
     - detailed routing 1 h 31 min on 8 threads, peak 16.3 GB, beside a
       CI run for its first hour and a 4-thread trial of the release 1.2
       ECO stage (record of top_route_5_eco5); violations after each pass
       1,741, 617, 607, 26, 8, 4, 4 and 0, as in the second rebuild;
       74,962 filler cells
   * - top
     - clock ECO stage's choice
     - about 1 min
     - the same four clock nets over 60 ps at SS as in top_route_5_eco3
   * - top
     - clock ECO stage
     - 1 h 8 min
     - two drivers moved, two nets routed again on M6 and M7 (150.5 and
       50.7 um of guides there), 5 nets on new guides and 79 on their
       guides; detailed routing 1 h 5 min on 8 threads, peak 16.3 GB,
       926, 341, 338, 22 and 0 violations after its passes
   * - top
     - swap-only ECO stage (choice and swaps)
     - about 2 min
     - 24 swaps on 22 cells, four tile inputs left short of their
       allowance and two slew buffers asked for, as in top_route_5_eco3
   * - top
     - sizing ECO stage's choice
     - about 1 min
     - the seven cells of top_route_5_eco4 on ``sin_ent1[176]``,
       ``sin_ent1[188]`` and ``hld_valid`` of ``u_tile4``
   * - top
     - sizing ECO stage
     - 1 h 13 min
     - 11 nets on new guides; detailed routing 1 h 10 min on 8 threads,
       peak 15.8 GB, 677, 270, 247, 10, 1, 1 and 0 violations after its
       passes, as in top_route_5_eco4
   * - top
     - fill, final report, GDS and picture
     - about 5 min
     - the final report reads +3.21 ps of setup at SS, as in
       top_route_5_eco4 (+3.2 ps); the top's build ended at 12:04 UTC
   * - ECO
     - release 1.2 ECO stage (``flow/eco``: patched synthesis, cone,
       ``apply.tcl``)
     - 30 min
     - one attempt, 28 min 54 s, beside the top's sign-off run and own
       checks; the same patch, cells and places as top_route_5_eco5; 14
       nets on new guides, 168 cleared, the rule taken off 167 clock nets,
       which all kept their wires; detailed routing 25 min 7 s on 8
       threads, peak 16.5 GB, 911, 66, 39 and 0 violations after its passes
   * - ECO
     - fill, final report, GDS and picture
     - about 5 min
     - the final report reads +3.21 ps of setup at SS; the ECO's build
       ended at 12:39 UTC
   * - top
     - sign-off command (``signoff run signoff/mle_top.toml``)
     - 50 min, beside the ECO stage, the ECO's sign-off run and the own
       checks
     - SIGNOFF PASS mle_top, 30 checks passed (not applicable: frozen,
       antenna, rebuilt, faults); each of the 19 figures that runs/signoff.csv
       holds for release 1.1's top is equal at its rounding: setup +5.306 ps at SS, hold +1.229 ps at FF,
       262.93 mW, 540,840 um of wire, 4,860.17 um2 of cells, 29,680
       placed cells, 22,799 synthesized

The DEF of the ECO's final database differs from the rebuilt release's in
189 nets of 34,462 (``flow/eco/def_nets_diff.py``; 310 on
top_route_5_eco5): 160 of the 182 nets that the stage touched, the old
enable's net, which it removed, and 28 more that the router took up to
mend its passes. Two of those 28 are clock leaf nets without the tree's
non-default rule (``clknet_2_1__leaf__18726_`` and
``clknet_2_1__leaf__18727_``), whose wires moved by a few segments near
(51.7, 37.0) um, 6 um from the new cells; their cells and pins are
unchanged. The stage holds only the nets under the rule, so it does not
keep the router off a clock net without it.

Under ``-j`` the top's shift simulation (``scan-sim-top``) started before
the chain measurement had written the chain definition that it reads, and
failed (``SCAN FAIL chain definition: No such file``); the two ran side
by side in one sub-make with nothing to order them. The release runs had
found the definition already written. The Makefile and ``flow/eco/eco.mk``
now write the chain definitions in a sub-make of their own before the
other own checks start; the next start runs them in that order.

The work stopped at 13:13 UTC, while the ECO's sign-off run
(``signoff run signoff/mle_top_eco.toml``) and the project's own checks on
both tops were still running; a run cut off keeps nothing. Every built
stage is stamped, so the next start in this build folder goes straight to
those runs. The ECO configuration has no figures in runs/signoff.csv yet,
so its record check fails until they are recorded (``signoff run
signoff/mle_top_eco.toml --record``) and committed; then ``make -j6
signoff`` runs again in a clean checkout of that commit, and the release
runs follow.
