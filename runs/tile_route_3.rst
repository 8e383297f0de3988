tile_route_3: flops named for what they hold
============================================

Commit da1d0f7, ``make tile-gds tile-views tile-clock-slew`` from synthesis
(about 50 minutes) and a whole sign-off run with ``-j 6`` (about 11 minutes).

The sign-off rtl check of tile_route_2 failed every output and 3,338 of 6,477
register next states, while equiv and gatesim passed. The tile's synthesis
stores each register bit inverted in a DFFHQNx1 (the inverter sits on the D
side, where ABC folds it into the logic), but the flop kept the register's
name. The check pairs registers by name first, so it compared each flop with
the true bit of the register it is named after. A trial on the routed
database with every flop renamed to ``<bit>_inv`` passed all five rtl items
in 27 s::

    PASS  rtl          5 of 5 items passed, 27 s
            note: compared only with scan_en = 0

Synthesis now names the flops with ``rename -wire -suffix _inv``, so the
names say what the flops hold and the check pairs them by function. Placement,
the tree and routing came out as in tile_route_2, and the whole sign-off run
passed::

    SIGNOFF PASS mle_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - tile_route_2
     - tile_route_3
   * - rtl
     - 553 outputs and 3,338 registers unproved
     - pass (215 s)
   * - setup WNS at sign-off (SS)
     - +1.6 ps
     - +1.6 ps
   * - hold at sign-off (FF)
     - +4.6 ps
     - +4.6 ps
   * - clock slew at the clock pins (TT)
     - 33.4 ps
     - 33.4 ps
   * - ir, worst rail
     - 0.22%
     - 0.22%
   * - power at the workload
     - 27.36 mW
     - 27.36 mW
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - sign-off verdict
     - FAIL (rtl)
     - PASS

The flat run of the project's own timing script on this tile gives the same
slack in shift as sign-off (+1.6 ps at SS) once the scan flops' SE pins hold
scan_en, since OpenSTA passes no clock through a clock gate whose SE is held
at 1. The hold margin of +4.6 ps at FF is within the 4 to 6 ps that flat
timing at the top can take from a block, so the top's flat run decides it.
