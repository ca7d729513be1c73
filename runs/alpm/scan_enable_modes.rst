scan_en timed by mode
=====================

Flat timing missed setup by 16.5 ps at SS in func mode (commit ``a3774f6``),
on ``scan_en`` into the test enables of the slices' pivot-row clock gates.
That path is never exercised in functional operation: the test controller
holds ``scan_en`` at 0 there, and the specification has no at-speed shift.
Shift mode, on the other hand, held ``scan_en`` at 1 by case analysis, so the
enable's own transitions into the scan flip-flops' select pins and the clock
gates' test enables were timed in no mode at all.

Both levels now constrain ``scan_en`` as what it is. In ``func`` it is held
at 0 by case analysis, and the top's exception that bounded ``scan_en`` into
the APB clock's registers goes with it. In ``shift`` it is an ordinary input
with 30% of the 10 ns period, counted from the mean clock arrival like the
other ports, so shift, capture and the enable's own paths are all timed
there. The specification (sections Design and Slice port budgets) and the
integration notes state what the test controller must hold.

The at-speed sizing of the enable trees went with the old budget. Leaf
buffers keep 32 loads, but the levels above are BUFx8 in place of BUFx12f,
the top's upper levels take eight loads in place of four, and the branches
to the slices are BUFx8 repeaters in place of BUFx16f. The slew limit is
what these sizes now serve: the slowest leaf in flat timing has a 165 ps
edge against the 320 ps limit, and sign-off's electrical check passes at both
levels.

.. list-table:: Enable trees
   :header-rows: 1

   * - Level
     - Before
     - After
   * - Slice (3,775 loads)
     - 128 BUFx4, 4 BUFx12f, 1 BUFx12f
     - 128 BUFx4, 4 BUFx8, 1 BUFx8
   * - Top (1,477 loads)
     - 128 BUFx4, then 32, 8, 2 and 1 BUFx12f; BUFx16f to the slices
     - 64 BUFx4, 8 BUFx8, 1 BUFx8; three BUFx8 to each pair of slices

.. list-table:: Flat timing, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Before: setup / hold
     - After: setup / hold
   * - func, SS
     - -16.5 (``scan_en``) / +35.1
     - +37.0 / +24.6
   * - func, FF
     - +211.3 / +11.2
     - +252.7 / +10.0
   * - shift, SS
     - +149.7 / +35.1
     - +196.7 / +24.6
   * - shift, FF
     - +534.4 / +11.2
     - +556.7 / +10.0

The "after" column is flat timing on the final layouts of this round
(``make flat-timing``, reports ``build/alpm/reports/flat_*.rpt``). In shift
mode the worst ``scan_en`` path into a slice now ends at pivot row 18's clock
gate in slice 0 with 6,225.7 ps to spare::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice0/u_pivots.g_row[18].u_gate.u_icg
         3    4.6   27.5    9.5 3376.9 ^ scan_en (in)
         1    8.5   28.4   44.5 3421.4 ^ scan_en_west_slices_0_buffer/Y (BUFx8_ASAP7_75t_R)
        ...
        29   40.3  165.3  144.5 3853.2 ^ u_slice0/scan_en_tree_0_47_buffer/Y (BUFx4_ASAP7_75t_R)

With ``scan_en`` held at 0 in func mode, the scan flip-flops' select pins are
untimed there, and the clock tree stage's timing repair rebuffered one link
of chain 17 with an inverter pair (QN to INVx1 to INVx1 to the next SI). The
floorplan check stopped at that link; it now follows inverters and counts
their parity, and a copy with one inverter put ahead of a scan flop's SI
fails it (``make check-floorplan-top-fault``). The scan shift simulation
passes on the routed top.

Two sign-off items followed from the change. The crossings check found the
resets' paths into their synchronizers unlisted in shift mode, now that
``scan_en`` is free there; they got an entry of their own. And the
``exceptions`` figure of the slice went from 0 to 1, the case analysis.
