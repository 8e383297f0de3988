Altmuhl-MLE design plan
=======================

Altmuhl-MLE is the message match list engine of the NIC. The list of posted
receives lives in eight 1R1W 128x64 SRAMs at the top. Once per batch of
headers, the list is streamed through a chain of eight identical match tiles,
one row of two entries per core cycle. Each tile holds SLOTS header slots
(SLOTS = 6). Every slot compares its header with both entries of each row
that passes, takes the first entry that matches and fits, updates it and hands
the row on. Rows leave the last tile and are written back, packed. Because a
row meets the slots in header order, each header sees the list exactly as the
earlier headers left it.

What is seen at the ports and registers is in the Interface specification.
This note gives the structure, the rules that hold it together, the clocks,
the floorplan and the sizes and margins behind them.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``mle_tile``
     - hardened match tile, instances ``u_tile0`` to ``u_tile7``
   * - ``mle_intake``
     - ``hdr_`` skid buffer, batching, assignment of headers to slots, header
       load bus along the spine
   * - ``mle_segmap``
     - 16 segments of 8 rows, the priority list from segment 0 upwards and
       the overflow list from segment 15 downwards, their tails, handle pool
   * - ``mle_sched``
     - pass launch, row sequence, markers, readable rows, result credits and
       the gap between last rows
   * - ``mle_command``
     - APPEND and READ_COUNTS in the core
   * - ``mle_list_rd``
     - list SRAM read and the read register that feeds ``u_tile0``
   * - ``mle_turn``
     - registered stream turn between ``u_tile3`` and ``u_tile4``
   * - ``mle_writeback``
     - packing of each list as its rows return from ``u_tile7``, appends,
       new tails, freed segments
   * - ``mle_result``
     - result collection along the spine, result FIFO, buffer SRAM read,
       result assembly, ``res_`` skid buffer
   * - ``mle_ahb``
     - AHB-Lite slave on ``hclk``, registers, entry staging, commands to the
       core
   * - ``mle_mbist``
     - March C- on all nine macros
   * - ``mle_tap``
     - IEEE 1149.1 controller and the MBIST data registers
   * - wrappers
     - ``mle_ram_1r1w_128x64`` (fakeregfile_128x64), ``mle_ram_1p_256x64``
       (fakeram_256x64), ``mle_sync``, ``mle_reset_sync``

Clock gates and lockup latches are not written in the RTL. Synthesis infers
ICGx1 gates on load enables, and the scan insertion script places the DLLx1
lockup latches.

Data formats
------------

An entry is 252 bits wide inside the engine and 256 bits in the SRAM, where
the top four bits are written as zero and never read.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - match bits
   * - ``[127:64]``
     - ignore bits
   * - ``[159:128]``
     - source ID
   * - ``[191:160]``
     - offset
   * - ``[223:192]``
     - length
   * - ``[239:224]``
     - minimum free
   * - ``[247:240]``
     - handle
   * - ``[248]``
     - valid
   * - ``[249]``
     - use-once
   * - ``[250]``
     - locally managed
   * - ``[251]``
     - source wildcard

The entry in half 0 of a row is held in list macros 0 to 3 and the entry in
half 1 in macros 4 to 7, one 64-bit word in each. The buffer word at a handle
in the 256x64 macro holds the buffer start in ``[39:0]`` and the event tag in
``[63:40]``.

Each row in the stream carries five control bits next to its two entries.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - list row, written back by the write-back
   * - 1
     - first row of a pass
   * - 2
     - last row of a pass
   * - 3
     - list, 0 priority and 1 overflow
   * - 4
     - last row of its list

The tile result is 43 bits: matched ``[0]``, list ``[1]``, unlinked ``[2]``,
handle ``[10:3]`` and the offset before the advance ``[42:11]``.

The tile
--------

The tile is a pipeline of an input register (``IN``), one stage for each slot
and an output register (``OUT``), so a row spends SLOTS + 2 = 8 cycles in a
tile. The limit is SLOTS + 3, because the top schedules batches and write-back
on this latency.

The match bits, ignore bits and source ID of an entry never change in flight.
The key compare of slot k is therefore done one stage early, and its outcome
travels with the row as one flag bit per entry. Slot 1's compare is made on
the ``sin_`` inputs ahead of the ``IN`` register.

The offset does change in flight, but only by the slot just ahead. The fit
check, the below-minimum check and the offset sum of slot k are therefore
also computed one stage early, twice: once for the entry as it is and once
for the entry as slot k-1 would leave it after an advance. Each check is the
sign of one 34-bit sum (``length - offset - header length`` and the same
less the minimum free size), and the offset sum uses a Kogge-Stone adder
written out in the RTL. Slot k-1's decision settles early in the cycle and
picks one of the two. Stage k is then left with a short loop:

* the validity of each entry and the slot's own "already matched" bit;
* priority between the two entries;
* the select of the updated offset and valid bit into the row.

The message length is registered one stage early from slot 2 on, because it
feeds four checks. The duplicated checks cost about 590 cells each, four per
slot, which is most of the tile's growth over the first estimate (see Sizes).

Each slot has an active header register and a next-header register. A load
from the header load bus writes the next-header register. The first row of a
pass copies next into active as it reaches the slot, and the compare one
stage earlier already used the next header for that row. When the last row of
a pass leaves a slot, the slot sends its result on ``tres_``. The slots of one
tile report in consecutive cycles and the tiles report SLOTS + 2 cycles apart,
so the results of one pass reach the spine in header order, one per cycle at
most. The tile has no back-pressure.

Passes
------

A pass streams the priority list and then the overflow list through the tiles
for one batch of up to 8 x SLOTS = 48 headers. Header i of a batch is loaded
into tile i / SLOTS, slot i mod SLOTS, which is the order in which a row meets
the slots. The rules below keep the passes, the appends and the write-back
consistent. They were checked in the protocol models before the top's RTL was
written (see Protocol models).

#. A pass is launched in the cycle its first row is read. It needs a batch
   that is not empty, the previous pass read to its last row, every header
   load of its batch delivered and a first row that may be read under rule 3.
   The batch closes at launch.
#. A pass owns a list from its first read of that list until its write-back
   of the list is complete.
#. The end of each list is taken when the pass reaches it, not at launch.
   The write-back counts, for each pass and list, the rows whose two halves
   it has written. Row j may be read when the previous owner of the list
   read it and has written it, or when no earlier pass owns the list and row
   j lies below the tail. Past the rows that the previous pass read, the pass
   waits for that pass's write-back of the list. Because packing writes in
   position order, the written rows are always a prefix of the list, so the
   plan's 128-bit in-flight vector reduces to these counts.
#. A row is read only once the sequencer knows whether it is the last row of
   its list and of the pass, so the markers are set at read. The decision
   uses row flags registered one cycle ahead, which only ever move towards
   readable. Where it is not known yet, an idle row (control bits and entries
   all zero) is sent instead. With a full list this never happens, because
   the previous pass's write-back runs about 72 cycles behind its reads
   while the next pass reads 128 cycles behind.
#. With both lists empty the pass is one null row with both markers set,
   neither read from nor written to the SRAMs.
#. The row with the last marker is read only when the result FIFO has room
   for every result of the pass, counting results of earlier passes still on
   their way, and at least GAP cycles after the previous pass's last row, so
   the results of two passes never meet on the spine and never overtake each
   other (see Pass latency and throughput).
#. The write-back packs the live entries of each list in order into the
   list's first positions. Consecutive positions fall in different halves,
   and each half has its own write port, so each half takes at most one row
   write a cycle, and every row write leaves at once. Every write goes to a
   row that the pass has already returned. The half past an odd tail is not
   written: the sequencer marks half 1 invalid when it reads the last row of
   a list with an odd tail, so the stale entry there is never matched.
#. An append takes its handle when it completes. If a pass owns the list and
   has not yet read the list's last row, the append is queued to that pass
   and written by its write-back after the packed entries. If the owner has
   already read the last row, the append waits for that write-back to end
   and is decided again. With no owner, the sequencer sends one idle row and
   the append is written at the tail, and the list is closed to passes until
   the write is done. An overflow append is never written at the tail while
   the pass being read is past the priority list's last row. It is queued to
   that pass instead, even before the pass owns the overflow list, because
   the pass has not seen the priority appends done since it read that row,
   and a header must not see an overflow entry without them. Either way the append's write takes the first cycle in
   which its half has no row write. An append into half 0 writes half 0
   only. The command completes when the entry is in the SRAM.
#. The priority list grows from segment 0 upwards and the overflow list from
   segment 15 downwards. Because every pass packs its lists, each list is one
   run of segments from its base, and the free segments are the gap between
   the two runs. An append that needs a segment when the gap is empty gets
   LIST_FULL. The first plan's segment lists, free list and holding list are
   not needed. No pass in flight can refer to a segment that has left a
   list, because every pass takes a list's end only after the previous
   pass's write-back of that list.
#. A handle returns to the pool when the result that unlinked its entry
   leaves on ``res_``.
#. READ_COUNTS waits until every pass that had read its last row when the
   command arrived has finished its write-back, so no count includes an
   entry whose unlinking result has already left.
#. A core reset or the end of an MBIST run empties both lists and the handle
   pool. Rows after a tail are never read, so stale SRAM contents are never
   seen.

Pass latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A row takes 3 cycles from the sequencer's decision to the ``sin_`` inputs of
``u_tile0`` (output register, SRAM read, read register), 8 x (SLOTS + 2) = 64
cycles through the tiles and 2 through the turn, so it leaves ``u_tile7`` 69
cycles after the decision. The write-back packs it in one cycle and writes
it in the next, 71 cycles after the decision, and the sequencer sees the
written row one cycle later. A pass's write-back therefore runs about 72
cycles behind its reads. A full list is 128 rows, longer than this latency,
so passes run back to back and the rows that the next pass reads have always
been rewritten. A full list resolves 8 x SLOTS = 48 headers every 128 cycles,
375 per 1,000 cycles, about 422 million headers a second. The result FIFO holds one pass's results, 8 x SLOTS = 48.

Slot k of tile t reports 2 + k cycles after the last row reaches the tile,
and the tile's result reaches the result FIFO through one spine register per
tile column. The spread between the first result of a pass (tile 0, slot 1)
and its last (tile 7, slot 6) is 7 x (SLOTS + 2) + 2 + SLOTS cycles, so GAP =
7 x (SLOTS + 2) + 2 + SLOTS = 64 cycles keeps the results of two passes
apart. The header load bus reaches tile column c (tiles c and 7 - c) c + 1
cycles after the intake's decision.

Headers and results
-------------------

The intake takes headers into a registered skid buffer, so ``hdr_ready``
leaves a flop through one AND gate and ``hdr_valid`` and ``hdr_data`` go
straight into flops. The 578 ps input and output budgets leave no room for
more. It numbers the headers of the open batch and sends each one on the
header load bus, which runs along the spine with one register per tile
column. A slot's next-header register is loaded only after the first row of
the current pass has passed that slot, timed from that row's read with the
fixed read and load-bus latencies. The load window of a slot is therefore
bounded on both sides:

* the load may reach the tile no earlier than the cycle in which the current
  pass's first row is processed by that slot (the same cycle is allowed,
  since the copy into the active register takes the old value);
* it must reach the tile at least one cycle before the next pass's first row
  is on the tile's ``sin_`` inputs, because slot 1's key compare is made on
  those inputs.

The tile keeps no result queue, so the last rows of two passes must be at
least SLOTS cycles apart at every tile. The GAP rule gives far more than
that. Rows that carry no list entries (idle, null and dead rows) are sent
with both entries invalid, because the tile decides on the entries' valid
bits alone.

Tile results are collected along the spine, one register per tile column,
into the result FIFO at the east end. For a matched result the 256x64 buffer
macro is read at the handle, and the buffer address (buffer start plus
offset) and event tag are added. An unlinked entry's handle returns to the
pool after that read. The ``res_`` port leaves from a skid buffer.

Commands and crossings
----------------------

The register port runs on ``hclk``. A command is passed to the core with a
four-phase request and acknowledge, each synchronized by two flops. The
sender holds the data, and the receiver reads it only while the request is
high, so the data needs no synchronizer. The crossing data registers have no
reset and change only while request and acknowledge are both low. A fabric
reset during a command then leaves the core either seeing no request or
reading the whole entry. A receiver coming out of reset takes no request until
it has seen the request low, so a request left high across its reset is never
taken twice. The MBIST start from the TAP uses the same scheme, and MBIST
status reaches ``hclk`` and ``tck`` through synchronizers, with the failing
macro mask read only while the synchronized done bit is set.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, capture, mbist
     - shift
     - Domain
   * - ``clk``
     - 888 ps
     - 5 ns
     - tiles, list pipeline, result path, MBIST, all SRAMs
   * - ``hclk``
     - 2.5 ns
     - 5 ns
     - AHB-Lite slave and its registers
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous in every mode except shift. In shift, scan
chains pass from ``clk`` flops to ``hclk`` flops through lockup latches, and a
lockup latch only holds for half a period. We therefore define ``clk`` and
``hclk`` as one synchronous, edge-aligned pair in shift and time the scan
crossings between them for setup and hold. Chip integration must deliver the
two clocks in shift from one source with the skew at the ports given under
Port budgets. Crossings in the other modes are bounded by ``set_max_delay``
with the hold check removed, each with its reason in the constraints.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``mle_reset_sync``) of its own clock, bypassed when
``test_mode`` is 1. ASAP7 has no scan flop with an asynchronous reset, so
every register behind the synchronizers resets synchronously. The core reset
also has a synchronizer into ``hclk``, which tells the register port at once
that the core is in reset. The core reset reaches each tile through a
register stage at the top and one in the tile. ``hdr_ready`` and
``res_valid`` are each the AND of their flop and the synchronized core reset,
whose assertion is asynchronous, so both fall when ``rst_n`` falls.

The minimum lengths in the Interface specification follow from these
structures. A core reset must reach the synchronizer's flops on a ``clk``
edge and the register port on an ``hclk`` edge, and the TAP's request logic
on a ``tck`` edge, so it lasts at least two periods of each clock. The core's
own reset then stays asserted until two ``clk`` edges after release, and the
tile stages add two more edges, which clears the tile pipeline's control bits
and slot valid bits before the intake opens.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``mbist``
     - as func, MBIST path to the SRAMs selected
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1, ``clk`` and ``hclk`` at 5 ns
   * - ``capture``
     - ``test_mode`` 1, ``scan_en`` 0, functional periods

The tile has ``func``, ``shift`` and ``capture``.

Test
----

Every register on ``clk`` and ``hclk`` is a scan flop, except the first
stages of the synchronizers and the reset synchronizers, whose flops have an
asynchronous clear that no ASAP7 scan flop offers. The TAP is not scanned.
Synthesis maps flops to DFFHQNx1, and a script swaps them for SDFHx1 after
the floorplan, because the flow's own scan replacement fails on this kit.

Each tile has 16 chains, stitched by placement and balanced within the tile.
The even chains run from the west end of the south edge to the east end and
the odd chains back, so chain inputs and outputs are on the south edge. A
DLLx1 lockup latch, open while ``clk`` is low, sits at each chain output. At
SLOTS = 6 a tile has 6,509 flops, which gives chains of 406 and 407 flops.

At the top, chains 0 to 7 start at the west, run out through the even chains
of the four north tiles and back through their odd chains. Chains 8 to 15 do
the same in the south row, where the tiles are turned and the odd tile chains
run east. Each top chain holds eight tile chains and a sixteenth of the top's
own 7,435 scan flops (464 or 465), taken from its half of the die in strips
west to east and visited where the chain's outward run passes the strip.
``scan_in[15:0]`` and ``scan_out[15:0]`` are at the west end. The tester
drives ``scan_in`` with ``clk``, so a chain's ``clk`` flops come before its
``hclk`` flops, with a lockup latch at each change of clock: one open while
``clk`` is low ahead of the ``hclk`` flops and one open while ``hclk`` is low
after them. Five chains pass through ``hclk`` flops. The chains are stitched by
placement after global placement and stitched again after the clock tree, so
that each share visits its flops leaf by leaf. Clock gates are ICGx1 with the
test enable on ``scan_en``. The chain definitions are written from the routed
database into a scan DEF file, which is handed over with the netlist.

Tile floorplan
--------------

The tile is 2:1 with its long side east-west, at 58% utilization of the core
by the placed standard cells. With 5,035 um2 of cells after the scan swap
and 2.5% more from placement buffering, the core comes to 134.46 x 66.15
um and the die to 136.62 x 68.31 um. The slot stages fall into columns from
west to east in pipeline order without placement guidance.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``sin_ctrl``, ``sin_ent0``, ``sin_ent1`` (509)
     - M4
   * - east
     - ``sout_ctrl``, ``sout_ent0``, ``sout_ent1`` (509)
     - M4
   * - south
     - ``hld_`` (132), ``tres_`` (44), ``clk``, ``rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out`` (35)
     - M5

Entry 0 takes the north half of the west and east edges and entry 1 the south
half, matching the halves of each column. The stream pins are on M4 alone,
at least two tracks (0.096 um) apart, which takes 49 um of the 65 um edge.
The first plan put them on M4 and M6, but a tile turned by 180 degrees in the
south row cannot then have both layers on the top's track grid, because the
two layers have different pitches. Signals use M1 to M6. The grid has
M1 and M2 rails and straps on M5 to M7, and the tile's supply pins are its M7
straps, which the top reaches from M8.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the tile's registers, at
SS with the 5% derates. The timer adds the 27 ps setup uncertainty on top.

* The stream channel joins the ``OUT`` register of one tile to the ``IN``
  register of the next over at most 12 um. The same holds for the list read
  register into ``u_tile0`` and the turn register into ``u_tile4``.
  ``sout_`` leaves straight from flops. Clock to QN, the port buffer and a
  few microns of wire measured 105 ps at placement, and we give 150 ps,
  which leaves 45 ps for the skew of the ``OUT`` column. The channel adds
  2.3 fF and under 1 ps of wire, and we allow 20 ps for the extra load, so
  ``sin_`` arrives at 170 ps and the receiving tile has 718 ps for slot 1's
  compare and early checks. ``sout_`` carries the remaining 738 ps as its
  output delay.
* The header load comes from the spine's load register of the tile column,
  which drives the north and the south tile. Clock to Q, one buffer each and
  the wire across the spine take about 150 ps, so ``hld_`` gets 250 ps.
* ``tres_`` leaves the tile's result register (102 ps measured). We budget
  200 ps, and the spine has 688 ps to merge the two tiles of a column.
* ``rst_n`` comes from the top's reset register through the spine to eight
  tiles and gets 400 ps. The tile registers it once.
* Scan data is launched by the lockup latch of the previous chain, which
  opens at the falling edge. ``scan_in`` arrives 250 ps after that edge, and
  ``scan_out`` has an output delay of half the period less 200 ps. Every link
  between tiles then has half a period of hold margin.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget (ps)
     - Driver or load
     - Reason
   * - ``sin_*``
     - input 170
     - BUFx2_ASAP7_75t_R
     - port buffer of the tile before
   * - ``sout_*``
     - output 738
     - 4 fF
     - 12 um channel and the next port buffer
   * - ``hld_*``
     - input 250
     - BUFx4_ASAP7_75t_R
     - spine buffer for two tiles
   * - ``tres_*``
     - output 688
     - 5 fF
     - 20 um to the spine merge gate
   * - ``rst_n``
     - input 400
     - BUFx4_ASAP7_75t_R
     - spine reset tree
   * - ``scan_in*``
     - input 250 after the falling edge
     - BUFx2_ASAP7_75t_R
     - previous chain's output buffer
   * - ``scan_out*``
     - output P/2 - 200
     - 4 fF
     - channel and the next port buffer
   * - ``clk``
     - ideal
     - BUFx4_ASAP7_75t_R
     - leaf of the top's tree

Every ``-min`` delay is 0. The tile's timing views are written from a copy of
the SDC without ``set_driving_cell``, because the clock port's driver would
otherwise be counted into every arc.

Top floorplan
-------------

The top has two rows of four tiles. The north row (``u_tile0`` to
``u_tile3``) is placed at R0 with its stream running west to east, and the
south row (``u_tile4`` to ``u_tile7``) at R180, so its stream runs east to
west and its south pins face the spine between the rows. The channels
between tiles in a row are 10.04 um wide, below the 12 um limit.

The die follows from the tile (136.62 x 68.31 um):

* width: 1.08 um of core margin on each side, the west region of 64.8 um,
  four tiles, three channels and the east region of 42.5 um, which gives
  686.124 um;
* height: two tile rows and the 16.2 um spine plus the margins, which gives
  154.98 um.

The west region holds the eight list macros in two columns of four, split
north and south of the spine, turned so that their pins face east to the
logic, and the list read, write-back, segment map, sequencer, intake, AHB,
MBIST and TAP logic. The east region holds the turn, the result path and the
buffer macro. The spine carries the header load bus and the result
collection, one register per tile column, the clock trunk, the reset tree and
the scan links. ``hdr_`` and ``rst_n`` are on the west edge at the spine,
``res_`` on the east edge at the spine, ``clk`` on the south edge in the
channel between ``u_tile6`` and ``u_tile5`` (see Top clock distribution), and
the register port, TAP and test pins on the south edge under the west
region. Top signals use M1 to M7,
and M8 and M9 carry only the power mesh fed at the bumps.

The result side has its own core reset synchronizer, fixed in the row under
``res_valid`` by the floorplan script, because ``res_valid`` is gated by the
core reset and has only 461 ps after its 400 ps output budget and the
uncertainty.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The core clock serves three kinds of sink at the top: the eight tiles' clock
pins, which all lie on the spine (the north tiles' on their south edge, the
south tiles' on their north edge, in four columns at x = 134.2, 280.9, 427.6
and 574.2 um, each pair 25.4 um apart), the top's 6,810 flops, latches and
clock gates, most of them in the west and east regions, and the nine SRAMs.
A tile registers its inputs and launches its outputs about 231 ps after its
clock pin (the mean of the 208.0 ps minimum and 255.0 ps maximum clock tree
path in its SS view), so every path between a tile and the top is balanced
when the top's registers are clocked that much after the tiles' pins.

The first four layouts entered ``clk`` on the west edge and left the whole
tree to the tree builder. The builder balanced the tiles as macros against
the registers, so the tiles' pins came at 496 to 542 ps at SS behind long
unsplit branches with up to 198.5 ps of slew, and the registers at about
800 ps, the SRAMs at 821 to 838 ps, on an 888 ps period (top_route_4). With
5% OCV on each side of such paths, every tile-to-top path and every port
lost tens of picoseconds.

We therefore build the distribution in four parts:

* Entry. ``clk`` enters on the south edge in the channel between
  ``u_tile6`` and ``u_tile5`` (x = 354.2 um), right below the centre of the
  tile clock pins. From the west edge a repeated trunk took 226 ps at SS to
  reach that centre.
* Trunk. The pin's wire runs up the channel, which stays free of cells, to
  a BUFx12 root buffer in the spine row at the channel's end, and a repeater
  at the spine centre follows. Repeaters are never more than 80 um apart: at SS a
  BUFx12 stage with 70 to 80 um of wire gives about 36 ps of slew and 46 ps
  of delay by the placement estimate (M5, 19.3 ohm and 0.172 fF per um),
  which leaves a third of the 60 ps clock-path limit for the routed wires.
* Tile H. From a buffer at the centre, repeated lines run to a west and an
  east branch point (147 um), from each to its two column taps (73 um) and
  from each tap to a driver beside the clock pin of its north and its south
  tile. Every tile pin is reached through the same number of stages over the
  same wire length, so the tiles are balanced by construction. The drivers
  sit in the spine row next to the tile edge, so each tile pin sees a few
  microns of wire and about 13 ps of slew. The tile's views assume 20 ps at
  SS, 16 ps at TT and 14 ps at FF.
* Register tree. The tree builder builds the tree of the top's registers
  alone, from the spine centre, with the tiles' and SRAMs' clock pins held
  off it. Each SRAM then gets a buffer of its own, driven from the input of
  its nearest leaf buffer that no clock gate stops, so it is clocked with
  the registers. A balance step adds BUFx12 delay stages on the register
  branch, or on the tiles' side, until the mean register clock arrival is
  the mean tile pin arrival plus the tile's latency, within 12 ps at SS,
  which is half a stage. With the 20 ps clock slew that the views now
  assume, the tile's latency is 237 ps (213.8 and 260.8 ps).

The port registers of both interfaces (header intake at the west end,
result path at the east end) are leaves of the one register tree, so their
spread is the tree's skew. It must stay below the 44.4 ps limit (5% of the
period) at every corner with at least 8 ps to spare.

No repair may change the clock network once it is built. The list of clock
buffers is written right after the distribution is made, and the clock
tree's repair and the global routing stage stop when a buffer has been
added to or taken from it. Each stage from the clock tree on also reports
its worst slew, capacitance and fanout. On the final layout the project's
clock measure reads the slew at every pin of every clock network in every
mode at each corner, and ``make signoff`` fails on any pin over 60 ps.

.. list-table::
   :header-rows: 1

   * - At SS
     - top_route_4
     - Planned
     - top_route_5, global routing
     - top_route_5, routed
     - top_route_5_eco4, routed
   * - tile clock pins
     - 496 to 542 ps, up to 198.5 ps of slew
     - about 320 ps, under 20 ps of slew
     - 312.5 to 325.6 ps, 12.8 ps of slew
     - 293.1 to 321.3 ps, 12.6 ps of slew
     - 293.0 to 306.3 ps
   * - top registers (mean)
     - about 800 ps
     - about 550 ps
     - 581.9 ps
     - 525.2 ps
     - 525.4 ps
   * - SRAM clock pins
     - 821 to 838 ps
     - within a leaf buffer of the registers
     - 570.6 to 598.5 ps
     - 539.7 to 573.2 ps
     - 539.7 to 573.4 ps
   * - worst clock-path slew
     - 198.5 ps
     - under 60 ps routed, 40 ps by estimate
     - 64.4 ps at a dummy load of the tree builder, by estimate
     - 77.8 ps at the dummy load ``clkload22``, 64.2 ps at a register;
       8 pins over 60 ps
     - 59.7 ps at a split buffer, no pin over 60 ps
   * - port register skew
     - 58.8 ps
     - under 36 ps
     - 16.3 ps from the mean at the clock stage, by estimate
     - 40.4 ps against 44.4 ps (sign-off)
     - 39.9 ps against 44.4 ps (sign-off)

The routed column comes from the project's clock measure on top_route_5's
final layout (commit a74befc) and, for the register mean and the port
register skew, from its sign-off run. The plan's slew target is missed at
8 pins at SS: the dummy load ``clkload22`` behind a split buffer, four
``u_result.fifo_data`` registers on one leaf, the inputs of two trunk
column buffers and one split buffer, all on routed wires longer than the
placement estimate assumed. Sign-off's own clock checks pass on that
layout; swapping the drivers to SLVT, tried on the routed database, gains
only about 2.5 ps, since the wire dominates.

A clock ECO on the routed top therefore changes the wires of every clock net
with a pin over the limit at SS (``clock_eco_select.tcl`` and
``clock_eco.tcl``): a dummy load of the tree builder moves beside its
driver, whose other loads are already there; a net between clock buffers is
routed again on M6 and M7, at about 12 ohm/um against 20 on M4; the driver
of a leaf net moves to the centre of its loads. No cell is added or resized.
On top_route_5_eco3 this took the four nets from 77.8, 67.8, 66.1 and
64.2 ps to 22.0, 46.9, 39.9 and 47.3 ps, and left the worst clock pin at
59.7 ps on a net it did not touch. The east trunk, now on M6, brings the east
tiles' clock pins 14.5 ps earlier, which halves the tiles' skew (28.2 to
13.8 ps) but moves the paths into the east tiles, so the ECO's swap choice
runs again after it (``eco_swap.tcl``), and a sizing ECO
(``eco_size.tcl``) gives stronger drivers to the tile input paths whose
cells are SLVT already. The routed column above is top_route_5_eco4's,
from the project's clock measure and, for the register mean and the port
register skew, from release 1.1's sign-off run.

Top port budgets
~~~~~~~~~~~~~~~~

All budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Reason
   * - ``hdr_*``
     - 578 ps in and out
     - the parser spends most of its cycle extracting the header
   * - ``res_*``
     - 400 ps in and out
     - the DMA engine sits beside the east edge
   * - ``ahb_*``
     - 1.0 ns in and out of 2.5 ns
     - fabric interconnect
   * - ``tap_*``
     - 8 ns in and out of 20 ns
     - board-level test access
   * - ``scan_in``, ``scan_out``
     - 40% of the period each side in shift (2 ns)
     - the tester reaches the chains through pads and test multiplexers
   * - ``scan_en``, ``test_mode``
     - 0
     - the tester changes them only with the clocks stopped

The clock inputs are driven by BUFx8_ASAP7_75t_R (chip-level clock
buffers), every other input by BUFx4_ASAP7_75t_R (a repeater near the pin),
and every output drives 4 fF (one such repeater and about 15 um of wire). In
shift, ``clk`` and ``hclk`` come from one source with at most 50 ps of skew
between them at the ports, which the shift constraints add to the
uncertainty of the crossings between them.

Power
-----

Static drop is linear in current, so the 3% limit at 1.25 times the power of
the sustained full-list search is 2.4% at that power. The drops of the two
levels add, and we give the tile 0.4% and the top 2.0%. The sign-off limits
hold each level to its share at the power of the workload run. The package
bumps are on a 40 um grid with VDD and VSS alternating. They feed the top's
M8 and M9 mesh, and each bump is modelled as source points on the M9 strap
under its footprint. Each 1R1W macro counts 3 mW and the single-port macro
2 mW. The kit's macro Liberty carries internal power of its own, so the
power view of each macro is a run-time copy without it, and the stated figure
is added once.

Sizes
-----

The first plan estimated 23,000 cells a tile and 15,000 for the top's own
logic. We synthesized the tile at every accepted slot count (runs, slots)
and kept SLOTS = 6, the count nearest the estimate that keeps the throughput
target. The planned sizes are corrected to what the flow gives:

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesized
     - Placed
     - Main causes
   * - ``mle_tile``
     - 23,000
     - 33,113
     - 34,857 instances with taps
     - early checks for both offsets in every slot, inverters beside the
       QN-only flops
   * - ``mle_top`` own logic
     - 15,000
     - 22,816
     - 25,211
     - the 48-entry result FIFO (2,064 flops), the turn (1,018 flops), the
       command copy on the core side (about 310 flops)

Both stay below the locked sizes of 46,000 and 30,000 cells. No function
was cut to reach these figures, and none was added.

The tile's clock tree is a BUFx12 tree with set_wire_rc on M5 for the clock
nets, which keeps every clock pin below the 60 ps slew limit at SS. Scan
chains are stitched by placement and stitched again after the tree, so that
the flops of one clock leaf stay together, because links between leaves
needed most of the hold buffers.
