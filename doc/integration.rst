Altmuhl-MLE chip integration
============================

Altmuhl-MLE is delivered as one hard block, ``mle_top``, for ASAP7. It
holds eight hardened match tiles (``mle_tile``, instances ``u_tile0`` to
``u_tile7``), eight 1R1W 128x64 list SRAMs (fakeregfile_128x64) and one
256x64 buffer SRAM (fakeram_256x64), and it is 686.124 x 154.98 um. This
note gives what the chip needs to place, clock, reset, test and power it.
The ports, registers and their behaviour are in the Interface specification,
and the structure behind the figures is in the Design plan.

Every figure below names the run it comes from. The block's RTL and the
top's constraints have changed since release 1.1 (top_route_5_eco4): a
READ_COUNTS that ends ABORTED leaves ``COUNTS`` and ``FREE`` as they were, an
overflow APPEND made while a pass is between the two lists' ends is never
seen by that pass (Interface specification, Commands), ``STATUS`` shows the
core's MBIST status from the first transfer after ``hresetn`` (Interface
specification, Resets), and the SRAM macros' setup and hold checks are
derated by 10%. The ports, the floorplan and the pin placement are those of
release 1.1. The layout of this RTL, top_route_9 on a tile built as
tile_route_3 (the Design plan, Top clock distribution: ``clk`` on the south
edge, a designed trunk, and the ECO stages on the routed top), has SIGNOFF
PASS at both levels, passes the project's checks, and its hand-off run gave
HANDOFF PASS (record of top_route_9). The clock figures of the Clocks
section are top_route_9's; the other figures of the top were measured on
top_route_5_eco4 and have not been measured again on top_route_9, and each
names its run. The tile figures are those of tile_route_3, which the tile of
top_route_9 repeats figure for figure. What is still open is listed at the
end.

Views
-----

``make handoff`` writes one folder for each level under ``build/handoff``.
Each view is read back once by the tool that would use it, and the target
fails if any view is missing, empty or unread.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files (``mle_top``, the same for ``mle_tile``)
     - Read back by
   * - layout
     - ``mle_top.gds``
     - KLayout: one top cell, its outline equal to the abstract, eight
       ``mle_tile`` cells as the netlist places them
   * - abstract
     - ``mle_top.lef``
     - OpenROAD with the netlist: every port has a pin with shapes, VDD and
       VSS are supply pins, the outline is obstructed
   * - timing models
     - ``mle_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - OpenSTA with the netlist and the abstract: the same pins and
       directions as the netlist, paths through the model at each corner,
       least slack at SS
   * - netlist
     - ``mle_top.v`` (with ``mle_tile.v`` for the tiles)
     - Icarus Verilog with the kit's cell models: reset, ``hdr_ready``, the
       ``ID`` register and the TAP's IDCODE
   * - parasitics
     - ``mle_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenSTA with the netlist: every driver with a load annotated
   * - constraints
     - ``mle_top_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - OpenSTA with the netlist and parasitics at each corner: the same worst
       setup and hold slack as the sign-off constraints give
   * - scan chains
     - ``mle_top.scandef``, ``mle_top_chains.txt``
     - the chain table, traced through the netlist along the scan DEF

The kit's SRAM views (fakeregfile_128x64 and fakeram_256x64) are
characterised at 0.7 V and 25 C only, and stand for the slow, typical and
fast corner alike. Every timing figure of the top that includes SRAM paths,
and the top's timing models at all three corners, are therefore estimates.
The constraints derate the SRAMs' delays and their setup and hold checks by
10%, twice the 5% of the cells, for that reason.

The kit has one set of extraction rules, so the three parasitics files hold
the same extraction, as sign-off's do. The timing models list VDD and VSS as
plain pins. They are written in func with ``scan_en`` and ``test_mode`` left
free, so that the test ports keep their arcs, and without the ports' driving
cells. The tile's models assume the clock slew that the top's driver beside
each tile pin delivers (20, 16 and 14 ps at SS, TT and FF). The SRAM cells in
the GDS are empty, as the kit has no layout for them.

The constraints are the project's, with one change. Sign-off takes every
port delay from the register whose clock arrival is nearest the mean of the
clock's registers, through a helper of the sign-off tool, which also sets the
clocks propagated. The hand-off copies name that register for each clock and
corner instead, give its arrival in a comment and set the clocks propagated
themselves. Set ``mle_corner`` to ``SS``, ``TT`` or ``FF`` before reading
them. In OpenSTA the clock gates' falling CLK to GCLK arc must be read
without its ``when`` condition, as sign-off reads the kit's sequential
Liberty, because otherwise shift stops the falling edge at every gate. With these registers the hand-off constraints give the worst setup and hold
slack of the project's constraints to 0.01 ps in every mode and corner
(handoff_2, and again in the hand-offs of release_1_0 and release 1.1).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - func, mbist, capture
     - shift
     - Drives
   * - ``clk``
     - 888 ps
     - 5 ns
     - tiles, list pipeline, result path, MBIST, all SRAMs
   * - ``hclk``
     - 2.5 ns
     - 5 ns
     - register port
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous outside shift, and the ``clk`` period
must be at most three ``hclk`` periods (Interface specification, Ports). The constraints assume a
BUFx8_ASAP7_75t_R driving each clock pin, with 27 ps of setup and 8 ps of
hold uncertainty.

The insertion delay below is the mean clock arrival at the top's own
registers, the midpoint of early and late arrival with 5% derates, the same
in every mode (the hand-off of top_route_9 and the tile built as tile_route_3). Port
budgets count from it.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk`` at the top's registers
     - 526.9
     - 399.0
     - 326.3
   * - ``hclk``
     - 207.4
     - 152.1
     - 121.0
   * - ``tck``
     - 118.6
     - 87.3
     - 69.8
   * - ``clk`` inside a tile, from its own pin
     - 234.0
     - 175.3
     - 142.2

At SS the tiles' clock pins are reached 276.2 to 286.1 ps after ``clk``
(late arrival), and the SRAMs' clock pins 538.2 to 555.7 ps after it. The
tiles' clock pins see 12.4 to 12.5 ps of slew at SS and 6.6 to 6.7 ps at
FF (top_route_9, the project's clock measure).

In shift, ``clk`` and ``hclk`` must come from one source with their rising
edges aligned at the pins, at most 50 ps apart. The shift constraints add
that skew to the uncertainty of the paths between the two clocks, and four
chains pass from ``clk`` to ``hclk`` flops and back through lockup latches
(see Test). ``tck`` is not used in shift.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. The three resets are independent and may be
asserted and released in any order, each with its clocks running for the
lengths below (Interface specification, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles, 2 ``hclk`` cycles and 2 ``tck`` cycles, whichever
       is longest, with all three clocks running (40 ns at the functional
       rates), or 4 ``clk`` and 2 ``hclk`` cycles with ``tck`` stopped
   * - ``hresetn``
     - 2 ``hclk`` cycles with ``clk`` running
   * - ``trst_n``
     - 1 ``tck`` cycle (20 ns)

``hdr_ready`` and ``res_valid`` fall as soon as ``rst_n`` falls. After its
release ``hdr_ready`` rises within 8 ``clk`` cycles. The final netlists took
7 (release_1_0 and release 1.1). Software must leave 100 ``hclk`` cycles between the release of
``hresetn`` and its first write to ``COMMAND``. With ``test_mode`` at 1 the
synchronizers are bypassed, and the tester then moves the resets only while
the clocks are stopped.

Port budgets
------------

Every budget counts from the mean clock arrival of the table above, at every
corner, with the 5% derates. Each input is driven by a BUFx4_ASAP7_75t_R
(a repeater near the pin), each clock by a BUFx8_ASAP7_75t_R, and each output
drives 4 fF (one such repeater and about 15 um of wire). Every ``-min``
delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - ``clk``
     - 578 ps
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``clk``
     - 400 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
   * - ``tap_tdi``, ``tap_tms``, ``tap_tdo``
     - ``tck``
     - 8 ns (``tap_tdo`` leaves on the falling edge)
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 2.0 ns in shift. Outside shift ``scan_in`` 355.2 ps and ``scan_out``
       44.4 ps, where nothing strobes it
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0, changed only with the clocks stopped
   * - ``rst_n``, ``hresetn``, ``trst_n``
     - own clock
     - 0, each bounded by one cycle of its clock, and ``rst_n`` and
       ``hresetn`` by 5 ns in capture

The chip must meet these at the block's pins with the pin timing of its own
clock distribution added, because the block's budgets count from its own
insertion delay.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - functional periods
   * - mbist
     - 0
     - 0
     - functional periods, MBIST running
   * - shift
     - 1
     - 1
     - ``clk`` and ``hclk`` at 5 ns from one source
   * - capture
     - 1
     - 0
     - functional periods

Both test inputs change only while ``clk`` and ``hclk`` are stopped, and the
next clock edge follows at least 5 ns later. The TAP is not on the chains,
and our shift runs hold ``trst_n`` low.

Scan chains
~~~~~~~~~~~

The tester drives ``scan_in[15:0]`` and strobes ``scan_out[15:0]``, both on
the south edge. Chains 0 to 7 run through the north tiles and chains 8 to 15
through the south tiles, eight tile chains each. Every scan flop is an
SDFHx1, which passes its QN on, so a bit inverts at every flop, and no link
adds an inversion. A chain of odd length therefore delivers its bits
inverted. The figures are those of release 1.1 on top_route_5_eco4, and the
chain table in the hand-off gives each chain's tile chains and latches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Bits
     - Clock segments
     - Lockup latches
   * - 0 to 5
     - 3,721
     - ``clk``
     - none at the top
   * - 6, 7
     - 3,717, 3,713
     - ``clk``
     - none at the top
   * - 8 to 10
     - 3,721
     - ``clk``, ``hclk`` (38 to 263 bits), ``clk``
     - one open while ``clk`` is low ahead of the ``hclk`` flops, one open
       while ``hclk`` is low after them
   * - 11
     - 3,720
     - as 8 to 10
     - as 8 to 10
   * - 12, 13
     - 3,720
     - ``clk``
     - none at the top
   * - 14, 15
     - 3,716, 3,712
     - ``clk``
     - none at the top

Each tile chain ends on the tile's own lockup latch, open while ``clk`` is
low. The chains hold 59,507 scan flops (the top's 7,435 and 6,509 in each
tile), and a full load takes 3,721 shift cycles. Shift simulation through
every chain passes on the final netlists (top_route_5_eco4).

MBIST
~~~~~

MBIST runs March C- on all nine SRAMs at once and can be started from the
TAP or from the register port. MBIST waits until every result has been
taken from ``res_`` and the last pass has written back its lists.

From the register port:

#. Write 1 to ``MBIST_CONTROL`` (0x050).
#. Read ``STATUS`` (0x004) until bit 3 (MBIST done) is 1.
#. Bit 4 is MBIST fail, and ``MBIST_RESULT`` (0x008) bits [8:0] give the
   failing macros (bit i for list macro i, bit 8 for the buffer macro).

From the TAP:

#. Load the instruction MBIST_START (4'b0100), shift a 1 into its one-bit
   data register and pass Update-DR.
#. Load MBIST_STATUS (4'b0101) and shift its 12 bits until bit 1 (done) is
   1. Bit 0 is busy, bit 2 fail and bits [11:3] the failing macros.

The March C- run itself takes at most 10 x 256 + 16 = 2,576 ``clk`` cycles.
From the start to done seen at the port, the final netlist took 2,579
``clk`` cycles from the register port and 3,288 from the TAP (top_route_5_eco4),
and the RTL testbench 2,598 and 3,299. The planted faults of the netlist
runs were found in list macro 5 and in the buffer macro.

Power
-----

The supply pins are VDD and VSS on M9, one pin shape of 2 x 16 um under
each bump, 34 for each net, with short M9 pins where the mesh meets the
outline. The block assumes package bumps of 16 um on a 40 um grid, 17 by 4,
VDD and VSS alternating in both directions. They feed the top's M8 and M9
mesh of 2.0 um straps at a 10 um pitch for each net, the two nets' straps
2.5 um either side of each bump centre (top_grid_ir). The tiles' supply pins
are their M7 straps, which the mesh reaches from M8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload, the whole block
     - 262.93 mW
     - top_route_5_eco4
   * - power of one tile
     - 27.36 mW
     - tile_route_3
   * - static IR drop at the top, VDD
     - 1.66% (11.6 mV) against 2.0%
     - top_route_5_eco4
   * - static IR drop at the top, VSS
     - 1.63% (11.4 mV) against 2.0%
     - top_route_5_eco4
   * - static IR drop in the tile
     - 0.22% (1.57 mV) against 0.4%
     - tile_route_3

The power comes from the testbench's workload run on the final netlist at
the functional periods, in func at TT, with the activity of every pin
annotated. Each tile counts with its own run's power, each list SRAM with
3 mW and the buffer SRAM with 2 mW. The drop is static at that power, with
the supplies held ideal at three points on the M9 strap under each bump
(top_route_5_eco4).

Layers and area
---------------

The outline is 686.124 x 154.98 um (106,335 um2). Inside it the block uses
M1 to M7 for signals and M8 and M9 for its power mesh alone. The abstract
obstructs the whole outline on M1 to M9, so the chip routes nothing over the
block and reaches it only at its pins. The signal pins, read from the
database of top_route_5_eco4, are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west, at the spine (y = 73.7 to 81.3 um)
     - ``rst_n``, ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - M4 and M6
   * - south, x = 354.2 um, in the channel between ``u_tile6`` and
       ``u_tile5``
     - ``clk``
     - M5
   * - east, at the spine (y = 73.5 to 81.5 um)
     - ``res_ready``, ``res_valid``, ``res_data``
     - M4 and M6
   * - south, x = 28.0 to 51.5 um
     - ``hclk``, ``hresetn``, ``ahb_*``
     - M5
   * - south, x = 51.8 to 62.0 um
     - ``tck``, ``trst_n``, ``tap_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - M5

Open items
----------

On top_route_9 the sign-off command passes at both levels (setup +5.8 ps
at SS, hold +2.2 ps at FF), and so do the project's clock measure (the worst
clock pin 53.7 ps at SS against 60 ps), flat timing (setup +5.8 ps at SS,
hold +1.7 ps at FF, the tiles flat) and the grid IR run (1.53% on VDD and 1.51% on VSS against 2.0%, with
sign-off's IR check at 1.65%); the timing figures
include SRAM paths and are estimates. The figures of this note that name
top_route_5_eco4 were not measured again on top_route_9.

The tile's timing views in the hand-off, like those the top was built and
signed off with, leave out the tile's own on-chip variation and the slow
edge of a long wire in their input setup and hold constraints. A chip that
times ``mle_tile`` through them reads its input setup up to about 50 ps
too well at low slew and more behind a slow edge (record of
top_route_5_eco2). The top's own paths into the tiles were mended by its ECO
stages and pass flat timing, and the top's
hand-off model is written from that layout. The corrected views (derates
included, setup as a table over input slew) come with the next layout run.

The hand-off GDS holds no layout of the SRAMs, which chip integration must
merge from the memory's own views.
