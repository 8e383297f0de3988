Altmuhl-MLE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later on the plan as written, by reading
alone. Each finding below was shown with a failing case. The table keeps the
case, its severity, the fix or the reason for none, and the test or run that
covers it. Test names are testbench runs (``+test=NAME``), protocol model
runs (Protocol models) or project scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset both lists are empty. A pass over no rows carries no first
       or last marker, so no slot reports and no later pass launches.
     - serious
     - A pass over two empty lists is one null row with both markers set,
       not read from or written to the SRAMs.
     - ``review``: headers on an empty list and on a list that empties in
       mid-run. Pipeline model, empty lists.
   * - R2
     - On a list shorter than the pass latency, a pass launched before its
       first row was rewritten lets the intake load the next batch's header
       into a slot before the current batch's header was copied.
     - serious
     - A pass launches in the cycle its first row is read, and that row must
       be readable. The intake times its loads from that read.
     - ``review``: back-to-back headers on a one-segment list with appends in
       between. Pipeline model, list shorter than the pass latency.
   * - R3
     - The only live entry of the tail segment is unlinked while an append to
       that segment is pending. The segment is freed and the append writes
       into a free segment.
     - serious
     - An append made while a pass owns the list is added by that pass's
       write-back before it frees segments.
     - ``review``: entries posted and consumed one at a time. Pipeline model,
       one segment, one header, one append.
   * - R4
     - A segment is freed and reused while a result still has to read the
       old entry's buffer word, or while a pass launched earlier still has
       the segment in its order.
     - serious
     - Buffer words are addressed by handles, freed only after the unlinking
       result has read them. Each pass takes a list's end only after the
       previous pass's write-back, so it never holds a freed segment.
     - ``review``: ``res_ready`` held low across a free and reuse, and an
       append refused on a full list retried at once. Pipeline model.
   * - R5
     - 256 use-once entries fill 16 segments. Messages consume all but one
       entry of each segment, and the next append is refused with 16 live
       entries.
     - serious
     - Every pass packs each list's live entries into its first positions,
       frees the segments after the new tail, and handles keep an entry's
       identity when it moves.
     - ``review``: one live entry left in each segment, then appends up to
       256 live entries with the match order checked. Pipeline model, two
       segments.
   * - R6
     - ``hdr_ready`` and ``res_valid`` stay high for one edge after ``rst_n``
       falls, so the parser counts a header that the intake drops.
     - serious
     - Each is the AND of its flop and the asynchronously asserted core
       reset.
     - ``resets``: core reset in mid-traffic with an assertion that no
       handshake completes at an edge where the core reset is asserted.
       Four-state simulation after reset.
   * - R7
     - After a core reset alone the SRAMs still hold old entries, and a new
       append into segment 0 exposes them to matching.
     - serious
     - A core reset empties both lists and the pool, rows after a tail are
       never read, and an append into half 0 writes the whole row.
     - ``review``: core reset with a live list, then appends and headers that
       would match the old entries. Gate-level runs from random SRAM
       contents.
   * - R8
     - The top's IR share is too small for about 160 mW on 620 x 150 um, and
       the kit's macro Liberty already carries the macros' power.
     - serious
     - Tile 0.4% and top 2.0% of the 2.4% at workload power. Bumps modelled
       as source points over their footprint. The macros' power view is a
       run-time copy of the Liberty without internal power.
     - Sign-off ir check at both levels, grid-only IR run at the top
       floorplan.
   * - R9
     - Top chains running through all eight tiles put 4.6 to 6.8% of the
       top's wire into scan data nets.
     - serious
     - Tile chains alternate direction along the south edge, and each top
       chain runs out and back through one row.
     - Scan wire share script on the routed top and tile, scan shift
       simulation.

Second review
-------------

The second review read the plan and the requirements after the first fixes.
Every case below held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pass launched at cycle 76 takes row 15 as the priority tail. The
       previous pass's write-back then adds a pending append in row 16, which
       the new pass never reads, and its own write-back declares row 16 dead.
       The posted receive is lost.
     - serious
     - Each pass takes a list's end when it reaches it, after the previous
       pass's write-back of that list. An append made while a pass owns the
       list is written by that pass's write-back.
     - ``review2``: an append right after a pass launched on a 32-entry list,
       then a header that must find it. Pipeline model, case 1.
   * - S2
     - After a null pass, a one-row pass can launch 20 cycles later. Its
       results leave tile 0 while tile 2 still reports the null pass's
       results, so results meet on the spine and overtake older ones.
     - serious
     - The last row of a pass is read at least GAP = 64 cycles after the
       previous pass's last row, one full spread of a pass's results.
     - ``review2``: headers on an empty list, then an append and a short
       pass at once, results checked in order. Pipeline model, case 2.
   * - S3
     - A segment freed by one pass is released, taken by an overflow append
       and written, and the next pass's write-back, using the segment order
       taken at its launch, declares it dead and frees it again.
     - serious
     - Passes no longer take a segment order at launch. A pass never reads
       or writes past the tail it finds, and each list is one run of
       segments from its own end of the array.
     - ``review2``: 256 use-once entries, 48 consumed, then an overflow
       append and more headers. Pipeline model, case 3.
   * - S4
     - Freed segments wait on the holding list for a following pass. With no
       more headers, an append on a full array never completes, although
       three segments are unused.
     - serious
     - No holding list: a freed segment is free at once, because no pass in
       flight can refer to it.
     - ``review2``: 48 of 256 use-once entries consumed, no more headers,
       then an append that must complete. Message and pipeline models,
       liveness.
   * - S5
     - In shift, scan chains pass from ``clk`` flops to ``hclk`` flops
       through lockup latches, but the clocks are declared asynchronous, so
       no timing check covers the crossing. A 3 ns offset between the clocks
       at the tester shifts one bit short.
     - serious
     - In shift, ``clk`` and ``hclk`` are defined synchronous and
       edge-aligned from one source, the scan crossings are timed for setup
       and hold, and chip integration gets 50 ps of permitted skew at the
       ports.
     - Shift-mode timing at the top. Hold on these crossings was -16.6 ps
       after placement (top_place_1) and is repaired with the clock tree,
       which is not yet built.
   * - S6
     - The fabric side raises an append request and is reset 1 ns later. Its
       synchronous reset clears request and data while the core, which saw
       the request, is capturing the data, so a torn or zero entry is
       appended.
     - serious
     - The crossing data registers have no reset and change only while
       request and acknowledge are both low. The core copies the command
       when it takes the request, and a receiver coming out of reset takes
       no request until it has seen it low.
     - ``resets``: ``hresetn`` swept across every ``hclk`` cycle of an APPEND
       handshake, the entry whole or absent. Register port unit test.

Top clock distribution review
-----------------------------

The section Top clock distribution of the plan was added after the fourth
top layout and reviewed in the same way, from the requirements and the plan
alone. The run that covers each finding is named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The tiles' stream budgets add up to the period and leave no room for
       5% OCV on the clock paths that part at the spine centre. Tile 1 to
       tile 2 comes out about 15 ps short by the plan's figures, and a list
       read register into ``u_tile0`` about 2 ps short, more if that register
       sits late against the mean.
     - high
     - None in the budgets, which the tile was closed to. The top's sign-off
       times every tile-to-tile and top-to-tile path with the derates and
       the tiles' views, so a shortfall shows as a slack miss there.
     - Sign-off slack at SS and FF and flat timing on top_route_5.
   * - K2
     - One BUFx12 delay stage is about 24 ps at SS, wider than the 16 ps
       window of a balance to within 8 ps, so the balance step cannot
       always land.
     - medium
     - The balance tolerance is half a stage, 12 ps.
     - The clock stage stops when the balance is not met.
   * - K3
     - The tile outline in Tile floorplan (134.5 x 67.2 um) disagrees with
       the one in Top floorplan (136.62 x 68.31 um), and with it the column
       positions and channel widths.
     - medium
     - Tile floorplan now gives the outline that the floorplan script makes
       (136.62 x 68.31 um). The scripts take the tile's size from its LEF.
     - Floorplan checks in CI; die area goals at sign-off.
   * - K4
     - A root buffer beside a south-edge pin would sit in the 10 um channel
       between two tiles, which must stay plain.
     - medium
     - The pin's wire runs up the channel to the root buffer in the spine
       row.
     - Placement checks of the top.
   * - K5
     - The centre and branch buffers drive two arms, about twice the load
       behind the per-stage figures.
     - low
     - None. The clock stage's report gives each trunk net's slew by
       estimate, and the clock measure reads it on the final layout.
     - Clock measure on top_route_5.
   * - K6
     - The balance is set at SS. With cell delays about halved at FF and
       wire delays not, the registers come about 12 ps later than the tiles
       at FF, and tile-to-top hold loses that much.
     - low
     - None in the tree. Hold is repaired at FF, and the endpoints that
       tiles feed get delay cells to a 35 ps margin after global routing.
     - Sign-off hold at FF on top_route_5.
   * - K7
     - In shift the ``clk`` registers sit about 350 ps after the ``hclk``
       registers, so any crossing without a lockup latch would become a
       timed path with a large hold miss.
     - low
     - None needed: in shift the functional crossings keep a bound with the
       hold check removed, and only lockup latches carry the scan links.
     - Sign-off shift mode on top_route_5.
   * - K8
     - No check fails on the clock slew of the final layout.
     - low
     - The clock measure already reads every clock pin in every mode and
       corner and fails ``make signoff``. The plan now says so.
     - Clock measure on top_route_5.
   * - K9
     - Top flops ahead of a tile chain launch on the rising edge, so the
       tile's ``scan_in`` has no half period of hold margin from them, about
       -30 ps in shift at FF before repair.
     - low
     - None. Hold is repaired on every scan input at FF.
     - Sign-off hold in shift on top_route_5.

Changes after the reviews
-------------------------

The RTL changed the list pipeline in three ways that the plan did not have.
Each went through the pipeline model again before it was kept.

* Readable rows are tracked by per-pass, per-list written-row counts in
  place of a 128-bit in-flight vector, since packing writes in position
  order.
* The write-back has no write queues. The half past an odd tail is never
  written but masked at read, and an append takes the first write cycle in
  which its half has no row write.
* The priority list grows from segment 0 and the overflow list from segment
  15, which removes the segment lists and the free list.

Surviving mutants
-----------------

The mutants check of the sign-off run at the top leaves four mutants alive,
0 and 5 of the full draw and 100 and 109 of the control draw. Mutant 7 of the
full draw is killed only by a check written for it. A survivor is closed when
it is proved equivalent to the design at the ports of the top, for every input
sequence that the Interface specification allows, or killed by a testbench
check. Four of the five are closed and one is still undecided. A proof counts
only when it closes without a bound, by PDR or by k-induction, and every proof
must also reach its covers, so that no assumption leaves it nothing to check.
In a proof on a unit, the original and the mutated copy start from any common
state and then take the power-on reset.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 36 12

   * - Mutant
     - Change
     - Outcome
     - Proof or test
     - Run time
   * - 0 (all)
     - ``buffer_test_we`` loads 1 outside the core reset (``mle_top``), so
       every buffer access of a March run is a write
     - undecided
     - None closes. See below.
     - none
   * - 5 (all)
     - ``free_here`` ignores the block of a direct append to the list being
       read (``mle_sched``)
     - equivalent
     - PDR on the sequencer with its inputs free, under the list end rule.
       The rule is proved with the idle row rule on the list pipeline.
     - 40 s
   * - 7 (all)
     - the handle search's ``settle`` count wraps at zero (``mle_segmap``)
     - killed
     - ``review``: 48 APPENDs on an idle engine must each be done within 13
       ``hclk`` cycles. Bench case handle settle wraps.
     - 0.34 s
   * - 100 (control)
     - ``command_pending`` is not cleared by ``hrst_n`` (``mle_ahb``)
     - equivalent
     - PDR on the register port with its fabric and core reset
       synchronizers, both clocks free, under the pending acknowledge rule.
       The rule is proved by PDR on the register port alone.
     - 1927 s, 45 s
   * - 109 (control)
     - ``append_pending`` lasts one cycle (``mle_writeback``)
     - equivalent
     - PDR on the write-back under the idle row rule. The rule is proved by
       k-induction of depth 3 on the list pipeline, the row control path by
       k-induction of depth 72, and the command hold by PDR.
     - 16 s, 28 s, 12 s, 1 s

The proofs run with ``sh tests/formal/run.sh`` (``FORMAL_BUILD`` names the
work folder) in about 38 minutes on one thread, covers included, of which the
miter of mutant 100 takes 32. The script fails on any proof that ends in a
counterexample, gives up, errs or times out.
It also proves the settle mutant of the segment map, which is not equivalent,
and requires that proof to end in a counterexample.

Mutant 100 keeps a pending command through an ``hclk`` edge of the fabric
reset while the synchronized acknowledge is high. The acknowledge
synchronizer has no fabric reset and follows the core, so the copies agree
only because a pending command never meets a high acknowledge outside the core
reset. The proof is split in two parts.

* The register port and its mutated copy, each with the top's fabric and core
  reset synchronizers, agree at every port when the original copy keeps that
  rule from the first ``hclk`` edge of the run on.
* The rule holds on the register port with the same synchronizers.

Both parts leave both clocks free and assume these rules of the Interface
specification.

* The fabric drives IDLE while ``hresetn`` is asserted (Registers).
* The run starts in both resets, ``hresetn`` is asserted for 2 ``hclk``
  cycles at least, and ``rst_n`` for 4 ``clk`` and 2 ``hclk`` cycles at least
  (Resets).
* The ``clk`` period is at most three ``hclk`` periods (Ports).
* Software leaves 100 ``hclk`` cycles between the release of ``hresetn`` and
  its first write to ``COMMAND`` (Latencies). The proofs assume only the
  first 16.
* ``test_mode`` changes only while ``hresetn`` is asserted (Test).

Scan shift is outside the proofs, since the RTL does not model the chains. A
command can meet a high acknowledge only when ``COMMAND`` is written while the
acknowledge of a command cut by a fabric reset is still on its way back, and
the wait after the release rules that out. At power-up the core reset clears
the sender at the second ``hclk`` edge, and no data phase is open while the
two copies differ. Without the wait or without the bound on the ``clk``
period, the rule ends in a counterexample.

Mutant 109 would lose a queued append whose write must wait for its half.
That never happens, because the sequencer reads no row in the cycle after the
last row of a list that a queued append waits for, so the row behind it at
the write-back is idle and the append is written at once. The proof is split
in four parts.

* The write-back and its mutated copy agree at every port when the row after
  the end of a list that takes a queued append carries no list entries.
* That rule holds at the write-back for the sequencer, command engine and
  write-back, with the intake, segment map and register port as free inputs
  and the rows delayed by 68 cycles. Invariants on the rows in flight and on
  list ownership close the induction.
* The read port, the eight tiles and the turn pass the row control to the
  write-back 68 cycles late and unchanged whenever the core is out of reset.
* The register port changes the command only with ``cmd_valid`` low and
  lowers ``cmd_valid`` only after ``cmd_done`` or in the core reset, for any
  pair of clocks.

The second part assumes that the core reset is asserted at power-up and for
4 ``clk`` cycles at least (Interface specification, Resets). With the idle
row removed from a copy of the sequencer, the second part no longer closes,
and a bounded search breaks its invariants 11 cycles after the reset.

Mutant 5 would let a pass take the first row of a list while a direct append
to that list is still on its way, with the row count from before the append.
The sequencer never uses the mutated term in that state. A direct append is
granted only to a list that no pass owns, and never to the overflow list
while the pass being read is past the priority list's last row. A pass reads
the first row of a list only on flags computed a cycle earlier with the block
of that list, and it reads the priority list's last row only when the
overflow list is known empty or readable, which a pending direct append to it
also prevents. A grant holds the read in its own cycle. The block of the list
being read is therefore 0 whenever the flags that use ``free_here`` are
loaded.

The proof pairs the sequencer with its mutated copy, every input free, and
assumes only that the write-back ends a list for a tag that a pass owns and
has read to its last row. The list pipeline proof of mutant 109 asserts that
rule among its invariants. Without the rule the proof ends in a
counterexample, and so it does with the grant rule of the overflow list
removed from both copies.

Mutant 7 is not equivalent. The pool then offers a handle in one cycle of
four, and an APPEND waits up to three more core cycles for it. A command that
the core answers at once may show done 8 to 15 ``hclk`` cycles after its
``COMMAND`` write (Interface specification, Commands), so no check taken from
the specification sees the change. The design answers an APPEND on an idle engine in 12 or 13 ``hclk``
cycles (over 2,000 APPENDs in eight seeds, never 14), and the mutant in 12 to
14, so the ``review`` test now holds APPENDs on an idle engine to 13 cycles.
The mutant fails it in every seed tried.

Mutant 0 stays undecided, which counts as a miss. In a March run the read of a
read-write pair now writes the word that the next cycle writes anyway, a read
of the last element writes the zeros that the word already holds, and the
macro returns the old word on a write, so a run and its outcome do not change.
A core reset between the two halves of a pair drops the write but not the
early one, so one buffer word then differs from the design's. The ports see it
only if the result path reads that word before an APPEND rewrites it. The
result path reads the buffer only at the handle of a live entry, whose APPEND
wrote the word after the reset, but a proof of that needs the handle fields of
the list macros and of every row in the tiles, and no engine here closes it.
No testbench check can see the word either, because the bench has no other way
to read the buffer macro. The mutant is kept as a listed survivor.
