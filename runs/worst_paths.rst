Worst paths of the final layouts, 1.125 GHz grade
==================================================

These are the worst setup path at SS and the worst hold path at FF, in
functional mode, of each final layout of release 1.0 (commit 4420496, whose
layouts release 1.0.1 rebuilds unchanged). The slice and the top come from
the sign-off command's timing reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the runs ``signoff run --release`` on
alpm_slice, alpm and alpm_eco). Flat timing comes from ``make flat-timing``
and ``make flat-timing-eco`` (``flat_func_SS.rpt`` and ``flat_func_FF.rpt``,
section "Worst setup path of each group"). Times are in ps.

alpm_slice
----------

Setup at SS, +75.7 ps. An update line register drives a decode that fans out
to level 1's pending-data enables, and the repair built it as a chain of 26
buffers and inverters in series instead of a tree::

  Startpoint: u_update.line_mem[0]$_DFF_P_
  Endpoint:   u_level1.pending_data[121]$_DFFE_PP_
     188.1  u_update.line_mem[0]$_DFF_P_/CLK
     297.3  v .../QN (SDFHx1), then NAND2x1, OR2x2
     379.1  v rebuffer1349/Y (INVx2)      first of 26 rebuffer cells, fan-out 1 to 15
     903.9  ^ rebuffer1572/Y (BUFx2)      last of them
     929.9  ^ remap2434/Y (AO22x1) -> u_level1.pending_data[121]/D
    1005.5  data required time
      75.7  slack (MET)

Hold at FF, +3.6 ps. A broadcast input with a minimum input delay of zero
at the mean clock arrival reaches an update register through its port buffer
and one hold buffer::

  Startpoint: bc_pivot_data[58] (input port clocked by clk)
  Endpoint:   u_update.pivot_record[58]$_DFF_P_
     98.7  v bc_pivot_data[58] (in), external delay at the mean arrival
    114.3  v input2182/Y (BUFx2)
    130.2  v hold4413/Y (BUFx2) -> D
    126.6  data required time (clock 110.6, uncertainty 8.0, hold 8.0)
      3.6  slack (MET)

alpm
----

Setup at SS, +42.0 ps (the top's own netlist with the slices by their
views). The 32-bit statistics counter ``counter[9]`` is incremented through
a ripple of about 20 AND and OR gates of strength 1::

  Startpoint: u_core_regs.counter[9][1]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[9][31]$_SDFFE_PP0P_
    1161.3  data arrival time
    1203.4  data required time
      42.0  slack (MET)

Hold at FF, +7.5 ps. A scan input reaches a read-data register's scan input
through its port buffer. scan_en is held at 0 in functional mode, but the
hold check on SI stays::

  Startpoint: scan_in[19] (input port clocked by apb_pclk)
  Endpoint:   u_apb.read_data[31]$_SDFF_PP0_ (SI)
     88.4  v scan_in[19] (in)
    104.1  v input2034/Y (BUFx3)
    115.7  v u_apb.read_data[31]$_SDFF_PP0_/SI
    108.1  data required time
      7.5  slack (MET)

alpm_eco
--------

The late change adds 24 cells away from both paths, and the worst paths are
those of alpm: setup at SS +42.1 ps on ``counter[9][31]`` (arrival 1161.6,
required 1203.7), hold at FF +7.6 ps on ``u_apb.read_data[31]`` from
``scan_in[19]``.

Flat timing, base
-----------------

Setup at SS, +37.0 ps. The same counter path as at the top, now with the
slices' own clock loads on the tree. The launch register is clocked at
365.0 ps and the capture register at 320.0 ps, so 45 ps of the period goes
to the tree's spread between two registers a few microns apart::

  Startpoint: u_core_regs.counter[9][1]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[9][31]$_SDFFE_PP0P_
     365.0  clock network delay (launch)
     482.7  v counter[9][1]/QN (SDFHx1)
     538.3  v OR3x1, OR4x1, NOR2x1, then 11 AND2/AND3/AND4 of strength 1
     898.6  ^ _10287_/Y (AND3x1)
    1165.9  v AO331x1 -> counter[9][31]/D
    1202.9  data required time (capture clock 320.0 + 888.9, CRPR 38.2)
      37.0  slack (MET)

Hold at FF, +10.0 ps in the apb_pclk group (``scan_in[19]`` to
``u_apb.read_data[31]``/SI, as at the top) and +11.8 ps in the clk group,
inside slice 3::

  Startpoint: u_slice3/u_pivots.g_row[12].row_version[1]$_DFF_P_
  Endpoint:   u_slice3/u_compare.r2_match[28]$_DFF_P_
      11.8  slack (MET)

Flat timing, late change
------------------------

Setup at SS, +37.0 ps on the same counter path (arrival 1165.9, required
1202.9). The commit term, which the change lengthens, has 145.0 ps. Hold at
FF as in the base: +10.0 ps (apb_pclk) and +11.8 ps (clk, inside slice 3).

1.25 GHz grade
--------------

Worst paths of the grade's final layouts (commit ``4fa4780``; the 1.125
GHz grade's pins, ``alpm_1250/pins.rst``), from the sign-off command's
timing reports of ``alpm_slice_1250`` (whole run) and of ``alpm_1250`` and
``alpm_1250_eco`` (slack runs), and from ``make flat-timing GRADE=1250``
(section "Worst setup path of each group").

alpm_slice_1250, setup at SS, +60.7 ps. A pivot entry's prefix length
into the compare stage's match register for that entry: through a repair
buffer (fan-out 20), an AND2 of fan-out 16 and a chain of AO21, AO221,
OA331 and three AND5 and an AND4 gates::

  Startpoint: u_pivots.g_row[6].row_length[4]$_DFF_P_
  Endpoint:   u_compare.r2_match[6]$_DFF_P_
     862.7  data arrival time
      60.7  slack (MET)

alpm_slice_1250, hold at FF, +7.6 ps. A broadcast input, with a minimum
input delay of zero at the mean clock arrival, straight into an update
register::

  Startpoint: bc_pivot_data[17] (input port clocked by clk)
  Endpoint:   u_update.pivot_record[17]$_DFF_P_
     140.9  data arrival time
       7.6  slack (MET)

alpm_1250 and alpm_1250_eco, setup at SS, +39.8 ps. A read of the master
table's level-2 bank 1 SRAM into the slot decision's broadcast line
register (the SRAM's own delay is from its typical-only view, so the
figure is an estimate)::

  Startpoint: u_master.u_master_l2_bank1.u_mem (rd_out[31])
  Endpoint:   u_slot_decision.bc_line_data[40]$_DFF_P_
    1039.6  data arrival time
      39.8  slack (MET)

alpm_1250 and alpm_1250_eco, hold at FF, +9.9 ps. The engine's read-source
register into the same broadcast line register::

  Startpoint: u_master.read_mem[0]$_DFFE_PP_
  Endpoint:   u_slot_decision.bc_line_data[36]$_DFF_P_
       9.9  slack (MET)

Flat timing, base and late change, setup at SS, +37.5 ps: the master SRAM
path above. Hold at FF: +10.3 ps on the ``read_mem`` path above (clk) and
+13.1 ps from ``scan_in[19]`` to ``u_apb.read_data[29]`` (apb_pclk).
