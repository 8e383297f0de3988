handoff_1: the block's hand-off views from top_route_4 and tile_route_3
=======================================================================

Base commit d335386, ``make handoff
HANDOFF_TOP_RESULTS=build/top_route_4_results`` with the tile's results of
tile_route_3, from an empty ``build/handoff`` in 423 s on three threads (one
OpenROAD, OpenSTA, KLayout or Icarus session on each). Every view was read
back and passed, and ``make handoff-cases`` made all eight read-backs fail
on their bad inputs. The constraints were those of the base commit.

Reference registers
-------------------

Sign-off takes each port delay from the register nearest the mean clock
arrival of its clock, one session per mode and corner. The hand-off resolves
the same in the same way and writes the registers into its constraints. In
all 45 cases (4 modes, 3 corners and 3 clocks at the top, 3 modes and 3
corners at the tile) the register is the one in the effective constraints of
the sign-off runs of top_route_4 and tile_route_3. Each hand-off copy,
read by OpenSTA on the hand-off netlist and parasitics, gives the same worst
setup and hold slack as the project's constraints on the routed database, to
0.01 ps in all 21 mode and corner pairs.

The first runs chose other registers in shift, and the tile's shift setup at
SS came out at -3.38 ps where sign-off has +1.56 ps. Sign-off reads the kit's
sequential Liberty without the ``when`` condition on the clock gates'
falling CLK to GCLK arc. With the condition OpenSTA stops the falling edge
at a gate whose SE is held at 1, which shift does. The timing sessions of the
hand-off now read copies made the same way, byte for byte equal to sign-off's.

Mean clock arrival at the registers, the same in every mode::

    clock        SS      TT      FF   (ps)
    clk        784.5   607.6   508.0  top
    hclk       209.3   153.6   122.4  top
    tck        132.4    97.3    77.7  top
    clk        234.0   175.3   142.2  tile, from its clock pin

Tile timing models
------------------

The tile's models of the tile flow are written after a timing update with
the constraints' output loads, and ``write_timing_model`` keeps those loads
in every clock-to-output arc on top of its own load index. The hand-off
writes its models from constraints without ``set_load``. At SS with 1.44 fF
on ``tres_valid`` and 20 ps of clock slew, without derates:

.. list-table::
   :header-rows: 1

   * - ``tres_valid`` falling, SS
     - Clock to output (ps)
   * - timing of the routed tile
     - 327.3
   * - hand-off model
     - 326.4
   * - tile flow's model
     - 338.6

Over all 569 clock-to-output arcs the flow's models are 8.7 to 14.7 ps slower
at SS, 6.3 to 9.6 ps at TT and 4.8 to 7.0 ps at FF. Setup and hold arcs and
the clock tree paths are equal. The sign-off run of top_route_4 read the
flow's models, so its setup at the tile outputs was pessimistic and its hold
there optimistic by about that much. With the hand-off's models the top's
setup at SS in capture is -163.2 ps (sign-off -167.7 ps), and the worst hold
is unchanged (+13.8 ps at SS, -19.4 ps at FF). Hold on each path out of a
tile was not checked one by one.

The flow's ``flow/tile/views.tcl`` still writes the models the old way.

Reset bound
-----------

With the constraints of the base commit, func and mbist report -495.4 ps at
SS::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_reset_result.stage1$_DFF_PN0_
       0.0  832.2 ^ input external delay
            1403.5   data arrival time
     888.0  888.0   max_delay
            -495.4   slack (VIOLATED)

The reset's new input delay takes the reference register's arrival (832.2
ps late at SS), and ``-ignore_clock_latency`` on the reset bound does not
remove it. This is not checked against sign-off, which has not run with
these constraints.

Figures for chip integration
----------------------------

The integration note takes its power and drop figures from the sign-off runs
of top_route_4 and tile_route_3, whose reports read::

    total     263.3 mW on the run test=workload, mode func, corner TT
    drop/VSS  1.7383 % (at most 2), 12.2 mV at clkbuf_split_0_96 (22.518, 7.02)
    drop/VDD  1.77 % (at most 2), 12.4 mV at clkbuf_split_0_88 (22.518, 148.23)
    note      static, with ideal supplies at the 102 points of power.sources

and for the tile 27.36 mW and 0.22% (1.57 mV).

Read-back
---------

* The netlists in Icarus with the kit's cell models: ``hdr_ready`` high 7
  ``clk`` cycles after the release of ``rst_n``, ``ID`` 0x4D4C_4501, IDCODE
  0x14D4_C001.
* The parasitics: 553 drivers at the top and 442 in the tile carry none, all
  without loads. At the top they are 551 dummy loads of the clock tree,
  ``ahb_htrans[0]`` (unread) and one unused ``sout_ctrl`` bit of a tile, in
  the tile 426 dummy loads and 16 spare ties.
* The chain tables: 16 chains of 3,712 to 3,721 bits at the top and 406 to 407
  in the tile, 59,507 and 6,509 scan flops, every bit inverted once by its
  flop. Chains 8 to 11 pass through ``hclk`` flops between two lockup
  latches.
* The GDS: the outline equals the abstract at both levels, eight
  ``mle_tile`` cells, and the two SRAM cells empty.

Not checked
-----------

* The top's timing model against the top's own timing at the same
  constraints.
* The constraints in any timer but OpenSTA. The pin names keep their
  brackets unescaped, as OpenSTA writes them.
* The abstract against the GDS beyond the outline and the tile cells.
