Dalaba-ALPM integration notes
=============================

Dalaba-ALPM is delivered as a hard block ``alpm`` of about 440 by 290 um on
ASAP7. It serves the longest-prefix-match lookups of four packet pipes, takes
table updates from the table DMA on a 64-bit stream and has an APB port for
control and status. The ports and their behaviour are defined in
*Dalaba-ALPM interface*, and the design in *Dalaba-ALPM specification*. This
document covers what the chip must provide at the block's boundary and what
the hand-off views contain.

The block comes in two speed grades, 1.125 GHz and 1.25 GHz, built from the
same RTL on the same outline, with the same pins and keep-out: the 1.25 GHz
grade places every pin where the 1.125 GHz grade has it, and ``make
check-pins`` fails a layout of either grade on any pin that has moved. A chip
can therefore change grade without routing the block's ports again. Only the
period of ``clk``, the core interfaces' budgets and the layout inside the
outline differ between them. The chip takes the timing views, netlist and
parasitics of the grade it runs at.

.. list-table:: What differs between the grades (final layouts of the base revision)
   :header-rows: 1

   * - 
     - 1.125 GHz
     - 1.25 GHz
   * - ``clk`` period in ``func``; request, result and update budgets
     - 888.9 ps; 355, 400, 445 ps
     - 800 ps; 320, 360, 400 ps
   * - Slice: cells without spares; threshold-voltage mix (LVT / RVT / SLVT)
     - 14,901; 407 / 14,494 / 0
     - 14,903; 657 / 14,246 / 0
   * - Slice: clock buffers, and insertion at the registers at SS, FF, TT
       (the timing views' clock paths)
     - 172 buffers; 138.2, 85.6, 104.5 ps
     - 197 buffers; 159.6, 96.8, 119.4 ps
   * - Top: cells without spares; threshold-voltage mix (LVT / RVT / SLVT)
     - 8,673; 553 / 8,120 / 0
     - 8,644; 739 / 7,905 / 0
   * - Top: mean clock arrival at the top's registers at SS
     - 313.1 ps
     - 324.0 ps
   * - Outline, pins and keep-out
     - slice 123.98 x 125.28 um, top 438.91 x 291.60 um
     - the same
   * - Power on the sustained workload, SS (slice / block)
     - 24.50 / 131.66 mW
     - 26.25 / 141.27 mW

The figures are those of release 1.4's layouts, from the clean ``make
signoff`` runs of commit ``50894f9`` and the working build with the same
layouts: ``make check-vt``, the timing views' logs, the tree stage's log and
the sign-off runs recorded in ``runs/signoff.csv``. The
README gives the rest.

Two revisions are delivered with the same ports, pins, outline and keep-out.
The base revision commits table changes in reserved slots only. The
late-change revision also has ``CTRL`` bit 1 (``IDLE_COMMIT``), which lets
the engine commit in cycles in which no pipe presents a lookup. Both contain
the same hardened slice ``alpm_slice``, placed four times. Release 1.2 adds
to each a twin in which a write to a read-only register ends with an error,
made in metal alone (see "Write-error fix revisions" below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in functional mode
     - Period in scan shift
     - Pin
   * - ``clk``
     - 888.9 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade)
     - 10 ns
     - South edge
   * - ``apb_pclk``
     - 5 ns (200 MHz)
     - 10 ns
     - North edge

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. The chip may run them from unrelated sources. The
block was closed with 25 ps of setup uncertainty and 8 ps of hold uncertainty
on both clocks, so the jitter and skew of the chip's clocks at the pins must
fit within those figures.

Each clock has its own tree inside the block. The port budgets below count
from the mean arrival of the clock at the block's registers, and the
hand-off SDC fixes that point by naming one register near the mean as the
reference pin of every port delay. The chip should balance its own registers
that talk to the block against that arrival. ``make handoff`` prints it for
each clock and corner in the log of the SDC step. The top's Liberty views
give the earliest and the latest clock sink instead.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the APB interface. Both are
active low and may be asserted and released asynchronously, since each passes
a two-flop synchronizer in its own domain. They can be driven alone or
together, from any source. The edges at which ``upd_ready`` and
``apb_pready`` fall, the block is reset and the first lookup or access is
taken are given in *Dalaba-ALPM interface*, section "Resets".

Hold ``apb_presetn`` low for at least one full ``apb_pclk`` cycle and
``rst_n`` low for at least one full ``clk`` cycle, so that the synchronizer
samples it low at one rising edge at least. One such edge resets the whole
domain. Hold ``rst_n`` low for at least 16 ``clk`` cycles (14.2 ns) when APB
accesses can run during the reset. The longer pulse spans two ``apb_pclk``
edges, so the APB side sees the core reset and answers core registers with
``apb_pslverr``.

After a core reset every pivot is cleared and lookups miss until software
has reloaded the table through the update stream. Lookups in flight at the
reset give no result, and words in the update queue are lost. An APB reset
clears ``CTRL``, so the engine stops after its current command until
software sets ``CTRL.ENABLE`` again. Lookups are not affected by it.

Reserved slots
--------------

The packet pipes must leave one cycle in every 32 free for table writes.
In that cycle every pipe drives ``lkp{p}_req_slot`` = 1 with
``lkp{p}_req_valid`` = 0, and all four pipes do so in the same cycle. Key and
tag are ignored in a slot. Each pipe then delivers 31 lookups per 32 cycles,
and each lookup's result comes exactly 14 cycles after its request, with no
backpressure.

.. list-table::
   :header-rows: 1

   * - If the pipes
     - Then
   * - Drive ``req_slot`` and ``req_valid`` together
     - The request is dropped with no result, counted in ``PROTO_ERRS{p}``
       and flagged in ``ERRORS.PROTOCOL``. It is not a slot.
   * - Drive the slot on some pipes only
     - The cycle is not used as a slot, and ``ERRORS.SLOT_MISMATCH`` is set.
   * - Leave out slots, or space them further apart
     - Lookups are correct, but updates wait for the next slot and the update
       queue can fill, so ``upd_ready`` stays low longer.

The block does not count the 32-cycle frame itself. Slots closer together
than one in 32 work, but each costs a lookup cycle on every pipe. Line writes
land only in slots in both revisions, so the pipes must keep presenting slots
when the late-change revision's ``IDLE_COMMIT`` is set.

I/O budgets
-----------

Each budget is the part of the cycle outside the block, counted from the mean
clock arrival at the block's registers. The block was closed with every input
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Budget
   * - Lookup requests, pipes 0 and 1
     - ``lkp{p}_req_valid``, ``_key``, ``_tag``, ``_slot``
     - West
     - 40% input: 355 ps at 1.125 GHz, 320 ps at 1.25 GHz
   * - Lookup requests, pipes 2 and 3
     - as above
     - East
     - as pipes 0 and 1
   * - Lookup results
     - ``lkp{p}_rsp_valid``, ``_hit``, ``_nexthop``, ``_tag``
     - As the pipe's requests
     - 45% output: 400 ps at 1.125 GHz, 360 ps at 1.25 GHz
   * - Update stream
     - ``upd_valid``, ``upd_data``, ``upd_ready``
     - North
     - 50%: 445 ps at 1.125 GHz, 400 ps at 1.25 GHz
   * - APB
     - ``apb_*``
     - North
     - 2.0 ns
   * - Reset and scan chains
     - ``rst_n``, ``scan_in``, ``scan_out``
     - South
     - 30% of the period (267 ps at 1.125 GHz and 240 ps at 1.25 GHz in
       functional mode, 3.0 ns in shift)
   * - Scan enable
     - ``scan_en``
     - South
     - 3.0 ns in shift, not timed in functional mode

In scan shift every port has 30% of the 10 ns period. The order of the pins
along each edge is given in the pin order view.

Scan and the test controller
----------------------------

The block has 20 scan chains on ``scan_in`` and ``scan_out``, each within one
clock domain and one level. Chains 0 to 18 are clocked by ``clk`` and chain 19
by ``apb_pclk`` (*Dalaba-ALPM interface*, section "Ports"), so both clocks
must run during shift. ``scan_en`` selects the scan input of every scan
flip-flop and opens every clock gate of the block. The two-flop
synchronizers are not on any chain.

The test controller must hold ``scan_en`` at 0 throughout functional
operation and drive it to 1 only while the chains shift. Functional mode
holds it at 0 by case analysis, so its paths are not timed at the
functional clock.
Shift mode times it as an ordinary input against the 10 ns clocks with the
30% port budget, so the controller may change ``scan_en`` only while the
clocks are stopped, or at least one 10 ns shift period before the next
capture or shift edge. Capture uses the functional clocks, and there is no
at-speed shift or capture.

Process and voltage monitor keep-out
------------------------------------

The block leaves a keep-out of about 90 by 75 um (5% of its area) just north
of its centre for the chip's process and voltage monitor. No standard cells
and no M1 to M4 wiring of the block lie inside it. The block's M5 to M7
signal wires and its M7 power straps do cross it, so the monitor must connect
on M1 to M4 inside the area or from above M7. The keep-out view gives the
exact rectangle in the block's coordinates as a placement blockage and as an
obstruction on each of M1 to M4, and holds nothing else. Obstructions that
the block's own routing uses, such as M6 and M7 over its APB logic, are not
part of it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the vertical M7 straps, which run over
the whole block, the keep-out included. The chip's grid connects to them from
M8. The block holds its static IR drop to 3% of the supply on each rail,
counted from these straps, so the chip's drop down to the straps comes on top
of that. The block's SRAM current is given in *Dalaba-ALPM specification*,
section "Power", and the total power of the sustained workload is in the
runs table.

Spare cells
-----------

Every level of every revision contains spare cells for later metal-only
fixes, about 2% of its logic cells in groups of 19 (*Dalaba-ALPM
specification*, section "Spare cells"). The README gives the count on each
level. The cells are named ``spare_gNN_KIND_I`` and the tie nets
``spare_gNN_tie``. Every input of a group is tied low by the group's own
tie cell, and every output is open. The spare flip-flops are plain
``DFFHQNx1`` cells on no scan chain, with their clock pins tied low, so the
chip's test tools see them as non-scan flip-flops that never clock.

The chip must keep them. They stay in the block's GDS, but they also appear
in the hand-off netlist as cells with open outputs, which a flat sweep of
unloaded logic would remove. The netlist carries no dont_touch, so a chip
flow that reads it flat for timing, equivalence or test has to keep the
``spare_g*`` cells and their tie nets as they are.

Hand-off views
--------------

``make handoff`` builds the views of one revision (``REVISION=base``, the
default, ``REVISION=eco``, or one of the fixed revisions ``metal`` and
``eco_metal`` described below) of one grade (``GRADE=1125``, the default, or
``GRADE=1250``) into ``build/handoff/<revision>/`` for the 1.125 GHz grade
and ``build/handoff_1250/<revision>/`` for the 1.25 GHz grade, with one
folder for each level. Every view is made from the level's final routed
database. At 1.125 GHz the base slice comes from ``build/alpm_slice``, the
base top from ``build/alpm`` and the late-change top from
``build/alpm_eco``, the ECO stage's database on the base top. The 1.25 GHz
grade takes the same names with ``_1250`` after ``alpm_slice`` and ``alpm``
(``build/alpm_slice_1250``, ``build/alpm_1250``, ``build/alpm_1250_eco``).
The views of one grade never serve the other, since their timing models,
netlists and parasitics differ. The late-change revision's slice views are
copies of the base's. ``SHA256SUMS`` in each revision's folder lists the
checksum of every view.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File (``alpm`` and ``alpm_slice``)
     - Contents
   * - ``alpm.gds``
     - The merged layout, with the four slices and the SRAMs
   * - ``alpm.lef``
     - Abstract with the signal pins, the M7 supply straps and every layer in
       use blocked over the whole outline
   * - ``alpm.lib``, ``alpm_fast.lib``, ``alpm_typical.lib``
     - Timing models at SS (0.63 V, 100 C), FF and TT. Each is written in a
       session of its own corner, with the slices timed by their own views,
       from the functional SDC without its driving cells, which the model
       would otherwise count into every arc from a port. The models keep the
       port timing only, since the clock-crossing exceptions lie inside the
       block.
   * - ``alpm.v``
     - The routed netlist without tap, filler and decap cells and without
       supply connections. The slices are instances of ``alpm_slice``.
   * - ``alpm.spef``
     - Parasitics extracted from the routed layout. ASAP7 has one set of
       extraction rules, so the file serves every corner.
   * - ``alpm_func.sdc``, ``alpm_shift.sdc``
     - The constraints of each mode, with every port delay resolved against
       its reference register
   * - ``alpm_pins.csv``
     - The pin order: edge, position along the edge in um (west and east
       from south to north, north and south from west to east), pin and layer
   * - ``alpm_keepout.def``
     - The monitor's keep-out with the layers it blocks, in DEF, on the
       block's outline (top level only)

The slice's folder holds the same views of ``alpm_slice``, whose LEF and
Liberty are the ones that the top was closed with.

The block's own constraints count the port budgets from the mean clock
arrival, which a procedure of the sign-off tools measures on the layout while
the SDC is read. The hand-off SDC stands alone instead. It is written by
OpenSTA's ``write_sdc`` after the block's SDC has been read on the hand-off
netlist and parasitics at SS, FF and TT together, so one reference register
serves all three Liberty views. Clocks are propagated, and the driving cell
is named without a library so that it is found at any corner. Read the SPEF
after the SDC, since port loads set later are timed wrongly until the
parasitics are read again.

``make handoff-check`` reads each mode's SDC of each level in a fresh timer
session at SS and at FF, with only the kit's Liberty and the hand-off netlist,
SPEF and slice Liberty. It fails on any warning or error from those files, on
any line that still calls that procedure, and on a worst slack other
than the one seen when the SDC was written. ``make handoff-check-fault``
shows it failing on a copy with an unresolved port delay and on a copy whose
reference register does not exist. ``make handoff-compare`` builds both
revisions and compares, byte for byte, the views that they must share: every
slice view, the top's LEF, the pin order and the keep-out view.
``make handoff-compare-fault`` shows the comparison failing once one pin has
moved.

The views in this delivery are built by ``make signoff`` (``make handoff``
for both revisions) from a clean checkout of the release commit that the
README names, and the run that built them is recorded in the runs folder.

Crosstalk
---------

The block was not analyzed for crosstalk. Its timing, in the flow and at
sign-off, uses the extracted parasitics without delta delays or noise
glitches. The router's own noise cures, which sharpen the edges of nets into
and over the slices, of resets and of block inputs, are turned off in the
router settings in ``tools/``, because no limit of the specification asks
for them. The route scripts add no crosstalk option of their own. Slew,
capacitance, fan-out, setup and hold are still repaired to their limits.

The hand-off SPEF does carry coupling capacitance. Every stage that writes
it extracts with the kit's extraction rules
(``extract_parasitics -ext_model_file .../rcx_patterns.rules``) and leaves
the extractor's other options at their defaults, and ``write_spef`` writes
what was extracted. Each net's capacitance section therefore holds its
capacitance to ground and, as entries that name a node of each of two
nets, its coupling capacitance to its neighbours. Only coupling below the
extractor's threshold is folded into the capacitance to ground. The block's
own timing reads the coupling capacitance as if it went to ground, so a chip
that runs crosstalk analysis can use the files as they are and will see
what our timing did not.

The top's database holds each slice as its abstract, so the top's SPEF has
no coupling between the top's wires and the nets inside a slice, and the
slice's SPEF none to the top's wires above it. With the noise cures off,
the edges of the top's nets that run over the slices are bounded only by
the slew limit. The worst slew on those nets, and how many of them are
slower than the router's own target of 71.5 ps, are given in the README's
figures table.

Estimates
---------

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeram_32x46``)
have a typical view only, which is read at every corner with a derate of 10%
each way in place of 5%. These figures rest on them and are estimates:

* Setup and hold of the paths that start or end at an SRAM pin, at every
  corner, in the block's sign-off and in the Liberty views.
* The SRAMs' power, which is taken from the specification's figures for each
  macro and not from a characterized view, and with it the block's total
  power.
* The static IR drop, which carries those SRAM currents.

Late-change revision
--------------------

The late-change revision adds ``CTRL`` bit 1, ``IDLE_COMMIT``, read and
written at offset 0x000 beside ``ENABLE`` and reset to 0 by ``apb_presetn``.
The base revision reads it as 0. With the bit set, a commit can also issue in
an idle cycle, a cycle in which ``lkp{p}_req_valid`` is 0 on all four pipes.
Such a commit issues only when no line write waits ahead of it, and at the
ports it acts as one in a slot (*Dalaba-ALPM interface*, section
"Late-change revision").

Software must leave the bit at 0 until the packet-pipeline owner has
confirmed that the pipes' idle cycles align. An idle cycle counts only when
all four pipes are idle together, so with unaligned idle cycles the bit
gains nothing and commits wait for slots as in the base revision. Once the
alignment is confirmed, the owner may set or clear the bit at any time, in
traffic and with commands queued. A write is in effect in the core by the
second core cycle after its APB access completes.

The revision is an ECO on the base's routed top. The slices, the clock tree,
the pins, the outline and the keep-out are those of the base, and
``make handoff-compare`` holds the shared views to that. The ECO stage's
report of the run that made the late-change views
(``build/alpm_eco/reports/late_change.rpt``) lists 24 cells added to the top
and none moved, resized or removed. The two new ``clk`` flip-flops sit on an
existing ``clk`` leaf and the new ``apb_pclk`` flip-flop on an existing
``apb_pclk`` leaf.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Instances
     - Cells
     - Function
   * - ``u_apb.ctrl_idle_commit$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_R``
     - ``CTRL.IDLE_COMMIT``, in scan chain 19 between
       ``u_apb.ctrl_enable`` and ``u_apb.request``
   * - ``ctrl_idle_commit_gate``
     - ``INVx1_ASAP7_75t_R``
     - True output of the bit, since the scan flip-flop has only QN
   * - ``ctrl_select_low_gate``, ``ctrl_address_upper_gate``,
       ``ctrl_address_lower_gate``, ``ctrl_port_miss_gate``,
       ``ctrl_local_miss_gate``, ``ctrl_setup_gate``, ``ctrl_access_gate``
     - ``INVx1``, ``OR4x1``, ``OR4x1``, ``OR4x2``, ``OR2x2``, ``NOR3x1``,
       ``AND3x1`` (all ``_ASAP7_75t_R``)
     - Decode of an APB access to ``CTRL``
   * - ``ctrl_write_gate``, ``ctrl_idle_commit_keep_gate``,
       ``ctrl_idle_commit_next_gate``
     - ``AND2x2``, ``NOR2x1``, ``AO22x1`` (``_R``)
     - Load of ``apb_pwdata[1]`` on a write, hold otherwise
   * - ``ctrl_read_enable_gate``, ``ctrl_idle_commit_read_gate``,
       ``read_data_1_next_gate``
     - ``INVx1``, ``AND3x1``, ``OR2x2`` (``_R``)
     - Readback into bit 1 of the read data
   * - ``u_core_regs.u_idle_commit_sync.stage1$_DFF_P_``,
       ``idle_commit_first_gate``,
       ``u_core_regs.u_idle_commit_sync.q$_DFF_P_``
     - ``DFFHQNx1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``,
       ``DFFHQNx1_ASAP7_75t_L``
     - Two-flop synchronizer into ``clk``, on no scan chain like the other
       synchronizers
   * - ``idle_commit_any_valid_gate``, ``idle_commit_idle_gate``
     - ``OR4x1``, ``NOR2x1`` (``_L``)
     - Idle cycle: no ``lkp{p}_req_valid`` on the four pipes while the
       synchronized bit is set
   * - ``idle_commit_clear_ahead_gate``, ``idle_commit_ready_gate``,
       ``idle_commit_issue_gate``
     - ``OR2x2``, ``NOR2x1``, ``AND4x1`` (``_L``)
     - Commit at the head of the work with no line write ahead of it
   * - ``bc_pivot_we_next_gate``
     - ``OR2x2_ASAP7_75t_L``
     - OR of the idle-cycle commit into the decision register's input

Write-error fix revisions
-------------------------

Release 1.2 adds a fixed twin of the base and of the late-change revision
in each grade. In the fixed revisions a write to a read-only register
completes with ``apb_pslverr`` = 1 and no effect, with the same timing as
before (*Dalaba-ALPM interface*, section "Register access errors"). Nothing
else changes at the ports. Software can find out whether the fix is
present by writing ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - ``REVISION``
     - Start
     - Top database (1.125 GHz, 1.25 GHz)
     - Hand-off folder (1.125 GHz, 1.25 GHz)
   * - ``metal``
     - Base
     - ``build/alpm_metal``, ``build/alpm_1250_metal``
     - ``build/handoff/metal/``, ``build/handoff_1250/metal/``
   * - ``eco_metal``
     - Late change
     - ``build/alpm_eco_metal``, ``build/alpm_1250_eco_metal``
     - ``build/handoff/eco_metal/``, ``build/handoff_1250/eco_metal/``

Each is signed off under its own configuration (``alpm_metal``,
``alpm_eco_metal``, ``alpm_1250_metal`` and ``alpm_1250_eco_metal``).

The fix is made on the start revision's final routed top by rewiring spare
gates that were already placed there. No cell is added, moved or resized,
and the fill stays. The sign-off's frozen check holds the cells and the
fill, M6, M7 and their vias (which carry the grid and the clock trunk), the
pins, their order, the outline and the clock tree to the start revision's. The slices are the same hardened ``alpm_slice``, with the same
GDS.

As for the late-change revision, the folder's ``alpm_slice`` views are
copies of the base's. Its ``alpm`` folder holds the same views as the other
revisions', made from the fixed layout, and the mask change list.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - ``alpm.gds``
     - The merged layout of the fixed top with the four slices and the
       SRAMs
   * - ``alpm.v``
     - The routed netlist, written as for the other revisions
   * - ``alpm.spef``
     - Parasitics extracted from the fixed layout
   * - ``alpm_func.sdc``, ``alpm_shift.sdc``
     - The stand-alone constraints of each mode
   * - ``alpm.lib``, ``alpm_fast.lib``, ``alpm_typical.lib``
     - Timing views of the fixed top, one corner a session as for the
       other revisions
   * - ``alpm_mask_changes.txt``
     - Every GDS layer with its state against the start revision's GDS
       (changed or unchanged), from a layer-by-layer XOR of the two
       flattened layouts, with the shape count and area of each difference

The abstract (``alpm.lef``), the pin table and the keep-out view must equal
the base's, because the fix keeps the pins, their order and the outline;
``make handoff-compare`` compares them byte for byte across all four
revisions.

The mask change list is made by comparing the fixed revision's GDS with the
start revision's, layer by layer, and it names every layer that differs.
These are the masks to be made again for the fix. Since the frozen check
holds every cell and the fill in place, and M6, M7 and their vias as they
were, the list can name only layers from M1 to M5 and the vias between
them.
