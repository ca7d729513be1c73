Dalaba-ALPM design review
=========================

The design was reviewed against its requirements before any RTL was written,
and again after the reset and power-grid changes (rows DR2-1 to DR2-3). The
plan for release 1.2, spare cells on both levels and a metal-only fix that
ends writes to read-only registers with an error, was reviewed against the
flow's scripts, the late change and the sign-off's rules for a frozen
design (rows MR-1 to MR-5). The plan for release 1.3, area recovery on the
slice's hold buffers and the clock trees, was reviewed against the flow,
the two revisions that change the routed top and the slice's constraints
(rows AR-1 to AR-5). Each row gives a case that failed in the design as it
then stood, the fix now in *Dalaba-ALPM specification* and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 25 19 7

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - DR-1
     - Pivot row 5 holds VRF 1, 10.1.0.0/16 and ``rst_n`` is low for 20 cycles
       in traffic. The row's clock gate stays closed during reset, so the row
       stays valid and a lookup of VRF 1, 10.1.2.3 after the reset hits where
       it must miss. ``CTRL`` keeps its value through an APB reset in the
       same way.
     - serious
     - Every functional clock-gate enable is ORed with its domain's reset.
     - Bench runs ``core_reset`` (``rst_n`` alone in mid-traffic, every
       lookup after it misses) and ``apb_reset`` (``CTRL`` back to its reset
       value). The four-state reset simulation (``make reset-sim``).
     - closed: ``core_reset``, ``apb_reset`` and the reset simulation pass
   * - DR-2
     - With the idle-cycle commit on, commit C1 moves pivot *p* from (*b*, 0)
       to (*b*, 1) in an idle cycle. Line write W then rebuilds (*b*, 0) and
       is held because lookups still carry (*b*, 0). Commit C2, which points
       *p* back to (*b*, 0), issues ahead of W in the next idle cycle, and
       lookups read the stale line.
     - serious
     - Work items issue in queue order. An idle-cycle commit issues only when
       no line write is pending ahead of it.
     - The pipeline and message protocol models with ``IDLE_COMMIT=1``
       (runs ``pipeline_late_change`` and ``messages_late_change`` of
       *Protocol models*, ``make model``) and with it off. On the late-change
       revision (``make bench-eco``), the ``idle_commit`` run with ``CTRL``
       bit 1 set.
     - closed: the models, and on the revision's bench the two held-write
       phases of ``idle_commit`` keep the commit behind the held write; a
       copy without the line-ahead term returns an older table
   * - DR-3
     - With the idle-cycle commit on, cycle 100 is idle on all pipes. Taken
       from the captured valids, the decision loads at the end of cycle 101
       and the pivot write lands at the end of 103. A lookup at the pins in
       cycle 101 compares against the old entry 4 (192.168.0.0/16) in cycle
       103 and selects from the new, all-zero entry in cycle 104, returning
       another VRF's next hop.
     - serious
     - The NOR of the four valids is taken from the inputs ahead of their
       capture registers, so the decision is registered in the idle cycle
       and the write lands at the end of *c* + 2. The base keeps 60 ps of
       slack on those nets.
     - As DR-2, the model's ``pipeline_late_decision`` run failing as it
       must. On the revision's bench, ``idle_commit`` with the reuse and
       removal commits in idle cycles and a lookup on every pipe in the next
       cycle. Flat timing of the revision: the commit term keeps 145.0 ps
       at SS.
     - closed: the models, and on the revision's bench every result after
       an idle-cycle commit matches the reference; a copy that takes the
       captured valids returns wrong next hops
   * - DR-4
     - The queue holds 10 words with ``upd_ready`` at 1, and ``rst_n`` falls
       0.3 ns into cycle *k*. ``upd_ready`` comes from a flip-flop that is
       cleared on the same edge as the queue pointers, so the word taken on
       that edge is lost. ``apb_pready`` fails the same way under
       ``apb_presetn``.
     - moderate
     - ``upd_ready`` and ``apb_pready`` are ANDed with their domain's reset
       synchronizer output (synchronized on assertion too since DR2-2).
     - Bench runs ``core_reset`` and ``apb_reset``
     - closed: ``core_reset`` and ``apb_reset`` pass
   * - DR-5
     - The top leaves core reset on edge E1 and the slices, behind their
       extra register, on E2. A pipe 0 lookup in the cycle that ends at E1 is
       counted by the top and dropped by the slice, so ``LOOKUPS0`` reads 1
       and no result comes.
     - moderate
     - The top's core logic takes a reset delayed by the same two stages as
       the slices. *Dalaba-ALPM interface* names the first cycle in which a
       lookup is taken.
     - Bench run ``core_reset``
     - closed: ``core_reset`` passes
   * - DR-6
     - R6 to R7 at SS with RVT cells is a clock-to-Q of 95 ps, a position
       mask of 105 ps, an AND of 25 ps, a 32-input popcount of 600 ps and a
       9-bit add of 200 ps. With setup, uncertainty and 5% OCV that is about
       1,135 ps against 889 ps. R9 to R10 has the same form.
     - serious
     - Popcounts of four-bit groups are taken in cycles 6 and 9 while the
       SRAM data settles. Cycles 7 and 10 add only the group counts, the
       masked last group and the base. The latency stays 14 cycles.
     - Worst paths R6 to R7 and R9 to R10 of the placed and final slice
       (runs record, first synthesis and placement of the slice)
     - closed: R6 to R7 +131.9 ps, R9 to R10 +133.8 ps
   * - DR-7
     - One binary select level costs about 285 ps, so five levels need
       1,425 ps over cycles 3 and 4. Cycle 4 also held the key window (about
       290 ps), which gives about 1,055 ps a cycle with the overheads.
     - serious
     - Radix-4 select levels with the pairwise length compares in parallel
       over cycles 3 and 4. The key window has its own register R5 beside
       the L1 read.
     - Worst paths R2 to R5 of the placed and final slice (same record)
     - closed: R3 to R4 +152.8 ps, R4 to R5 +182.5 ps
   * - DR-8
     - The top's SRAM supply pins are horizontal M4 stripes, and the top had
       only horizontal M6 and vertical M7 straps. A 6.08 um wide 32x46
       between M7 straps 10.8 um apart gets no VDD, and no 256x128 or
       256x64 connects at an M7 pitch above 16.72 um. The top's 9.2 mW of
       SRAM power has no path.
     - moderate
     - The top has its own vertical M5 straps over its cells and its seven
       SRAMs. Horizontal M6 crosses the slices' M5 pins.
     - Power-grid stage of the top flow, which fails on an unconnected supply
       pin of any top SRAM or slice instance; the sign-off grid check.
     - closed: the top's grid stage and the sign-off grid check pass
   * - DR2-1
     - ``upd_ready`` can rise two cycles before the queue leaves reset. ANDed
       only with the synchronizer output, it rises after edge *E* + 1 while
       the queue is still reset on *E* + 2 and *E* + 3, so words taken on
       those edges are lost.
     - serious
     - ``upd_ready`` is also ANDed with the second reset stage.
     - Bench run ``core_reset`` checks the first word accepted after the
       reset
     - closed: ``core_reset`` passes
   * - DR2-2
     - Asynchronous reset assertion reaches synchronous ports and flip-flops
       directly. With a synchronizer that asserts at once, ``rst_n`` falling
       just before a clock edge drops ``upd_ready`` inside the setup window
       of the update source, and the reset stages and the flip-flops behind
       them see an edge that no timing check covers.
     - serious
     - Both resets are synchronized through two flip-flops for assertion too.
       The ready outputs are lowered from the synchronizer output, two
       cycles before the logic enters reset.
     - Bench runs ``core_reset`` and ``apb_reset``
     - closed: ``core_reset``, ``apb_reset`` and the reset simulation pass
   * - DR2-3
     - The top's IR-drop check has no load for the four slices. It sees the
       top's SRAMs but not the slices' 28.8 mW of SRAM power or their cells,
       so it reads low.
     - moderate
     - The top's sign-off configuration gives each slice instance its power.
     - The top's sign-off power and IR-drop checks, with each slice's power
       under its configuration's power settings.
     - closed: the top's IR drop, 0.92%, counts 24.4 mW for each slice
   * - MR-1
     - Spare flip-flops of the scan kind are on no chain. The slice's
       floorplan check passes only when every scan flip-flop is reached from
       a ``scan_in``, and the top's needs as many chained flip-flops as scan
       flip-flops, so both fail on a layout with spares.
     - serious
     - The spare flip-flop is a plain ``DFFHQNx1``, and every check that
       counts cells by kind leaves spares out.
     - ``make check-floorplan`` and ``make check-floorplan-top`` on the
       final layouts with spares
     - closed: both checks pass on the final layouts of both grades, with 266 spares in the slice and 190 at the top
   * - MR-2
     - The late change took its ``scan_en`` leaf as the nearest driver of
       any scan flip-flop's SE net. A spare scan flip-flop's SE net is its
       group's tie net, and with groups dense at the APB block its tie cell
       can be the nearest driver. ``CTRL.IDLE_COMMIT`` then has SE tied low,
       which breaks chain 19 in shift, or tied high, which loads its scan
       input in functional mode.
     - serious
     - The late change traces the ``scan_en`` leaf from the ``scan_en``
       port through the tree's buffers and skips spares. It also skips
       spares when it picks its clock leaf and its place in chain 19.
     - ``make scan-sim-top-eco``, and the late change's report, which names
       the clock and ``scan_en`` leaves of the new flip-flop (``... takes
       clock leaf X and scan_en leaf Y``) and the chain it joined
       (``... joins chain 19 after ...``)
     - closed: the scan shift of the late change passes at both grades, and its stage names the leaves (``scan_en_tree_0_56`` at 1.125 GHz, ``scan_en_tree_0_60`` at 1.25 GHz) and the place in chain 19 after ``u_apb.ctrl_enable``
   * - MR-3
     - The late change's RTL patch rewrites the APB block's error and
       ``CTRL`` lines beside those that the fix touches, and moves the core
       registers and the testbench by several lines. The patch rule refuses
       any hunk that needs fuzz or an offset, so the fixed late-change
       revision stops at its source step.
     - moderate
     - Two patch pairs (RTL and testbench), one on the frozen sources and
       one on the late change's patched copy.
     - The source steps of both fixed revisions at both grades
       (``make metal-sources``, with ``REVISION=eco`` and ``GRADE=1250``)
     - closed: every patch of both pairs applies with no offset or fuzz at both grades
   * - MR-4
     - An incremental route moves neighbouring wires and the clock trunk
       whatever their wire type, and lowering the top layer on a routed
       database stops at the old guides. M6 and M7 would change on every
       fixed top.
     - serious
     - The changed nets are routed in a scratch session read from the DEF,
       in which every other net is a special net, on M1 to M5 only. Their
       wiring is spliced into the patched DEF.
     - The sign-off's frozen check with its held layers (M6, M7 and their
       vias) on the four fixed tops
     - closed: the frozen check passes on all four fixed tops, and every mask change list names V5, M6, V6 and M7 unchanged
   * - MR-5
     - The frozen clock-tree check covers the tree's cells, places and
       sinks, so a spare flip-flop joined to a clock leaf fails it. The rule
       needs no register of its own.
     - moderate
     - The fix is combinational only. It changes the D input of the APB
       block's error register.
     - The frozen check's clock tree and ``cells_added`` = 0 on the four
       fixed tops
     - closed: the frozen check passes its clock-tree item on all four fixed tops, with ``cells_added`` = 0
   * - AR-1
     - Recovery spends the revisions' slack. Downsizing the top to a +20 ps
       floor leaves the late change's commit term (44 ps of it at 1.25 GHz)
       and the fix's APB paths (56 ps at 1.125 GHz) without slack, and a
       metal-only revision cannot resize a cell to win it back.
     - serious
     - The recovery stage runs on the slice only, and stops at 27 ps of
       setup at SS so that flat timing keeps 20 ps.
     - The late change's commit term, and the fixed revisions' sign-off and
       flat timing at both grades
     - closed: the recovery stage runs on the slice only; flat setup at SS is +38.2 ps (1.125 GHz) and +23.5 ps (1.25 GHz) on every revision, the commit term keeps 112.9 and 85.8 ps on the late change, and all four fixed tops give SIGNOFF PASS (sign-off runs with ``--record`` at ``d78537b``)
   * - AR-2
     - The slice's shift SDC sets a minimum delay of 0 on every input, and
       the hold repair read only the functional SDC. A budget that lets the
       repair drop a port's hold buffer leaves, for example,
       ``bc_pivot_data[33]`` at about -17 ps in shift at 1.25 GHz.
     - serious
     - The hold budgets stand in both modes' SDCs, and the slice's repairs
       (global route, recovery, ECO) time the shift mode in scenes of its
       own.
     - The slice's sign-off hold in shift, and flat shift timing at FF
     - closed: the slice's sign-off hold is +8.8 ps (1.125 GHz, shift at FF the worst) and +13.2 ps (1.25 GHz), and flat shift hold at FF is +9.1 to +9.3 ps (1.125 GHz) and +8.9 to +10.1 ps (1.25 GHz) over the four revisions
   * - AR-3
     - A smaller slice would move the top's pins. The top's die height
       follows the slice's, so a shrunk slice moves the keep-out and all 528
       top pins, and ``make check-pins`` would compare against files written
       from the same new floorplan.
     - moderate
     - Only the slice's outline and pin file may change, and only below 51%
       routed utilization. The top's die, keep-out and pin file stay.
     - ``make check-pins`` against release 1.2's pin files
     - closed: the routed slice has 51.4% and 51.3%, so neither outline nor pins changed, and ``make check-pins`` finds 312 of 312 and 528 of 528 pins on every level of both grades
   * - AR-4
     - Scan inputs fed from earlier clocks make hold worse. Hold slack falls
       ps for ps as the launch clock comes earlier, so a scan input must
       come from a register clocked no earlier than the one that captures it.
     - moderate
     - The slice's chains are stitched again after the tree, leaf by leaf in
       falling clock arrival where the wire allows.
     - The slice's and the top's shift hold at FF, and the scan class of
       ``make breakdown``
     - open in part: the slice's scan-class hold buffers fell from 522 to 15 and from 642 to 47; the top's, whose chains are not stitched again, rose from 78 to 142 and from 53 to 84
   * - AR-5
     - Hold buffers move to the top. The top's tree stage repairs hold
       against the slices' views with a 10 ps margin, so a port group left
       too thin by its budget is buffered at the top instead.
     - moderate
     - The target counts the chip's hold buffers, and each budget leaves
       15 ps under what flat timing gives (*Dalaba-ALPM specification*,
       section "Hold budgets").
     - The top's hold buffers by kind in ``make breakdown``, before and
       after, and ``make check-budgets``
     - closed: the top's hold buffers are 405 (511 in release 1.2) and 434 (585), counted in the chip's totals of 40.5% and 38.0% of release 1.2's; ``make check-budgets`` leaves 9.8 to 36.4 ps (1.125 GHz, ``hz_tag`` the thinnest) and 13.5 to 42.5 ps (1.25 GHz) in both modes on release 1.4's layouts, after ``hz_conflict``'s budgets were lowered to 15 and 25 ps from flat timing
