Dalaba-ALPM specification
=========================

Dalaba-ALPM finds the longest matching prefix of a 48-bit key (a 16-bit VRF
and an IPv4 address) for four packet pipes and returns its 16-bit next hop. It
replaces a TCAM with an algorithmic table. A small array of pivots in
flip-flops picks a bucket, two SRAM levels of tree-bitmap nodes below it pick
the leaf, and a third SRAM holds the next hops. Each pipe has a slice with its
own replica of the table, so the pipes never contend for a memory. The top
holds the update engine, which builds changes in a master copy of the table
and writes them into the four replicas in reserved cycles without stopping
lookups.

The ports, the lookup arithmetic, the command words, the registers and the
reset edge counts are defined in *Dalaba-ALPM interface*. This document
describes how the block is built, so that it can be implemented and verified
from the two together.

Design
------

The block has two levels. The slice ``alpm_slice`` is hardened once and placed
four times in the top ``alpm`` as ``u_slice0`` to ``u_slice3``, one for each
pipe.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contains
     - SRAMs
     - Routing layers
   * - ``alpm_slice``
     - ``u_slice0`` to ``u_slice3``
     - Pivot array, lookup pipeline, replica memories
     - 4 (three ``fakeram_256x128``, one ``fakeram_256x64``)
     - M1 to M5
   * - ``alpm``
     - 1
     - Update engine, master table, update queue, APB block, hazard
       interlock, reset and clock structures
     - 7 (three ``fakeram_256x128``, two ``fakeram_256x64``, two
       ``fakeram_32x46``)
     - M1 to M7

The block is closed on ASAP7 at SS, 0.63 V and 100 C.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 888.9 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade)
     - 10 ns
     - Slices, engine, queue, master table, core registers
   * - ``apb_pclk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns
     - APB interface, ``CTRL`` and ``ID``

The test controller holds ``scan_en`` at 0 throughout functional operation,
and there is no at-speed shift or capture. Mode ``func`` therefore holds
``scan_en`` at 0 by case analysis. In mode ``shift`` both clocks run at
100 MHz and ``scan_en`` is an ordinary input with 30% of the 10 ns period,
so shift, capture and the enable's own paths into the scan flip-flops' select
pins and the clock gates' test enables are all timed there. The controller
may change ``scan_en`` only with the clocks stopped, or at least one 10 ns
period before the next capture or shift edge. Setup uncertainty is 25 ps and
hold uncertainty 8 ps in both modes.

Speed grades
~~~~~~~~~~~~

The block is delivered in two speed grades from the same RTL and on the same
footprint. They differ only in the period of ``clk`` in mode ``func``, and
with it the core interfaces' budgets, which keep the same share of the
period. APB and scan shift are the same in both.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in ``func``
     - Lookup request (40%)
     - Lookup result (45%)
     - Update stream (50%)
   * - 1.125 GHz
     - 888.9 ps
     - 355 ps
     - 400 ps
     - 445 ps
   * - 1.25 GHz
     - 800 ps
     - 320 ps
     - 360 ps
     - 400 ps

The constraints of each mode read the grade (``ALPM_GRADE``, 1125 or 1250)
and take the period and the budgets from it. The slice's budgets follow in
*Slice port budgets*.

Both grades have the same pins at both levels. The 1.125 GHz grade's
floorplans draw them; the pin files in ``flow/pins`` hold where they put
them (written by ``make pin-files``), and the 1.25 GHz grade's floorplans
place every pin from those files. ``make check-pins`` compares the pins of
each level's final layout with the files and fails on any pin that has
moved.

Throughput
~~~~~~~~~~

Every pipe takes one lookup per cycle except in one reserved slot out of 32.
A 32-cycle frame therefore gives 31 results per pipe and 4 x 31 = 124 over the
block. At 1.125 GHz that is 1.125 x 124 / 32 = 4.36 G lookups per second.

Table structure
---------------

A slice holds ``PIVOTS`` pivot entries (32 in this revision, 24 to 32 allowed
by the parameter). An entry holds valid, key (48 bits), length (6 bits),
bucket (7 bits) and generation (1 bit). The winning pivot's
``{bucket, generation}`` is the address of its L1 line, so every bucket has two
L1 lines. A change to a bucket is built in the line that is not live and then
switched in by flipping the generation. We call the pair (bucket, generation)
the version, or tag, of a lookup.

.. list-table::
   :header-rows: 1

   * - Memory (per slice)
     - Macro
     - Contents
   * - L1
     - ``fakeram_256x128``
     - 256 nodes, addressed by ``{bucket, generation}``
   * - L2 bank 0 and bank 1
     - two ``fakeram_256x128``
     - 512 nodes, the bank chosen by bit 8 of the node address
   * - Leaves
     - ``fakeram_256x64``
     - 1,024 next hops, four to a line

Each node covers a five-bit stride of the key. The L1 node covers the five
bits after the pivot length and the L2 node the next five, so one pivot
reaches prefixes from its own length to ten bits longer. An internal bitmap
marks the prefixes that end inside the node, and the L1 external bitmap marks
which of the 32 children exist. A popcount of the bitmap bits below the
selected position, added to the node's base, gives the next address. The exact
arithmetic and the line formats are in *Dalaba-ALPM interface*, section
"Lookups".

As an example, take pivot 5 with key VRF 1, 10.1.0.0, length 32 (16 VRF bits
and a /16), bucket 9 and generation 0, so its L1 line is at address 18. Its L1
node has internal bitmap bits 0 and 15 set (10.1.0.0/16 and 10.1.0.0/20), the
external bit for window 0 clear and a leaf base of 40. A lookup of VRF 1,
10.1.2.3 matches pivot 5, and its L1 window is address bits 15 to 11, which
are 0. The longest internal match is at position 15 (a /20), one bitmap bit
lies below it, so the leaf index is 41. Leaf 41 is bits 31:16 of leaf line 10.

Lookup pipeline
---------------

The latency is fixed at 14 cycles. A request at the slice's pins in cycle 0
gives its result at the output pins in cycle 14. The requirement allows 16, so
two cycles are held in reserve for timing. A stage Rk is the register loaded
at the end of cycle k.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work in that cycle
   * - R0
     - The request (valid, key, tag, slot) is captured at the slice edge.
   * - R1
     - The key is copied into four fan-out registers, one for each group of
       eight pivots.
   * - R2
     - 32 masked compares of key against pivot key under the pivot's length
       mask give the match vector.
   * - R3
     - First half of the longest-length select. The candidates carry length,
       bucket and generation.
   * - R4
     - Second half of the select. Holds the winner's tag and length.
   * - R5
     - The key window, the ten key bits after the winner's length, is cut
       out beside the L1 macro. L1 samples ``{bucket, generation}`` from R4 at
       the end of cycle 5.
   * - R6
     - The L1 line is captured beside the macro with the popcounts of its
       bitmaps in four-bit groups.
   * - R7
     - L1 decode. The group counts below the key position, the masked count
       of the last group and the base are added, giving the L2 node address
       and the L1 leaf candidate. L2 samples the address at the end of cycle 8.
   * - R9
     - The L2 line is captured with its group popcounts.
   * - R10
     - L2 decode gives the leaf address (the L2 match if there is one, else
       the L1 candidate). The leaf macro samples it at the end of cycle 11.
   * - R12
     - The leaf line is captured.
   * - R13
     - The 16-bit next hop is selected into the result registers.

Cycles 8 and 11 have no stage of our own because the macros' input registers
take the place of one. A lookup with no matching pivot, or with no internal
match in either node, still runs through every stage and leaves with ``hit``
at 0.

The compare is a bitwise equality detector with a mask, the same structure as
the match detector of *Design of A RISC-Processor's Control Unit* (section IV.2,
item 4, "Match Detector"), widened to 48 bits. The length mask is decoded from
the stored length in cycle 2, which is safe because the length changes only
on a commit. The select keeps the lower index on a tie, so that equal lengths
resolve to the lowest pivot.

Every pivot field that a lookup uses is read in cycles 2 and 3 only. This is
what makes a pivot write atomic for lookups (see "Reserved slots and the update
path" below).

Why the decode is split
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM data arrives about 240 ps into cycles 6, 9 and 12 at SS. If the whole
popcount and add sat in cycle 7, the path from R6 to R7 would be a clock-to-Q
of about 95 ps, 105 ps for the position mask, 25 ps for the AND, eight levels
of 3:2 counters at about 75 ps (600 ps) and a 9-bit add of about 200 ps. With
setup, uncertainty and 5% OCV that is about 1,135 ps against 889 ps. We
therefore count four-bit groups in cycles 6 and 9, while the data settles,
and leave cycles 7 and 10 only a short prefix sum and one add.

The select was split for the same reason. One 2:1 level (XNOR, 6-bit length
compare, valid term, fan-out of the select to 15 bits and the mux) costs
about 285 ps, so five binary levels would need 1,425 ps over two cycles.
Radix-4 levels with the pairwise length compares in parallel fit cycles 3 and
4, and the key window has a stage of its own (R5) instead of following the
select in cycle 4. These figures are estimates from the SS tables and the
typical-only SRAM model.

Reserved slots and the update path
----------------------------------

The packet pipes present a reserved slot on all four pipes in the same cycle,
once in 32 cycles, with no valid request (*Dalaba-ALPM interface*, section
"Reserved slots"). The slot leaves a bubble that runs down every slice's
pipeline. The bubble is in the compare stage in cycle 2, at L1 in cycle 5, at
L2 in cycle 8 and at the leaves in cycle 11, counted from the slot's cycle 0.
A slice writes each of its single-port memories only when the bubble is there,
so writes never take a read cycle away from a lookup.

One slot carries at most one line write (the same memory, address and data in
all four slices) and at most one pivot commit. The broadcast from the top
takes this path.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - The top loads the ``bc_*`` registers with the slot's decision.
   * - 1
     - The slice registers ``bc_*`` at its edge (end of cycle 1).
   * - 2
     - The pivot entry is written, and a line write is loaded into the write
       register beside its memory (end of cycle 2).
   * - 5
     - L1 line write
   * - 8
     - L2 line write (bank from ``bc_line_mem``)
   * - 11
     - Leaf line write

Beside each of its four memories (L1, L2 bank 0, L2 bank 1 and the leaves)
the slice keeps one write register for address and data, loaded from the edge
registers at the end of cycle 2. A short shift register next to it, 3, 6 or 9
stages long for L1, an L2 bank or the leaves, follows the write's own bubble
down the pipe, and the memory is written only in the cycle in which that
bubble is there. The bubble of another slot passes without writing. No net
drives all sixteen replica SRAMs, and the 128-bit data crosses the slice in
short legs.

Because each memory has one write register, the top's slot decision issues a
line write to a memory only if the previous line write to the same memory
issued at least 3 (L1), 6 (an L2 bank) or 9 (leaves) cycles earlier, so that
the earlier write has landed by the time the register is loaded again.
Otherwise the write waits for a later slot, with every item behind it. That
wait is not a hold and is not counted in ``HOLDS``. The engine leaves at least
6 cycles between two line writes anyway, so in practice only a leaf write at a
slot 6, 7 or 8 cycles after the previous leaf write waits. For example, with
slots in cycles 0 and 7 and two leaf writes queued, the first issues at 0 and
lands at the end of cycle 11, and the second waits for the first slot from
cycle 9 on. At any slot spacing no write is lost and none lands early, and a
write that issues at a later slot lands with that slot's bubble.

Why a lookup sees one version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules together give this.

1. A pivot write lands at the end of cycle 2, when the bubble is in the
   compare stage. A lookup taken before the slot has finished reading pivots
   by then (its cycles 2 and 3 are absolute cycles 1 and 2 at the latest), and
   a lookup taken after the slot starts reading in cycle 3. Each lookup thus
   sees the whole old entry or the whole new one.
2. Each line write lands as its own slot's bubble passes its memory, so a
   lookup taken before the slot reads every memory before the write, and one
   taken after reads every memory after it.
3. The engine builds every change by copy-then-redirect. New L1, L2 and leaf
   lines go into lines that no installed pivot reaches, and only the commit
   points a pivot at them.

A split installs the new pivot before it redirects the old one, and a merge
redirects before it removes. Software supplies every destination address.

To continue the example above, say software adds 10.1.0.0/24 under pivot 5.
It writes the new L1 line, the new L2 node and the new leaves into the master
table, copies them to the replicas with tag 19 (bucket 9, generation 1), then
writes master pivot 5 with generation 1 and commits it. Lookups taken before
the commit's slot use line 18, and lookups after it use line 19. Line 18 is
then free for the next change to bucket 9.

Update engine
-------------

The update stream fills a 256-word queue in a ``fakeram_256x64``. The queue is
written and read through one port, so it takes a word every second cycle or
faster. The engine decodes commands from the queue in order while
``CTRL.ENABLE`` is 1, and finishes a command in progress when ``ENABLE``
falls. The commands (``MLINE``, ``MPIVOT``, ``COPY``, ``MOVE``, ``SPLIT``,
``MERGE``, ``COMMIT`` and ``FENCE``) are defined in *Dalaba-ALPM interface*,
section "Update stream".

The master table has the same layout as a replica.

.. list-table::
   :header-rows: 1

   * - Master memory
     - Macro
   * - L1, L2 bank 0, L2 bank 1
     - three ``fakeram_256x128``
   * - Leaves
     - ``fakeram_256x64``
   * - Pivots (32 records of 63 bits)
     - two ``fakeram_32x46`` side by side, 92 bits wide

Master writes happen when the command executes. Replica writes become work
items, one line write for each replica line and one commit for each
``COMMIT``. Work items issue in queue order, at slots only, under the rules of
*Dalaba-ALPM interface*, section "Issue rules". The engine stages the next
line write (memory, address, 128-bit data and tag) in clock-gated registers
once the previous one has issued. How long a command or a staged item can
wait is bounded in *Dalaba-ALPM interface*, section "Issue rules". A ``MOVE`` relocates the child and leaf bases with two
adders (modulo 512 and 1,024) on the way into the staging registers.

Installed-tag table
~~~~~~~~~~~~~~~~~~~

The engine keeps the valid bit, bucket and generation of the 32 pivot entries
in flip-flops, updated as each ``COMMIT`` is decoded. It therefore shows the
installed versions as they stand after every earlier commit in the queue. A
line write whose tag matches a valid entry is refused and sets
``ERRORS.TAG_INSTALLED``, and the master write of that command is skipped
too. This keeps the engine from overwriting a line that lookups may reach.

Hazard interlock
~~~~~~~~~~~~~~~~

A line write is held at a slot while any lookup in flight in any slice still
carries its tag, counted from the lookups past their pivot select. This
happens when a commit retires a tag and the next line write reuses it at once,
for example a commit to tag 19 followed straight away by a copy into tag 18.
Note that the consistency of a lookup rests on the write timing, not on the
hold. A lookup taken before the slot reads each memory before the slot's
write reaches that memory, and one taken after it reads the new pivots and
lines. The protocol models (see *Protocol models*) pass with the hold removed,
and they show that lookups taken in cycles -4 to -1, which the interlock does
not cover, can carry a version whose line the same slot rewrites, without
harm. With slots at any spacing they also show that this rests on each line
write landing with its own slot's bubble. A write that lands with an earlier
slot's bubble, or that a later write to the same memory replaces in the write
register, is read by a lookup that still carries the old version. The hold
is kept as a second line of defence, so that a later change to
the write timing cannot make a lookup read a line of another version.

The decision has to be registered in the slot's own cycle, because one cycle
later the bubble that all four pipes reserved has passed. The loop runs from
the top's centre through the four slices and back, so we cut it into legs of
one cycle and about 100 um each.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - -3
     - The engine drives the pending tag on ``hz_tag`` from the end of this
       cycle at the latest.
   * - -2
     - Each slice registers ``hz_tag`` at its edge.
   * - -1
     - Each slice compares the tag with its R3 candidates and its R4 to R12
       tags and loads the result into the ``hz_conflict`` register.
   * - 0
     - The top combines the four slot strobes, taken from the pins in this
       cycle, the four ``hz_conflict`` and the pending items, and loads the
       decision register, which drives ``bc_line_we`` and ``bc_pivot_we``.
   * - 1
     - The decision reaches each slice's edge register.

The slices compare one cycle early, so a lookup held in R3 to R12 in cycle -1
is one held in R4 to R13 in cycle 0, which is every lookup past its select at
the slot. A candidate in R3 counts even if it loses the select, which can
cause a hold that was not needed but never misses one. The compare is the
same detector as the pivot compare, on 8 bits.

The top issues only when all four slot strobes are present and no slice reports
a conflict, and a line write also waits for the spacing described in "Reserved
slots and the update path". A line write whose tag has not been on ``hz_tag``
since the end of cycle -3 waits for the next slot, so the engine needs to know
only how long its tag has been stable, not when the next slot comes. That wait
is not a hold and is not counted. A line write held by a conflict waits for a
later slot with every item behind it, and adds 1 to ``HOLDS``. A commit ahead
of a held write still issues.

The four slot strobes run from the pins straight into the decision logic.
With the 355 ps input budget this path was estimated at about 670 ps of the
889 ps. The lookup and idle counters take ``lkp*_req_valid`` through capture
registers placed beside the decision register. They count only cycles that
these registers took from the pins, so the registers' reset value at the
first edge out of reset is not counted as an idle cycle.

Errors at the slot
~~~~~~~~~~~~~~~~~~

A slot (``req_slot`` 1 with ``req_valid`` 0) presented on some pipes but not
all sets ``ERRORS.SLOT_MISMATCH``, and the cycle is not used as a slot. A
request with both valid and slot set is dropped, counted in ``PROTO_ERRS{p}``
and sets ``ERRORS.PROTOCOL``.

APB block and clock crossing
----------------------------

The APB port is 32 bits wide with a 12-bit byte address. ``CTRL`` and ``ID``
live in the ``apb_pclk`` domain and complete without wait states. Every other
register lives in the ``clk`` domain (*Dalaba-ALPM interface*, section
"Registers").

A core register is reached through a request and acknowledge handshake. The
APB side holds address, write data and direction in its own registers and
raises a request level. The core side sees the request through a two-flop
synchronizer, performs the access, holds the read data in a register and
raises an acknowledge level. The APB side sees the acknowledge through a
two-flop synchronizer, completes the access with ``apb_pready`` and drops
the request, and the core side then drops the acknowledge. The multi-bit
fields are stable whenever the other side samples them, so only the two
levels need synchronizers. An access takes about four APB cycles.

``CTRL.ENABLE`` is a level and crosses into the core through a two-flop
synchronizer. The engine reads only the synchronized copy. The core's reset
state crosses the other way through a two-flop synchronizer, so the APB side
can answer a core-register access with ``apb_pslverr`` while the core is in
reset, before raising the request and while it waits for the acknowledge.

The master memories grant the debug read in any cycle in which the engine
neither reads nor writes them, also while the engine waits for a slot or for a
payload word (*Dalaba-ALPM interface*, section "Where requests meet").

Resets
------

Each domain can be reset alone. ``rst_n`` resets the core domain (the slices,
the engine, the queue and the core registers) and ``apb_presetn`` resets the
APB domain. Both are asynchronous inputs.

Each reset input passes a two-flop synchronizer in its own domain, for
assertion as well as release, so no flip-flop and no port sees an
asynchronous edge. The synchronizer flip-flops stay out of the scan chains.
All other flip-flops use synchronous reset, because ASAP7 has no scan
flip-flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - Synchronizer
     - Stage 1
     - Stage 2
   * - Core
     - Two flip-flops on ``clk`` in the top
     - One register in the top, which drives the slices' ``rst_n``
     - One register in each slice, and one beside the top's core logic
   * - APB
     - Two flip-flops on ``apb_pclk`` in the top
     - One register beside the APB logic
     -

The second core stage sits in each slice for the slices and beside the core
logic for the top, so the top and all four slices enter and leave reset on
the same edge. The ports are gated so that no port accepts a transfer while
the logic behind it is in reset.

* ``upd_ready`` is ANDed with the core synchronizer's output, so it drops at
  least two cycles before the queue enters reset. It is also ANDed with the
  second stage, so it rises only when the queue can store a word.
* ``apb_pready`` is ANDed with the APB synchronizer's output and with the APB
  stage in the same way.

The edge counts that follow from this chain (when ``upd_ready`` falls, when the
logic is last reset and the first cycle in which a lookup or an access is
taken) are given in *Dalaba-ALPM interface*, section "Resets".

Every functional clock-gate enable is ORed with its domain's reset, so a
synchronous reset reaches the flip-flops behind a gate. Without this, a pivot
row whose gate stays closed in reset would keep its old entry.

A core reset clears every pivot entry, the installed-tag table, the engine,
the queue, ``ERRORS`` and the counters. SRAM contents are kept, but no pivot
reaches them, so lookups miss until software rebuilds the table. Lookups in
flight give no result. During a core reset the APB side keeps working and
answers core registers with ``apb_pslverr``. The core side, in reset, answers a
request with an error at once, but loads its response register (acknowledge,
data and error) only while the acknowledge is low. A response raised before
the reset therefore stays stable until the request falls, as the crossing
needs.

An APB reset returns ``CTRL`` to 0. The engine sees ``ENABLE`` fall through the
synchronizer, finishes the command in progress and waits. Lookups go on, and
the core registers keep their values. A handshake in progress is dropped by
the APB side, and the core side lowers its acknowledge when it sees the
request fall. A ``DBG_ADDR`` write whose request falls this way drops its
debug read if the master memories have not granted it yet. A read already
granted still loads ``DBG_DATA`` but raises no acknowledge, so the next access
starts from an idle handshake.

Floorplan
---------

The slice is near-square and about 125 um on a side. The top is a 3:2
rectangle of about 450 by 300 um, set by the slices.

.. list-table::
   :header-rows: 1

   * - Slice
     - Place
     - Orientation
   * - ``u_slice0``
     - North-west
     - R0
   * - ``u_slice1``
     - South-west
     - MX
   * - ``u_slice2``
     - North-east
     - MY
   * - ``u_slice3``
     - South-east
     - R180

Top outline
~~~~~~~~~~~

A column of two slices is 15 + 125 + 12 + 125 + 15 = 292 um high, with a strip
of at least 15 um to the die edge for the port buffers and their taps and a
channel of at most 12 um between the slices. That fits the 300 um height with
8 um to spare. Across, the two columns take 2 x (15 + 125) = 280 um of the
450 um, which leaves a centre column 170 um wide. The channel between two
slices holds wires only, because rows that narrow beside macros get no tap
cells.

The keep-out for the chip's process and voltage monitor is about 5% of the
outline, 90 x 75 = 6,750 um2 of 135,000 um2. It sits in the centre column
just north of the centre, with 40 um to each slice column, and blocks
standard cells and M1 to M4.

The engine, the decision register and the valid and slot capture registers
sit just south of the keep-out, where the inner corners of the four slices
meet. The seven top SRAMs take 3 x 1,404 + 2 x 702 + 2 x 68, about 5,750 um2.
The master SRAMs flank the engine in the south half of the centre column,
and the queue SRAM and the APB logic lie between the keep-out and the north
edge, close to their pins.

The top's pins are placed as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
   * - West
     - Pipes 0 and 1
     - 2 x (58 + 26) = 168
   * - East
     - Pipes 2 and 3
     - 168
   * - North
     - Update stream (66) and APB (83)
     - 149
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 43

Slice
~~~~~

The slice's four SRAMs take 3 x (16.72 x 84.0) + 16.72 x 42.0 = 4,916 um2,
31% of the 15,625 um2 outline. At 52% utilization with the macros counted,
the standard cells get 0.52 x 15,625 - 4,916 = 3,209 um2, about 0.14 um2 a
cell at the first estimate of 23,000 cells. The slice came out at about half
that. Its core is sized for 52% of the routed slice, counting the 18% that
the clock tree, hold and repair buffers and taps add to the netlist's cells,
and came out at 119.7 x 121.0 um with the routed slice at 52.0% (runs table,
slice outline). The top around it is 438.9 x 291.6 um.

The slice is drawn for ``u_slice0``. The four SRAMs stand upright in a band
along the north edge, ordered leaf, L2 bank 1, L2 bank 0 and L1 from west to
east, with their M4 pins facing west into channels about 8 um wide. The band
is 84 um deep and about 4 x (16.72 + 8) = 99 um wide, which leaves a south
band about 40 um deep for the pivot array, the compare and the select. A
lookup runs east through the pivot array to the L1 macro and comes back west
through the SRAM band to the result pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Place (drawn for ``u_slice0``)
   * - ``req_*`` (58)
     - South half of the west edge
   * - ``rsp_*`` (26)
     - North half of the west edge
   * - ``bc_*`` (208), ``hz_tag``, ``hz_conflict``, ``clk``, ``rst_n``
     - South end of the east edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - Beside the ``bc_*`` group

With the four orientations above, every copy's inner pins meet at the die
centre and every copy's request and result pins face its die edge. The clock
pins of the four copies are then at the same distance from the centre.

Power
-----

The IR-drop limit is 3% of the supply on each rail, for the two levels
together, since a slice's drop adds to the top's. We give 2.0% to the slice
and 1.0% to the top (12.6 mV and 6.3 mV at 0.63 V). The slice gets the larger
share because its grid stops at M5 and feeds its SRAMs locally, while the top
has M6 and M7.

.. list-table::
   :header-rows: 1

   * - Load
     - SRAM power
     - Current at 0.63 V
   * - One slice (3 x 2.0 + 1.2)
     - 7.2 mW
     - 11.4 mA
   * - Four slices
     - 28.8 mW
     - 45.7 mA
   * - Top (3 x 2.0 + 1.2 + 1.2 + 2 x 0.4)
     - 9.2 mW
     - 14.6 mA
   * - All SRAMs
     - 38.0 mW
     - 60.3 mA

The SRAM figures are 2.0 mW for each 256x128, 1.2 mW for each 256x64 and
0.4 mW for each 32x46. The cells' power comes from the sustained workload's
activity and is added to this.

The slice has M1 and M2 rails and vertical M5 straps. The straps cross the
SRAMs' horizontal M4 supply pins, and the M5 straps are the slice's supply
pins.

The top has its own M1 and M2 rails and vertical M5 straps over its cells and
its seven SRAMs. Each SRAM must be crossed by at least one M5 strap of each
net, and the 6.08 um width of the ``fakeram_32x46`` sets the strap pitch over
the macros. Horizontal M6 straps cross the slices' M5 pins and the top's M5.
Vertical M7 straps run over everything, the keep-out included, and are the
top's supply pins.

The top's IR-drop analysis must carry the four slices' current, their SRAMs
and cells drawn at their M5 pins, and not only the top's own SRAMs. Without
it the top reads low by the 45.7 mA of slice SRAM current alone. The top's
sign-off configuration gives each slice instance its power.

Clock tree, clock gates and scan
--------------------------------

``clk`` enters at the south edge, runs to the centre and splits evenly to the
four slice clock pins and the top's sinks. The top's registers are balanced
against the slice's internal insertion delay, so that a path from a top
register into a slice register sees little skew. Flat timing across the
hierarchy checks this. The tree builder would put the slice's SRAMs on a
macro branch of their own, so their clock pins are taken off the net while
the tree is built. Each SRAM then gets a BUFx16f in the row nearest its pin,
and the four hang on a feed buffer beside the tree's root, on the clock
port's net, over a repeater halfway to the north edge. On the root buffer's
own net that wire put every register of the slice about 20 ps later.
``apb_pclk`` has a tree of its own.

Clock gates are ICG cells behind a wrapper, with the test enable tied to
``scan_en`` and the functional enable ORed with the domain's reset.

.. list-table::
   :header-rows: 1

   * - Gated group
     - Enable
   * - Pivot row (32 per slice)
     - Commit to that entry
   * - Engine staging registers
     - Loading the next line write
   * - APB registers
     - Write to that register

Scan chains never mix clocks or levels.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Top ``scan_in`` and ``scan_out`` bits
   * - 4 per slice
     - ``u_slice`` *s*
     - 4s to 4s+3
   * - 3
     - Top, ``clk``
     - 16 to 18
   * - 1
     - Top, ``apb_pclk``
     - 19

The pivot array alone is 32 x 63 = 2,016 flip-flops, so a slice chain holds
at least 504. Synthesis gives the full count.

``scan_en`` gets a buffer tree of its own in each slice and in the top,
planned from its fan-out. It drives every scan flip-flop and every clock gate
of its level. Its skew does not matter, so the tree is built for fan-out and
slew with a small number of levels (three to seven by fan-out, as in
*Buffer Insertion-based HFNS for Efficient ASIC Implementation*, section 4.3).
Its first buffer sits at the pin and the pin drives only that buffer (same
paper, section 4.5). For example, 3,000 loads at 24 loads a buffer need three
levels of 1, 6 and 125 buffers. Because ``scan_en`` is timed only against the
10 ns shift clocks, its trees are sized for the slew and capacitance limits
rather than for speed. Leaf buffers (BUFx4) take 24 loads in the slice and
32 at the top, the levels above are BUFx8, 32 to a buffer in the slice and 8
at the top, and each slice's pin is reached over a chain of BUFx8 repeaters
140 um apart.

In the slice, every other net of 48 loads or more gets a planned tree in the
same way at placement. These are mostly the load enables of the pending line
registers, which reach 273 mux inputs in both polarities. Leaves take 24 pins
at most, a buffer for the true pins and an inverter for the complemented ones
of each group, the levels above take 16, and the first buffer stands at the
driver. Left to the repair, such a net was buffered as a chain of up to 26
stages.

Hold repair and area recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location after global placement. Once the slice's
tree is built they are stitched again, leaf by leaf, so that each scan input
comes from a register whose clock arrives no earlier than its own wherever
that costs little wire. A chain keeps its flip-flops, its length and its
ports. A flip-flop's QN drives the next scan input with no cell between, and
a link into a register clocked later than its source fails hold at FF.

Hold is repaired once, at global route, where the estimates are closer to
the routed wires than after the tree, and in both modes. The slice aims at
8 ps beyond its 8 ps uncertainty, which covers what routing and flat timing
take from its own endpoints (at most 12 ps on a few scan inputs, under 5 ps
on 99% of them). The ECO stage after routing repairs any endpoint left under
3 ps. The top keeps 10 ps. Both levels may use the kit's delay cells HB1xp67
to HB4xp67 for hold, which give two to three times the delay of a BUFx2 for
their area. They drive weakly, so the slews are repaired 30% inside their
limit after each hold pass.

After detailed routing, the slice's recovery stage downsizes cells and moves
LVT cells to RVT wherever setup at SS keeps 27 ps, which leaves the 20 ps
floor with room for flat timing. Port buffers, the clock and ``scan_en``
trees, the planned fan-out trees and the spares are left as they are. The
top's cells are not recovered, since the late change and the write-error fix
use the top's slack.

Spare cells
-----------

Both levels carry spare cells, so that a logic fix found after the layout is
finished can be made by changing metal alone. The spares come in groups of
19 RVT cells that stand in a row. One group is enough for a fix of a few
gates, a 2:1 select or one register.

.. list-table:: Cells of one group (all ``_ASAP7_75t_R``)
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``tie``
     - ``TIELOx1``
     - 1
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
   * - ``inv``
     - ``INVx1``
     - 2
   * - ``inv2``
     - ``INVx2``
     - 1
   * - ``buf``
     - ``BUFx2``
     - 1
   * - ``nand2``
     - ``NAND2xp5``
     - 2
   * - ``nand2s``
     - ``NAND2x1``
     - 1
   * - ``nor2``
     - ``NOR2xp33``
     - 2
   * - ``nor2s``
     - ``NOR2x1``
     - 1
   * - ``aoi21``, ``oai21``
     - ``AOI21xp5``, ``OAI21xp5``
     - 1 each
   * - ``aoi22``, ``oai22``
     - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
   * - ``ao22``
     - ``AO22x1``
     - 1
   * - ``xor2``
     - ``XOR2xp5``
     - 1
   * - ``dff``
     - ``DFFHQNx1``
     - 1

The inverter, NAND2 and NOR2 come in a weak and a stronger drive, so that a
fix can drive a longer wire. The kit has no 2:1 multiplexer, so an ``AO22x1``
with one of the inverters stands in for one. The tie-high cell gives a fix a
constant 1.

A cell is named ``spare_gNN_KIND_I``, where NN is the group's number and I
counts the cells of one kind (``spare_g03_nand2_1`` is the second small
NAND2 of group 3). The group's tie net is ``spare_gNN_tie``. The flow
recognizes a spare by the ``spare_g`` prefix alone.

Ties
~~~~

The tie-low cell's output drives every input of its group, and every other
output is left open. The flip-flop is a plain ``DFFHQNx1`` and not a scan
flip-flop, so it belongs to no chain, and its clock pin is tied low with its
other inputs. This keeps it off the clock tree, which matters because the
tree builder stops at a dont_touch sink. Every spare cell and every tie net
is dont_touch, so repair and optimization in the later stages never remove,
resize or buffer them. The legalizer places them with the other cells in
detailed placement.

The groups are made at the end of global placement, when the logic has its
places. In the slice this is the end of the global placement stage, after
the scan chains are stitched and after the constraint check. At the top it
is in the placement stage after the port buffers and the first electrical
repair, ahead of detailed placement, so that the port buffers at the die's
edges count for the reach. The constraint check has to come first, because
a spare flip-flop has no clock and the check would report it as an
unclocked register.

Number and placement
~~~~~~~~~~~~~~~~~~~~

A level gets 2% of its logic cells in spares, that is round(0.02 x logic
cells / 19) groups. Logic cells are the placed standard cells other than
taps, fill, decaps and spares. At the top, five of the groups stand at the
centres of the control units, where a fix is most likely: two side by side
in ``u_apb`` and one each in ``u_core_regs``, ``u_engine`` and
``u_slot_decision``. The remaining groups are spread over the standard-cell
area on a square grid, as follows.

1. The grid's pitch starts at the square root of the free standard-cell area
   (the core less the macros) divided by the number of grid groups.
2. A tile of that pitch gets a group when it holds at least a quarter of a
   group's share of the logic cells, that is logic cells / (4 x grid
   groups). Tiles with less logic, such as those over the SRAMs, get none.
3. While too few tiles qualify, the pitch shrinks by 5% and the tiles are
   counted again.
4. The group of a tile stands at the tile's centre, or at the centre of the
   tile's logic cells where the centre falls on a macro.
5. Every logic cell must then lie within the level's reach of a group's
   centre, measured as Manhattan distance. The cell farthest outside it gets
   a group at the centre of the uncovered cells near it, and this repeats
   until every cell is covered.
6. If these extra groups bring the level above its 2%, the grid is given one
   group fewer and the plan is made again. At the top the grid can end with
   no group at all, and the units' and the covering groups then stand alone.

The reach bounds the wire from a spare to the logic it mends.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach
     - Why
     - Groups at units
   * - ``alpm_slice``
     - 40 um
     - About a third of the slice's side, so a fix never has to cross the
       slice
     - none
   * - ``alpm``
     - 150 um
     - The top's logic lies in the centre column and along the channels and
       die edges around the slices, up to 220 um from the centre. A third of
       the die's width covers it with one group at each side of the die
       beside the units' groups
     - 5

As an example, the slice at 1.125 GHz had 13,443 logic cells after global
placement. 0.02 x 13,443 / 19 = 14.2, so it got 14 groups, 266 cells or
2.0%. Ten of them stand on a grid of 26.5 um pitch and four cover the
cells between the SRAMs, and the logic cell farthest from a group is
37.9 um away. The top at 1.125 GHz planned 0.02 x 7,896 / 19 = 8.3, so 8
groups, but its five unit groups at the centre leave the die's edges
uncovered, and five covering groups at the edges bring it to 10 groups and
190 cells, with the grid left empty. That is 2.3% of the 8,404 logic cells
of its final layout.

Each level writes its plan to ``build/<level>/reports/spares_plan.rpt``, one
line for each group with its place and the reason for it (grid tile, unit or
uncovered cells).

Spares and the design's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check or choice of the flow that counts, traces or picks cells by kind
takes a spare for a design cell. The floorplan checks' scan counts, the
clock and ``scan_en`` leaves that the late change chooses, the fan-out
trees and the threshold-voltage check all leave spares out. The stage
reports count them apart, on a line of their own (``Spare cells``). The late
change traces its ``scan_en`` leaf from the ``scan_en`` port through the
tree's buffers, so a spare's tie net can never be taken for one.

``make check-spares`` reads each level's final layout with its plan. It fails
unless every planned group stands whole, with the right cell in every place,
no spare cell lies outside a planned group and every logic cell lies within
the level's reach of a group. It also lists the spares in use, which are
those with an input off their group's tie net. ``make check-spares-fault``
removes one group from the slice's final layout and must see the check
fail.

Slice port budgets
------------------

The slice is timed alone with these budgets. They are derived from the top's
paths through the slice and, like the top's, count from the mean clock
arrival at the registers. The table gives the 1.125 GHz grade. At 1.25 GHz
the top's shares shrink with the period and the wire and buffers between the
die edge and the slice pins stay, so ``req_*`` gets 320 + 145 = 465 ps and
``rsp_*`` 360 + 100 = 460 ps. The broadcast, tag and reset inputs come from
registers at the centre over fixed wires and keep 350 and 400 ps. For
``hz_conflict`` the top used far less than its 550 ps (flat timing gave
365.8 ps of slack on the conflict path at 888.9 ps), so at 800 ps the top
gets 450 ps and the slice keeps 350 ps for its register at the pin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Ports
     - Direction
     - Budget
     - Derivation
   * - ``req_*``
     - in
     - 500 ps
     - The top's 355 ps, plus the port buffer in the edge strip and about
       25 um of wire from the die edge to the slice pin
   * - ``rsp_*``
     - out
     - 500 ps
     - The top's 400 ps, plus the wire and buffer from the slice pin to the
       die edge
   * - ``bc_*``, ``hz_tag``
     - in
     - 350 ps
     - Driven from registers at the centre, beside the slices' inner corners
   * - ``hz_conflict``
     - out
     - 550 ps
     - The top needs about 100 um of wire and the issue term before the
       decision register. The slice keeps 888.9 - 550 = 339 ps for a
       register at the pin.
   * - ``rst_n``
     - in
     - 400 ps
     - Driven from the top's first reset stage at the centre
   * - ``scan_in``, ``scan_out``
     - in, out
     - 30% of the period
     - As at the top, in both modes
   * - ``scan_en``
     - in
     - 3 ns in ``shift``
     - As at the top. Held at 0 by case analysis in ``func``.

Hold budgets
~~~~~~~~~~~~

Most slice inputs are driven, and most outputs captured, by the top's own
registers, so the slice does not need to hold every port path from the mean
clock arrival itself. Each port group's minimum delay is the earliest arrival
that the top gives the group at FF in flat timing, counted from the mean clock
arrival at the slice's registers as the setup budgets are, less 15 ps and
rounded down to 5 ps. An output's figure is the largest minimum output delay
that the top's capturing registers allow. The same figures stand in both
modes, since the top's drivers and clock tree are the same in shift, and the
slice's hold repair sees both modes. They were derived from release 1.2's
layouts by ``make port-budgets``, except ``hz_conflict``, whose figures come
from the layouts of the mended line-write path (32.6 and 43.3 ps in flat
timing).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - 1.125 GHz
     - 1.25 GHz
     - Driven or captured by
   * - ``req_*``
     - in
     - -20 ps
     - -20 ps
     - The top's ports, one buffer away. Their budget counts from the top's
       clock, which arrives a few ps before the slice's, so the slice sees
       the requests change 2 to 3 ps before its own clock.
   * - ``rsp_*``
     - out
     - -5 ps
     - 0 ps
     - The top's result registers, over the slot decision
   * - ``bc_line_data*``
     - in
     - 45 ps
     - 45 ps
     - The broadcast registers at the centre
   * - ``bc_pivot_data*``
     - in
     - 50 ps
     - 60 ps
     - The broadcast registers at the centre
   * - ``bc_line_addr*``, ``bc_line_mem*``, ``bc_line_we``,
       ``bc_pivot_index*``, ``bc_pivot_we``
     - in
     - 65 ps
     - 60 ps
     - The broadcast registers at the centre
   * - ``hz_tag*``
     - in
     - 75 ps
     - 70 ps
     - The interlock's tag registers
   * - ``hz_conflict``
     - out
     - 15 ps
     - 25 ps
     - The conflict register in the slot decision
   * - ``rst_n``
     - in
     - 70 ps
     - 45 ps
     - The top's reset stage
   * - ``scan_in*``, ``scan_out*``
     - in, out
     - 35 ps, 40 ps
     - 25 ps, 40 ps
     - The chain's neighbours at the top
   * - ``scan_en``
     - in
     - 55 ps in ``shift``
     - 55 ps in ``shift``
     - The top's ``scan_en`` tree

The slice repairs hold to 8 ps beyond its 8 ps uncertainty, so in flat timing
each port path should keep about 15 + 8 = 23 ps at FF. The top's tree stage
repairs its own paths to 10 ps against the slices' views, which read the
slice pins 3 ps pessimistic against flat timing, so a slice pin that keeps
about 13 ps or more in flat timing takes no buffer at the top. ``make
check-budgets`` fails when any port's minimum delay exceeds what flat timing
gives it in either mode, and ``make check-budgets-fault`` shows it failing on
a raised line-data budget. Both run in ``make signoff``.

Size
----

The first estimate was 23,000 cells per slice and 12,000 at the top at
``PIVOTS`` = 32, that is 104,000 cells and 4 x 4 + 7 = 23 SRAMs. Synthesis at
full size gives about 12,000 cells per slice (3,743 registers) and about
6,100 for the top's own logic (1,482 registers), and the routed slice holds
15,930 placed cells with its clock tree, hold buffers and scan enable tree.
The block is therefore about 4 x 16,000 + 9,000 = 73,000 placed cells, and
the estimates above are replaced by these figures (runs table, first
synthesis and placement of the slice). ``PIVOTS`` stays at 32, the top of its
range of 24 to 32 and the value nearest the first estimate. The pivot count
moves the size most. It changes the table's capacity but not the
throughput.

The sign-off limits bound synthesis at twice each level's estimate, as a
ceiling and not as the planned size.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate (cells)
     - Synthesized (cells)
     - Ceiling on synthesis (cells)
   * - ``alpm_slice``
     - 23,000
     - 12,025
     - 46,000
   * - ``alpm`` (own logic)
     - 12,000
     - 6,123
     - 24,000

Late change
-----------

A planned revision adds ``CTRL`` bit 1. With it set, the engine may also
commit in a cycle in which no pipe presents a valid lookup. The base revision
goes without it, and both revisions are delivered.

The commit term of the decision register then also takes the NOR of the four
``lkp*_req_valid`` inputs, taken before their capture registers. The decision
is registered in the idle cycle *c* itself and the pivot write lands at the end
of *c* + 2, when the idle cycle is in the compare stage, just as for a slot.
Taking the captured valids instead would land the write a cycle late. A
lookup that entered at *c* + 1 would then compare against the old entry and
select from the new one.

Commands still issue in queue order. An idle-cycle commit issues only when
the commit is at the head of the engine's work and no line write is pending
ahead of it, so a held line write is never overtaken. The slices apply a
commit whenever the top sends one and need no change.

The valid nets already run to the capture registers beside the decision
register, and the base keeps at least 60 ps of slack on them for the added
gates. The revision adds the control bit, its two-flop synchronizer into the
core and a few gates, on existing clock leaves and, for the control bit,
an existing APB scan chain. The slices and the clock tree stay frozen, and the
change stays within 250 top cells.

Write-error fix
---------------

Release 1.2 adds a twin of the base and of the late-change revision that
ends a write to a read-only register with ``apb_pslverr`` = 1. The write
still has no effect. Reads,
writes to ``CTRL``, ``ERRORS`` and ``DBG_ADDR``, and accesses to unmapped
offsets behave as before, and no access takes a cycle more or less. The
rule at the ports is given in *Dalaba-ALPM interface*, section "Register
access errors".

.. list-table::
   :header-rows: 1

   * - Revision
     - Start
     - 1.25 GHz twin
   * - ``alpm_metal``
     - Base (``alpm``)
     - ``alpm_1250_metal``
   * - ``alpm_eco_metal``
     - Late change (``alpm_eco``)
     - ``alpm_1250_eco_metal``

The fix changes only the D input of the APB block's error register
``u_apb.error``. In the setup cycle of a local or unmapped access the
register now loads ``~ctrl_hit & ~(id_hit & ~apb_pwrite)``, so a write to
``ID`` ends with an error in the same cycle as before and a read of ``ID``
still does not. When the
acknowledge of a core access returns it loads
``response_error | (request_write & read_only_word)``. A write to a core
register still goes through the handshake and the core still ignores it,
as it always has, so the access ends exactly when it did before. A core in
reset ends the access with an error as before.

``read_only_word`` is decoded from the word address ``w = request_word`` as
``(w[4] ^ w[3]) | (w[2] & (w[3] | ~w[0]))``. Only mapped words reach the
core, and of those only ``ERRORS`` (5'h05) and ``DBG_ADDR`` (5'h18) take a
write, so the decode has to tell only these two from the rest. For example,
``STATUS`` (5'h04) gives 1 through ``w[2] & ~w[0]`` and ``ERRORS`` gives 0,
since its ``w[0]`` is set and its ``w[3]`` clear. Every counter (5'h08 to
5'h17) gives 1 through ``w[4] ^ w[3]``. ``DBG_ADDR`` gives 0, having
``w[2]`` clear, and ``DBG_DATA`` (5'h1C to 5'h1F) gives 1 through
``w[2] & w[3]``. We chose this form because it takes the fewest gates, which
matters when every gate has to come from a spare.

The fix lives in the error register because that register already drives
``apb_pslverr`` and is loaded exactly when an access completes, in the setup
cycle of a local access and on the returning acknowledge of a core access.
Changing its input alone gives the error in the cycle in which the access
would have completed anyway. It needs no new register, so no spare
flip-flop has to join a clock leaf of the frozen tree, and the core side
stays as it is.

The fix is made in metal on the start revision's final routed top, from its
spare gates. A scripted stage finds the registers and nets by query and
rewires spare gates only. No cell is added, moved or resized, and the fill
stays. It routes the changed nets in a scratch session read from the DEF,
in which every other net is a special net, so that the router cannot move
any wire already there, the grid and the clock trunk on M6 and M7 included.
The new wires use layers up to M5 only, and the stage splices them into
the patched DEF. The slices are not touched.

The stage reads nets by query, so it must work on any rebuild of the top.
Three rules keep it so. Around the APB block and its ports, between the
slice columns, the base top has M6 and M7 blocked for routing, since the
fix can take no source whose net has any wire there and the router had put
jogs of short local nets on them. Within a spare group, a gate takes
NOR2x1, NAND2x1 and INVx1 before the group's other strength, so that the
group keeps its INVx2 for the net that leaves it and the small cells with
close pins come last. A spare whose pins the router cannot reach is left out
and the fix is made again, three times at most.

.. list-table::
   :header-rows: 1

   * - What must hold
     - Checked by
   * - The base layers equal the start's, and no cell is added
     - The sign-off's frozen check (``base_layers``, ``cells_added`` = 0)
   * - Pins, pin order, outline and clock tree unchanged
     - The frozen check
   * - M6, M7 and their vias unchanged
     - The frozen check's held layers
   * - The slices' GDS unchanged
     - The revision takes the start revision's slice
   * - Function
     - Equivalence with the patched RTL, and the testbench's runs for the
       rule
   * - Timing
     - Flat timing in both modes at SS and FF
   * - The whole sign-off
     - SIGNOFF PASS under the revision's own configuration

The RTL change is kept as two patch pairs in ``eco/metal``, one for the
frozen sources and one for the late change's patched copy, each with an RTL
and a testbench patch. One patch cannot serve both, because the late change
rewrites lines beside the ones that the fix touches and the patch rule
refuses a hunk that needs an offset.

Verification
------------

The testbench is written from this document and *Dalaba-ALPM interface*. Its
sustained workload runs lookups on all four pipes with updates and commits
running. It reports ``lookups_per_frame`` and ``latency_cycles``, which must
equal the 124 results per frame and the 14-cycle latency above, and it gives
the activity for power. Directed
runs cover split, merge and move under traffic, the interlock, slot and
protocol errors, each reset alone in mid-traffic and an access in the first
cycle after each reset ends. The update messages and the lookup pipeline
against the engine's writes are model-checked as described in *Protocol
models*. The review findings and the run that covers each are listed in
*Dalaba-ALPM design review*.

RTL freeze
----------

The RTL was frozen at commit ``a624f9b``, after both levels had been routed
to GDS and run through the whole sign-off with it. From then on an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason. One such change has been made since: commit ``0eb1273``
mends the line-write path at close slot spacings, the debug read's wait for
the engine, the core-register responses around both resets and the idle
count at a reset release, each shown by a failing testbench run. The late
change and the write-error fix are carried onto it as patches with the same
function.
