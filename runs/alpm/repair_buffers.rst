Buffers that no limit asked for
===============================

The top's repair after global routing added 1,598 buffers on 1,436 nets
(8,470 to 10,320 placed cells with 252 hold buffers) on commit ``a3774f6``.
The router's log named the cause::

    [INFO RSZ-9972] Found 1568 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 1598 buffers in 1436 nets.
    [WARNING RSZ-9976] Among hardened blocks, switching neighbours may throw wires with edges over 71.518. ...

These are the router's own cures against crosstalk: it sharpens the edges of
nets into and over hardened blocks, of resets and of block inputs, against a
slew target of its own (71.5 ps here) well inside the Liberty limit of 320 ps
and the SDC's. The sign-off times without crosstalk, and no limit of the
specification asks for them. The router's settings file
(``tools/router_settings.tcl``, applied at the floorplan and kept in the
database) now turns them off. Slew, capacitance, fan-out, setup and hold are
still repaired.

The slice's repairs show no such pattern: its global-route repair added 23
buffers for two slew limits, and its other buffers are the clock tree, the
port buffers and the hold buffers that the SRAM inputs and the scan paths
need (1,988 at the clock tree stage, 281 after global routing).

.. list-table:: Top, whole sign-off before (``c159baf``) and after this round
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed cells
     - 10,320
     - 8,845
   * - Buffers (flow report)
     - 4,124
     - 2,540
   * - Cell area
     - 1,357.5 um2
     - 1,235.3 um2
   * - Power with the slices (leakage, clock)
     - 131.48 mW (0.91, 0.92)
     - 131.51 mW (0.90, 0.96)
   * - Setup, SS / hold, FF
     - +45.6 / +8.0 ps
     - +42.0 / +7.5 ps

The after column comes from the top's first whole run on the new layout
(37.6 minutes; crossings, levels and record failed there and are mended in
the final run, ``signoff.rst``). The layout also changed in other ways in
that round: a larger outline around the new slice, lighter ``scan_en`` trees
and a deeper clock tree (mean insertion 288 to 344 ps, ``clock_balance.rst``),
so power and slack do not move by the buffers alone.

What each class of added buffer serves, in the final top:

.. list-table::
   :header-rows: 1

   * - Class (stage)
     - Count
     - Limit or path it serves
   * - Port buffers (placement)
     - 311 inputs, 159 outputs
     - The specification's port drivers and loads, and the sign-off rule of a buffer at each switching port
   * - Buffers behind tie cells (placement, RSZ-9912)
     - 28
     - The tie cells' Liberty capacitance and slew limits, where one tie cell held many pins or long wires
   * - Placement repair
     - 48 in 47 nets
     - Slew limit: 12 nets over it, the others nearer to it than routing may add (RSZ-9914 flagged 37)
   * - Hold buffers (clock tree)
     - 471
     - Hold, 8 ps uncertainty, at FF and SS
   * - Repair after global routing
     - 1 for slew, 13 for hold
     - Slew limit; hold
   * - Balance stage
     - 0 new, 3 leaf buffers resized
     - Clock balance with the slices (``clock_balance.rst``)

The clock tree stage's hold buffers rose from 208 to 471: the tree now aims
the slices early, and the paths from the slices into the top's registers
carry that skew until the balance stage takes it back after routing. They are
placed for the hold limit as it stood at that stage and were left in.
