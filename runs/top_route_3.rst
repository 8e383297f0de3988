top_route_3: the top from its clock tree again, with the fixes of top_route_2
============================================================================

Commit c2862a3 for the clock tree stage and 8c5f05d for the ECO stage, on the
placement of top_route_2 (commit d034bc0, unchanged since), ``make top-gds``
on 8 threads. The clock tree took 2 minutes, global routing 12, detailed
routing about 110, the ECO and the rest about 10. The whole sign-off run
``signoff run signoff/mle_top.toml -j 11 --record`` (about 21 minutes) read
the constraints of 3e49de4 and wrote the top's rows of ``runs/signoff.csv``.

Changes against top_route_2: the SRAMs' clock buffers hang only on leaves
that no clock gate stops, the nets on the way to the tiles' clock pins are
left as the tree builder made them, and the ECO chooses its swaps in one
session and makes them on the routed database, as the router wrote it, in
another.

Routing and ECO
---------------

Global routing had no overflow. Detailed routing: 15,068 violations after
the first pass, then 2,793, 2,080, 110, 8, 6, 5, 5 and 0. The ECO swapped 236
cells between flavours; by the flow's own constraints it took setup from
-77.0 to -60.2 ps, hold from -20.1 to -16.6 ps and the setup TNS from -265.8
to -120.0 ps.

.. image:: mle_top_route_3_routed.png
   :alt: routed top of top_route_3

.. image:: mle_top_route_3_congestion.png
   :alt: congestion of the global route of top_route_3

Sign-off
--------

``SIGNOFF FAIL mle_top (not signed off): 25 passed; failed: ir, slack,
clocks, electrical, record``. The ir and record failures are only the
pending rows of top_route_1 that no longer fail (drop and the record row);
the rows were then taken out of ``signoff/pending``. Figures::

    synth_cells=22799 die_area_um2=1.0634e+05 cell_area_um2=4940.8
    wire_length_um=5.389e+05 power_mw=263.4 period_ns=0.888
    setup_slack_ns=-0.0602 hold_slack_ns=-0.005398

.. list-table::
   :header-rows: 1
   :widths: 18 24 24 34

   * - Check
     - top_route_1
     - top_route_3
     - Remarks
   * - ir
     - VDD 2.30%, VSS 2.33%
     - VDD 1.77%, VSS 1.74% (pass)
     - the list SRAM stacks under the first bump column
   * - rtl, equiv
     - fail (tile scan inputs, a ``tool:`` row)
     - 6 of 6 each (pass)
     - ``[[inserted]]`` holds ``u_tile*/scan_in*`` at 0
   * - electrical, capacitance and port buffers
     - 99.7 fF; ``scan_out`` unbuffered
     - pass
     - ``test_mode`` free in the flow; ``scan_out`` buffers
   * - electrical, slew
     - 2.1 ns (``test_mode`` bypass net)
     - 0.88 ns at ``buffer_test_ones/D``, 9 pins at SS
     - a 600 um wire to the buffer SRAM's MBIST registers; open
   * - clocks, slew at TT
     - 66.8 ps at two clock pins
     - pass
     - clock nets split after the tree
   * - clocks, port register skew
     - pass
     - 44.7 ps against 44.4 ps, 1 of 369 registers at SS
     - open
   * - slack, setup at SS
     - -44.2 ps, 67 endpoints
     - -60.2 ps, 37 endpoints
     - the same east-edge MBIST wire; open
   * - slack, hold
     - -9.5 ps at SS, -8.7 ps at FF (36 endpoints)
     - -5.4 ps at SS (3), -5.1 ps at FF (7)
     - tile 3 into the turn registers; ``hdr_data`` into the intake; open
   * - routing, drc, lvs, gatesim, power
     - pass
     - pass
     - drc on the deck's sampled windows

Worst paths, from the run's timing reports: setup at SS
``buffer_test_word[27]`` to ``buffer_test_ones`` (-60.2 ps), hold at SS
``u_tile3/sout_ent1[221]`` to ``u_turn.mid_ent1[221]`` (-5.4 ps), hold at FF
``hdr_data[119]`` to ``u_intake.in_header[119]`` (-5.1 ps).

Own checks on this layout
-------------------------

* Scan chain trace: SCAN PASS, 16 chains of 3,712 to 3,721 bits (0.24%),
  7,435 scan flops, scan wire 2.24% of routed wire.
* Clock measure: FAIL. The worst slew is 183.2 ps at SS at ``u_tile0/clk``
  (the tiles' branch is no longer split), and about 50 pins of the tree are
  over 60 ps at SS, up to 111.8 ps outside the tile pins. Insertion at SS: tile clock pins 490.5 to 528.2 ps,
  list SRAMs 816.5 to 842.1 ps, 25 macro clock pins within 351.6 ps.
* Scan shift simulation on the final netlists: SCAN PASS, 16 chains of
  3,712 to 3,721 bits.
* MBIST on the final netlist: the clean run passes (no macro failing), the
  planted stuck-at fault in ``u_list_ram5`` is found (failing macros 020),
  and, run later on the same netlists, the planted
  coupling fault in the buffer SRAM is found (100).
* Four-state simulation on the final netlists, run later on the same
  netlists: XPROP FAIL, ``scan_out`` unknown at the first clock edge in
  reset (7.598 ns), since the pins followed the chains' last flops, which
  have no reset. top_route_4 gates them with ``test_mode``.
* Flat timing across both netlists, run later on the same netlists: FAIL,
  setup -60.2 ps at SS (the east wire), hold -30.0 ps at SS and -11.6 ps
  at FF at the ``hdr_data`` ports, where the port budgets count from the
  mean clock arrival of the flattened design; hold inside each tile
  within 0.3 ps of the tile alone; two reset registers untimed in shift
  and capture.
