top_route_5_eco5: release 1.2's functional ECO on the released top
===================================================================

Commit 450849d (the ECO stage; b52acb0 for its 8 threads), ``make eco-gds`` on release 1.1's
final database of top_route_5_eco4 (``build/top/results/6_final.odb``,
unchanged) with tile_route_3, then fill, final report and GDS on 4
threads. The RTL change and the bench change are the patches in ``eco/``.

Why
---

A READ_COUNTS answered ABORTED because MBIST was pending or running loaded
``COUNTS`` and ``FREE`` from the core's previous answer, and one that a
core reset ended ABORTED could load them from the core's answer just before
the reset, while the Interface specification says that ABORTED means the
command was not carried out. The patch ``eco/rtl_counts_aborted.patch``
moves the load of both registers from the cycle in which the answer is
taken to the cycle in which the command completes, and only for an answer
other than ABORTED. The specification now states what each case does
(Commands), and the bench patch checks it.

The stage
---------

``flow/eco/cone.py`` compares the patched RTL's synthesis, made by the
release's own synthesis script, with the netlist of the released database.
Synthesis of the whole top does not keep the structure of logic that did
not change, so each register's data input and each clock gate's enable are
compared by value on 4,096 random words at the registers, ports and macro
pins, with densities of ones from 1/64 to 63/64. A cone that differs on one
word is changed. Only one sink changed: the enable of the clock gate
``_33845_`` of ``u_ahb.counts_value`` and ``u_ahb.free_value``. The data
inputs of the 32 registers are the same functions as before.

The synthesized cone of that enable holds 27 cells. A net of the cone whose
value a net of the database also has is taken from the database, once z3
has proved the two equal as functions of the registers, ports and macro
pins (the nearest such net to the clock gate first). Eight nets were proved
and none refuted, which leaves three new cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Place (um)
   * - ``eco_r12_32831``
     - NOR2x1 of the two ``command_code`` bits (code is not ABORTED)
     - 45.41, 29.70
   * - ``eco_r12_32832``
     - OR5x1 (answered, acknowledge low, READ_COUNTS, code)
     - 45.63, 26.73
   * - ``eco_r12_32833``
     - AOI21x1 with ``command_start`` and the fabric reset into ``ENA``
     - 45.47, 31.05

A random-word match alone is not enough. Before the words had mixed
densities, ``u_ahb.command_start`` matched a net on the east side that is
almost always 0 on random words, and z3 refutes that pair.

``flow/eco/apply.tcl`` then loads the released database, makes the three
cells and their nets, moves ``_33845_/ENA`` to the new enable, and removes
the gates left driving nothing (one, ``_32577_``, the OA21 of the old
enable). Each new cell starts at the mean of its inputs' drivers and its
outputs' loads and takes the nearest run of fillers wide enough for it
(three fillers), and the legaliser runs with every other cell locked. The
nets whose pins changed are made anew, so that global routing gives them
new guides, and the nets of the cells within 2 um and one row of a new cell
lose their wires and keep their guides.

Routing
-------

Fourteen nets got new guides (280 um of global route) and 168 nets beside
the new cells lost their wires. The router's first pass over the whole die
found about 1,000 violations, spread over the die and not only around the
new cells::

    [INFO DRT-0199]   Number of violations = 1047.
    Short  M2 114, M3 230;  eolKeepOut M2 132, M3 81;  Metal Spacing M2 137

A plain ``detailed_route`` on the released database routes every net that
has guides, and every net keeps its guides from global routing, so this
pass rerouted the whole top. To route the touched nets alone, a second
attempt took the guides off every other net (34,280 nets) and kept their
wires. Track assignment then saw 3,750 wires instead of 252,000, but the
first pass found as many violations (1,225), again over the whole die, and
the later passes mended few of them: 1,225, 215, 196 and 163 after four
passes in 1 hour 58 minutes, when it was stopped. That fits violations
between nets without guides, which the router does not route again, and
points to the released wiring as the router reads it back rather than to
the ECO's nets; the released GDS passes sign-off's DRC. Their cause has not
been found. The committed stage keeps the
guides, as the release's ECO stages do, and routes again every net that the
router must mend.

The committed stage keeps every net's guides, as the release's ECO stages
do. Run on 8 threads, the router took its violations from 1,047 after the
first pass to 232, 199, 3 and 0, in 1 hour 3 minutes (the same 1,047 as on
4 threads). Sign-off's frozen check counts 310 nets whose wires differ from
the released database: the 182 that the stage touched and 128 more that the
router took up to mend its first pass.

Cause of the first pass's violations
------------------------------------

Found after this run, on the rebuilt tile (a clean checkout of 790be54),
with ``flow/eco/reload_probe.tcl``, which runs the router's first pass over
a routed database without any change and writes the DEF before and after,
and ``flow/eco/def_nets_diff.py``, which lists the nets whose routing
differs. Each probe on 3 threads; the router's pin access took about 6
minutes before each pass.

.. list-table::
   :header-rows: 1

   * - Probe on the tile's 6_final.odb
     - Violations after the first pass
     - Nets changed (of 35,701)
     - Time of the pass
   * - as released (``MODE=plain``)
     - 145, all Metal Spacing on M1 (47) and M2 (98), 115 of them with a
       clock net
     - 45, the clock nets under the rule; the rest of the DEF the same
     - 18 min 13 s
   * - non-default rules taken off (``MODE=clear``)
     - 0
     - 45, the clock nets under the rule, in their taper flags only; the
       rest of the DEF the same
     - 9 min 28 s
   * - rules taken off, wires given back (``MODE=keep``)
     - 0
     - 0; the rest of the DEF the same
     - 9 min 23 s

A scratch variant of the first probe with the fillers taken out (not
committed) also found 145 violations, so the fillers play no part.

The tile's 45 clock nets of the tree builder carry its non-default rule
(CTS_NDR_*: default widths, double spacing). Their released wires taper to
the default rule at the pins (``TAPER`` in the DEF). Read back, the router
takes the tapered pieces for wires under the rule, finds them closer than
double spacing to the rails and pins beside them, and its later passes
route those nets and their neighbours again. The ECO stage routes no
clock net, so ``flow/eco/apply.tcl`` now takes the rule off every net that
it does not route, for its detailed route only. The router then writes
those nets back with every piece under the default rule (``clear``: the
same shapes, 45 nets differ from the start in their taper flags only). A
net whose wire kept its shapes (``flow/eco/wire_geometry.tcl``) then gets
its released wire back, held meanwhile as the net's global wire, and the
rule is put back (``keep``).

The top's first pass also found shorts and end-of-line violations, which
the tile did not show. The probe in ``MODE=keep`` on the rebuilt top's
detailed routing (5_2_route.odb of the rebuild at 790be54, 168 nets under
the rule, 3 threads) stopped before the end of its first pass, 70% through
the die, on a pin without access point (``[ERROR DRT-1231] Pin
u_result.fifo_data\[1840\]$_DFFE_PP_/D``), the pin that also stopped the
first attempt of the release's ECO stage in the same rebuild. Up to there
it had found 0 violations, where that attempt, with the rule on, had found
1,034 at the same point of its first pass.

The probe was run again with that pin's net (``net9020``) unrouted before
the pass, as the ECO stage's next attempt does after such a stop (the
probe's ``ACCESS`` file; ``MODE=keep``, 3 threads, 19 min 8 s for the
pass). It went through the whole die. The first pass ended with 34
violations (10 shorts, 15 rechecks, 6 end-of-line keep-outs, 2 cut
spacings, 1 end-of-line spacing), and every one of them has ``net9020``
among its sources, the one net that the pass had to route. The DEF after
the pass differs from the DEF before in that net alone (34,445 nets).
So the non-default rule accounts for every violation of the top's first
pass over its released wiring, and what is left is the routing of the nets
that an ECO gives the router, which its later passes mend.
Trial of the stage on the top
-----------------------------

The committed stage, with the rule taken off, had not run on the top,
since release 1.1's final database had not yet been rebuilt. It was tried
on a stand-in start: the fourth rebuild's detailed routing of the top
(5_2_route.odb at 7c4087b, before the release's four ECO stages), with
fillers placed and written as a final database by ``flow/eco/standin.tcl``
(74,957 fillers). Its commands were those of ``flow/eco/eco.mk``, run by
hand on 4 threads in a scratch folder beside the rebuild: the patched
synthesis, ``cone.py``, and ``apply.tcl`` up to three times. This is a
trial of the stage and not a layout of the release.

* ``cone.py`` gave the same patch as on the released database: the enable
  of ``_33845_``, eight nets proved equal by z3 and none refuted, the same
  three cells.
* ``apply.tcl`` placed them where it had on the released database (45.41,
  29.70; 45.63, 26.73; 45.47, 31.05), removed ``_32577_``, gave 14 nets new
  guides and took the wires of 168 nets beside the new cells, and took the
  rule off 168 clock nets.
* Its first attempt stopped at 70% of the first pass, after 18 minutes, on
  the pin that also stops the release's first ECO stage on this database
  (``u_result.fifo_data\[1840\]$_DFFE_PP_/D``), with 698 violations up to
  there. The second attempt, with that pin's net also cleared (169 nets),
  routed in 32 min 51 s on 4 threads: 950 violations after the first pass,
  then 70, 46 and 0; peak memory 14.8 GB. The attempt took 37 min 35 s.
* All 168 clock nets kept their wires and got the rule back
  (``clock_rule_nets_kept 168``, ``clock_rule_nets_routed 0``).
* The DEF of the result differs from the start's in 178 nets of 34,445
  (``flow/eco/def_nets_diff.py``): 162 of the 183 nets that the stage
  touched (the other 21 came back the same), the old enable's net, which
  the stage removed, and 15 more that the router took up to mend its
  passes (four ``tile_ent0`` bits and ``u_ahb.command_requested`` among
  them). The touched set was computed again from the result by the
  stage's own rule (cells within 2 um and one row of a new cell) for this
  count.

On the released database the stage routed 310 nets again with the rule on
(182 touched and 128 more; 1,047, 232, 199, 3 and 0 in 1 hour 3 minutes on
8 threads). With the rule off, the router took up 15 nets beyond those the
ECO gave it, in 33 minutes on 4 threads. The ECO
configuration's goal of at most 400 nets routed again stands as derived
below; the trial's figure is not a sign-off figure.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_5_eco4 (release 1.1)
     - top_route_5_eco5
   * - cells added, removed, resized, moved (sign-off's frozen check)
     - 
     - 3, 1 (``_32577_``), 0, 0
   * - fillers and decaps taken out, put in
     - 
     - 3 decaps out for the new cells, 4 fillers in after routing
   * - nets routed again (frozen check)
     - 
     - 310 (14 new guides, 168 cleared, 128 more by the router)
   * - router violations after each pass
     - 677, 270, 247, 10, 1, 1, 0 (sizing ECO)
     - 1,047, 232, 199, 3, 0
   * - route time
     - 1 h 13 min, 8 threads
     - 1 h 3 min, 8 threads
   * - setup at SS, sign-off
     - +5.306 ps (``sin_ent1`` paths of ``u_tile4``)
     - +4.575 ps (``hdr_data[74]`` to ``u_intake.in_header[74]``)
   * - hold at FF, sign-off
     - +1.229 ps
     - +1.277 ps
   * - flow's final report, setup and hold
     - +3.2 ps, +1.2 ps
     - +3.0 ps, +1.3 ps
   * - cell area, wire length
     - 4,860.17 um2, 540,840 um
     - 4,860.39 um2, 540,848 um

The worst setup path moved to a port input at the west edge, far from the
new cells, whose nets were among those the router took up.

Checks
------

Sign-off of the ECO configuration (``signoff/mle_top_eco.toml``: the same
locked limits, ``files.synth`` the patched synthesis, ``[frozen]`` from the
released database) was run in part on the ECO database, 14 checks with
``--only`` on 6 threads in 8 minutes: equiv (the final netlist proved equal
to the patched synthesis, every register), structure, size, crossings,
placement, routing, corners, parasitics, slack (96 items in every mode at
SS, TT and FF), clocks, electrical, sdc, constrained and exceptions pass.
frozen passed for ports, pins, pin order, outline and clock tree and failed
on placement for the one removed gate, ``_32577_``, which the configuration
now names with its reason. A second run of lock, design, frozen and goals then
passed frozen with that exception and the configuration's own goals (3
cells added against at most 27, the synthesized cone, and 310 nets routed
again against at most 400); the locked goals on the bench's figures need
the whole run. The configuration's
lock, design and bench checks pass on the patched copy.

A third run with ``--only`` (6 minutes on 8 threads) passed bench,
gatesim, rtl, macros, grid, power (262.93 mW), ir (1.66% on VDD, 1.63% on
VSS), lvs and levels; antenna is not applicable, as the kit has no antenna
rules. gatesim runs every bench run on the patched synthesis and on the
ECO's final netlist from three random starts and from all ones, and
``+test=resets`` carries the new ABORTED READ_COUNTS sequence in the
patched bench, so the new check passes on the final netlist. A fourth run passed coverage, mutants (29 of 30
caught: mutant 7 is now caught, 0, 100 and 109 survive, the last two proved
equivalent in the design review) and drc (27 minutes). Not run on the ECO:
the record check (no row of the ECO in ``runs/signoff.csv`` yet) and a
whole run in one piece. The project's checks on the ECO database (``make eco-checks``, run as its
targets with the ECO's settings) and ``make handoff`` on it:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Check
     - Verdict
     - Figures
   * - flat timing, tiles flat
     - PASS
     - setup +4.6 ps at SS in func, mbist and capture, +129.4 ps in shift;
       hold +1.3 ps at FF and +12.4 ps at SS in every mode
   * - clock measure
     - PASS
     - worst clock pin 59.7 ps at SS and 52.5 ps at FF, as before; tile
       clock pins 293.0 to 306.3 ps at SS, SRAM clock pins 539.1 to 573.1 ps
   * - utilization
     - PASS
     - every region at most 50% full, no cell in the channels
   * - scan chain trace and wire share
     - PASS
     - 16 chains, scan wire 1.74% of the routed wire
   * - scan shift simulation
     - PASS
     - every chain of the ECO's final netlist, 22,512 shift cycles
   * - MBIST on the final netlist
     - PASS
     - done after 2,579 ``clk`` cycles from the register port and 3,288
       through the TAP; the planted faults give 020 and 100 as expected
   * - four-state run on the final netlist
     - PASS
     - XPROP PASS at 461.4 ns
   * - hand-off
     - PASS
     - HANDOFF PASS in 436 s; the stand-alone constraints give sign-off's
       slack in every mode and corner

The SLVT share was not measured again; the three new cells are RVT.
