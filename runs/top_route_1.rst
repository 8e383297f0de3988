top_route_1: the top through scan, clock tree, routing and GDS
==============================================================

Commit 2250c66 with the SRAM clock script of b4867db, ``make top-gds`` after the tile's tile_route_3, on 4 threads
to placement and 8 from the clock tree on (about 100 minutes, of which
detailed routing took 78), then a whole sign-off run with ``-j 10`` (about
25 minutes). The layout is the first top routed to GDS.

Scan
----

scan_insert.tcl now leaves the TAP's 26 flops plain, since ``tck`` has no
fixed phase to the shift clock. After global placement the 7,435 top scan
flops are cut into 16 shares of 464 or 465, each stitched into one chain with
eight tile chains, and each chain gets two lockup latches where it passes
through ``hclk`` flops (five chains, ten latches)::

    scan_insert: 7435 flops swapped, 17 synchronizer stages and 26 TAP flops kept
    Scan: 7435 top flops in 16 chains of 464 to 465, 8 tile chains each, 10 lockup latches

The first trial started every chain at its share, which for the eastern
shares meant a 600 um wire from ``scan_in`` (-1,189 ps at the first flop),
and chains with ``hclk`` flops began with them, which timed ``scan_in``
(driven with ``clk``) into ``hclk`` flops. Each share is now visited where
the chain's outward run passes it, the ``clk`` flops come first, and after
the tree the shares are stitched again leaf by leaf, with ``repair_design``
for the new links.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - 1
     - SRAM clock pins on the nearest leaf net
     - -352.1
     - -19.8
     - 6,200
   * - 3
     - chains restitched by leaf, clk before hclk
     - -1,183.1
     - -33.1
     - 3,199
   * - 4
     - shares where the chain passes, repair_design after the restitch
     - -25.5
     - -48.0
     - 108
   * - run
     - SRAMs on their own buffers, 60 ps clock slew limit, obstruction-aware
       buffering off, delay cells beside the pins
     - -6.4
     - -16.8
     - 32 cells after the repair

The tree builder balances the tiles against the insertion delay in their
views (208 to 255 ps at SS), so the register tree starts with nine delay
buffers and reaches the top's flops at about 780 ps at SS. The tile flops sit
within 40 ps of the top's at SS. The depth costs the port budgets: an input
delay counts from the mean clock arrival with no common path, so the 5% derates
take about 80 ps out of the ``hdr_`` window at SS. The intake's ``hdr_data``
flops then miss hold at FF and setup at SS together, and ``repair_timing``
spent its hold passes on them. A delay cell beside each pin still under the
margin mended 32 endpoints; 128 have no setup slack to give.

With this placement the obstruction-aware buffering put branch buffers of the
register tree above the north tiles, beyond the die edge (y = 167 um), and
detailed placement stopped on DPL-0036. The tree is built without it.

Routing
-------

Global routing first ended with 146 overflows, all in one gcell column at
x = 629 um across the spine: the stream's turn registers had been placed in
the spine's east end, between the east pins of tile 3 and tile 4, and about a
thousand nets passed through the end of the spine. The last 20 um of the
spine now takes no cells, and the second global route had no overflow.

Detailed routing took 78 minutes on 8 threads: 15,446 violations after the
first pass, then 2,623, 165, 4 and 0. The routed top is below; the tiles
show as their abstracts.

.. image:: mle_top_route_1_routed.png
   :alt: routed top

.. image:: mle_top_route_1_congestion.png
   :alt: congestion of the second global route

Sign-off
--------

The whole run (``signoff run signoff/mle_top.toml -j 10``) ended::

    SIGNOFF FAIL mle_top (not signed off): 19 passed; failed: equiv, rtl,
    structure, crossings, ir, slack, clocks, electrical, sdc, exceptions,
    record; not applicable: frozen, antenna, rebuilt, faults

Passed: lock, design, size, placement, grid, bench (12 runs), coverage,
mutants (28 of 30, control 18 of 20), gatesim, routing, power (262.8 mW),
drc (221 of 1,104 windows drawn), lvs, parasitics, corners, macros, levels
(the tile's whole run passed on this GDS) and goals (375 headers per 1000
cycles, MBIST 3,299 cycles). Figures::

    synth_cells=22799 die_area_um2=1.0634e+05 cell_area_um2=4964.4
    wire_length_um=5.4792e+05 power_mw=262.82 period_ns=0.888
    setup_slack_ns=-0.044214 hold_slack_ns=-0.58102

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - First run
     - Cause and what was done
   * - structure
     - 53 constant outputs, ``ahb_htrans[0]`` unread
     - reserved bits of the result word and the AHB transfer type bit that
       a slave without bursts does not need; listed with their reasons
   * - crossings
     - 456 to 535 crossings unlisted in func, mbist and capture
     - the handshakes, resets and held fields of the plan; listed by scheme
   * - equiv, rtl macros
     - 128 tile scan inputs differ from the netlist and the RTL
     - the tile scan inputs are stitched by the flow; listed as inserted
   * - exceptions
     - the four shift exceptions on synchronizer inputs match no path
     - replaced by one false path through D inputs between the clocks in
       shift, where every scan flop takes SI
   * - slack, shift hold
     - -581 ps at SS, 311 endpoints, ``u_ahb.send_fields`` to
       ``append_entry``
     - the ``hclk`` tree is about 530 ps shorter than the ``clk`` tree, and
       in shift both come from one clock; the paths carry nothing there, see
       exceptions
   * - slack, setup
     - -44.2 ps at SS, 67 endpoints, MBIST select to the buffer SRAM's
       write data
     - open
   * - slack, func hold
     - -9.5 ps at SS (``u_tile0/tres_data[0]``), -8.7 ps at FF, 36
       endpoints (``hdr_data`` into the intake)
     - open: the intake's window, see the clock tree above
   * - rtl
     - 75 ``res_data`` outputs and 9 registers (``handle_free``) unproved
     - synthesis copies the result queue's read pointer (``_33910_``,
       ``_33911_``), which the check does not pair; a synthesis trial with
       ``-nordff`` names every flop after its register and passed the rtl
       check, not yet taken through the flow
   * - ir
     - 2.30% on VDD, 2.33% on VSS against 2.0%
     - at the west list SRAM stacks, as the grid-only run predicted
   * - clocks
     - clock pins up to 66.8 ps at TT against 60 ps
     - the tree built without obstruction-aware buffering has branch
       buffers moved far by legalization; the project's own measure finds
       up to 169 ps inside the tree at SS
   * - electrical
     - ``test_mode`` and the result reset bypass net run 550 um unbuffered
       (2.1 ns slew, 99.7 fF); scan_out pins driven straight from the tile
     - the flow holds ``test_mode`` constant and does not buffer it; open
   * - sdc
     - ``scan_out`` has no output budget outside shift
     - open
   * - record
     - no row for the top yet
     - recorded once the figures are stable

Second run and constraints after it
-----------------------------------

A second whole run with the structure, crossing and shift entries ended
``SIGNOFF FAIL`` with 20 passed; failed: equiv, rtl, ir, slack, clocks,
electrical, sdc, constrained, exceptions, record. Structure and crossings
passed, and shift hold came down from -581 ps to the func figure. The
``[[inserted]]`` ports take only top-level ports, so the tile scan inputs
stay unlisted (a ``tool:`` row). The command then asked for a bound on the
shift crossings and counted false paths through D pins as matching no path,
so the shift constraints now bound the paths from the flops of each clock to
the other by one cycle with no hold check, and ``scan_out`` has the 40% budget
in every mode. With these the early checks on the placed database pass
(constrained, exceptions and sdc). The constraints changed after the layout,
so the layout's own flow run is from commit 2250c66; the flow reads only
func.sdc and ports.sdc, and the ``scan_out`` budget in func is new to it.
No third whole run was made.

Not checked here: the top's flat timing across both netlists was started but
had not finished; the project's clock measure fails the 60 ps limit inside the
tree (up to 169 ps at SS); the scan shift simulation passes through all 16
top chains (3,712 to 3,721 bits) and MBIST passes on the routed netlist in
2,579 cycles from the register port and finds both planted faults.
