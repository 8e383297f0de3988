Protocol models
===============

The list pipeline reads the tails, the list ownership bits and the
written-row counts when it reads a row, and changes them when that row is
written back, up to about 72 cycles later, while appends and the next pass
run. We check it with two explicit-state models in Murphi, run by rumur,
in ``model/murphi``.

* ``messages.m`` is the engine seen from its ports: headers, append commands
  and their responses, results to the DMA engine, freed handles and MBIST
  start.
* ``pipeline.m`` is the list pipeline cycle by cycle. It holds the registers
  of the sequencer (``mle_sched``), the write-back (``mle_writeback``), the
  list tails of the segment map (``mle_segmap``) and the command engine
  (``mle_command``) as the top's RTL has them, with two slots and the result
  FIFO.

The first pipeline model was written from the rules of the design plan
before the RTL and found three faults in the write ports and the append
path. The RTL now avoids them in a different way, so the model was rewritten
to follow the RTL, and its verdict covers the design as built. The guards
that the RTL relies on are kept as switches, and each run with one guard
removed must fail (``make cex``).

Running
-------

``make model`` runs the models that must pass and ``make cex`` the rule
sets that must fail. Both call ``model/murphi/Makefile``, which writes
everything to ``build/model`` or to the folder given as ``BUILD``. The
generated C is compiled with ``gcc -O2 -mcx16 -lpthread`` and every checker
runs on two threads.

.. code-block:: sh

   make -C model/murphi model
   make -C model/murphi cex

The figures below are from rumur 2025.02.02 (Debian package
2025.02.02-1) with two threads for each checker and two checkers at a time
on a shared machine. ``make model`` takes about 20 minutes and ``make cex``
about 6. A failing run's figures, and those of the bounded ``longlist``
run (39,001 to 62,504 states), vary from run to run, because the two
threads do not explore in a fixed order.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time
   * - ``messages``
     - 3 handles, 2 segments of 2 entries
     - pass
     - 3,520,464
     - 189 s
   * - ``pipeline``
     - 3 segments of 1 row, 5 handles, latency 3
     - pass
     - 5,840,150
     - 214 s
   * - ``longlist``
     - 4 segments, 7 handles, two preloaded lists, depth 18
     - pass
     - 62,504
     - 5 s
   * - ``full``
     - ``pipeline`` with 2 segments, so both lists fill
     - pass
     - 1,324,834
     - 39 s
   * - ``counts``
     - ``pipeline`` with 4 handles and READ_COUNTS among the commands
     - pass
     - 2,096,990
     - 65 s
   * - ``wait``
     - ``pipeline`` with 4 handles and every command answered within 11
       cycles of PLACE
     - pass (fails at 10)
     - 3,244,698
     - 87 s
   * - ``stall``
     - ``pipeline`` with 4 handles and ``res_ready`` free
     - pass
     - 8,623,150
     - 429 s
   * - ``replay_eol``, ``replay_direct``, ``replay_queue``
     - inputs of the three first-round counterexamples
     - pass
     - 32, 42, 33
     - under 1 s
   * - ``cex_hold``
     - ``pipeline`` without the idle read behind a queued append's list end
     - fails in 27 cycles
     - 1,171,495
     - 38 s
   * - ``cex_grant``
     - ``pipeline`` with the direct grant left out of the same cycle's flags
     - fails in 9 cycles
     - 3,262
     - under 1 s
   * - ``cex_mask``
     - ``pipeline`` without the half-1 mask past an odd tail
     - fails in 7 cycles
     - 194
     - under 1 s
   * - ``cex_join``
     - ``stall`` with overflow appends written straight into the list while
       a pass is in its overflow window
     - fails in 30 cycles
     - 5,678,713
     - 255 s

Message model
-------------

The host, the engine and the DMA engine exchange messages through
one-place channels. The engine takes an append command, allocates a handle
(``NO_HANDLE`` when the pool is empty), writes the buffer word, lands the
entry at the tail between two passes (``LIST_FULL`` when a new segment is
needed and none is free) and answers. A pass takes the oldest one or two
headers, finds the first match over the priority list and then the
overflow list, unlinks a use-once entry and queues the results, which wait
for FIFO credit. The DMA engine takes the results in order and frees the
handle of an unlinked entry. Every receive rule checks that the message is
one its state expects and raises an error otherwise.

It checks:

* one result for every header, in arrival order;
* no handle in two places, no listed entry on a free handle, and a buffer
  word that belongs to the entry at its handle;
* a header accepted after an append completed never misses that entry;
* an append always completes, and headers and results always drain
  (liveness, together with rumur's deadlock check).

We had to decide what an MBIST start does while traffic is in flight. In
the model it waits until no header, result or append is left, and
``hdr_ready`` stays low from the start until MBIST ends. The interface
specification must state the same or refuse the start.

This model is coarse by design. The entry lands atomically between passes,
so the visibility rule cannot fail here and is checked for real in the
pipeline model. It has no cycles, no segments beyond a capacity count and
no compaction.

Pipeline model
--------------

One rule firing is one core cycle, with the cycle's inputs as rule
parameters: a header with its key, a command (an append to either list, or
READ_COUNTS in the ``counts`` run) and ``res_ready``. Every register is
computed from the values at the clock edge, as in the RTL. ``res_ready`` is
high in every cycle in which a result waits, except in ``stall`` and
``cex_join``, where it can stay low for any number of cycles. The model
holds:

* the sequencer's eight row flags, computed one cycle ahead from the
  ownership bits, written-row counts, tails and blocked bits, in the same
  four cases as ``mle_sched`` (same row, next row, switch to the overflow
  list, new pass), its holds for a direct grant and for a queued append
  behind an end-of-list row, and the overflow window (``overflow_reading``)
  from the priority list's last row to the pass's own last row;
* the write-back's packing into one write per half, the pending append that
  goes out in the first cycle its half has no row write, the end-of-list
  register, the list done pulse and the written-row count of each pass and
  list;
* the tails, with the priority list in rows 0 upwards and the overflow list
  from the top row downwards. Segment counts and the free count follow from
  the tails, because a list holds exactly the segments its tail needs;
* the command engine's PLACE, DIRECT, QUEUED and COUNTS states and its
  direct request register. The handle leaves the pool when the append
  completes and returns when the unlinking result leaves ``res_``.

The SRAM read register and the write register are both left out. A read
is sampled, and a write lands, one cycle earlier than in the RTL, which
keeps their order. A read and a write of one row at the same edge is an
error. The handle search and the buffer word write only delay the PLACE
state and are left out too.

The sizes are the smallest at which requests collide:

* 3 segments of one row (two entries), so every list change moves a segment
  and the two lists meet in the middle row;
* a pool of 5 handles, so that a queued append can find a list of two full
  rows and need the third row, and an append can be refused;
* one tile of two slots, read at cycle t, slot 0 at t + 1, slot 1 at t + 2,
  write-back at t + 3;
* a result FIFO of 2 with credits, GAP of 2 cycles;
* use-once entries with key 0 or key 1 (``replay_*`` also has persistent
  entries with key 1) and headers with a 1-bit key.

Idle fields are undefined (pipeline bubbles, rows past a tail, empty slots
and idle registers), so a read of a row past a tail is an undefined read
and fails the run. The unused half past an odd tail is not rewritten by
the RTL, so the model fills it with a stale entry that looks valid. Handles
are a scalarset.

The model keeps an abstract reference list for each list, in list order,
in which each entry is live or marked as consumed by a given pass. Every
valid entry that the sequencer reads must be the next entry of the
reference list that no earlier pass has consumed, and at the end of the
list no such entry may be left. A slot must consume a live entry, never one
that a later pass has already read. At each list done the packed count
must equal the reference list's length. These checks give order (first
match in list order, priority before overflow) and visibility (an append
that completed before a pass reaches the tail is read by it).

A pass takes the end of each list when it reaches that list, so visibility
alone would let a header see the two lists in a state that never existed.
The model therefore also checks that a header that sees an entry sees every
entry whose APPEND was done before that entry's COMMAND was written.
Commands run one at a time, so these are all earlier appends. The model
marks the pass being read once an append is done into a list that the pass
has read past, marks every command written after that, and fails when the
pass reads an entry of a marked command. The marks are cleared when the
pass reads its last row. Every header of a pass sees the rows that the pass
reads, so the check is made at the read and covers the headers' results.

The other checks are:

* a row read while in flight (read by a pass and not yet rewritten by its
  write-back), a row read while an append to it is pending, and a row read
  at the edge at which it is written;
* a stale half past an odd tail read as valid;
* two writes to one half in a cycle, a row write ahead of the pass's read
  position or into a row the pass has not read, and a direct append into
  the other list's rows;
* a queued append not written in the cycle after its end of list, an end
  of list overwritten while an append is pending, and a command not
  answered within ``WAIT`` cycles of PLACE (``wait`` only);
* ownership: a row in flight only in an owned list, a queued append held by
  a pass that owns its list (or, for the overflow list, by the pass in its
  overflow window), a direct append only to a list no pass owns,
  a list started while the pass before last still owns it, and a list done
  by a pass that does not own it;
* the two lists within the rows, tails equal to the reference list's
  length, and in a list that no pass owns, SRAM rows and reference list
  agree;
* live handles unique and allocated, a pending append's handle still in
  the pool, and a result never reading a free handle;
* READ_COUNTS never counting an entry whose unlinking result had left
  ``res_`` when the command arrived (``counts`` only);
* a header load never overwrites a header that its slot has not taken, one
  result a cycle into the FIFO, never more than its depth, delivered in
  header arrival order;
* once header and command traffic stops with ``res_ready`` high, all work
  drains within 24 cycles, and rumur's stuttering deadlock check for the
  cycles in between.

The drain bound replaces the liveness property of the first round. At
this size rumur's liveness proof had 2.4 million states left after the
search and proved about 1,300 of them a second, so we stopped it. The
bound costs a counter and gives a figure, and 24 is a bound we checked,
not the smallest one.

The long-list configuration (``longlist``) starts from a priority list of 3
entries in 2 rows and an overflow list of 4 entries in 2 rows, so that a
pass is longer than the pipeline. It is the only way to reach a full
list's pass boundary at this size, and it is explored to a depth of 18
cycles only.

Rule set
~~~~~~~~

Four guards of the RTL are switches in ``pipeline.m``, and ``make cex``
runs the model with each one removed:

* ``APPEND_HOLD``: the sequencer reads nothing in the cycle after an
  end-of-list row when an append is queued to that pass and list. The idle
  row reaches the write-back right behind the list end, so the append's
  half is free in the next cycle. Without it, rows of the other list or of
  the next pass take both halves and the append waits (``cex_hold``).
* ``GRANT_BLOCKS``: a direct grant closes its list in the flags computed in
  the grant cycle, not only from the next cycle. Without it, a pass whose
  first row is that list reads the row that the append is about to write
  (``cex_grant``).
* ``MASK_ODD_TAIL``: the sequencer marks half 1 invalid when it reads the
  last row of a list with an odd tail. Without it, the stale half is read as
  a live entry (``cex_mask``).
* ``OVERFLOW_JOINS``: an overflow append decided while the pass being read
  is in its overflow window joins that pass, even before the pass owns the
  overflow list, and is written by its write-back after the packed entries.
  A direct grant to the overflow list is refused in that window, also for a
  request raised just before it. Without it, the append is written straight
  into the overflow list and the waiting pass reads it although it missed a
  priority append done before the command (``cex_join``).

The ``cex_join`` trace has 4 handles and ``res_ready`` free. P holds y and
O holds x, both with key 0, and a result waits in the FIFO with
``res_ready`` low. A pass with two headers with key 0 reads P row 0, where
one header takes y, and waits before O row 0, its last row, for room in the
FIFO. Once its write-back of P is done, append A to P goes direct. Append B
to O is written after A is done, and goes direct because no pass owns O.
When ``res_ready`` rises, the pass reads O row 0 with x and B and fails,
because it saw B and not A.

Decisions
~~~~~~~~~

The RTL settles three cases that are visible at the ports, and the interface
specification should state them:

* An append that finds its list owned only by passes that have read its
  last row stays in PLACE and is decided again every cycle, so it joins the
  next pass as soon as that pass owns the list, or goes direct once no pass
  owns it.
* A queued append whose tail needs a new segment takes it at the end of the
  list, from the packed count and the free count of that cycle. A queued
  append can therefore get ``LIST_FULL`` while the other list's write-back
  is about to free a segment.
* An overflow append that arrives while a pass is between the priority
  list's end and its own last row joins that pass, also before the pass has
  reached the overflow list, so it completes only after that pass's
  write-back of the overflow list. A pass waits there for
  room in the result FIFO, so such an append stays busy for as long as
  ``res_ready`` holds results back. An overflow append that joins this way
  and needs a segment gets ``LIST_FULL`` only at that write-back.

In the model, results arrive one cycle after the last row leaves a slot,
so its spine has no spread between slots.

Findings
--------

The RTL's scheme holds in every run. A header never sees an entry without
every entry whose APPEND was done before that entry's COMMAND, also with
``res_ready`` held low (``stall``). No write is lost to the per-half port
contention, a queued append is always written in the cycle after its list
end, every command is answered within 11 cycles of reaching PLACE while
``res_ready`` is high, no row is read while in flight or while an append to
it is pending, and the stale half past an odd tail is never matched. The flags that the sequencer
decides on are a cycle old, and no run found a row read on the strength of
a flag that had moved back.

First-round faults
~~~~~~~~~~~~~~~~~~

The three faults of the first round are gone. Each ``replay_*`` run feeds
the new model the input sequence of the first-round counterexample, and
each passes. A step whose command cannot be taken yet (the command engine
is busy) is held, and the cycle runs without inputs.

End of list against the next pass (``replay_eol``)
  P = e f, g and O = a b, c d, and two headers with key 1. The end of O
  now needs no write, because the half past the odd tail is not rewritten,
  so no write is left over for the next pass's rows to meet. The second
  pass reads P row 0 two cycles after the first pass's list done of P,
  since P's odd last row counts as written only at that list done. At full
  size a pass follows the previous one by a whole list, so it never waits
  there and no idle read cycle is needed.

Direct append against the write-back (``replay_direct``)
  Appends x and y to P, a header, and append z to the empty O. The command
  engine now takes longer, so the pass over P reads its only row while y
  waits. y finds P owned by a pass past its last row, waits for the list
  done and goes direct, and z is written after the pass has ended. The
  collision that this trace aimed at is reached in the main run as "direct
  append waits for its half". There the grant leaves an idle read row, and
  the append is written in the first cycle in which its half has no row
  write, at the latest when that idle row reaches the write-back.

Queue decision against the end of list (``replay_queue``)
  Append y arrives after the pass that owns P has read P's last row. It no
  longer joins that pass, waits for its list done and then goes direct.

Append wait at full size
~~~~~~~~~~~~~~~~~~~~~~~~

A queued append is written when its pass's write-back reaches the end of
the list, so its wait grows with the list. In the model the longest wait
with ``res_ready`` high is 11 cycles (``wait`` fails at 10). Its trace is an
overflow append that finds O owned by a pass past its last row and waits
for that list done. Its direct request is raised in the cycle in which the
next pass reads the one-row P, so the grant is refused in that pass's
overflow window, and the append joins the pass and waits for its list done
of O too.

At full size the worst case is an append that joins a pass which has just
read row 0 of a list of 128 rows. The write-back reaches the end of that
list about 127 + 72 cycles later, so the command takes about 200 core
cycles (178 ns), or about 85 ``hclk`` cycles with the handshakes. An
overflow append that waits for a list done and then joins the next pass in
its overflow window stays within this figure. That pass reaches its window
after the list done only if it reads at least 71 priority rows, which
leaves at most 57 overflow rows of the 128 that the two lists share. The
interface specification (Registers, Commands) gives the same figures.

Cases worked through
--------------------

Each case below was reached in the runs (rumur cover points in
``pipeline.m``), and each gives a directed test for the testbench at full
size.

Queued append that needs a new segment
  Reached as "queued append takes a new segment". Test: fill P with 32
  persistent entries (2 segments), send one header so a pass reads P, and
  issue an append to P after the pass has read P row 0 and before it reads
  row 15. Expect ``OK`` after the pass's write-back of P, one free segment
  fewer in ``FREE`` and a later header matching the new entry with the new
  handle.

Append after the owner read the list's last row
  Reached as "append waits for the end of a list already read" and "append
  joins a pass while the pass before owns the list". Test: P of 4 entries,
  a pass over P, and the append issued in each cycle from the pass's last
  P row to its list done, with a second pass launched behind the first.
  Expect every append to complete once, in the P list order, whether it
  joins the second pass or goes direct.

Queued append seen by the next pass
  Reached as "queued append written while the next pass reads". Test: two
  back-to-back one-header batches over P, an append to P that joins the
  first pass, and a header in the second batch that matches only the new
  entry. Expect the second batch's header to match it.

Direct append against row writes
  Reached as "direct append waits for its half" and "direct append takes a
  segment while the other list is owned". Test: a pass over a P of 3
  entries that unlinks none, with an append to an empty O issued so that
  its grant falls while P's rows are written back. Expect ``OK``, O with
  one entry, and P unchanged.

Stale half past an odd tail
  Reached as "half 1 past an odd tail masked". Test: P of 2 entries a and
  b in row 0, a header that unlinks a, so P ends with b alone and the old
  copy of b stays in half 1, then two headers that both match b. Expect the
  first to match b and the second no match.

Segment freed under the next pass
  Reached as "segment freed while the next pass reads". Test: P in two
  segments, all use-once, a pass that consumes every entry of the second
  segment, a second pass behind it and an append to O issued after the
  first pass's write-back with no free segment otherwise. Expect the append
  to take the freed segment and the second pass to see P without it.

Refused appends
  ``full`` reaches "append refused at the command" and "queued append
  refused". Test: fill both lists to 256 entries less one entry in O,
  consume one entry of P so its last segment is not full, and append to
  each list. Expect ``LIST_FULL`` for the list with a full last segment,
  both for an append issued between passes and for one issued while a pass
  reads that list, and ``OK`` once a pass has unlinked entries.

Null pass and short pass
  Reached as "null pass while results are on the spine" and "last row at
  the minimum gap with results on the spine". Test: with both lists empty
  send 48 headers (one null pass), then one header while P holds one
  matching entry. Expect 49 results in header order, the first 48 without a
  match.

READ_COUNTS behind a write-back
  Checked in ``counts``. Test: a header that unlinks the last entry of P,
  and READ_COUNTS written as soon as its result leaves ``res_``. Expect
  ``COUNTS`` without the entry.

Overflow append behind a waiting pass
  Reached in ``stall`` as "overflow append joins a pass that missed a
  priority append" and "direct grant refused past the priority list's
  end". Test: P holds one entry with key 1 and O one entry with key 1. Fill
  the result FIFO with ``res_ready`` low and send a header with key 0, so
  its pass reads P and waits before O. Append A with key 0 to P and wait
  for ``OK``, then append B with key 0 to O. Expect B to stay busy until
  ``res_ready`` is raised, the header to get no match, and the next header
  with key 0 to match A.

Each guard of the rule set gives one more test:

* ``cex_hold``: P of 3 use-once entries and O of 1, one header that
  unlinks P's first entry, and an append to P issued while the pass reads P
  row 0. The append lands at P position 2 (half 0), and O row 0, read right
  after P's last row, writes half 0 in the next cycle. Expect ``OK`` and the
  new entry matched after the two old ones.
* ``cex_grant``: O of 1 entry and P empty, an append to O and then a header,
  swept over the cycles around the append's grant, so that the pass would
  start on O row 0 in the cycle after the grant. Expect the header to see O
  row 0 either before or after the append, and the entry in half 1 to be
  either missed or matched whole.
* ``cex_mask``: one entry appended to an empty P, followed by a header. The
  SRAM must hold a matching entry in half 1 of P row 0 from earlier
  traffic. Expect no match on that half.
* ``cex_join``: the test of the overflow append behind a waiting pass.

What is left out
----------------

* Lists longer than the pipeline in the main run. Boundaries of passes
  longer than the pipeline are covered only by the preloaded
  configuration, to a depth of 18 cycles.
* Segments of more than one row, so the segment arithmetic of the RTL at
  16 entries a segment and the overflow list's address mapping are not
  checked. ``full`` is the only run in which a list fills.
* More than two slots, the spread of the result spine, the real GAP value,
  the batch bound that the sequencer uses for credits at launch, and the
  header load bus, which is modelled from the launch only.
* The handle search, the buffer macro's port sharing between buffer-word
  writes and result reads, and the delay from a result leaving ``res_`` to
  its handle being free. The model frees it at once, which can only
  bring reuse forward.
* The SRAM read and write registers, as above.
* Persistent entries in the main run, and locally managed entries, offsets
  and fit checks, source IDs and wildcards. A match is key equality.
* Core reset, MBIST at the pipeline level, the AHB clock crossing and the
  intake skid buffer.
* Result back-pressure outside ``stall`` and ``cex_join``. With ``res_ready``
  free, the main configuration had 13.2 million states explored and 1.6
  million queued after 11 minutes, beyond the time limit, so ``stall`` has
  4 handles instead of 5. The ``counts``, ``wait`` and drain bounds hold with
  ``res_ready`` high, and ``wait`` measures the command time while results
  are being taken.
