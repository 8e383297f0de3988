Altmuhl-MLE interface specification
===================================

Altmuhl-MLE matches each arriving message header against an ordered list of
posted receives and returns one result per header, in header order. The host
posts receives through the AHB-Lite register port. The engine holds at most 256
entries in two lists, the priority list and the overflow list. A header is
matched against the priority list first and the overflow list second, and the
first entry that matches and fits wins.

This page gives what is seen at the ports and registers. The internal
structure is in the design plan.

Ports
-----

All ports are on ``clk`` unless the table says otherwise. Buses are
little-endian (bit 0 is the least significant).

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 1.125 GHz (888 ps)
   * - ``rst_n``
     - in
     - async
     - core reset, asserted low, asynchronous assertion
   * - ``hclk``
     - in
     -
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - async
     - fabric reset, asserted low
   * - ``tck``
     - in
     -
     - TAP clock, 50 MHz
   * - ``trst_n``
     - in
     - async
     - TAP reset, asserted low
   * - ``hdr_valid``
     - in
     - clk
     - header offered
   * - ``hdr_ready``
     - out
     - clk
     - header accepted when high with ``hdr_valid`` at a rising edge
   * - ``hdr_data[127:0]``
     - in
     - clk
     - header, see Header format
   * - ``res_valid``
     - out
     - clk
     - result offered
   * - ``res_ready``
     - in
     - clk
     - result taken when high with ``res_valid`` at a rising edge
   * - ``res_data[127:0]``
     - out
     - clk
     - result, see Result format
   * - ``ahb_hsel``
     - in
     - hclk
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - hclk
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - hclk
     - transfer type (IDLE, BUSY, NONSEQ, SEQ)
   * - ``ahb_hwrite``
     - in
     - hclk
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - hclk
     - transfer size, only 3'b010 (word) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - hclk
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - hclk
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - hclk
     - this slave's ready
   * - ``ahb_hresp``
     - out
     - hclk
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_hrdata[31:0]``
     - out
     - hclk
     - read data
   * - ``tap_tdi``
     - in
     - tck
     - test data in, sampled on the rising edge
   * - ``tap_tms``
     - in
     - tck
     - test mode select, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - tck
     - test data out, changes on the falling edge, 0 when not shifting
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - static
     - 1 in scan shift
   * - ``scan_in[15:0]``
     - in
     - clk, hclk
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - clk, hclk
     - scan chain outputs

The three clocks are asynchronous to each other. The rules on this page hold
at the frequencies in the table. The ``clk`` period must be at most three
``hclk`` periods, because with a much slower ``clk`` a command written as soon
as ``STATUS[0]`` reads 0 after a core reset of the minimum length can stay
busy until a fabric reset.

Both streams use the usual valid and ready rules. A transfer takes place at
a rising edge of ``clk`` where valid and ready are both high. Once the sender
raises valid it must hold valid and its data unchanged until the transfer.
The receiver may raise and lower ready at any time. ``hdr_ready`` may depend
on nothing that the parser drives in the same cycle, and ``res_valid`` does
not depend on ``res_ready`` in the same cycle.

Header format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:0]``
     - match bits
   * - ``[95:64]``
     - source ID
   * - ``[127:96]``
     - message length in bytes

Entry
-----

An entry is posted with the staging registers and an APPEND command. Its
fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - match bits
     - 64
     - compared with the header's match bits
   * - ignore bits
     - 64
     - a 1 excludes that bit from the compare
   * - source ID
     - 32
     - compared with the header's source ID
   * - source wildcard
     - 1
     - any source matches
   * - offset
     - 32
     - next free byte of the buffer
   * - length
     - 32
     - buffer length in bytes
   * - minimum free
     - 16
     - a locally managed entry unlinks when fewer bytes remain
   * - use-once
     - 1
     - the entry unlinks on its first match
   * - locally managed
     - 1
     - the entry advances its offset on each match
   * - buffer start
     - 40
     - buffer address, returned in the result
   * - event tag
     - 24
     - host tag, returned in the result
   * - handle
     - 8
     - assigned by the engine at append, returned in the result

Matching
--------

An entry matches a header when all of the following hold:

* the entry is live (appended and not yet unlinked);
* ``((header.match ^ entry.match) & ~entry.ignore) == 0``;
* the entry has the source wildcard, or ``header.source == entry.source``;
* the message fits, ``entry.offset + header.length <= entry.length``, computed
  without overflow. An entry whose offset exceeds its length never fits.

Each header takes the first matching entry of the priority list in list
order, and only if there is none, the first matching entry of the overflow
list. The list order is the order of appends. Headers are resolved in
arrival order, and every header sees the entries as all earlier headers left
them.

On a match the entry is updated:

* A use-once entry is unlinked. Use-once wins when both flags are set.
* A locally managed entry advances its offset by the message length. It is
  unlinked if ``length - offset`` (after the advance) is below the minimum
  free size.
* An entry with neither flag is persistent and does not change.

An unlinked entry is removed from its list and never matches again. The
entries behind it keep their order.

Result format
-------------

One result leaves for every accepted header, in header arrival order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[0]``
     - matched
     - 1 if an entry matched
   * - ``[1]``
     - list
     - 0 priority, 1 overflow
   * - ``[2]``
     - unlinked
     - 1 if this match unlinked the entry
   * - ``[7:3]``
     - reserved
     - 0
   * - ``[15:8]``
     - handle
     - the entry's handle
   * - ``[39:16]``
     - event tag
     - the entry's event tag
   * - ``[63:40]``
     - reserved
     - 0
   * - ``[103:64]``
     - buffer address
     - buffer start plus the offset before the advance, modulo 2^40
   * - ``[127:104]``
     - reserved
     - 0

A result with matched at 0 is all zero.

Handles
-------

The engine gives each appended entry a handle from a pool of 256. The handle
identifies the entry for as long as it is live, although the entry moves to a
lower position in its list when entries ahead of it are unlinked. A handle
returns to the pool only after the result that unlinked its entry has been
taken on ``res_``, so a new entry never gets the handle of an entry whose
result is still inside the engine. The host can reuse its bookkeeping for a
handle once it has seen that result.

The handle is back in the pool two core cycles after that transfer. A
command whose ``COMMAND`` write completes after the result has been taken
therefore finds it there. Such an APPEND can be given the handle and gets
NO_HANDLE only when 256 handles are held without it, and such a READ_COUNTS
counts it in ``FREE[8:0]``. The entry itself can still be counted in
``COUNTS`` for a while, as READ_COUNTS describes.

Registers
---------

The register port is an AHB-Lite slave on ``hclk`` with a 4 KB window. Only
word transfers (``ahb_hsize`` = 3'b010) to the addresses below are accepted. A
transfer of another size, or to an address not listed, gets an ERROR response
and has no effect. A write to a read-only register gets OKAY and has no
effect. Every register responds with no wait state. IDLE and BUSY transfers
get OKAY. As AMBA requires, the fabric drives IDLE while ``hresetn`` is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4C_4501
   * - 0x004
     - ``STATUS``
     - RO
     - [0] core in reset, [1] command busy, [2] MBIST busy, [3] MBIST done,
       [4] MBIST fail
   * - 0x008
     - ``MBIST_RESULT``
     - RO
     - [8:0] failing macros (bit i for list macro i, bit 8 for the buffer
       macro), valid while MBIST done is 1
   * - 0x010
     - ``ENTRY_MATCH_LO``
     - RW
     - match bits [31:0]
   * - 0x014
     - ``ENTRY_MATCH_HI``
     - RW
     - match bits [63:32]
   * - 0x018
     - ``ENTRY_IGNORE_LO``
     - RW
     - ignore bits [31:0]
   * - 0x01C
     - ``ENTRY_IGNORE_HI``
     - RW
     - ignore bits [63:32]
   * - 0x020
     - ``ENTRY_SOURCE``
     - RW
     - source ID
   * - 0x024
     - ``ENTRY_OFFSET``
     - RW
     - offset
   * - 0x028
     - ``ENTRY_LENGTH``
     - RW
     - length
   * - 0x02C
     - ``ENTRY_CONTROL``
     - RW
     - [15:0] minimum free, [16] use-once, [17] locally managed, [18] source
       wildcard, [24] list (0 priority, 1 overflow); other bits read 0
   * - 0x030
     - ``ENTRY_BUFFER_LO``
     - RW
     - buffer start [31:0]
   * - 0x034
     - ``ENTRY_BUFFER_HI``
     - RW
     - [7:0] buffer start [39:32], [31:8] event tag
   * - 0x040
     - ``COMMAND``
     - WO
     - 1 APPEND, 2 READ_COUNTS; reads as 0
   * - 0x044
     - ``COMMAND_STATUS``
     - RO
     - [0] busy, [1] done, [3:2] code, [15:8] handle
   * - 0x048
     - ``COUNTS``
     - RO
     - [8:0] priority entries, [24:16] overflow entries
   * - 0x04C
     - ``FREE``
     - RO
     - [8:0] free handles, [20:16] free segments
   * - 0x050
     - ``MBIST_CONTROL``
     - WO
     - [0] start; reads as 0

Bits not listed read 0. ``STATUS[2]`` (MBIST busy) is 1 from the start's
arrival in the core, through the wait for results, until done sets, and
while a start written to ``MBIST_CONTROL`` is on its way to the core.
``FREE[20:16]`` is 16 minus the segments of both lists at the core cycle in
which the counts are taken, each list holding its ``COUNTS`` value divided by
16, rounded up.

The staging registers reset to 0. Writing them never disturbs a command in
progress, because a command takes its own copy of the staged entry when
``COMMAND`` is written.

Commands
~~~~~~~~

A write of 1 or 2 to ``COMMAND`` starts a command in the core. ``busy`` is
set at once and ``done`` is cleared. When the core answers, ``busy`` clears,
``done`` sets and ``code`` and ``handle`` show the outcome. ``busy`` and
``done`` never read 1 together, and ``handle`` ([15:8]) is valid only when
an APPEND ends OK.

The core answers at once when it is idle, with no pass in flight and MBIST not
busy. The first ``COMMAND_STATUS`` read that then shows done has its data
phase 8 to 15 ``hclk`` cycles after the data phase of the ``COMMAND`` write.
An APPEND queued to a pass is written when that pass's write-back reaches the
end of the list, up to about 200 core cycles later with a full list, and a
READ_COUNTS waits for write-backs in progress up to about 75 core cycles at
SLOTS = 6 and 90 at SLOTS = 8, so while results are being taken a command
can take up to about 85 ``hclk`` cycles. A queued APPEND waits until its pass reads its last row, which waits
for room in the result FIFO, so an APPEND can stay busy for as long as
``res_ready`` holds results back, and for up to about 100 ``hclk`` cycles
after ``res_ready`` rises again while the held-back results drain. An APPEND
to a list whose only owner has already read its last row waits for that pass's
write-back and is then written at the tail. A queued APPEND can get LIST_FULL
although the other list is about to free a segment. Software polls
``COMMAND_STATUS`` for ``done``.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - done; for APPEND, ``handle`` is the new entry's handle
   * - 1
     - NO_HANDLE
     - APPEND refused, no handle is free
   * - 2
     - LIST_FULL
     - APPEND refused, no segment is free for the list's tail
   * - 3
     - ABORTED
     - the command was not carried out (core reset, or MBIST pending or
       running)

APPEND adds the staged entry at the end of the list that ``ENTRY_CONTROL[24]``
selects, live, with the staged offset. The command is done when the entry is
in the list. A header accepted after the command is done sees the entry. A
header whose result has not left on ``res_`` when ``COMMAND`` is written may
or may not see it, and every header accepted after the first one that sees
it sees it too. A header that sees an entry also sees every entry whose
APPEND was done before that entry's ``COMMAND`` was written, in either list.

A READ_COUNTS that ends OK loads ``COUNTS`` and ``FREE`` from the core. The
counts are taken in one core cycle and follow each list's write-back. An entry
unlinked by a header can still be counted in ``COUNTS`` and in the free
segments until 512 core cycles after that header's result has left on
``res_``, and an entry whose APPEND has not completed is not counted. A list
emptied by its write-back keeps no segment. ``COUNTS`` and ``FREE`` keep their
values until the next READ_COUNTS and read 0 after a fabric reset.

A write to ``COMMAND`` while ``busy`` is 1, or while the core is in reset,
gets an ERROR response and is dropped. A value other than 1 or 2 gets an
ERROR response. ``busy`` stays set until the handshake with the core has
returned to idle, so it clears a few ``hclk`` cycles after the core has
answered.

If the core reset is asserted while a command is busy, the command ends
ABORTED. This includes a write to ``COMMAND`` whose data phase meets the
reset edge (OKAY, then ABORTED) and a command that the core finished just
before the reset but whose answer had not yet reached the register port. In
every case the core reset has emptied the lists, so no entry survives.

A READ_COUNTS that ends ABORTED leaves ``COUNTS`` and ``FREE`` as they were
before it was written, in each of these cases:

* MBIST is pending or running when the core takes the command;
* a core reset meets the command, including a command that the core
  answered just before the reset reached the register port.

A READ_COUNTS cut short by a fabric reset never loads them, even when the
core carries it out, so they read 0 from the fabric reset until the next
READ_COUNTS that ends OK.

Full list and full pool
~~~~~~~~~~~~~~~~~~~~~~~

The 256 entries are held in 16 segments of 16 entries. Each list holds whole
segments, so the last segment of each list can be part empty. An APPEND is
refused with NO_HANDLE when all 256 handles are taken, and with LIST_FULL when
the list's last segment is full and no segment is free. When both apply,
either code can be given. A refused APPEND
changes nothing and can be issued again at once. An APPEND that gets
LIST_FULL can succeed later once headers have unlinked entries, because every
pass packs each list's live entries into its first positions and frees the
segments behind the new end.

MBIST
~~~~~

MBIST runs March C- on all nine macros at once. A write of 1 to
``MBIST_CONTROL`` bit 0 or the TAP instruction MBIST_START starts it. A start
is ignored if it reaches the core while a run is busy there, so starts from
both ports at once give one run. A start written while ``STATUS`` still shows
busy can arrive after the run has ended and start a second run. A write of 0
has no effect. The outcome is readable from both ports.

At a start the engine stops accepting headers (``hdr_ready`` low) and commands
(answered ABORTED). Headers already accepted are still resolved and their
results delivered. MBIST waits until every result has been taken from ``res_``
and the last pass has written back its lists. The March C- run then takes
10 x 256 + 16 core cycles or less. When it ends, ``MBIST done`` is set,
``MBIST fail`` and ``MBIST_RESULT`` give the outcome, both lists are empty,
every handle is free, and headers are accepted again. ``MBIST done`` stays set
until the next start or a core reset.

TAP
---

The TAP controller follows IEEE 1149.1 with a 4-bit instruction register.
Test-Logic-Reset selects IDCODE. Unlisted codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE
     - 32 bits, 0x14D4_C001 (version 1, part 0x4D4C, manufacturer 0)
   * - 4'b0100
     - MBIST_START
     - 1 bit, captures 0; Update-DR with 1 starts MBIST
   * - 4'b0101
     - MBIST_STATUS
     - 12 bits, captures [0] busy, [1] done, [2] fail, [11:3] failing macros
   * - 4'b1111
     - BYPASS
     - 1 bit, captures 0

The instruction register captures 4'b0001. The manufacturer field is zero in
the block and is set at chip level.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. With ``test_mode`` at 1 the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect of this reset alone
     - Minimum length
   * - ``rst_n``
     - ``hdr_ready`` and ``res_valid`` fall at once, not at the next edge.
       Both lists, all batches, passes and results are emptied, and every
       handle is free. Accepted headers that have not been answered get no
       result. A command in progress ends ABORTED, an MBIST run stops and
       MBIST done clears. An MBIST start whose ``MBIST_CONTROL`` write or
       Update-DR meets a core reset is either lost or runs after the reset,
       and when it runs, commands after the reset are ABORTED as in any run.
       ``STATUS[0]`` reads 1. Writes to ``COMMAND`` and ``MBIST_CONTROL``
       get ERROR. The register port and the TAP stay available.
     - 4 ``clk`` cycles, 2 ``hclk`` cycles and 2 ``tck`` cycles, whichever
       is longest, with all three clocks running (40 ns at the functional
       rates). With ``tck`` stopped, the minimum is 4 ``clk`` and 2 ``hclk``
       cycles.
   * - ``hresetn``
     - The AHB slave returns to idle and the staging registers clear.
       ``COMMAND_STATUS`` reads 0 until the next ``COMMAND`` write, and the
       answer of a command cut by the reset is not shown. A command already
       passed to the core is carried out whole or not at all, so its entry
       is in its list complete or not at all. A ``COMMAND`` write whose data
       phase meets the assertion of ``hresetn`` may or may not start its
       command, and a command that starts is carried out whole. An MBIST
       start from the register port that has not reached the core may be
       lost. Matching is not disturbed.
     - 2 ``hclk`` cycles with ``clk`` running
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset and selects IDCODE. An MBIST start
       from the TAP that has not reached the core may be lost. Matching is
       not disturbed.
     - 1 ``tck`` cycle (20 ns)

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` is released, ``hdr_ready`` rises within 8 ``clk`` cycles. A transfer
whose address phase is sampled at the first ``hclk`` edge after ``hresetn``
rises is served normally. A register access in the first cycles after
``rst_n`` is released can still see the core in reset (``STATUS[0]`` at 1) for
up to 3 ``hclk`` cycles.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - At most
   * - write of ``MBIST_CONTROL`` or Update-DR of MBIST_START
     - ``hdr_ready`` low
     - 32 ``clk`` cycles after the start reaches the core (6 ``clk`` plus
       2 ``hclk`` or 2 ``tck`` cycles)
   * - core event (command done, MBIST status)
     - visible in ``COMMAND_STATUS`` or ``STATUS``
     - 24 ns
   * - change of the MBIST status in the core
     - captured by every Capture-DR of MBIST_STATUS
     - 3 ``tck`` cycles after the ``clk`` edge of the change
   * - ``rst_n`` falling
     - ``STATUS[0]`` reads 1
     - 4 ``hclk`` cycles

A command that was in the core when ``hresetn`` was asserted still finishes
there, and the next command waits for it; an APPEND queued to a pass can
take as long as ``res_ready`` holds results back (Commands). Software must
leave 100 ``hclk`` cycles between the release of ``hresetn`` and its first
write to ``COMMAND``. The times in Commands count from the end of the cut
command.

Performance
-----------

With a full list of 256 live entries, headers offered in every cycle and
``res_ready`` held high, the engine resolves 8 x SLOTS headers every 128
cycles, that is 48 headers at SLOTS = 6 (375 headers per 1000 cycles). A
shorter list gives passes of fewer rows, but no more than one pass every
77 cycles or so at SLOTS = 6 and every 97 at SLOTS = 8.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1 and ``clk`` and ``hclk`` run
at 200 MHz. Both test inputs change only while ``clk`` and ``hclk`` are
stopped, and the next clock edge follows at least 5 ns later. Chains 0 to 7
pass through the north row of tiles and chains 8 to 15 through the south row.
The chain definitions are delivered with the netlist.

With ``test_mode`` at 1 and ``scan_en`` at 0, as in capture, the engine works
as in functional use and every rule on this page holds, except that
``rst_n`` and ``hresetn`` reach their logic without the synchronizers. Each
release then takes effect at the first edge of its clock after the pin
rises, two edges earlier than through a synchronizer. ``hdr_ready`` rises
within 6 ``clk`` cycles of the ``rst_n`` release, and a ``STATUS`` read whose
data phase starts after the first ``hclk`` edge behind the release shows
``STATUS[0]`` at 0. The TAP's copy of the core reset keeps its synchronizer.
A release straight from the pin must meet the recovery and removal times of
the flops, which a tester ensures by moving the resets only between capture
pulses. A system with free-running clocks cannot ensure it, so functional
use with ``test_mode`` at 1 is not supported. Outside scan, ``test_mode`` may
also change while ``rst_n`` and ``hresetn`` are both asserted.
