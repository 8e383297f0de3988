top_route_5: the top with a designed clock distribution
=======================================================

Commit 90e782a, ``make top-gds`` from synthesis on tile views rewritten
for the delivered clock slew and without output loads: synthesis and
placement on 4 threads, the clock tree, global routing and detailed
routing on 8. The ECO stage, fill and GDS ran on 8 threads at commit
a74befc, whose earlier stages have the same inputs as 90e782a's. The clock stage and global routing were run
several times on this placement while the scripts were written; the
figures here come from the last pass, whose scripts are those of the
commit above.

Changes against top_route_4
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault in top_route_4
     - Change
     - Result here
   * - no designed clock distribution: tile clock pins at 496 to 542 ps
       with up to 198.5 ps of slew, registers at about 800 ps, SRAMs at
       821 to 838 ps (SS)
     - ``clk`` on the south edge in the middle channel; a trunk and an H
       of BUFx12 and BUFx16f repeaters to a driver beside each tile clock
       pin; the register tree alone from the spine centre, balanced to the
       tiles' latency from their view; split buffers fixed once legal; the
       clock network frozen after the clock stage (see the plan, Top clock
       distribution)
     - at global routing: tile clock pins 312.5 to 325.6 ps with 12.8 ps of
       slew, registers at a mean of 581.9 ps, SRAMs at 570.6 to 598.5 ps;
       not yet measured on routed wires
   * - port register skew 58.8 ps at SS (intake registers early)
     - ``clock_ports.tcl``: the 373 registers on port paths found by
       tracing from the ports; early ones get a delay stage behind their
       leaf, late ones a tree buffer two stages up, to 20 ps of the mean
     - 16.3 ps from the mean at the clock stage by estimate; sign-off's
       figure not yet read
   * - scan link from ``u_tile2/scan_out[6]`` to a far spine flop, -167.7 ps
       at SS in func, mbist and capture
     - the top flop after each tile chain and the one before each tile's
       ``scan_in`` are the share's flops nearest those pins
     - no setup miss on a scan link at global routing by the flow's
       constraints (worst setup +3.4 ps); ``make scan-links`` not yet run on
       this layout
   * - slew 0.63 ns on a 295 um wire after the repair at global routing
       removed its buffer
     - buffer removal off (``SKIP_BUFFER_REMOVAL``); at global routing the
       flow's repair is replaced by ``grt_hold.tcl``: design repair, setup
       repair, delay cells for hold, design repair again, and a report of
       the worst slew, capacitance and fanout at every stage after the
       clock tree
     - worst data slew 317.3 ps against 320 ps after global routing
   * - two reset registers untimed in shift and capture
     - every reset port has a zero input delay on its own clock in every
       mode, counted from the clock edge at the pin
     - the flat check on top_route_4's netlists reported no untimed
       endpoint with this constraint

Clock stage and global routing
------------------------------

The clock stage reported, by placement estimate at SS::

    clock_trunk: tiles 284.9 ps, tile latency 237.3 ps, registers 557.5 ps, difference -35.3 ps
    clock_trunk: tiles 308.4 ps, tile latency 237.3 ps, registers 556.5 ps, difference -10.9 ps
    clock_ports: 373 port registers, mean 542.8 ps, worst 29.9 ps from it, 3 early and 0 late leaves
    clock_ports: 373 port registers, mean 544.2 ps, worst 16.3 ps from it, 0 early and 0 late leaves
    clock_split: after the repairs, worst clock network slew 67.2 ps at clkbuf_sram_u_list_ram2_u_macro/A
    clock_network_check: last split, 1053 clock buffers, 0 added, 0 removed
    electrical: worst clock network slew 45.4 ps at clk_trunk_column2_1/A

The first passes of the clock stage on this placement showed three faults
of the scripts, each fixed before this pass: buffers made in the database
directly left the timer with their nets' old wires until the next session
(one net read 45.3 ps in the session and 61.0 ps in a new one), so the
splits and the port-register stages now go through the resizer's
``insert_buffer``; legalization moved split buffers away from their
groups, so the nets are split again on legal positions and the buffers
then fixed; and a split of a short single-load net put a buffer halfway
and the next pass did it again, which stacked five buffers ahead of
``u_result.fifo_data[777]`` (60 ps late, -35 ps of hold) and kept the
flow's hold repair at global routing busy for over half an hour.

Global routing had no overflow (21.11% of the resources used). The setup
repair took the worst setup slack from -144.7 ps to +5.1 ps; 569 delay
cells went on endpoints fed by tiles and 122 on the others. After global
routing, by the flow's constraints: setup +3.4 ps, hold +7.2 ps. Clock
arrivals at SS with global-routing parasitics (func): tile clock pins 312.5
to 325.6 ps with 12.8 ps of slew, top registers 409.0 to 701.7 ps (mean
581.9 ps), SRAM clock pins 570.6 to 598.5 ps; worst clock network slew
64.4 ps at the dummy load ``clkload22``.

Detailed routing
----------------

The router reported 15,265 violations after its first pass, then 2,573,
1,837, 55, 14, 6 and 0, in 2 hours 8 minutes on 8 threads (the seventh
pass alone took about 30 minutes over its last 6 violations), and wrote
``5_2_route.odb`` with no violation and no antenna fault.

ECO on the routed database
--------------------------

First pass, flavour swaps only (commit 30394b6). On parasitics extracted
from the routed wires, by the flow's constraints, setup was +1.9 ps and
hold -3.9 ps; three swaps to slower flavours took hold to +1.6 ps and no
delay cell was needed. Sign-off's timing checks on that layout
(``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
so no sign-off) passed slack in every mode and corner (setup +3.6 ps at SS,
hold +1.6 ps at FF), clocks (port register skew 41.4 ps against 44.4 ps,
worst clock slew 59.4 ps against 60 ps, ``clk`` at 525.2 ps mean register
arrival at SS), sdc, constrained, exceptions and corners; electrical failed
on nine data pins over Liberty's 320 ps slew at SS (worst ``_22006_/C``
377.7 ps and ``hld_hdr[474]$_DFF_P_/D`` 360.4 ps), two at TT and one at
FF. Global routing had estimated all of them under the limit: they are
nets of 85 to 132 um, four driven by a BUFx2 or BUFx5 whose far end is
slow from the wire alone, and six from an ``INVx1`` in the turn registers
to ``u_tile4``'s stream inputs.

Second pass (commit b648070): the ECO buffers every net with a pin over
304 ps at SS (95% of the limit) half-way between driver and loads, moved
out of any tile or SRAM it would fall in; 17 nets qualified. The router,
given the 36 touched nets, stopped ten minutes in with DRT-1231 (no access
point) on ``u_result.fifo_data[1840]``'s D pin, a net the ECO had not
touched. Rerunning the router in the same session ended with 1,027
violations after 64 passes, on nets far from the ECO (clock and supply
shapes at the west edge), and that database was discarded.

Third pass (commits bc5c737 and a74befc): the nets of every cell within 2 um
and one row of a new or moved cell are routed again too (131 nets), and an
attempt that the router stops on a pin without access point lists the pin
and ends; the stage then starts a new session that reroutes that pin's net
as well. The first attempt stopped again on ``u_result.fifo_data[1840]``;
the second routed clean: 1,740 violations after the first pass, then 611,
598, 27, 5, 5 and 0, in 1 hour 17 minutes on 8 threads. The flow's final
report then read setup +3.2 ps and hold +2.8 ps by its constraints, and no
pin over its slew limit.

Sign-off run
------------

``signoff run signoff/mle_top.toml --record`` on the final layout (commit
a74befc) with ``signoff/pending`` empty, 10 cores, about 31 minutes: SIGNOFF
PASS, 29 checks passed, none open. Setup +4.4 ps at SS and hold +2.8 ps at
FF, by the tiles' timing models; port register skew 40.4 ps against
44.4 ps, mean register arrival 525.9 ps at SS; sign-off's clock slew figure
59.3 ps; DRC 0 and LVS clean; power 262.9 mW at the workload; IR drop
1.66%; mutants 28 of 30 and 18 of 20 in control logic. The port register
skew leaves 4.0 ps, short of the 8 ps that the plan asks to keep.
The figures are in ``runs/signoff.csv``.

Project's own checks
--------------------

``make -k`` of the checks that ``make signoff`` runs, on the final
netlists and databases of both levels:

* scan chain trace: pass at both levels; top 16 chains of 3,712 to 3,721
  bits (0.24%), 8 lockup latches, scan wire 1.74% of routed wire;
* utilization: pass (west 28.6%, east 31.6%, spine 11.1% of free area);
* clock measure: the tile passes (worst 45.5 ps); the top fails at SS on
  8 pins over 60 ps in func, mbist, shift and capture (``clkload22/A``
  77.8 ps, ``u_result.fifo_data[788, 789, 794, 799]`` 61.1 to 64.2 ps,
  ``clk_trunk_column2_1/A`` 61.8 ps, ``clk_trunk_column3_1/A`` 66.1 ps,
  ``clkbuf_split_0_99689/A`` 70.9 ps) and at FF on 2 (``clkload22/A``
  71.8 ps, ``clkbuf_split_0_99689/A`` 61.9 ps). Insertion at SS: tile clock
  pins 293.1 to 321.3 ps, list SRAMs 539.7 to 567.9 ps, buffer SRAM
  573.2 ps; at FF 184.8 to 208.3, 334.7 to 353.7 and 359.0 ps. The same
  session with sign-off's SS parasitics gives the same slews, so the two
  differ in what they check, not in the wires. A probe that swapped the
  four drivers of these pins to SLVT on the routed database gained 2.3 to
  2.8 ps at each;
* flat timing: the tile passes in every mode and corner; the top fails in
  func and mbist at SS with setup -91.0 ps (TNS -211.1 ps, 11 endpoints),
  and passes at FF (setup +132.1 ps, hold +2.0 ps in func). The worst path
  runs from ``turn_ent1[218]`` through its ``INVx1`` (211.8 ps of slew on
  the wire to ``u_tile4``) into the tile's input hold cell ``hold3560``
  (176.0 ps) and on to ``g_slot[0].u_slot.below_min1_inv``. The other ten
  are tile input registers of ``u_tile4`` and ``u_tile0`` (-3.4 to -25.0
  ps). Sign-off times the tiles through their models and passes these
  paths: the tile view's setup and hold constraints on its inputs are
  scalars (``sin_ent1[218]``: setup 341.5 ps rising, 358.0 ps falling at
  SS), written with no input slew set, so they do not grow with the slow
  edge that the top delivers;
* flat timing in shift at SS passes (setup +130.0 ps, hold +12.4 ps);
  capture at SS fails as func does (-91.0 ps on the same 11 endpoints);
  shift and capture at FF pass (hold +2.0 ps, no untimed endpoint);
* scan links (``make scan-links``), worst setup out of a tile chain at SS:
  func and mbist +92.0 ps (``u_tile2/scan_out[15]`` to
  ``u_tile1/scan_in[15]``), shift +122.1 ps and capture +28.4 ps
  (``u_tile0/scan_out[15]`` to ``scan_out[7]``); top_route_4 had -163.2 ps;
* the bad-input cases of the measure scripts (15) and of the grid IR run
  (4) fail as they must; the four-state check on RTL passes and its two
  self-test cases fail as they must;
* the grid-only IR run at the top floorplan fails: VSS 19.3 mV (2.76%)
  against 2.0% at the west SRAM stacks, VDD 13.8 mV (1.97%), on the
  estimated loads of its record (runs/top_grid_ir.rst), which lists the
  stacks as open;
* scan shift simulation on the final netlists: pass at both levels, the
  top's 16 chains of 3,712 to 3,721 bits (59,507 scan flops with the
  tiles') in 22,512 shift cycles; its four bad-input cases fail as they
  must;
* MBIST on the final netlist with clean macros: pass, done after 2,579
  ``clk`` cycles from the register port and 3,288 through the TAP; with a
  faulty list SRAM: pass, the failing macros read as expected (020); the
  run with a faulty buffer SRAM and the four-state run on the final
  netlists had not finished when this record was written.

Not run or not read
-------------------

* the figures of ``make handoff`` on this layout, beyond its verdict: it
  built every view, the constraints of every mode read back with sign-off's
  slack at each corner (capture at SS: setup +4.36 ps, hold +13.83 ps), and
  the read-back of the top's timing models failed its order check (worst
  setup slack through the model 4,863.6 ps at SS, 4,936.3 at TT and
  4,925.1 at FF, where it must grow from corner to corner). The chip
  integration note still comes from top_route_4 (handoff_1).
