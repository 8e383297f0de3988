top_route_5: the top with a designed clock distribution
=======================================================

Commit 90e782a, ``make top-gds`` from synthesis on tile views rewritten
for the delivered clock slew and without output loads: synthesis and
placement on 4 threads, the clock tree, global routing, detailed routing,
the ECO, fill and GDS on 8. The clock stage and global routing were run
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
``5_2_route.odb`` with no violation and no antenna fault. The session ended
while the ECO stage was extracting parasitics, so the ECO, fill, GDS,
sign-off and the project's checks were not run on this layout. The routed
database stands in the build folder for the next session.

Not run or not read
-------------------

* the ECO stage, fill and GDS;
* the sign-off run and the project's own checks on this layout, so no
  routed or signed-off figure of the new clock distribution exists yet;
* the worst scan link per mode (``make scan-links``); on top_route_4's
  layout the same script reports -163.2 ps at SS in func, mbist and
  capture from ``u_tile2/scan_out[6]``, and +93.3 ps in shift.
