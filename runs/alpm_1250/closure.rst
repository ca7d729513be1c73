The 1.25 GHz grade, both levels and both revisions
==================================================

The grade starts from the release layouts timed at 800 ps
(``release_layouts_at_800.rst``): flat timing missed by 51.9 ps on 63
endpoints in five classes, the slice alone by 13.2 ps and the top alone by
46.9 ps. Each class was closed at its cause, and the same fixes went into
the 1.125 GHz grade, which was rebuilt and signed off again.

Classes and their fixes
-----------------------

.. list-table::
   :header-rows: 1

   * - Class at 800 ps (release layouts)
     - Cause
     - Fix (record)
     - Worst slack after, 1.25 GHz
   * - ``u_core_regs.counter`` (48, -51.9 ps)
     - synthesis built the increments as ripple chains that met its own
       estimate by 1 ps, with no derate in it
     - synthesis estimate with the sign-off's 5% derate, and the top
       synthesized for 800 ps (``../alpm/counter.rst``)
     - not among the failing or worst classes; flat worst +25.7 ps
   * - Master SRAMs to ``u_slot_decision.bc_line_data`` (10, -36.9 ps)
     - placed and sized for 888.9 ps
     - built for 800 ps; shorter clock tree (``../alpm/clock_tree_plan.rst``)
     - passes
   * - ``u_master.read_mem`` to ``u_engine.state`` (1, -10.7 ps)
     - as above
     - as above
     - passes
   * - Slice ``u_update.line_mem`` to ``u_level1.pending_data`` (4, -24.8 ps)
     - the placer's slew repair strung 26 buffers and inverters in a chain
       on a 273-load enable
     - planned trees for every net of 48 loads or more
       (``../alpm_slice/buffering.rst``)
     - three tree stages, over +400 ps at 888.9 ps
   * - Slice views' minimum period at the top (-24.8 ps)
     - views written from the 888.9 ps slice
     - views of the grade's own slice
     - passes

SLVT was not needed: every level of both grades has 0% SLVT
(``make check-vt``), with LVT on 2% to 11% of the cells.

Results
-------

Figures of the layouts that commit ``4fa4780`` builds (release 1.1): the
grade with the 1.125 GHz grade's pins (``pins.rst``) and the ports' buffers
mended after each setup repair (``../alpm/port_buffers.rst``). Slack in ps;
sign-off is the whole run of the sign-off command in the clean
``make signoff GRADE=1250`` of that commit (``../make_signoff.rst``), flat is
``make flat-timing-check GRADE=1250`` and ``flat-timing-check-eco`` in the
same run. The figures of the working build of commit ``08c370a``, before
the pins were fixed, are the "own pins" column of ``pins.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``alpm_slice_1250``
     - ``alpm_1250``
     - ``alpm_1250_eco``
   * - Sign-off (whole run), setup SS / hold FF
     - SIGNOFF PASS, +60.7 / +7.6
     - SIGNOFF PASS, +39.8 / +9.9
     - SIGNOFF PASS, +39.8 / +9.9
   * - Flat setup SS / hold FF, func
     -
     - +37.5 / +10.3
     - +37.5 / +10.3
   * - Flat setup SS, shift
     -
     - +144.0
     - +144.0
   * - Clock balance SS / FF
     -
     - 3.0 / 6.1 ps
     - 3.0 / 6.1 ps
   * - Commit term (flat, SS)
     -
     - +134.0
     - +98.7 (35.3 spent of the 60 kept)
   * - Utilization, outline
     - 52.0% of 14,474.6 um2, die 15,533 um2
     - 438.91 x 291.60 um, 127,987 um2
     - same
   * - Power (workload), IR drop
     - 26.21 mW, 0.20%
     - 141.10 mW with the slices, 0.55%
     - 141.12 mW, 0.55%
   * - Cells (SLVT)
     - 15,950 (0%)
     - 8,551 (0%)
     - 8,575 (0%), 24 added by the late change

The slice's hold at FF is its thinnest figure: +7.6 ps on the port path
``bc_pivot_data[17]`` to ``u_update.pivot_record[17]``, with the input's
minimum delay of 0 ps at the mean clock arrival. The slice's worst setup
path runs from a pivot entry's prefix length into the compare stage
(``u_pivots.g_row[6].row_length[4]`` to ``u_compare.r2_match[6]``); the
top's, from the master table's level-2 bank 1 SRAM into the slot
decision's broadcast line register (``../worst_paths.rst``).

The top's clock reaches its registers at 327.9 ps (SS, mean; the top's
final clock report) against 354.1 ps in a build of the grade with the old
tree. At 1.125 GHz the slice's
own tree came out 26.6 ps longer than the released one (189.3 against
162.7 ps of insertion in its views), and the top's registers, which follow
the slices, arrive at 343.7 ps, no earlier than the released 342.4 ps. The
balance stage removed 259 of 676 hold buffers at 1.25 GHz and 251 of 707 at
1.125 GHz (its log line ``Balance:`` in the same run).

Every project step of ``make signoff GRADE=1250`` passed in that run, from
the layout stages and hand-off views to the pins, VT, scan, reset,
equivalence and late-change testbench checks and every planted fault; its
verdict lines are in ``../make_signoff.rst``.
