Slice views and the top's clock balance
=======================================

The slice's Liberty view gave its clock pin 48 to 138 ps of insertion at SS
(``min_clock_tree_path`` and ``max_clock_tree_path``), while its registers
saw the clock about 167 ps after the pin in flat timing. The top's tree
balances its own registers against that figure, so on commit ``a3774f6`` it
clocked them 43.1 ps ahead of the slices' at SS and 31.0 ps at FF, and the
hand-off view misstated the block.

Views
-----

Two things were wrong. The view sessions timed the slice straight after
extraction, and that in-memory reading gave the clock nets about half the
load that the same extraction gives once written to SPEF and read back, as
flat timing and the sign-off do (slice registers at a 134 ps mean against
185 ps, late, at SS). And the model's two clock tree paths are the earliest
and the latest sink, SRAMs included, not the registers' mean. Each view
session now reads its SPEF back before it writes the model, and then moves
both clock tree paths to the registers' mean arrival (the sign-off
installation's ``mean_clock_arrival``), keeping their rise with input slew::

    Views: SS clk insertion 162.7 ps, the registers' mean (the model gave 100.4 to 180.0 ps)
    Views: FF clk insertion 100.3 ps, the registers' mean (the model gave 75.6 to 113.3 ps)
    Views: TT clk insertion 122.5 ps, the registers' mean (the model gave 83.9 to 136.4 ps)

Balance
-------

With true views the rebuilt top still clocked the slices late: the tree is
planned on estimated wires, and those came out about 60 ps long for the
top's registers and 38 to 49 ps long for the slices' pins once routed and
extracted. The two errors differ, so no single correction of the estimate
could fix it. The top now builds its tree against copies of the slice's
views with 30 ps more insertion at SS (19 ps at FF), so the slices' pins come
out early, and a new stage after detailed routing (``flow/top/balance.tcl``)
delays each pin to its target on extracted parasitics. For each slice it
tries no buffer, one or two buffers beside the leaf buffer, and every size
and threshold voltage of a leaf buffer that drives slice pins alone, keeps the
choice with the smallest error over SS and FF, reroutes those nets and trims
threshold voltages once more on the routed result::

    Balance: before u_slice0  SS  -10.9 ps  FF   -3.6 ps
    Balance: before u_slice2  SS   -0.1 ps  FF    0.9 ps
    Balance: u_slice0 gets no buffer, its driver clkbuf_leaf_0_clk goes from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, 1.8 ps at worst by estimate
    Balance: u_slice2 gets no buffer, its driver clkbuf_leaf_1_clk goes from BUFx8_ASAP7_75t_L to BUFx3_ASAP7_75t_L, 0.2 ps at worst by estimate
    Balance: after  u_slice0  SS   -1.8 ps  FF    0.2 ps
    Balance: after  u_slice2  SS   -0.6 ps  FF   -0.5 ps

A first try with 55 ps of aim balanced to 5.7 ps, but the tree then delayed
all of the top's registers to meet the slices and the mean insertion rose to
389 ps at SS. With 30 ps, the top's mean is 342 ps. Flat timing states the
balance (``Clock balance`` line) and ``make flat-timing-check`` fails where
the means lie more than 10 ps apart. It failed once on the rebuilt slice
under the old top, with 33.7 ps.

.. list-table:: Mean clock arrival at the registers in flat timing (ps)
   :header-rows: 1

   * - Layout
     - SS: top / slices
     - SS spread
     - FF: top / slices
     - FF spread
   * - ``a3774f6``, old views
     - 286.3 / 328.9 to 329.4
     - 43.1
     - 170.7 / 201.0 to 201.8
     - 31.0
   * - True views, no aim or balance
     - 318.7 / 335.8 to 347.1
     - 28.4
     - 192.5 / 203.4 to 209.6
     - 17.1
   * - Aim 55 ps, balance stage
     - 388.8 / 385.1 to 390.8
     - 5.7
     - 234.3 / 229.7 to 232.1
     - 4.6
   * - Aim 30 ps, balance stage (final)
     - 342.4 / 340.5 to 342.2
     - 2.0
     - 207.7 / 205.4 to 207.0
     - 2.2

Error of the views
------------------

``make view-error`` times the paths across the slices' edges at the top with
the slices by their views (``flow/top/boundary_timing.tcl``) and sets the
worst slack of each group beside flat timing's. On the final layout:

.. list-table:: Worst slack, top with views against flat (ps)
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Hazard tag into the slices
     - 349.3 / 349.0
     - 253.3 / 253.7
     - 609.4 / 609.0
     - 109.9 / 110.2
   * - Hazard conflict to the decision register
     - 365.0 / 365.8
     - 203.7 / 202.3
     - 611.3 / 611.4
     - 88.3 / 87.5
   * - Broadcast into the slices
     - 182.7 / 182.5
     - 208.8 / 209.1
     - 543.3 / 543.2
     - 92.7 / 92.9
   * - Requests into the slices
     - 205.5 / 204.6
     - 62.6 / 59.6
     - 349.1 / 350.2
     - 23.0 / 22.1
   * - Results out of the slices
     - 198.5 / 196.1
     - 116.1 / 122.5
     - 329.3 / 328.8
     - 53.1 / 54.2

The views are within 1.4 ps on the hazard loop and the broadcast. The
request and result paths differ by up to 6.4 ps, because their port budgets
count from the mean clock arrival: at the top with views that is the top's
registers alone, and in flat timing every register, slices included. Before
the balance, with the same views, those two groups differed by 15 to 30 ps
for that reason.
