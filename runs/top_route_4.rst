top_route_4: the top from synthesis with the fixes that top_route_3 called for
=============================================================================

Commit 079306e, ``make top-gds`` from synthesis on the tile views of
tile_route_3: synthesis and placement on 4 threads (about 10 minutes), the
clock tree, global routing, detailed routing, the ECO, fill and GDS on 8
(global routing 7 minutes, detailed routing 88). The whole sign-off run
``signoff run signoff/mle_top.toml -j 11 --record`` (about 21 minutes)
wrote the top's rows of ``runs/signoff.csv``. The top is built from the
committed files of this commit for the first time since its constraints
changed, so every stage of this run comes from one commit.

Changes against top_route_3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault in top_route_3
     - Change
     - Result here
   * - setup -60.2 ps and slew 0.88 ns at SS: the buffer SRAM's read word
       reduced to two flags across the die (``buffer_test_word`` to
       ``buffer_test_ones``)
     - ``east_place.tcl`` after global placement: the 74 cells of the flag
       logic and the two flag registers move to the read word registers
       beside the macro, before the chains are stitched
     - gone: ``buffer_test_word`` to ``buffer_test_ones`` +402.8 ps and
       ``buffer_test_ones`` to ``mbist_fail`` +8.1 ps at global routing by
       the flow's constraints; neither is among sign-off's misses
   * - hold -5.4 ps at SS from tile 3 into ``u_turn.mid_ent1``: +22.5 ps at
       global routing, since the estimated wires to the tiles' clock pins
       made the tiles' branch 65 ps late
     - ``grt_hold.tcl`` after the flow's repair at global routing: delay
       cells on the top endpoints fed by tiles up to a 35 ps margin (321
       cells, none left for lack of setup slack)
     - hold at SS passes in every mode (worst +13.8 ps, ``hdr_data`` into
       the intake)
   * - four-state run on the final netlists: ``scan_out`` unknown in reset
     - an AND gate with ``test_mode`` ahead of each ``scan_out`` buffer
     - XPROP PASS on the final netlists

Routing and ECO
---------------

Global routing had no overflow (21.05% of the resources used). Detailed
routing: 15,228 violations after the first pass, then 2,610, 1,986, 136,
27, 3, 3 and 0. The ECO swapped 237 cells between flavours; by the flow's
own constraints it took hold from -33.9 to -19.4 ps and the setup TNS from
-249.3 to -213.5 ps, and left setup at -167.7 ps.

.. image:: mle_top_route_4_routed.png
   :alt: routed top of top_route_4

.. image:: mle_top_route_4_congestion.png
   :alt: congestion of the global route of top_route_4

An insertion ECO was tried on a copy of the routed database, outside the
flow: one repeater on the ``place7342`` wire and delay cells at three
``hld_hdr`` endpoints, the wires of the eight touched nets removed, then
global routing in incremental mode and the detailed router, with no
parasitics extracted in that session. The router reported 755 violations
after the first pass, then 642, 638, 46, 3, 2, 2 and 0, and took 64
minutes on 8 threads: it assigned tracks to every net again. The earlier
trials that ended with hundreds of thousands of violations (top_route_2)
had extracted parasitics in the same session and touched 333 nets; which
of the two made the difference was not tested. The trial's timing was not
measured and its database is not used.

Sign-off
--------

``SIGNOFF FAIL mle_top (not signed off): 26 passed; failed: slack, clocks;
open: electrical``. The four ``hold/*/SS`` rows that top_route_3 left in
``signoff/pending`` failed as stale and were taken out; the list was
rewritten for this run and checked with ``--only
slack,clocks,electrical,record``. Figures::

    cell_area_um2=4931.52 die_area_um2=106335 setup_slack_ns=-0.167727
    hold_slack_ns=-0.019369 period_ns=0.888

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Check
     - top_route_3
     - top_route_4
     - Remarks
   * - slack, setup at SS
     - -60.2 ps, 37 endpoints (the east wire)
     - -167.7 ps, 74 endpoints
     - the scan link ``u_tile2/scan_out[6]`` to
       ``u_result.g_spine[1].upstream_data[30]/SI`` (a routed wire of
       100 ps and 0.30 ns slew at its end; it also misses at TT by 66.1 ps
       and at FF by 10.0 ps); 72 ``hdr_data`` inputs by up to 14.1 ps;
       ``u_tile3/hld_valid`` by 35.6 ps
   * - slack, hold at SS
     - -5.4 ps, 3 endpoints
     - pass, +13.8 ps
     - delay cells at global routing
   * - slack, hold at FF
     - -5.1 ps, 7 endpoints
     - -19.4 ps, 12 endpoints
     - ``hld_hdr[155]`` to ``hld_hdr[283]``: the capture leaf sits behind
       five split and repair buffers in series and is clocked 200 ps after
       the launch register; ``hdr_data`` into the intake up to 5.3 ps
   * - clocks, port register skew
     - 44.7 ps at SS, 1 of 369
     - 58.8 ps at SS (29 of 370), 49.9 at TT, 44.8 at FF
     - ``u_intake.in_header`` registers clocked early against the mean
   * - electrical, slew
     - 0.88 ns, 9 pins at SS
     - 0.63 ns at ``place7340/A``, 4 pins at SS, 1 at TT and FF
     - a 295 um wire from ``place7342`` beside the MBIST controller, no
       buffer between
   * - ir, rtl, equiv, gatesim, routing, drc, lvs, power, coverage, mutants
     - pass
     - pass
     - drc on the deck's sampled windows

Worst paths, from the run's timing reports: setup at SS
``u_tile2/scan_out[6]`` to ``u_result.g_spine[1].upstream_data[30]/SI``
(-167.7 ps); hold at SS ``hdr_data[124]`` to ``u_intake.in_header[124]``
(+13.8 ps); hold at FF ``hld_hdr[155]`` to ``hld_hdr[283]`` (-19.4 ps).

The targeted faults are gone, but the clock tree of this placement is worse
for the port registers and for one leaf, and the scan link and the slew
miss are new: these follow from where the tree builder and the repairs put
their buffers in this placement, and were not found before the run. No
second layout was started in this session.

Own checks on this layout
-------------------------

* Scan chain trace: SCAN PASS, 16 chains of 3,712 to 3,721 bits (0.24%),
  7,435 scan flops, scan wire 1.87% of routed wire. The trace first failed
  on this layout (chain 7 broken at its ``scan_out`` gate): the timing
  repair had swapped the gate's two inputs, and the trace then took the
  chain only on input A. The trace now takes either input whose partner
  comes from ``test_mode``.
* Scan shift simulation on the final netlists: SCAN PASS, 16 chains of
  3,712 to 3,721 bits.
* Four-state simulation on the final netlists: XPROP PASS (it failed on
  top_route_3's netlists with ``scan_out`` unknown in reset).
* Clock measure: FAIL, 168 lines over the 60 ps clock-path limit across
  the modes and corners; worst 198.5 ps at SS at ``u_tile3/clk``, and
  split and tree buffers up to 121.9 ps. Insertion at SS: tile clock pins
  495.9 to 542.2 ps (46.4 ps of skew), list SRAMs 820.9 to 837.7 ps.
* MBIST on the final netlist: the clean run passes (no macro failing),
  the planted stuck-at fault in ``u_list_ram5`` is found (failing macros
  020) and the planted coupling fault in the buffer SRAM is found (100);
  done after 2,579 core cycles from the register port and 3,288 from the
  TAP.
* Utilization: every region at most 50% full (west 29.4%, east 31.7%,
  spine 11.2% of the free area).
* Flat timing across both netlists, each tile instance with the tile's
  SPEF, every mode at SS and FF: FAIL. Setup -161.7 ps at SS in func, mbist
  and capture (the scan link above, from ``u_tile2/scan_lockup_6``), -7.7 ps
  at FF; hold -31.0 ps at SS and -19.8 ps at FF, worst at the ``hdr_data``
  ports, where the port budgets count from the mean clock arrival of the
  flattened design, tiles' registers included, and so from another
  register than sign-off's; hold inside each tile within 0.3 ps of the tile
  alone. Two endpoints are untimed in shift and capture: the D pins of
  ``core_reset_n`` and ``u_ahb.core_in_reset``, which the reset bypass
  feeds from the reset ports, and these carry no input delay.

