Worst paths of the final layouts
================================

These are the worst setup path at SS and the worst hold path at FF, in
functional mode, of each final layout of release 1.2 at both speed grades.
The figures come from the whole sign-off runs and the flat timing on the
working build of the commits that land release 1.2's spare cells and
write-error fix, whose layouts the release's clean runs rebuild. The slices
and the tops come from the sign-off command's timing reports of each
configuration (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
in which a top is timed with the slices by their views. Flat timing comes
from ``flat_func_SS.rpt`` and ``flat_func_FF.rpt`` of each revision
(sections "Worst setup path of each group" and "Worst hold path of each
group"), with the slices' own netlists and parasitics in place.

Times are in ps. The sign-off reports give ns, and their lines below are
converted. Each excerpt keeps the launch and capture registers and a few
cells of the data path, and leaves out the clock tree's buffers.

For the fixed revisions each worst path was also looked up in the fixed
top's netlist to see whether it runs through a net of the fix (named
``metal_*``) or a spare cell (``spare_g*``).

Summary
-------

The worst slack of each level, in ps, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Level
     - 1.125 GHz, setup SS
     - 1.125 GHz, hold FF
     - 1.25 GHz, setup SS
     - 1.25 GHz, hold FF
   * - Slice
     - +118.4
     - +13.3
     - +68.4
     - +12.0
   * - Top, base
     - +52.1
     - +10.4
     - +32.2
     - +10.3
   * - Top, late change
     - +52.1
     - +10.4
     - +32.3
     - +10.3
   * - Top, base with the fix
     - +52.1
     - +10.4
     - +31.7
     - +10.3
   * - Top, late change with the fix
     - +52.1
     - +10.4
     - +31.3
     - +10.4
   * - Flat, base
     - +48.1
     - +10.5
     - +26.9
     - +11.0
   * - Flat, late change
     - +48.1
     - +10.5
     - +26.9
     - +11.0
   * - Flat, base with the fix
     - +47.4
     - +10.5
     - +26.5
     - +11.0
   * - Flat, late change with the fix
     - +47.4
     - +10.5
     - +26.1
     - +11.0

1.125 GHz grade
---------------

alpm_slice
~~~~~~~~~~

Setup at SS, +118.4 ps. Level 2's window register reaches its count
register through the node-count logic. The window's decode of the candidate
bitmap positions drives an AND2 of fan-out 18, and the group counts, cut at
the match, follow as a chain of AO and OA gates, 14 cells from the
register's output to the D input::

  Startpoint: u_level2.r8_window[3]$_DFF_P_
  Endpoint:   u_level2.r9_counts[10]$_DFF_P_
     208.1  ^ u_level2.r8_window[3]$_DFF_P_/CLK (SDFHx1)
     319.0  ^ u_level2.r8_window[3]$_DFF_P_/QN (SDFHx1)
     451.1  v _13547_/Y (AND2x2)
     711.0  v _13573_/Y (AO331x1)
     922.5  ^ _13700_/Y (OA21x2)
     922.5  ^ u_level2.r9_counts[10]$_DFF_P_/D (SDFHx1)
    1040.9  data required time
     118.4  slack (MET)

Hold at FF, +13.3 ps. This is a scan path. The QN output of a pivot entry's
key register drives the scan input of the select stage's length register
with no cell between. The launch register is clocked through its row's
clock gate on a short branch of the tree (106.8 ps), and the capture
register at the end of a leaf (128.7 ps). scan_en is held at 0 in
functional mode, but the hold check on SI stays::

  Startpoint: u_pivots.g_row[6].row_key[12]$_DFF_P_
  Endpoint:   u_select.r3_length[1]$_DFF_P_ (SI)
      92.6  ^ u_pivots.g_row[6].u_gate.u_icg/GCLK (ICGx8DC)
     106.8  ^ u_pivots.g_row[6].row_key[12]$_DFF_P_/CLK (SDFHx1)
     146.0  v u_pivots.g_row[6].row_key[12]$_DFF_P_/QN (SDFHx1)
     146.4  v u_select.r3_length[1]$_DFF_P_/SI (SDFHx1)
     128.7  ^ u_select.r3_length[1]$_DFF_P_/CLK (capture)
     133.1  data required time (uncertainty 8.0, CRPR -10.5, hold 6.9)
      13.3  slack (MET)

alpm
~~~~

Setup at SS, +52.1 ps. The worst path is the carry of the idle-cycle
counter's 32-bit increment (``u_core_regs``, ``counter[4]``) from bit 0
into bit 30. It passes 16 gates, eleven of them OR gates of strength 1
and 2. The launch clock arrives at 351.4 ps and the capture clock at
302.7 ps into the next cycle, with 40.8 ps of reconvergence credit::

  Startpoint: u_core_regs.counter[4][0]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[4][30]$_SDFFE_PP0P_
     351.4  ^ u_core_regs.counter[4][0]$_SDFFE_PP0P_/CLK (SDFHx1)
     483.1  v u_core_regs.counter[4][0]$_SDFFE_PP0P_/QN (SDFHx1)
     553.0  v _09609_/Y (OR5x1)
     886.2  v _09681_/Y (OR4x1)
    1060.5  ^ _09708_/Y (INVx1)
    1124.5  ^ u_core_regs.counter[4][30]$_SDFFE_PP0P_/D (SDFHx1)
    1176.6  data required time
      52.1  slack (MET)

Hold at FF, +10.4 ps. The worst hold path is a scan path from the tag
table into the slot decision. The QN output of tag entry 4's bit 6 drives the scan input of
``u_slot_decision.hz_tag[6]`` directly. The capture register is clocked
through the slot decision's line clock gate, 31.9 ps after the launch
register::

  Startpoint: u_tag_table.entry_tag[4][6]$_DFFE_PP_
  Endpoint:   u_slot_decision.hz_tag[6]$_SDFF_PP0_ (SI)
     184.3  ^ u_tag_table.entry_tag[4][6]$_DFFE_PP_/CLK (SDFHx1)
     223.9  v u_tag_table.entry_tag[4][6]$_DFFE_PP_/QN (SDFHx1)
     224.0  v u_slot_decision.hz_tag[6]$_SDFF_PP0_/SI (SDFHx1)
     177.6  ^ u_slot_decision.u_line_gate.u_icg/GCLK (ICGx3)
     216.2  ^ u_slot_decision.hz_tag[6]$_SDFF_PP0_/CLK (SDFHx1)
     213.6  data required time (uncertainty 8.0, CRPR -17.7, hold 7.1)
      10.4  slack (MET)

alpm_eco
~~~~~~~~

The late change adds 24 cells away from both paths, and its worst paths are
those of alpm. Setup at SS is +52.1 ps on the same counter path (arrival
1124.8 ps, required 1176.9 ps), and hold at FF is +10.4 ps from
``u_tag_table.entry_tag[4][6]`` to the scan input of
``u_slot_decision.hz_tag[6]``.

alpm_metal
~~~~~~~~~~

Both worst paths are identical to those of alpm, and neither touches a
``metal_*`` net or a spare cell. Setup at SS is +52.1 ps from
``counter[4][0]`` to ``counter[4][30]`` (arrival 1124.5 ps, required
1176.6 ps), and hold at FF is +10.4 ps from ``u_tag_table.entry_tag[4][6]``
to the scan input of ``u_slot_decision.hz_tag[6]``.

The holds counter's path (``counter[2][1]`` to ``counter[2][31]``) comes
second with +52.2 ps, against +53.7 ps in alpm. It touches no net of the
fix either, but its launch clock leaf (``clknet_leaf_22_clk``) and the start
register's output net run one M4 track from the new branches of
``_01120_``, ``_01122_`` and ``_02629_`` to spare inputs, and gain 0.38 fF
and 0.10 fF.

The fix's own path, from ``apb_penable`` through ``spare_g00_aoi21_0`` and
``spare_g01_oai21_0`` to ``u_apb.error``, is the worst setup path of the
apb_pclk group, with +2262.3 ps. The branch on ``_02629_``, a net of the
APB request word's decode, raises that net from 0.07 fF to 3.6 fF, and the
max-delay paths from ``u_apb.request_word`` to ``u_core_regs.response_data``
lose 56.1 ps by it (+178.8 ps against +234.9 ps in alpm).

alpm_eco_metal
~~~~~~~~~~~~~~

Both worst paths are identical to those of alpm_eco, and neither touches a
``metal_*`` net or a spare cell. Setup at SS is +52.1 ps from
``counter[4][0]`` to ``counter[4][30]`` (arrival 1124.8 ps, required
1176.9 ps), and hold at FF is +10.4 ps from ``u_tag_table.entry_tag[4][6]``
to the scan input of ``u_slot_decision.hz_tag[6]``. As in alpm_metal, the
holds counter's path comes second with +52.2 ps (+53.7 ps in alpm_eco),
and the fix's own path from ``apb_penable`` to ``u_apb.error`` is the worst
of the apb_pclk group, with +2258.9 ps. The max-delay paths from
``u_apb.request_word`` have +178.7 ps, against +234.8 ps in alpm_eco.

Flat timing at 1.125 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

All four revisions pass flat timing at both corners with no failing
endpoint. Their clock balance (the spread of the mean clock arrivals of the
top and the four slices, at most 10 ps) and commit term (the slack at the
decision register's input, ``u_slot_decision.bc_pivot_we``) are:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - Clock balance SS
     - Clock balance FF
     - Commit term, setup SS
     - Commit term, hold FF
   * - alpm
     - 2.7
     - 6.5
     - +170.6
     - +49.2
   * - alpm_eco
     - 2.6
     - 6.7
     - +145.7
     - +45.1
   * - alpm_metal
     - 2.7
     - 6.5
     - +171.8
     - +49.2
   * - alpm_eco_metal
     - 2.6
     - 6.7
     - +147.3
     - +45.1

Setup at SS, base, +48.1 ps. This is the counter path of the top, now with
the slices' own clock loads on the tree (launch clock 350.1 ps, capture
clock 301.6 ps into the next cycle, CRPR 40.6 ps)::

  Startpoint: u_core_regs.counter[4][0]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[4][30]$_SDFFE_PP0P_
     350.1  clock network delay (propagated)
     482.8  v u_core_regs.counter[4][0]$_SDFFE_PP0P_/QN (SDFHx1)
     552.9  v _09609_/Y (OR5x1)
    1063.4  ^ _09708_/Y (INVx1)
    1127.8  ^ u_core_regs.counter[4][30]$_SDFFE_PP0P_/D (SDFHx1)
    1175.9  data required time
      48.1  slack (MET)

The late change has the identical worst setup path, +48.1 ps from
``counter[4][0]`` to ``counter[4][30]`` (arrival 1128.3 ps, required
1176.5 ps).

Setup at SS, base and late change with the fix, +47.4 ps. In the fixed
revisions the worst setup path is the holds counter's (``counter[2]``),
which is second in alpm and alpm_eco with +48.8 ps. The idle-cycle
counter's path keeps +48.1 ps and is now second. The carry runs from bit 1
into bit 31 through 13 gates, eleven of them OR gates, and touches no
``metal_*`` net and no spare cell. As at the top, its launch clock leaf and
the start register's output net run beside new wiring of the fix. The data
arrives 1.4 ps later than in alpm (1132.4 ps against 1131.0 ps), and the
required time is unchanged. In alpm_metal the launch clock arrives at
354.2 ps and the capture clock at 303.2 ps into the next cycle, with
CRPR 40.7 ps::

  Startpoint: u_core_regs.counter[2][1]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[2][31]$_SDFFE_PP0P_
     354.2  clock network delay (propagated)
     479.5  v u_core_regs.counter[2][1]$_SDFFE_PP0P_/QN (SDFHx1)
     534.8  v _07834_/Y (OR3x1)
     918.5  v _07842_/Y (OR5x1)
    1132.4  ^ u_core_regs.counter[2][31]$_SDFFE_PP0P_/D (SDFHx1)
    1179.8  data required time
      47.4  slack (MET)

alpm_eco_metal has the identical worst setup path, +47.4 ps from
``counter[2][1]`` to ``counter[2][31]`` (arrival 1133.0 ps, required
1180.4 ps, against 1131.6 ps and 1180.4 ps in alpm_eco).

Hold at FF, base and late change, +10.5 ps. The worst hold path is a scan
path from the slot decision's broadcast pivot data into the fences counter
(``counter[3]``), with no cell between the QN output and the scan input.
The late change has the identical path::

  Startpoint: u_slot_decision.bc_pivot_data[32]$_DFF_P_
  Endpoint:   u_core_regs.counter[3][27]$_SDFFE_PP0P_ (SI)
     184.2  clock network delay (propagated)
     220.7  v u_slot_decision.bc_pivot_data[32]$_DFF_P_/QN (SDFHx1)
     220.9  v u_core_regs.counter[3][27]$_SDFFE_PP0P_/SI (SDFHx1)
     214.6  clock network delay (propagated), capture
     210.4  data required time (uncertainty 8.0, CRPR -20.1, hold 7.9)
      10.5  slack (MET)

The fixed revisions have the identical worst hold path, +10.5 ps from
``u_slot_decision.bc_pivot_data[32]`` to the scan input of
``counter[3][27]``, and it touches no ``metal_*`` net and no spare cell.

1.25 GHz grade
--------------

alpm_slice_1250
~~~~~~~~~~~~~~~

Setup at SS, +68.4 ps. The worst path runs from level 1's child base
register through the node address adder, which adds the external counts to
the base, into the node address register. It runs through six full adders (``FAx1``), an
OR3 and three inverters, and ends in the pair ``remap2225`` and
``remap2226``::

  Startpoint: u_level1.r6_child_base[2]$_DFF_P_
  Endpoint:   u_level1.r7_node[6]$_DFF_P_
     206.8  ^ u_level1.r6_child_base[2]$_DFF_P_/CLK (SDFHx1)
     308.2  v u_level1.r6_child_base[2]$_DFF_P_/QN (SDFHx1)
     365.1  ^ _13808_/CON (FAx1)
     677.2  v _13831_/SN (FAx1)
     796.6  v _13839_/CON (FAx1)
     864.6  ^ remap2226/Y (OAI22x1) -> u_level1.r7_node[6]$_DFF_P_/D
     933.0  data required time
      68.4  slack (MET)

Hold at FF, +12.0 ps. A broadcast input reaches an update register through
its port buffer and one hold buffer. The input's minimum delay of zero
counts from the mean clock arrival at the registers (108.7 ps)::

  Startpoint: bc_pivot_data[33] (input port clocked by clk)
  Endpoint:   u_update.pivot_record[33]$_DFF_P_
     108.7  v input external delay
     127.2  v input1992/Y (BUFx2)
     155.9  v hold3867/Y (BUFx4)
     156.0  v u_update.pivot_record[33]$_DFF_P_/D (SDFHx1)
     144.0  data required time (clock 128.7, uncertainty 8.0, hold 7.3)
      12.0  slack (MET)

alpm_1250
~~~~~~~~~

Setup at SS, +32.2 ps. As at 1.125 GHz, an event counter of
``u_core_regs`` is the worst path, here the lookup counter of lane 3
(``counter[8]``). The carry from bit 3 into bit 30 passes 16 gates, mostly
OR and AND gates of strength 1. The launch clock arrives at 372.9 ps and the
capture clock at 317.6 ps into the next cycle, with 34.1 ps of
reconvergence credit::

  Startpoint: u_core_regs.counter[8][3]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[8][30]$_SDFFE_PP0P_
     372.9  ^ u_core_regs.counter[8][3]$_SDFFE_PP0P_/CLK (SDFHx1)
     472.8  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
     536.6  v _10667_/Y (OR5x1)
     844.4  ^ _10737_/Y (AND5x1)
    1075.1  v u_core_regs.counter[8][30]$_SDFFE_PP0P_/D (SDFHx1)
    1107.3  data required time
      32.2  slack (MET)

Hold at FF, +10.3 ps. A scan input reaches the scan input of a tag table
register through its port buffer and a load buffer. The input's minimum
delay of zero counts from the mean clock arrival (194.6 ps), and the capture
register's clock arrives at 223.3 ps::

  Startpoint: scan_in[16] (input port clocked by clk)
  Endpoint:   u_tag_table.entry_valid[25]$_SDFFE_PP0P_ (SI)
     194.6  v input external delay
     214.3  v input1951/Y (BUFx2)
     234.6  v load_slew2222/Y (BUFx3)
     245.1  v u_tag_table.entry_valid[25]$_SDFFE_PP0P_/SI (SDFHx1)
     234.8  data required time (clock 223.3, uncertainty 8.0, hold 3.5)
      10.3  slack (MET)

alpm_1250_eco
~~~~~~~~~~~~~

Setup at SS, +32.3 ps on the counter path of alpm_1250. The arrival and
the required time are those of alpm_1250 to 0.1 ps, and the slacks differ
by 0.03 ps, which rounds the other way::

  Startpoint: u_core_regs.counter[8][3]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[8][30]$_SDFFE_PP0P_
    1075.1  data arrival time
    1107.3  data required time
      32.3  slack (MET)

Hold at FF, +10.3 ps. The worst hold path is identical to that of
alpm_1250, from ``scan_in[16]`` to the scan input of
``u_tag_table.entry_valid[25]``.

alpm_1250_metal
~~~~~~~~~~~~~~~

Setup at SS, +31.7 ps on the counter path of alpm_1250, 0.5 ps less. The
path touches no ``metal_*`` net and no spare cell. Its launch clock leaf
(``clknet_leaf_58_clk``) and the start register's output net, however, run
beside new wiring of the fix (``_01123_`` and ``metal_word_upper`` along
the leaf, ``_01124_`` along the output net) and gain 0.09 fF and 0.02 fF.
The launch clock therefore arrives 0.2 ps later and the data 0.5 ps later
than in alpm_1250::

  Startpoint: u_core_regs.counter[8][3]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[8][30]$_SDFFE_PP0P_
     373.1  ^ u_core_regs.counter[8][3]$_SDFFE_PP0P_/CLK (SDFHx1)
     473.3  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
    1075.6  v u_core_regs.counter[8][30]$_SDFFE_PP0P_/D (SDFHx1)
    1107.3  data required time
      31.7  slack (MET)

Hold at FF, +10.3 ps. The worst hold path is identical to that of
alpm_1250, from ``scan_in[16]`` to the scan input of
``u_tag_table.entry_valid[25]``, and it touches no ``metal_*`` net and no
spare cell.

The fix's own path, from ``apb_paddr[6]`` through
``spare_g00_aoi21_0`` and ``spare_g00_oai21_0`` to ``u_apb.error``, is the
worst setup path of the apb_pclk group, with +2230.8 ps.

alpm_1250_eco_metal
~~~~~~~~~~~~~~~~~~~

Setup at SS, +31.3 ps on the counter path of alpm_1250_eco, 1.0 ps less.
The path touches no ``metal_*`` net and no spare cell. As in
alpm_1250_metal, the launch clock leaf and the start register's output net
run beside new wiring of the fix (``_01123_`` and ``metal_writable`` along
the leaf, ``_00561_`` and ``_01124_`` along the output net) and gain 0.14 fF
and 0.05 fF, so the launch clock arrives 0.3 ps later and the data 0.9 ps
later than in alpm_1250_eco::

  Startpoint: u_core_regs.counter[8][3]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[8][30]$_SDFFE_PP0P_
     373.2  ^ u_core_regs.counter[8][3]$_SDFFE_PP0P_/CLK (SDFHx1)
     473.7  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
    1076.0  v u_core_regs.counter[8][30]$_SDFFE_PP0P_/D (SDFHx1)
    1107.3  data required time
      31.3  slack (MET)

Hold at FF, +10.4 ps. The worst hold path differs from that of
alpm_1250_eco, but only by order. It is the scan path inside the update
queue from the head's valid register to the scan input of a head word
register, which has the same figures in alpm_1250_eco. There the path from
``scan_in[16]`` was the worst with +10.34 ps, about 0.01 ps ahead of this
one. In this revision the ``scan_in[16]`` path reads +10.4 ps and comes
second. Neither path touches a
``metal_*`` net or a spare cell. The capture register is clocked through
the head's clock gate::

  Startpoint: u_update_queue.head_valid$_SDFFE_PP0P_
  Endpoint:   u_update_queue.head_word[55]$_DFF_P_ (SI)
     193.1  ^ u_update_queue.head_valid$_SDFFE_PP0P_/CLK (SDFHx1)
     227.3  v u_update_queue.head_valid$_SDFFE_PP0P_/QN (SDFHx1)
     227.5  v u_update_queue.head_word[55]$_DFF_P_/SI (SDFHx1)
     211.5  ^ u_update_queue.u_head_gate.u_icg/GCLK (ICGx8DC)
     228.1  ^ u_update_queue.head_word[55]$_DFF_P_/CLK (SDFHx1)
     217.2  data required time (uncertainty 8.0, CRPR -23.7, hold 4.7)
      10.4  slack (MET)

The fix's own path, from ``apb_paddr[6]`` through ``spare_g00_aoi21_0`` and
``spare_g00_oai21_0`` to ``u_apb.error``, is the worst setup path of the
apb_pclk group, with +2226.4 ps.

Flat timing at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~

All four revisions pass flat timing at both corners with no failing
endpoint:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Revision
     - Clock balance SS
     - Clock balance FF
     - Commit term, setup SS
     - Commit term, hold FF
   * - alpm_1250
     - 6.6
     - 6.0
     - +136.9
     - +55.5
   * - alpm_1250_eco
     - 6.6
     - 6.0
     - +92.7
     - +34.4
   * - alpm_1250_metal
     - 6.6
     - 6.0
     - +137.9
     - +55.5
   * - alpm_1250_eco_metal
     - 6.6
     - 6.0
     - +92.9
     - +34.4

Setup at SS, base, +26.9 ps. This is the lane 3 lookup counter path of the
top (launch clock 369.2 ps, capture clock 314.5 ps into the next cycle,
CRPR 33.7 ps)::

  Startpoint: u_core_regs.counter[8][3]$_SDFFE_PP0P_
  Endpoint:   u_core_regs.counter[8][30]$_SDFFE_PP0P_
     369.2  clock network delay (propagated)
     470.6  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
     534.8  v _10667_/Y (OR5x1)
     845.3  ^ _10737_/Y (AND5x1)
    1077.2  v u_core_regs.counter[8][30]$_SDFFE_PP0P_/D (SDFHx1)
    1104.2  data required time
      26.9  slack (MET)

The late change has the identical worst setup path, +26.9 ps from
``counter[8][3]`` to ``counter[8][30]`` (arrival 1077.2 ps, required
1104.2 ps).

The fixed revisions keep this path as their worst, at +26.5 ps (base with
the fix) and +26.1 ps (late change with the fix). It touches no ``metal_*``
net and no spare cell in either. The launch side is slower by the
capacitance of the fix's neighbouring wires, as at the top::

  alpm_1250_metal
     369.4  clock network delay (propagated)
     471.1  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
    1077.7  data arrival time
    1104.2  data required time
      26.5  slack (MET)

  alpm_1250_eco_metal
     369.5  clock network delay (propagated)
     471.5  v u_core_regs.counter[8][3]$_SDFFE_PP0P_/QN (SDFHx1)
    1078.1  data arrival time
    1104.2  data required time
      26.1  slack (MET)

Hold at FF, all four revisions, +11.0 ps. The worst hold path is a scan
path inside the update queue, from the head's valid register to the scan
input of a head word register, with no cell between. The path is identical in the four
revisions (same registers and slack), and in the fixed revisions it
touches no ``metal_*`` net and no spare cell::

  Startpoint: u_update_queue.head_valid$_SDFFE_PP0P_
  Endpoint:   u_update_queue.head_word[55]$_DFF_P_ (SI)
     189.7  clock network delay (propagated)
     224.4  v u_update_queue.head_valid$_SDFFE_PP0P_/QN (SDFHx1)
     224.6  v u_update_queue.head_word[55]$_DFF_P_/SI (SDFHx1)
     224.4  clock network delay (propagated), capture
     213.7  data required time (uncertainty 8.0, CRPR -23.4, hold 4.7)
      11.0  slack (MET)
