Line writes at any slot spacing, debug reads and register accesses around resets
================================================================================

Release 1.4 mends five RTL defects against the interface, the specification
and the integration notes, and one defect of the keep-out view, and lays out
every revision of both grades again. This record gives each defect's cause,
the mend, the testbench run that shows it and the layouts' figures before and
after.

Defects and mends
-----------------

Line writes from slots less than 9 cycles apart. Each replica memory of a
slice had one write register beside the SRAM, loaded at the end of the write's
cycle 2 and written by whichever slot's bubble passed the memory next. With
slots closer than 9 cycles (leaves), 6 (L2) or 3 (L1), a later write replaced
one whose bubble had not yet reached the memory, which lost it, and a write
loaded while an earlier slot's bubble was still ahead went out with that
bubble, up to 9 cycles early. Frames of 32 cycles never showed it. The
slices now carry a 3-, 6- or 9-stage marker beside each write register, so a
write lands only with its own bubble, and the top's slot decision issues a
line write to a memory no sooner than 3, 6 or 9 cycles after the previous
write to the same memory. Since the engine leaves at least 6 cycles between
line writes, only a leaf write at a slot 6 to 8 cycles after the previous
leaf write waits.

A debug read waiting for a slot. The master memories granted the debug read
only while the engine state's bit 3 was 0. ``READ`` and ``COMMIT_READ`` keep
that bit while they wait for the staged line or commit to issue, and
``MLINE_HIGH`` while it waits for its second word, so a ``DBG_ADDR`` write
hung for as long as the pipes presented no slot. The grant now only needs a
cycle in which the engine neither reads nor writes.

A ``DBG_ADDR`` write cut by an APB reset. The core side's ``debug_pending``
stayed set after the request fell, blocked the next access's start, and the
debug read's acknowledge then answered that access with data 0. The debug
read is now dropped when its request falls before the grant, and a granted
one raises no acknowledge.

A core reset under a raised acknowledge. In reset the response register was
loaded every cycle, so a response already acknowledged turned into the error
response while the APB side was sampling it. It is now loaded in reset only
while the acknowledge is low.

``IDLE_CYCLES`` at a core reset release. The counter counted the capture
register's reset value at the first edge out of reset. A one-bit register
now holds the count off for that edge.

The keep-out view carried the M6 and M7 obstructions that the top's global
route puts over the APB block. The hand-off now writes only the keep-out's
placement blockage and its M1 to M4 obstructions, and ``make keepout-check``
fails on anything else (seen failing on a copy with an M6 entry, ``make
keepout-check-fault``).

Tests
-----

Seven runs were added to the testbench (``make bench``) and run after the
sign-off's twelve, and an eighth for the model's counterexample (below).
Each fails on the RTL of release 1.3 (commit ``6e4b2b8``) and passes on the
mended RTL; the later revisions' benches run them too.
First failure lines on the old RTL (each line cut after its first clause)::

    slot_spacing: ERROR (cycle 13545): two writes into leaves at slot spacing 1: line write 1 of 2 was lost, no lookup after it gave its new result 1023c
    held_write: ERROR (cycle 2813): held write into L1, next slot at spacing 2 after the one that holds it: the held line write took effect between the lookups of cycles 2721 and 2723, where the only slot, in cycle 2722, held it
    spaced_update: ERROR (cycle 2083): update at slot spacing 7 after no slots: pipe 1: key 00010a067dbd gave 10000, expected one of 10a60 10a60 10a60 10a60 (cycle 2069)
    debug_wait: ERROR (cycle 788): COPY waiting for a slot: DBG_ADDR write for memory 0 line 05 still waits after 8 APB cycles, while the engine makes no master access
    debug_cut: ERROR (cycle 2312): cut 0 (APB reset sampled low first at the setup edge of a DBG_ADDR write, low at 2 edges): first access after the reset, read of STATUS, gave 00000000 with pslverr 0
    reset_response: ERROR (cycle 5668): read of IDLE_CYCLES with rst_n falling 17.5 core cycles after its setup edge: completed with pslverr 1 at apb_pclk edge 2 after the fall
    idle_after_reset: ERROR (cycle 128): IDLE_CYCLES reads 1 after the power-up reset, with lkp{p}_req_valid 1 on all four pipes in every cycle

The lookup pipeline model now lets slots come in any cycle and models the
write register and its marker beside each memory (*Protocol models*). Its run
``pipeline_any_bubble`` keeps the old register and fails on data (a write to
an L2 bank issued at slot s + 5 lands with slot s's bubble), and
``pipeline_no_spacing`` drops the top's spacing and loses a leaf write at a
spacing of 8. The second matches ``slot_spacing`` at leaf spacing 8. The
first, a commit and the line write into the version that it retires issuing
together at slot s + k after a slot s that issued nothing, became the run
``early_landing``. The engine stages such a line write at least 7 cycles
after the commit ahead of it, so at the ports the case is reached only for
k of 7 or more, which leaves the leaves at k = 7 and 8 as the cases that fail
on release 1.3's RTL::

    early_landing: commit and write into leaves at a gap of 7 after a slot that issues neither: the line write took effect between the lookups of cycles 15460 and 15462, with no slot there that could issue it (the item before it took slot 15468)

The smaller k for L1 and L2 are shown by the model only; ``held_write``
shows an early landing at those spacings with a held write instead.

Layouts
-------

Every revision of both grades was laid out again from the mended RTL
(``make all``, then the clean ``make signoff`` runs of ``50894f9``, whose
final DEFs equal the working build's byte for byte). Two stages failed on
the way.

The write-error fix failed its own slew bound on both grades::

    Metal fix: slowest edge on the changed nets 307.7 ps at spare_g02_nor2s_0/A
    Metal fix: slowest edge on the changed nets 401.7 ps at spare_g02_nor2s_0/A

The writable term (``metal_writable``) had been put on a NOR2xp33 of one
group and ran 28 um to the next group's NOR2x1, with 5.9 fF of wire, while
that group's own NOR2x1 drove a net inside the group. The fix now swaps a
group's strong and weak NOR2 and NAND2 cells so that the strong cell drives
the net that reaches farthest, both nets measured from the strong cell (a
first version measured each net from its own driver and swapped two cells
back and forth without end). Slowest edges after the change: 177.9 and
172.8 ps (1.125 GHz, base and late change), 164.7 and 163.4 ps (1.25 GHz).
The planted INVx1 of ``make metal-slew-fault`` is still caught (302.2 and
290.6 ps against 280 ps).

``make check-budgets`` failed on ``hz_conflict`` in both modes::

    FAIL func hz_conflict hz_conflict: budget 40.0 ps, flat timing gives 32.6 ps at u_slice3/hz_conflict
    FAIL func hz_conflict hz_conflict: budget 50.0 ps, flat timing gives 43.3 ps at u_slice3/hz_conflict

Release 1.3 had left 0.2 ps there at 1.125 GHz. Flat hold still passed, so
only the slice's own contract was broken. The budgets were set again by the
specification's rule (flat figure less 15 ps, rounded down to 5 ps) to 15 and
25 ps. The slice's output path already held far more than either, so the
slice's layout did not change, and the check passes with 17.6 and 18.3 ps
on that group (9.8 ps on ``hz_tag`` is now the thinnest at 1.125 GHz).

Results
-------

Sign-off figures of the clean runs at ``50894f9`` (release 1.3's from its
recorded runs at ``d78537b``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.3
     - 1.125 GHz, 1.4
     - 1.25 GHz, 1.3
     - 1.25 GHz, 1.4
   * - Slice setup / hold (ps)
     - +53.0 / +8.8
     - +33.9 / +4.7
     - +30.8 / +13.2
     - +32.4 / +9.4
   * - Slice cell area (um2), cells placed
     - 2,491.9, 15,142
     - 2,500.5, 15,148
     - 2,470.5, 15,044
     - 2,489.0, 15,169
   * - Slice power / leakage (mW)
     - 24.464 / 0.51945
     - 24.497 / 0.51934
     - 26.262 / 0.51935
     - 26.253 / 0.51935
   * - Base top setup / hold (ps)
     - +70.8 / +9.0
     - +67.8 / +9.4
     - +56.2 / +9.3
     - +51.1 / +8.7
   * - Base top power / leakage (mW)
     - 131.468 / 0.90425
     - 131.655 / 0.90433
     - 141.279 / 0.90509
     - 141.271 / 0.90450
   * - Flat setup at SS / hold at FF (ps)
     - +38.2 / +9.3
     - +28.4 / +0.8
     - +23.5 / +9.6
     - +31.5 / +9.7
   * - Slice insertion at SS, sign-off / views (ps)
     - 172.7 / 158.0
     - 158.9 / 138.2
     - 177.2 / 162.2
     - 174.1 / 159.6

The 1.125 GHz slice lost 19 ps of setup and 4 ps of hold. Its worst setup
path is the L1 decode's leaf-base add (``u_level1.r6_internal_counts[4]`` to
``u_level1.r7_leaf[8]``), which the mend did not change; the cause was not looked
into. The flat hold at FF fell to +0.8 ps, at the L1 SRAM's write data input (``wd_in[124]``, 50 ps of SRAM
hold time behind a hold buffer). It passes; it was not improved.

What was not run: ``make breakdown`` and ``make hold-spreads`` on the new
layouts, ``signoff run --release`` on the late-change and fixed tops, and
a netlist simulation of the eight new testbench runs (the sign-off's gate
simulations run its twelve runs).
