Area recovery: hold buffers and clock trees
===========================================

Release 1.2's slice spent about a sixth of its cells on hold buffers, and
its clock tree had grown since release 1.1. Release 1.3 recovers that area
at the causes, on both grades and with the RTL, the late change and the
write-error fix as they were. This record starts with the breakdown of
release 1.2, takes each cause in turn with the runs that judged it, and ends
with the breakdown of release 1.3 beside the first.

The breakdown is ``make breakdown`` (``flow/breakdown.tcl`` and
``flow/breakdown.py``) on each level's final database and its sign-off run.
Every placed cell falls in exactly one class by its name or by the synthesis
netlist, and the script stops on a cell that no rule takes. Taps, fill and
macros are counted apart, so the classes add up to the sign-off's
``placed_cells`` and ``cell_area_um2``, which the script checks. Hold buffers
are grouped into chains (a hold buffer driven by another joins its chain),
and each chain is classed by the worst hold path at FF through its last
buffer: by its endpoint if that is an SRAM pin, a scan input or a port, else
by its startpoint if that is an input port, else as register to register.
Power by class sums the sign-off's per-instance power at its power corner
with the workload's activity, and power by group is the sign-off's own.

Release 1.2
-----------

From release 1.2's final layouts (commit ``13cdfd1``, its working build) and
their ``signoff run --release`` runs, the script run from a copy of that
build.

.. list-table:: Slice cells and area by class, release 1.2
   :header-rows: 1

   * - Class
     - 1.125 GHz cells
     - um2
     - 1.25 GHz cells
     - um2
   * - Synthesized logic (registers)
     - 12,002 (3,743)
     - 2,225.0 (1,368.4)
     - 11,933 (3,743)
     - 2,218.9 (1,371.1)
   * - Port buffers
     - 310
     - 23.5
     - 310
     - 23.1
   * - Planned fan-out trees, ``scan_en`` tree
     - 136, 265
     - 9.6, 27.7
     - 97, 194
     - 7.3, 21.2
   * - Placement and routing repair
     - 1,085
     - 86.8
     - 1,081
     - 82.2
   * - Clock tree (SRAM clock buffers)
     - 176 (4)
     - 46.2 (1.3)
     - 323 (4)
     - 50.3 (1.3)
   * - Spares
     - 266
     - 22.2
     - 266
     - 22.2
   * - Hold buffers
     - 2,256
     - 193.7
     - 2,322
     - 194.2
   * - Total (sign-off)
     - 16,496
     - 2,634.6
     - 16,526
     - 2,619.4
   * - Taps (apart)
     - 1,236
     - 36.0
     - 1,236
     - 36.0

.. list-table:: Hold buffers by the kind of endpoint, release 1.2 (buffers / chains)
   :header-rows: 1

   * - Kind
     - Slice 1.125 GHz
     - Slice 1.25 GHz
     - Top 1.125 GHz
     - Top 1.25 GHz
   * - Port paths
     - ``bc_*`` 594 / 208, ``req_*`` 173 / 58, ``hz_tag*`` 21 / 8, ``rst_n`` 2 / 1
     - ``bc_*`` 524 / 208, ``req_*`` 170 / 58, ``hz_tag*`` 20 / 8, ``rst_n`` 2 / 1
     - ``upd_*`` 169 / 65
     - ``upd_*`` 195 / 64, ``lkp*_rsp_*`` 99 / 99
   * - SRAM pins
     - 923 / 416
     - 945 / 426
     - 264 / 133
     - 238 / 162
   * - Scan inputs
     - 522 / 514
     - 642 / 637
     - 78 / 77
     - 53 / 53
   * - Register to register
     - 21 / 15
     - 19 / 15
     - 0
     - 0
   * - Total
     - 2,256 / 1,220
     - 2,322 / 1,353
     - 511 / 275
     - 585 / 378

The chip's hold buffers are four slices and the top: 9,535 at 1.125 GHz and
9,873 at 1.25 GHz. Every revision of a grade's top has the base's.

.. list-table:: Power by group at the sign-off's power corner (mW), release 1.2
   :header-rows: 1

   * - Group
     - Slice 1.125 GHz
     - Slice 1.25 GHz
   * - SRAM macros
     - 19.865
     - 21.197
   * - Clock network
     - 1.512
     - 1.632
   * - Registers
     - 2.560
     - 2.870
   * - Combinational logic
     - 0.536
     - 0.601
   * - Total
     - 24.474
     - 26.301
   * - Leakage (within the groups)
     - 0.5195
     - 0.5194

.. list-table:: Top cells and area by class, release 1.2 (base revision)
   :header-rows: 1

   * - Class
     - 1.125 GHz cells
     - um2
     - 1.25 GHz cells
     - um2
   * - Synthesized logic (registers)
     - 6,043 (1,482)
     - 975.4 (540.1)
     - 6,297 (1,482)
     - 995.1 (539.8)
   * - Port buffers
     - 466
     - 42.0
     - 473
     - 41.1
   * - ``scan_en`` tree, tie cells
     - 79, 28
     - 9.2, 1.2
     - 79, 28
     - 9.2, 1.2
   * - Placement and routing repair
     - 1,226
     - 107.9
     - 1,294
     - 110.7
   * - Clock tree (SRAM clock buffers)
     - 87 (7)
     - 18.3 (1.3)
     - 121 (7)
     - 18.9 (0.8)
   * - Spares
     - 190
     - 15.9
     - 190
     - 15.9
   * - Hold buffers
     - 511
     - 43.8
     - 585
     - 49.7
   * - Total (sign-off)
     - 8,630
     - 1,213.8
     - 9,067
     - 1,241.8

The late change adds 24 cells to these, and the fixed revisions none.

.. list-table:: Top power by group (mW), release 1.2 (base revision)
   :header-rows: 1

   * - Group
     - 1.125 GHz
     - 1.25 GHz
   * - SRAM macros and the four slices
     - 129.221
     - 138.875
   * - Clock network
     - 0.834
     - 0.957
   * - Registers
     - 1.253
     - 1.390
   * - Combinational logic
     - 0.193
     - 0.229
   * - Total
     - 131.501
     - 141.451
   * - Leakage (within the groups)
     - 0.904
     - 0.905

The top's macro group holds the slices at their own sign-off power. The
release 1.2 figures of the top come from a rebuild of commit ``13cdfd1``
(``make gds-slice views-slice gds-top`` for each grade), whose sign-off
power, 131.50 and 141.45 mW, and areas equal release 1.2's, and from
sign-off runs of its placement and power checks.

Causes and fixes
----------------

Each change was first judged at global route on the 1.125 GHz slice, from
release 1.2's placement (``make grt-slice`` on a copy of its build), and
kept only where it paid. Hold cells are the instances that hold repair made.

.. list-table:: Hold repair variants at global route, 1.125 GHz slice
   :header-rows: 1

   * - Variant
     - Hold cells
     - Setup WNS
     - Overflow after repair
   * - Release 1.2: repair at the tree and at global route, 15 ps, buffers
     - 2,256
     - +95.9
     - 30 tracks
   * - 6 ps at both stages, buffers
     - 1,992
     - +138.0
     - 12 tracks
   * - Global route only, 10 ps, buffers
     - 1,574
     - +97.6
     - 98 tracks
   * - 6 ps at both stages, delay cells
     - 1,035
     - +90.4
     - 170 tracks
   * - Global route only, 10 ps, delay cells
     - 989
     - +97.6
     - 10 tracks

Delay cells
~~~~~~~~~~~

The flow bars the kit's ``*xp*`` cells for pin access, and with them the
delay cells HB1xp67 to HB4xp67. At FF an HB4xp67 gives 34 to 41 ps for
0.102 um2, a BUFx2 13 to 19 ps for 0.073 um2, so hold repair needed two to
three buffers for each delay cell. Hold repair may now use them
(``repair_hold`` in ``flow/common.tcl``). They drive weakly: in the first
full run seven of them ended ahead of long nets with 321 to 379 ps of slew
at sign-off, against the 320 ps limit. The slews are now repaired 30%
inside the limit after each hold pass, and hold repaired again, which left
no slew miss on either grade.

Where hold is repaired
~~~~~~~~~~~~~~~~~~~~~~

Repaired after the tree, on placement estimates, the SRAM inputs and the
broadcast inputs took buffers that routing later made unneeded: on release
1.2's routed slice ``u_l1.u_mem/wd_in[115]`` kept 89.9 ps of hold behind
three buffers worth 57 ps. Hold is now repaired at global route only. The
margin follows from the measured spreads below.

Hold margin
~~~~~~~~~~~

``make hold-spreads`` (``flow/hold_spreads.tcl``, ``flow/hold_spreads.py``)
times every endpoint at FF at each stage and in flat timing, and reports
the spread by endpoint class over endpoints with less than 40 ps. On the
1.125 GHz layouts of this release (working build of commit ``d78537b``,
the top's column after the clock-gate change below):

.. list-table:: Hold spreads at FF (ps: mean / worst / 1%)
   :header-rows: 1

   * - Spread
     - Slice, 1.125 GHz
     - Slice, 1.25 GHz
     - Top, 1.125 GHz
   * - Routed against the global route estimate, scan inputs
     - +0.5 / -12.2 / -4.9
     - -0.1 / -12.3 / -3.6
     - +0.1 / -10.8 / -3.1
   * - Routed against the estimate, register inputs
     - -0.2 / -8.8 / -4.1
     - -0.1 / -6.2 / -3.9
     - +2.2 / -1.1 / -1.1
   * - Routed against the estimate, SRAM inputs
     - +7.5 / -7.7 / -5.0
     - +8.4 / -4.2 / -0.9
     - -0.6 / -12.3 / -12.3
   * - Flat against the block alone, internal endpoints
     - -3.8 worst (SRAM inputs), 0.0 elsewhere
     - -3.2 worst (SRAM inputs), 0.0 elsewhere
     - 0.0
   * - Flat against the top with the slices' views
     -
     -
     - -0.2 at the slice pins (views 0.2 ps optimistic), -0.3 worst at
       registers fed by the slices, 0.0 elsewhere

The slice repairs to 8 ps beyond its 8 ps uncertainty, which covers the
99th percentile of both spreads together. The tail, a few scan inputs and
SRAM inputs that lose up to 12 ps to routing, is caught by the slice's ECO
stage, which now repairs any endpoint left under 3 ps. The ECO stage had
timed without wires: ``flow/slice/eco.tcl`` called the extraction without
reading the result back, so its count of failing endpoints was taken on no
wires. It now reads the extraction through a SPEF, as the top's does. The
endpoints that need more than 8 ps are the top's four ``scan_in`` to scan
input paths, which lose up to 7.1 ps from the global route's estimate to
routing and keep 9.4 ps (routed) and 9.7 ps (flat), and are left as they
are.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port had a minimum delay of 0 from the mean clock arrival in
both modes. ``make port-budgets`` (``flow/top/port_budgets.tcl``) measures
in flat timing at FF the earliest arrival that the top gives each port
group, from release 1.2's layouts, and the budgets are those less 15 ps
(*Dalaba-ALPM specification*, section Hold budgets). The broadcast, tag,
reset and scan groups gained 25 to 75 ps. The requests came out negative:
they arrive 2 to 3 ps before the slice's own clock, so release 1.2's budget
of 0 was looser than flat timing allowed, and only the slice's 15 ps margin
had covered it. ``make check-budgets`` fails on that: on release 1.2's SDCs
it failed ``req_key``, ``req_tag`` and ``req_valid`` at both grades, and
``make check-budgets-fault`` shows it failing on a raised line-data budget.

The shift SDC had 0 on every input, and the hold repair read only the
functional SDC. The budgets stand in both SDCs, and the slice's repairs at
global route, in the recovery stage and in the ECO stage time the shift mode
in scenes of its own, read before any parasitics so that these reach them
too. On this release's layouts (after the clock-gate change below) ``make
check-budgets`` leaves 0.2 to 29.6 ps of margin at 1.125 GHz and 7.5 to
47.3 ps at 1.25 GHz, in both modes. The thinnest is ``hz_conflict`` at
1.125 GHz, whose budget of 40 ps meets the 40.2 ps that the rebuilt top
gives it. It passes, with the slice's own hold margin behind it, but a
rebuilt top that delivers it earlier would fail the check.

SRAM pins
~~~~~~~~~

The SRAMs' Liberty gives a flat 50 ps setup and hold at every input, for
any slew. The SDC's 10% derates on the SRAMs act on their delays, not on
these checks. On release 1.2's routed 1.125 GHz slice at FF the SRAM clocks
arrived at 97.4 to 128.3 ps against the registers' 117.4 ps mean, and every
SRAM input kept 28 to 52 ps of hold with 518 ps or more of setup. So the
skew was not the cause: the 50 ps hold against about 40 ps of clock-to-Q is,
and the SRAM inputs were over-buffered from the tree stage's estimates.
Clocking the SRAMs earlier would cost nothing in setup, but their pins sit
40 to 90 um above the rows at the north edge and no faster wire was tried.
With the repair at global route, the SRAM inputs take delay cells ahead of
them.

Scan paths
~~~~~~~~~~

A scan flop's QN drives the next scan input with no cell between, so any
link into a register clocked later than its source fails hold at FF: 514
scan inputs sat behind hold buffers at 1.125 GHz, 648 at 1.25 GHz. After the
tree, ``flow/scan_order.tcl`` stitches each chain again with the same
flip-flops and ports, grouping them by clock leaf and visiting the leaves
in falling arrival where that costs little wire (a late link is priced as
30 um). On release 1.2's placement the scan inputs behind hold buffers fell
to 38 and 77, and the scan links grew from 8,033 to 9,751 um (1.125 GHz);
the routed total grew by 0.2%. The scan shift runs of the slice and of all
four tops pass at both grades.

Clock trees
~~~~~~~~~~~

The slice insertions of 187.9 and 191.6 ps are the sign-off's figure, which
counts the port's BUFx4 driver. The 162.7 ps (release 1.0.1) and 174.1 ps
(release 1.1) are the views' figure (``Views: SS clk insertion``), which
leaves it out. On one measure the growth was small: 174.1 to 179.6 ps at
1.25 GHz. Rebuilt to the tree stage, releases 1.0.1 and 1.1 showed the same
thing as release 1.2: the four SRAM clock buffers hang on the root buffer's
net, whose wire to the north edge loads it with 24 fF, and that put every
register 20 to 30 ps later. From release 1.1 to 1.2 the 1,727 registers that
no clock gate drives also went from depth 5 to depth 6. The SRAM buffers
now hang on a feed buffer of their own on the port's net, over a repeater.

.. list-table:: Slice insertion at SS (ps)
   :header-rows: 1

   * - Grade
     - Views, release 1.2
     - Views, release 1.3
     - Sign-off, release 1.2
     - Sign-off, release 1.3
   * - 1.125 GHz
     - 182.3
     - 158.0
     - 187.9
     - 172.7
   * - 1.25 GHz
     - 179.6
     - 162.2
     - 191.6
     - 177.2

The registers now come earlier than the SRAMs, which costs SRAM inputs hold
and SRAM reads setup: on the 1.25 GHz slice hold cells rose from 578 to 806
and the recovered area fell by 16 um2. The 1.25 GHz slice meets 174.1 ps on
the views' measure, on which that figure was taken, and misses it by 3.1 ps
on the sign-off's, whose extra 13 ps is the port's driver.

The top's registers follow the slices: at 1.25 GHz they arrive at 322.1 ps
at sign-off (``clock_latency_ns`` of the ``alpm_1250`` run at commit
``62f2717``), within release 1.1's 327.9 ps (release 1.2: 345.2 ps; the flow's own report gives 321.8 ps
against release 1.1's 327.9 ps, the figure quoted for it).

The event counter's carry on ``alpm_1250``: on the top rebuilt on the new
slices it was no longer the worst setup path (third, +35.2 ps in the flow's
final timing; the worst was ``upd_valid`` into the update queue's input
clock gate, +23.1 ps there and +19.1 ps at sign-off, taken up below).
After the clock-gate change the flow's worst setup endpoints are
``u_slot_decision.bc_line_data[71]`` at +54.5 ps and the carry into
``counter[6][30]`` at +59.5 ps. The figures that follow were measured
before that change. The counter's bits span four
clock leaves on two level-5 branches, and every one of the 13 counters
spans four to six leaves. For ``counter[4]`` the launch clock arrives at
355.4 ps (late) and the capture clock at 297.5 ps (early), with
``clkbuf_leaf_4_clk/Y`` as the common pin. CRPR gives back 37.2 ps (port
and trunk 12.3 ps, the balance chain of three BUFx4 9.8 ps, tree levels 0
to 4 15.2 ps). Of the 20.6 ps left after the branch point, 9.4 ps is real
skew (the branch ``clknet_5_2`` is heavier: the SRAM clock buffers of
``u_master_l2_bank1`` and ``u_master_leaf`` hang on level-5 nets, 8.3 fF of
wire against 2.5 fF), 3.3 ps late derate, 2.5 ps early derate and 5.4 ps
the minimum against the maximum pin capacitance. A trial that moved the
two leaf buffers ``clkbuf_leaf_28`` and ``clkbuf_leaf_29`` (BUFx12f) from
LVT to RVT gave the counter 8.4 ps and left the worst slack as it was; it
was not put into the flow, and the counter's skew stays open.

The top's clock gates
~~~~~~~~~~~~~~~~~~~~~

Once the tops had been rebuilt on the new slices, the 1.25 GHz top's worst
setup path was ``upd_valid`` into the enable of the update queue's input
clock gate: +23.1 ps in the flow and +19.1 ps at sign-off, under the top's
20 ps. Two attempts at the top's ECO stage (paths under 20 ps repaired to
25 ps, then under 25 ps to 30 ps) resized three cells and left both figures
as they were. The data path is short (the port's buffer, an AND2, two
inverters and an OR2, 176 ps from the port), and the gate's clock arrives
88 ps before the registers' (258.0 against 346.3 ps at SS), as a gate's
clock does. The rest was the gate's own setup of 87.0 ps: the repairs had
sized the synthesized ICGx2 up to an ICGx8DC. In the Liberty the DC clock
gates (ICGx2p67DC to ICGx8DC) need 74 to 85 ps of enable setup at SS for a
fast edge, against 41 to 46 ps for ICGx1 to ICGx5::

  ICGx5_ASAP7_75t_L     ENA setup  46.1  46.5  47.2  45.9  52.4 ...
  ICGx8DC_ASAP7_75t_L   ENA setup  77.4  74.9  77.9  85.7  94.7 ...

The top's stages now keep the DC clock gates out of repair
(``top_dont_use_cells``). The slice keeps them, since its setup has room
and its layouts stay as they are. Both grades' tops were rebuilt, and the
sign-off runs with ``--record`` on the working build of ``d78537b`` give:

.. list-table:: Tops before and after the clock-gate change (base revision, sign-off)
   :header-rows: 1

   * - Figure
     - 1.125 GHz, before
     - 1.125 GHz, after
     - 1.25 GHz, before
     - 1.25 GHz, after
   * - Setup at SS / hold at FF (ps)
     - +60.0 / +10.8
     - +70.8 / +9.0
     - +19.1 / +11.8
     - +56.2 / +9.3
   * - Power (mW)
     - 131.506
     - 131.468
     - 141.395
     - 141.279
   * - Top's clock network (mW)
     - 0.892
     - 0.857
     - 1.093
     - 0.968
   * - Cells in the flow's final report / sign-off cell area (um2)
     - 8,567 / 1,206.7
     - 8,396 / 1,194.7
     - 8,616 / 1,217.0
     - 8,735 / 1,233.5
   * - Registers' mean clock arrival at SS (ps)
     - 319.6
     - 320.1
     - 322.1
     - 321.2

At 1.125 GHz the change also brings the top's power under release 1.2's
131.501 mW. At 1.25 GHz the top gains 119 cells in the flow's count, among them 57
more HB1xp67 delay cells, and its power still falls.

Recovery stage
~~~~~~~~~~~~~~

``flow/slice/recover.tcl`` runs after detailed routing. It downsizes cells
and moves LVT cells to RVT with the router's power recovery down to 27 ps of
setup at SS, with port buffers, the clock and ``scan_en`` trees, the planned
fan-out trees, spares, taps and macros kept, then legalizes and routes the
changed cells again. With buffer removal allowed, the 1.25 GHz slice ended
1 ps under the margin and the repair was taken back whole, so buffers stay.
On release 1.2's routed slices it saved 20 um2 at 1.125 GHz (2,634.6 to
2,614.4 um2) and 18 um2 at 1.25 GHz, and spent setup from +118.4 to +30.8 ps
and from +68.4 to +39.5 ps at sign-off. In this release's flow it saves
37 um2 at 1.125 GHz (2,523.2 to 2,486.6 um2 in the flow's count) and 13 um2
at 1.25 GHz (2,481.4 to 2,468.6). Release 1.2's slice was about 98% RVT (313
LVT cells), so the leakage it saves is small; this release's slices have
504 LVT and 14,372 RVT cells (1.125 GHz) and 757 and 14,021 (1.25 GHz).

Utilization
~~~~~~~~~~~

The routed slice has 51.4% (1.125 GHz) and 51.3% (1.25 GHz), inside 52% +/- 1,
so its outline and pins stay as release 1.2 put them.

The write-error fix on rebuilt tops
-----------------------------------

The fix's script reads registers and nets by query, and on the rebuilt tops
it failed four ways before it ran clean on all four revisions:

- The QN net of ``u_apb.request_write`` got a 0.1 um M6 jog between two M5
  tracks, and a copy of ``apb_penable`` went onto M6 and M7, though their
  global routes stayed on M5 and below. Routing them again after detailed
  routing left most of them on M6 and M7. The base top now blocks M6 and M7 over the APB
  block and its ports between the slice columns (``flow/top/global_route.tcl``).
- The select inverter took the port group's only INVx2, and the net to the
  register side came from a group 160 um away (512 ps of slew). Gates now
  take INVx1 before INVx2 within a group.
- At 1.25 GHz synthesis' setup decode stood by the APB block, 150 um from
  the ports, and its wire to the port group reached 337 ps of slew. The
  decode is taken only within 40 um of the ports, and the port decode is
  made anew otherwise.
- A NOR2xp33 left three end-of-line misses on M2, and a NOR2x1's output had
  no access point. Gates take the x1 cells first, and a spare whose pins the
  router can't reach is left out and the fix made again.

On the layouts of commit ``62f2717`` the fix used 27 spares and 54 nets
at 1.125 GHz (``spare_g03_nor2s_0`` left out as unreachable) and 27 spares
and 55 nets at 1.25 GHz. The crossing from the port group to the register
side was 175 um of wire from the port group's INVx2 to
``spare_g01_nand2_1/A`` at 1.125 GHz. The flow's own final timing read
306.1 ps of slew at that pin (312.2 ps on the late change's fixed top), and
a sign-off run of an earlier build of the same layout read 345.4 ps there in
``func`` and ``shift`` at SS, against the 320 ps limit. A spare buffer as
repeater in the middle of the crossing was tried first: no spare group
stands between the APB ports and the error register (the keep-out and the
centre column lie between), so the nearest buffer was in the port group
itself, and the flow then read 308.3 ps. The trial was taken back.

The slew was mostly the INVx2's own, driving the wire's capacitance. The
crossing carried 32.3 fF of wire against 23.3 fF on the 1.25 GHz crossing,
which is about as long (162 um), because its M5 track ran at the least
spacing between busy neighbours. The scratch session now routes every
changed net whose pins lie more than 100 um apart (half perimeter) with the
clock tree's non-default rule, which doubles the spacing at the default
width. On the same layouts the slowest edge of all changed nets fell to
237.2 ps (base) and 219.1 ps (late change), and ``signoff run --only
electrical`` passed on ``alpm_metal`` and ``alpm_eco_metal`` (13 of 13
items each). The fix's final step now fails when any changed net's edge is
over 280 ps, since the sign-off read 13% more than the flow at that pin.
``make metal-slew-fault`` drives the crossing with an INVx1 in place of its
INVx2 and must fail there. On this release's tops it was caught at 297.5 ps
(1.125 GHz) and 310.4 ps (1.25 GHz). Routed without the rule, the rebuilt
1.125 GHz top of this release (after the clock-gate change above) reads
217.8 ps, so the rule is now a guard rather than the cure.

On this release's layouts the fix uses 27 spares at both grades, with 54
nets at 1.125 GHz and 55 at 1.25 GHz. The slowest edges on its nets are
219.7 and 236.5 ps at 1.125 GHz (base and late change) and 179.5 and
188.2 ps at 1.25 GHz.

Release 1.3
-----------

Figures of commit ``d78537b``, whose layouts release 1.3 builds: the
sign-off runs with ``--record`` of all ten configurations on its working
build (their figures are in ``runs/signoff.csv``), and ``make breakdown``,
``make hold-spreads``, ``make check-budgets`` and flat timing on the same
build. The slices' layouts are those of commit ``62f2717``, whose runs gave
the same slice figures.

.. list-table:: Slice cells and area by class, release 1.2 against 1.3
   :header-rows: 1

   * - Class
     - 1.125 GHz, 1.2
     - 1.125 GHz, 1.3
     - 1.25 GHz, 1.2
     - 1.25 GHz, 1.3
   * - Synthesized logic
     - 12,002 / 2,225.0
     - 11,983 / 2,220.5
     - 11,933 / 2,218.9
     - 11,916 / 2,209.3
   * - Port buffers
     - 310 / 23.5
     - 310 / 21.9
     - 310 / 23.1
     - 310 / 22.2
   * - Fan-out trees, ``scan_en`` tree
     - 136 + 265 / 37.3
     - 136 + 265 / 37.1
     - 97 + 194 / 28.5
     - 97 + 193 / 28.2
   * - Placement and routing repair
     - 1,085 / 86.8
     - 1,139 / 80.1
     - 1,081 / 82.2
     - 1,108 / 77.3
   * - Clock tree
     - 176 / 46.2
     - 178 / 46.8
     - 323 / 50.3
     - 325 / 51.0
   * - Spares
     - 266 / 22.2
     - 266 / 22.2
     - 266 / 22.2
     - 266 / 22.2
   * - Hold buffers
     - 2,256 / 193.7
     - 865 / 63.3
     - 2,322 / 194.2
     - 829 / 60.1
   * - Total (sign-off ``placed_cells`` / ``cell_area_um2``)
     - 16,496 / 2,634.6
     - 15,142 / 2,491.9
     - 16,526 / 2,619.4
     - 15,044 / 2,470.5

The slice's area falls 5.4% at 1.125 GHz and 5.7% at 1.25 GHz, against the
targets of 2,529 and 2,514 um2.

.. list-table:: Hold buffers by kind, release 1.2 against 1.3 (buffers)
   :header-rows: 1

   * - Kind
     - Slice 1.125 GHz
     - Slice 1.25 GHz
     - Top 1.125 GHz
     - Top 1.25 GHz
   * - Port paths
     - 790 to 165 (``bc_*`` 38, ``req_*`` 127)
     - 716 to 129 (``req_*`` 129)
     - 169 to 68 (``upd_*`` 68)
     - 294 to 100 (``upd_*`` 69, ``lkp*_rsp_*`` 31)
   * - SRAM pins
     - 923 to 671
     - 945 to 638
     - 264 to 195
     - 238 to 250
   * - Scan inputs
     - 522 to 15
     - 642 to 47
     - 78 to 142
     - 53 to 84
   * - Register to register
     - 21 to 14
     - 19 to 15
     - 0 to 0
     - 0 to 0
   * - Total
     - 2,256 to 865
     - 2,322 to 829
     - 511 to 405
     - 585 to 434

The chip's hold buffers (four slices and the top) fall from 9,535 to 3,865
at 1.125 GHz (40.5%) and from 9,873 to 3,750 at 1.25 GHz (38.0%), against
the target of 55%. What remains: the SRAM inputs, whose views ask 50 ps of hold
at every input against about 40 ps of clock-to-Q; the request ports, which
arrive 2 to 3 ps before the slice's own clock and keep the 15 ps budget
margin; at the top, the update and response ports, which the top's tree
stage repairs against the slices' views with 10 ps of margin; and at the
top the scan inputs, whose chains the top does not stitch again.

.. list-table:: Power by group (mW), release 1.2 against 1.3
   :header-rows: 1

   * - Group
     - Slice 1.125 GHz
     - Slice 1.25 GHz
     - Top 1.125 GHz
     - Top 1.25 GHz
   * - SRAM macros (tops: with the slices)
     - 19.865 to 19.864
     - 21.197 to 21.197
     - 129.221 to 129.186
     - 138.875 to 138.718
   * - Clock network
     - 1.512 to 1.527
     - 1.632 to 1.646
     - 0.834 to 0.857
     - 0.957 to 0.968
   * - Registers
     - 2.560 to 2.556
     - 2.870 to 2.845
     - 1.253 to 1.255
     - 1.390 to 1.398
   * - Combinational logic
     - 0.536 to 0.517
     - 0.601 to 0.574
     - 0.193 to 0.170
     - 0.229 to 0.196
   * - Total
     - 24.474 to 24.464
     - 26.301 to 26.262
     - 131.501 to 131.468
     - 141.451 to 141.279
   * - Leakage (within the groups)
     - 0.51954 to 0.51945
     - 0.51936 to 0.51935
     - 0.90447 to 0.90425
     - 0.90534 to 0.90509

Both tops meet their power target, and so do their other revisions
(``alpm_eco`` 131.484, ``alpm_metal`` 131.468 and ``alpm_eco_metal``
131.485 mW against 131.52, 131.50 and 131.52 mW; ``alpm_1250_eco``
141.299, ``alpm_1250_metal`` 141.282 and ``alpm_1250_eco_metal``
141.302 mW against 141.47, 141.45 and 141.47 mW). Leakage is lower on
every level, by 0.01 to 0.25 uW. Release 1.2's leakage to five places comes
from power-only sign-off runs of a rebuild of its commit.

.. list-table:: Clock and slacks, release 1.2 against 1.3
   :header-rows: 1

   * - Figure
     - 1.125 GHz, 1.2
     - 1.125 GHz, 1.3
     - 1.25 GHz, 1.2
     - 1.25 GHz, 1.3
   * - Slice insertion at SS, sign-off (views)
     - 187.9 (182.3)
     - 172.7 (158.0)
     - 191.6 (179.6)
     - 177.2 (162.2)
   * - Top's registers, mean arrival at SS (sign-off)
     - 327.8
     - 320.1
     - 345.2
     - 321.2
   * - Slice setup / hold (sign-off, ps)
     - +118.4 / +13.3
     - +53.0 / +8.8
     - +68.4 / +12.0
     - +30.8 / +13.2
   * - Top setup / hold (sign-off, base, ps)
     - +52.1 / +10.4
     - +70.8 / +9.0
     - +32.2 / +10.3
     - +56.2 / +9.3
   * - Flat setup / hold at FF (base, ps)
     - +48.1 / +10.5
     - +38.2 / +9.3
     - +26.9 / +11.0
     - +23.5 / +9.6
   * - Clock balance, flat, SS and FF (ps, every revision)
     - 2.7, 6.5
     - 6.5 to 6.6, 2.4
     - 6.6, 6.0
     - 2.0 to 2.8, 2.6 to 3.0

What failed or went unchecked
-----------------------------

- The first full run with delay cells broke the slew limit at seven of them
  (above).
- The 1.25 GHz top's sign-off setup stood at +19.1 ps, against the 20 ps
  target, after two attempts at the top's ECO stage (paths under 20 ps
  repaired to 25 ps, then under 25 ps to 30 ps), which changed three
  endpoints and left the flow's figure at +23.1 ps. The third attempt went
  to the cause, the DC clock gate's setup (above), and gives +56.2 ps.
- On the first rebuilt tops the 1.125 GHz top's power was 0.005 mW over
  release 1.2's, with the top's clock network 0.058 mW dearer. The
  clock-gate change brings it to 131.468 mW. Leakage is lower on every
  level, but only by 0.01 to 0.25 uW (power table above). How it splits
  between the SRAMs and the standard cells was not read.
- The two fixed 1.125 GHz tops failed the sign-off's slew limit at
  ``spare_g01_nand2_1/A`` until the long nets' rule (above).
- The top's clock tree was not looked into further. On the first rebuilt
  1.125 GHz top it had 111 buffers (60 of them BUFx4) against release
  1.2's 72 (2 BUFx4).
- The recovery stage's power recovery is taken back whole when it ends under
  its margin. Buffers are not removed for that reason.
- SRAM clocks that arrive early were not tried (above).
- ``make hold-spreads`` reads the flat timing of the base top only.
