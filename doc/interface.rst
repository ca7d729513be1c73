Dalaba-ALPM interface
=====================

Dalaba-ALPM (module ``alpm``) returns the next hop of the longest matching
prefix for a 48-bit key (16-bit VRF in bits 47:32, IPv4 address in bits 31:0)
on each of four packet pipes, one lookup per pipe per cycle. Table updates
arrive as 64-bit command words on the update stream and are applied by the
update engine without stopping lookups. An APB port holds control, status,
counters and a debug read of the master table.

Every port except the APB group is synchronous to the rising edge of ``clk``.
The APB group is synchronous to ``apb_pclk``. In the tables below, "cycle"
means a ``clk`` cycle unless the APB port is the subject.

Ports
-----

Pipe ``p`` is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 888.9 ps
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous input
   * - ``lkp{p}_req_valid``
     - in
     - 1
     - A lookup request is present
   * - ``lkp{p}_req_key``
     - in
     - 48
     - VRF (47:32) and IPv4 address (31:0)
   * - ``lkp{p}_req_tag``
     - in
     - 8
     - Returned unchanged with the result
   * - ``lkp{p}_req_slot``
     - in
     - 1
     - Reserved-slot strobe, one cycle in 32, with ``lkp{p}_req_valid`` low
   * - ``lkp{p}_rsp_valid``
     - out
     - 1
     - A result is present
   * - ``lkp{p}_rsp_hit``
     - out
     - 1
     - A prefix matched
   * - ``lkp{p}_rsp_nexthop``
     - out
     - 16
     - Next hop of the longest match, 0 without a hit
   * - ``lkp{p}_rsp_tag``
     - out
     - 8
     - The request's tag
   * - ``upd_valid``
     - in
     - 1
     - A command word is present
   * - ``upd_data``
     - in
     - 64
     - Command word
   * - ``upd_ready``
     - out
     - 1
     - The word is taken at the end of a cycle with both high
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous input
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control (AMBA APB3)
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, 0 outside the last cycle of a read (but see `Resets`_)
   * - ``apb_pready``
     - out
     - 1
     - Access completes
   * - ``apb_pslverr``
     - out
     - 1
     - Access failed (see `Register access errors`_)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - Scan chain outputs

Scan chains 0 to 15 belong to the slices (slice ``s`` owns chains 4s to 4s+3),
chains 16 to 18 to the top's ``clk`` registers and chain 19 to the top's
``apb_pclk`` registers. All result outputs are 0 in a cycle in which their
``lkp{p}_rsp_valid`` is 0.

Lookups
-------

A request is taken in every cycle in which ``lkp{p}_req_valid`` is 1 and
``lkp{p}_req_slot`` is 0. Its result appears exactly 14 cycles later: a request
at the pins in cycle *c* gives ``lkp{p}_rsp_valid`` = 1 in cycle *c* + 14, with
the request's tag. Results come in request order and are never stalled, and
there is no backpressure.

The result is the next hop of the longest prefix, over all installed pivots,
that matches the key. The match is computed as follows. Key bit positions are
counted from the most significant bit (position 0 is key bit 47).

1. Pivot *i* matches when it is valid and the first ``len`` bits of the key
   equal the first ``len`` bits of its key. Of the matching pivots the one
   with the greatest ``len`` wins, and of equal lengths the lowest index. With
   no matching pivot the result is a miss.
2. The L1 window *w1* is the five key bits at positions ``len`` to
   ``len`` + 4, and the L2 window *w2* the next five. Positions past 47 read as 0.
3. The winner's L1 line is read at address ``{bucket, gen}``.
4. Internal match in a node with window *w*: for *j* from 4 down to 0, the
   prefix of length *j* at bitmap position 2^j - 1 + (w >> (5 - j)) is
   present when that internal bitmap bit is 1. The first present one is the
   node's longest internal match at position *k*, and its leaf index is
   ``leaf_base`` + (number of 1 bits of the internal bitmap below *k*),
   modulo 1024.
5. If bit *w1* of the L1 external bitmap is 1, the L2 node address is
   ``child_base`` + (number of 1 bits of the external bitmap below *w1*),
   modulo 512. Its bank is address bit 8 and its line address bits 7:0.
6. The leaf is the L2 node's internal match if it has one, else the L1 node's.
   Without either the result is a miss (``hit`` 0, next hop 0).
7. Leaf index *n* is in leaf line *n* >> 2, at bits 16(*n* mod 4) + 15 to
   16(*n* mod 4).

Line formats:

.. list-table::
   :header-rows: 1

   * - Line
     - Bits
     - Field
   * - L1 (128 bits)
     - 30:0
     - Internal bitmap
   * -
     - 62:31
     - External bitmap
   * -
     - 71:63
     - Child base (L2 node address)
   * -
     - 81:72
     - Leaf base (leaf index)
   * -
     - 127:82
     - Not used, written as given
   * - L2 (128 bits)
     - 30:0
     - Internal bitmap
   * -
     - 40:31
     - Leaf base
   * -
     - 127:41
     - Not used
   * - Leaf (64 bits)
     - 16k + 15 : 16k
     - Next hop of leaf 4 *line* + k
   * - Pivot record (63 bits)
     - 62
     - Valid
   * -
     - 61:14
     - Key (its first ``len`` bits are compared)
   * -
     - 13:8
     - Length ``len``, 0 to 48
   * -
     - 7:1
     - Bucket
   * -
     - 0
     - Generation

A pivot length above 48 never matches.

Reserved slots
--------------

Each pipe presents a reserved slot (``lkp{p}_req_slot`` = 1 with
``lkp{p}_req_valid`` = 0) in one cycle out of every 32, in the same cycle on all
four pipes. The slot takes the place of a lookup, so each pipe delivers 31
results in each 32-cycle frame, 124 over the four pipes. Table writes into the
lookup replicas happen only in slots (and commits, see below, only in slots in
this revision). A slot that is not present on all four pipes in the same cycle
is not used, and sets ``ERRORS.SLOT_MISMATCH``. A request with both
``lkp{p}_req_valid`` and ``lkp{p}_req_slot`` at 1 is dropped: it gives no result,
it is not a slot, it counts in ``PROTO_ERRS{p}`` and it sets
``ERRORS.PROTOCOL``. If the other pipes present a slot in that cycle, it is a
mismatched slot.

Update stream
-------------

A word is taken at the end of each cycle in which ``upd_valid`` and
``upd_ready`` are both 1. ``upd_ready`` is 0 while the 256-word queue is full,
while the core is in reset, and may be 0 in any other cycle. The queue is
written and read through one single-port memory, so the stream is taken at one
word every second cycle or faster. Words are executed in order. The engine only
takes commands from the queue while ``CTRL.ENABLE`` is 1. When ``ENABLE``
falls, the command being executed is finished with all its work items, and
the commands still in the queue stay there.

A command is a header word followed by its payload words. The opcode is
bits 63:60 of the header. Header bits outside the fields in the table, and
bit 63 of the ``MPIVOT`` payload, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 8 30

   * - Op
     - Name
     - Header fields
     - Payload
     - Action
   * - 1
     - ``MLINE``
     - ``mem`` 57:56, ``addr`` 55:48
     - 2
     - Write master line: payload word 1 is bits 63:0, word 2 bits 127:64
       (for the leaf memory only word 1 is used)
   * - 2
     - ``MPIVOT``
     - ``index`` 52:48
     - 1
     - Write master pivot record ``index`` from payload bits 62:0
   * - 3
     - ``COPY``
     - ``mem`` 57:56, ``src`` 55:48, ``dst`` 47:40, ``tag`` 39:32,
       ``count`` 31:24
     - 0
     - For *i* in 0 to ``count``: replica line ``dst`` + *i* := master line
       ``src`` + *i*, each a line write with version ``tag``
   * - 4
     - ``MOVE``
     - as ``COPY``, with ``cdelta`` 23:15 and ``ldelta`` 14:5
     - 0
     - As ``COPY``, but each line is relocated (L1: child base + ``cdelta``
       modulo 512, leaf base + ``ldelta`` modulo 1024; L2: leaf base +
       ``ldelta``; leaf lines unchanged) and written to master line ``dst`` + *i*
       as well as to the replicas. Lines are moved one at a time in
       increasing *i*, so a destination that overlaps its source above it
       moves lines that the same command has already moved.
   * - 5
     - ``SPLIT``
     - ``node`` 56:48, ``dst`` 47:40, ``tag`` 39:32
     - 0
     - Builds an L1 line from master L2 node ``node`` (internal bitmap and leaf
       base kept, external bitmap and child base 0, bits 127:82 zero), writes it
       to master L1 line ``dst`` and, as a line write with version ``tag``, to
       the replicas
   * - 6
     - ``MERGE``
     - ``src`` 55:48, ``node`` 47:39, ``tag`` 31:24
     - 0
     - Builds an L2 node from master L1 line ``src`` (internal bitmap and leaf
       base, bits 127:41 zero), writes it to master L2 node ``node`` and, as a
       line write with version ``tag``, to the replicas. A source line with a
       non-zero external bitmap is refused with ``ERRORS.MERGE_CHILDREN``
   * - 7
     - ``COMMIT``
     - ``index`` 52:48
     - 0
     - Writes master pivot ``index`` into pivot entry ``index`` of all four
       slices in one slot
   * - 8
     - ``FENCE``
     - none
     - 0
     - Waits until every earlier command has issued and its replica writes
       have landed, then adds 1 to ``FENCES``
   * - other
     -
     -
     - 0
     - Skipped, sets ``ERRORS.BAD_OPCODE``

``COPY``, ``MOVE``, ``SPLIT``, ``MERGE`` and ``COMMIT`` read the master table
when the engine executes them, in queue order, so a later master write does
not change an item already read. ``MLINE`` writes all 128 bits as given, the
bits that a lookup does not use included. A ``MERGE`` whose source has
children and whose version is installed is refused, and either error bit may
be set: the order of the two checks is free.

``mem`` is 0 for L1, 1 for L2 bank 0, 2 for L2 bank 1 and 3 for the leaves.
Line addresses (``addr``, ``src``, ``dst`` and their sums) wrap modulo 256.
``count`` is the number of lines minus one. A node address (``node``) is 9 bits,
with the bank in bit 8. The version ``tag`` of a line write is ``{bucket,
gen}``.

Issue rules
~~~~~~~~~~~

The engine turns commands into work items: one line write for each replica
line, and one commit for each ``COMMIT``. Master writes happen when the
command is executed. Work items issue in queue order, at reserved slots only.
One slot issues at most one line write and at most one commit, and they are
the next two items in order. A line write is refused (not written, master
included, ``ERRORS.TAG_INSTALLED`` set) when its version is installed, that
is, held by a valid entry of the installed-tag table as it stands after every
earlier commit in the queue. The table holds the valid bit, bucket and
generation of the 32 pivot entries as the commits have set them.

A line write issues at a slot only when its version has been pending since
cycle -3 of that slot at the latest. A leaf-line write also needs the previous
leaf-line write to have issued 9 or more cycles before, so that the slices have
written it. Otherwise the write waits for a later slot, and that wait is not
counted as a hold. A line write is held at a slot when any lookup in flight in
any slice carries its version (bucket and generation of the winning pivot),
counted from the lookups that have passed their pivot select. A pivot that such
a lookup still considers in the second half of its select and then loses can
also hold the write. A held line write waits for a later slot, and so does a
commit behind it. A commit ahead of a held line write issues. Each held slot
adds 1 to ``HOLDS``, and only a slot at which the write could otherwise issue
counts. Neither a commit nor a line write ever overtakes an earlier item.

With ``ENABLE`` at 1 the engine waits only for command words, slots and its
own earlier items, within these bounds:

* A command starts (its header leaves the queue) within 9 cycles of the
  latest of three events: its last word is taken on the update stream, the
  previous command starts, and every earlier work item issues. A command
  that follows a ``FENCE`` can take up to 13 cycles from the slot of the
  last earlier work item.
* A line write issues at the first slot that comes 6 or more cycles after
  both the start of its command and the slot of the previous line write,
  unless the rules above make it wait there.
* A commit issues at the first slot that comes 3 or more cycles after the
  start of its command and 4 or more cycles after the slot of the previous
  commit, and that is either the slot of the previous line write or 2 or
  more cycles later.

For example, a ``COPY`` of one line that starts in cycle 100, after a line
write that issued at a slot in cycle 96, issues at the first slot from cycle
106 on. In the late-change revision an idle cycle serves a commit as a slot
does, but only with no line write pending ahead of it.

Effect at the ports: a lookup taken before the slot (cycle 0) at which an item
issues uses the pivots and lines as they were before that slot, and a lookup
taken after it uses the values that the slot wrote. This holds at any spacing
of the slots, so a held write takes effect with the later slot at which it
issues. ``LINE_WRITES`` and ``COMMITS`` count each item once, when it issues.
Because every change is built by copy-then-redirect into lines that no
installed pivot reaches, a lookup always sees one complete version of the
table.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Lookup and a line write on one bucket and generation
     - A line write to an installed version is refused. A line write to a
       version still carried by a lookup in flight is held to a later slot.
   * - Lookup and a commit on one pivot entry
     - Lookups taken before the slot see the old entry, those taken after it
       the new one; never a mix.
   * - Two commands on one master line
     - Executed in queue order; the later one wins.
   * - Line write and commit in one slot
     - Both issue; lookups after the slot see both.
   * - A leaf-line write ready less than 9 cycles after the previous one
     - It waits for a slot 9 or more cycles after the previous one (see
       `Issue rules`_), without counting in ``HOLDS``. Each write lands with
       its own slot.
   * - APB debug read against the engine
     - The read takes the first cycle in which the engine neither reads nor
       writes a master memory, which is never more than one cycle away, so a
       ``DBG_ADDR`` write takes its usual time also while updates wait for a
       slot. It returns the line as it was before or after a concurrent
       engine write: that order is free.
   * - Full queue
     - ``upd_ready`` is 0 until a word has been read. No word is lost or
       overwritten.
   * - Request with valid and slot both 1
     - Dropped, no result, ``PROTO_ERRS{p}`` + 1, ``ERRORS.PROTOCOL``.
   * - A slot presented on some pipes only
     - Nothing issues in that cycle, except an idle-cycle commit in the
       late-change revision. ``ERRORS.SLOT_MISMATCH`` is set.
   * - Line write whose version is installed
     - Refused; ``ERRORS.TAG_INSTALLED``; the queue goes on.

Registers
---------

Offsets are byte addresses on ``apb_paddr``. ``CTRL`` and ``ID`` are in the
APB clock domain. All others are in the core domain: an access waits for a
request and acknowledge across the two clocks, with ``apb_pready`` low
meanwhile (about 4 APB cycles).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: the engine takes commands. Bit 1 ``IDLE_COMMIT``
       in the late-change revision only (see `Late-change revision`_).
       Other bits read 0.
   * - 0x004
     - ``ID``
     - RO
     - 0x414C504D
     - Block identifier
   * - 0x010
     - ``STATUS``
     - RO
     - 0x2
     - Bit 0 busy (a command or work item is in progress), bit 1 queue
       empty, bit 2 queue full, bits 11:3 queue level (0 to 256)
   * - 0x014
     - ``ERRORS``
     - RW1C
     - 0
     - Sticky: bit 0 ``TAG_INSTALLED``, 1 ``SLOT_MISMATCH``, 2 ``BAD_OPCODE``,
       3 ``MERGE_CHILDREN``, 4 ``PROTOCOL``. Writing 1 clears a bit.
   * - 0x020
     - ``LINE_WRITES``
     - RO
     - 0
     - Replica line writes issued
   * - 0x024
     - ``COMMITS``
     - RO
     - 0
     - Commits issued
   * - 0x028
     - ``HOLDS``
     - RO
     - 0
     - Slots in which a line write was held by the interlock
   * - 0x02C
     - ``FENCES``
     - RO
     - 0
     - Fences completed
   * - 0x030
     - ``IDLE_CYCLES``
     - RO
     - 0
     - Cycles with ``lkp{p}_req_valid`` 0 on all four pipes
   * - 0x040 + 4p
     - ``LOOKUPS{p}``
     - RO
     - 0
     - Requests taken on pipe ``p``
   * - 0x050 + 4p
     - ``PROTO_ERRS{p}``
     - RO
     - 0
     - Requests dropped with valid and slot both 1
   * - 0x060
     - ``DBG_ADDR``
     - RW
     - 0
     - Bits 7:0 line address, bits 10:8 memory (0 L1, 1 L2 bank 0, 2 L2
       bank 1, 3 leaves, 4 pivots with the entry in bits 4:0, bits 7:5
       ignored). A read of memories 5 to 7 gives 0. Bits 31:11 read 0. A
       write starts a read of that master line, and the write completes once
       the line is in ``DBG_DATA``.
   * - 0x070 + 4k
     - ``DBG_DATA{k}``
     - RO
     - 0
     - Bits 32k + 31 : 32k of the line last read, k = 0 to 3

Counters are 32 bits, wrap, and are cleared by the core reset only. Writes to
read-only registers are ignored. Whether such a write completes with an
error depends on the revision (see `Register access errors`_). A debug read
of a leaf line gives 0 in ``DBG_DATA2`` and ``DBG_DATA3``, and of a pivot
record 0 above bit 62.

Register access errors
~~~~~~~~~~~~~~~~~~~~~~

An access to an offset not in the table completes with ``apb_pslverr`` = 1 and
read data 0. An access to a core-domain register that the core has not
answered when its reset begins completes with ``apb_pslverr`` = 1, read data 0,
and no effect (see `Resets`_ for the edges).

The revisions with the write-error fix also end a write to a read-only
register with ``apb_pslverr`` = 1. These are ``alpm_metal`` (the base with
the fix) and ``alpm_eco_metal`` (the late change with the fix), and their
1.25 GHz twins ``alpm_1250_metal`` and ``alpm_1250_eco_metal``. In every
revision the write has no effect. The read-only registers are ``ID``,
``STATUS``, ``LINE_WRITES``, ``COMMITS``, ``HOLDS``, ``FENCES``,
``IDLE_CYCLES``, ``LOOKUPS{p}``, ``PROTO_ERRS{p}`` and ``DBG_DATA{k}``.

.. list-table:: ``apb_pslverr`` at the end of an access
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Base and late-change revisions
     - Revisions with the fix
   * - Read of ``CTRL`` or ``ID``
     - 0
     - 0
   * - Read of a core-domain register, core running
     - 0
     - 0
   * - Write to ``CTRL``
     - 0
     - 0
   * - Write to ``ERRORS`` or ``DBG_ADDR``, core running
     - 0
     - 0
   * - Write to ``ID``
     - 0, no effect
     - 1, no effect
   * - Write to another read-only register, core running
     - 0, no effect
     - 1, no effect
   * - Any access to an unmapped offset
     - 1, read data 0
     - 1, read data 0
   * - Access to a core-domain register with the core in reset
     - 1, no effect
     - 1, no effect

The error takes no extra time. A write to ``ID`` completes without wait
states, as before. A write to a read-only core-domain register still makes
the request and acknowledge handshake, and the core ignores it as before.
``apb_pslverr`` = 1 comes with ``apb_pready`` in the cycle in which the
returning acknowledge completes the access, so the access takes exactly as
long as in the revisions without the fix. If the core is seen in reset
before the acknowledge returns, the access ends with an error as described
above, in every revision.

``ID`` reads the same in every revision, so software that needs to know
whether the fix is present can write ``ID`` and look at ``apb_pslverr``.

Late-change revision
~~~~~~~~~~~~~~~~~~~~

The late-change revision adds ``CTRL`` bit 1, ``IDLE_COMMIT`` (RW, reset 0),
which the base revision reads as 0. With the bit set, a commit can also issue
in an idle cycle, a cycle in which ``lkp{p}_req_valid`` is 0 on all four pipes
whatever the slot strobes show. Outside a slot it issues only when no line
write waits ahead of it in queue order, so a held line write is never
overtaken. Line writes still issue in slots only. At the ports an idle-cycle
commit acts as one in a slot: lookups taken before the idle cycle see the old
pivot entry and those taken after it the new one. It counts in ``COMMITS``
like any other commit.

The packet-pipeline owner may set or clear the bit at any time, in traffic
and with commands queued. A write is in effect in the core by the second core
cycle after its APB access completes, at the latest.

Resets
------

Both resets are asynchronous inputs, synchronised inside the block through two
flip-flops in their own domain, for assertion and for release.

Core reset. Let ``rst_n`` be sampled low first at rising edge *F* of ``clk``.
``upd_ready`` is 0 from just after edge *F* + 1, and the block's core logic is
reset at every edge from *F* + 4 on while ``rst_n`` stays low. Lookups taken
before the reset and not yet answered give no result from edge *F* + 4 on. From
then until the release below, no results come, ``upd_ready`` is 0, and new
core-register accesses complete with ``apb_pslverr``. An access that the core
had answered by edge *F* + 2 completes as it would without the reset, a read
with the register's value, because the answer stays stable until the APB side
has taken it. One that the core had not answered by edge *F* + 3 completes with
``apb_pslverr`` = 1 and read data 0. The core reset clears every pivot entry
(lookups miss afterwards), the installed-tag table, the engine, the queue,
``ERRORS`` and the counters. SRAM contents are kept, but the table that they
held is no longer reachable.

A reset as short as one ``clk`` period is complete: the core logic is reset
at one edge, no result comes for a lookup taken before it, and a line write
or commit issued before it that has not landed yet does not land.

Let ``rst_n`` be sampled high first at rising edge *E*. The core logic is reset
for the last time at edge *E* + 3. A lookup at the pins in the cycle that ends
with edge *E* + 4 is the first one taken, on every pipe and in the counters
alike, and ``upd_ready`` can be 1 in that cycle too. ``IDLE_CYCLES`` also
counts cycles at the pins from that one on, so the release itself adds nothing.
A core-register access whose setup cycle ends at the fourth rising edge of
``apb_pclk`` after ``clk`` edge *E* + 3, or later, completes normally. One that
ends earlier can still end with ``apb_pslverr``.

APB reset. Let ``apb_presetn`` be sampled low first at rising edge *F* of
``apb_pclk``. ``apb_pready`` is 0 from just after *F* + 1. An access that the
reset cuts can still complete, with its read data, up to edge *F* + 1, whether
or not the master still drives it. The APB logic is reset at every edge from
*F* + 3 on. ``CTRL`` returns to 0, so the engine finishes the command in
progress and then waits. Lookups go on, and the core registers keep their
values. A ``DBG_ADDR`` write that the reset cuts may or may not have reached
the core. If it did, ``DBG_ADDR`` holds the new address, and ``DBG_DATA``
holds either the line at that address or its old contents. After
``apb_presetn`` is sampled high first at edge *E*, an access whose setup cycle
ends at edge *E* + 3 or later completes normally.

Slice partition ports
---------------------

Each slice ``alpm_slice`` (instances ``u_slice0`` to ``u_slice3``, one per
pipe) has the lookup ports of its pipe without the pipe number (``req_valid``,
``req_key``, ``req_tag``, ``req_slot``, ``rsp_valid``, ``rsp_hit``,
``rsp_nexthop``, ``rsp_tag``) and these:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Reset from the top's first stage, active low, synchronous. The slice
       registers it once more before use.
   * - ``bc_line_we``
     - in
     - 1
     - A line write issued in the slot now passing the slice edge
   * - ``bc_line_mem``
     - in
     - 2
     - 0 L1, 1 L2 bank 0, 2 L2 bank 1, 3 leaves
   * - ``bc_line_addr``
     - in
     - 8
     - Line address
   * - ``bc_line_data``
     - in
     - 128
     - Line data (bits 63:0 for a leaf line)
   * - ``bc_pivot_we``
     - in
     - 1
     - A commit issued
   * - ``bc_pivot_index``
     - in
     - 5
     - Pivot entry
   * - ``bc_pivot_data``
     - in
     - 63
     - Pivot record
   * - ``hz_tag``
     - in
     - 8
     - Version of the engine's pending line write
   * - ``hz_conflict``
     - out
     - 1
     - A lookup in flight carries ``hz_tag``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains

``bc_line_we`` and ``bc_pivot_we`` come from the top's decision register,
loaded at the end of the slot cycle (cycle 0). The other ``bc_*`` inputs come
from the engine's staging registers and are stable from the end of cycle 0
through cycle 1. The slice registers all of them at its edge at the end of
cycle 1. The slice writes a pivot entry at the end of cycle 2. A line write
is loaded at the end of cycle 2 into the one write register beside its
memory, and written in the cycle in which its own slot's bubble reaches that
memory: L1 at the end of cycle 5, L2 at the end of cycle 8 and the leaves at
the end of cycle 11. The bubble of another slot passes without writing. The
top therefore sends a line write to a memory only when the previous one to
that memory lands by the end of the new write's cycle 2.

``hz_conflict`` is a register output. The slice registers ``hz_tag`` at its
edge, so ``hz_conflict`` is 1 in cycle *c* + 1 when ``hz_tag`` at the pins in
cycle *c* − 1 equals, for a valid lookup in cycle *c*, either the version
(bucket and generation) of any candidate still in its select's second half,
or its winning version in any later stage up to the one that loads the result
register. The second half has not picked its winner yet, so every remaining
candidate counts, and a conflict can be reported for a version that the
lookup then loses. For a slot in cycle 0 this covers every
lookup that is past its pivot select in cycle 0. The top therefore drives the
pending version on ``hz_tag`` from the end of cycle −3 at the latest and uses
``hz_conflict`` of all four slices in cycle 0.
