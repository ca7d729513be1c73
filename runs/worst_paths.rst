Worst paths of the final layouts
================================

These are the worst setup path at SS and the worst hold path at FF, in
functional mode, of each final layout of release 1.3 at both speed grades.
The figures come from the whole sign-off runs and the flat timing on the
working build of commit ``d78537b``, whose layouts the release's clean runs
rebuild. The slices and the tops come from the sign-off command's timing
reports of each configuration (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt``), in which a top is timed with the slices by
their views. Flat timing comes from ``flat_func_SS.rpt`` and
``flat_func_FF.rpt`` of each revision (sections "Worst setup path of each
group" and "Worst hold path of each group"), with the slices' own netlists
and parasitics in place.

Times are in ps. The sign-off reports give ns, and their lines below are
converted. Each excerpt keeps the launch and capture registers and a few
cells of the data path, and leaves out the clock tree's buffers. Every
worst slack below agrees with the ``setup_slack_ns`` and ``hold_slack_ns``
of its run's ``report.json`` to the 0.1 ps shown.

For the fixed revisions each worst path was also looked up in the fixed
top's netlist to see whether it runs through a net of the fix (named
``metal_*``) or a spare cell (``spare_g*``).

Several of these paths start or end at an SRAM pin. The SRAMs have a
typical view only, so those figures are estimates (Dalaba-ALPM integration
notes, section "Estimates").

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
     - +53.0
     - +8.8
     - +30.8
     - +13.2
   * - Top, base
     - +70.8
     - +9.0
     - +56.2
     - +9.3
   * - Top, late change
     - +70.8
     - +9.0
     - +56.2
     - +8.6
   * - Top, base with the fix
     - +70.5
     - +8.9
     - +56.2
     - +9.6
   * - Top, late change with the fix
     - +70.5
     - +8.8
     - +56.2
     - +9.0
   * - Flat, base
     - +38.2
     - +9.3
     - +23.5
     - +9.6
   * - Flat, late change
     - +38.2
     - +9.3
     - +23.5
     - +8.9
   * - Flat, base with the fix
     - +38.2
     - +9.2
     - +23.5
     - +10.1
   * - Flat, late change with the fix
     - +38.2
     - +9.1
     - +23.5
     - +9.5

Against release 1.2 the tops gained setup margin (+70.8 ps against +52.1 ps
at 1.125 GHz, +56.2 ps against +32.2 ps at 1.25 GHz), and the slices, which
release 1.3 rebuilt (Area recovery: hold buffers and clock trees), lost some
(+53.0 ps against +118.4 ps, +30.8 ps against +68.4 ps). Flat setup is now
set inside a slice at both grades. Every path below meets its check, and
none of the fixed revisions' worst paths touches a net of the fix or a
spare cell.

1.125 GHz grade
---------------

alpm_slice
~~~~~~~~~~

Setup at SS, +53.0 ps. The worst path runs from a length carried by the
first half of the longest-length select (R3) through the second half's
length compare into the winner's tag register (R4). Eleven cells lie
between the register's output and the D input, most of them AO and OA
gates, and an OR4 of fan-out 14 takes 111.1 ps of it. The capture clock
arrives at 158.7 ps into the next cycle, with 10.2 ps of reconvergence
credit::

  Startpoint: u_select.r3_length[19]$_DFF_P_
  Endpoint:   u_select.r4_version[4]$_DFF_P_
     194.8  ^ u_select.r3_length[19]$_DFF_P_/CLK (SDFHx1)
     303.5  ^ u_select.r3_length[19]$_DFF_P_/QN (SDFHx1)
     371.9  ^ rebuffer767/Y (BUFx2)
     421.2  v _14652_/Y (INVx1)
     788.6  v _14759_/Y (OR4x1)
     947.8  ^ _14890_/Y (OAI21x1) -> u_select.r4_version[4]$_DFF_P_/D
    1000.8  data required time (uncertainty 25.0, setup 31.9)
      53.0  slack (MET)

The next two paths, from level 2's count register into its leaf address
register (``u_level2.r9_counts[7]`` to ``u_level2.r10_leaf[9]`` and
``r10_leaf[7]``), have +53.4 ps and +53.7 ps.

Hold at FF, +8.8 ps (estimate). Level 1's pending write data reaches the
write data pin of the L1 SRAM through an inverter, a repair buffer and two
hold buffers. The SRAM is clocked through its own feed buffer, repeater and
clock buffer, 34.9 ps after the launch register, and its view asks for
50.0 ps of hold with no reconvergence credit::

  Startpoint: u_level1.pending_data[42]$_DFFE_PP_
  Endpoint:   u_l1.u_mem (wd_in[42])
      98.5  ^ u_level1.pending_data[42]$_DFFE_PP_/CLK (SDFHx1)
     138.1  ^ u_level1.pending_data[42]$_DFFE_PP_/QN (SDFHx1)
     143.8  v _13021_/Y (INVx1)
     158.5  v rebuffer745/Y (BUFx2)
     169.7  v hold2643/Y (BUFx2)
     186.4  v hold3336/Y (BUFx2)
     200.2  v u_l1.u_mem/wd_in[42] (fakeram_256x128)
     133.4  ^ u_l1.u_mem/clk (capture)
     191.4  data required time (uncertainty 8.0, CRPR 0.0, hold 50.0)
       8.8  slack (MET)

The next three hold paths are of the same kind, into L2 bank 0 and L1, with
+11.5 ps to +12.4 ps.

alpm
~~~~

Setup at SS, +70.8 ps (estimate). The worst path starts at the master
table's level-2 bank 1 SRAM and ends at the slot decision's broadcast line
register. The read data passes the master's read multiplexer and the adder
that relocates a moved level-2 line's leaf base (``rd_out[31]`` is the
base's lowest bit and ``bc_line_data[40]`` its highest), 15 cells in all,
most of them full adders and majority gates. The SRAM's clock arrives at
359.0 ps and its read takes 239.8 ps. The capture register is clocked
through the slot decision's line clock gate at 299.7 ps into the next
cycle, with 30.5 ps of reconvergence credit::

  Startpoint: u_master.u_master_l2_bank1.u_mem
  Endpoint:   u_slot_decision.bc_line_data[40]$_DFF_P_
     359.0  ^ u_master.u_master_l2_bank1.u_mem/clk (fakeram_256x128)
     598.8  v u_master.u_master_l2_bank1.u_mem/rd_out[31] (fakeram_256x128)
     650.1  v _07497_/Y (AO222x2)
     727.3  v _07564_/Y (AO22x2)
     773.8  v _07577_/CON (FAx1)
     968.4  ^ _07636_/Y (MAJx2)
    1052.9  ^ _07656_/Y (XOR2x1)
    1091.2  ^ _07657_/Y (AO332x1) -> u_slot_decision.bc_line_data[40]$_DFF_P_/D
    1162.1  data required time (uncertainty 25.0, setup 32.0)
      70.8  slack (MET)

The carry of an event counter of ``u_core_regs``, the kind of path that
was worst in release 1.2, now comes third with +72.1 ps (``counter[3][5]``
to ``counter[3][31]``).

Hold at FF, +9.0 ps. This is a scan path inside ``u_core_regs``. The QN
output of the response error register drives the scan input of error
flag 4 with no cell between. The two registers hang on different leaves,
and the capture clock arrives 28.7 ps after the launch clock::

  Startpoint: u_core_regs.response_error$_SDFFE_PP1P_
  Endpoint:   u_core_regs.errors[4]$_SDFF_PP0_ (SI)
     184.4  ^ u_core_regs.response_error$_SDFFE_PP1P_/CLK (SDFHx1)
     214.7  v u_core_regs.response_error$_SDFFE_PP1P_/QN (SDFHx1)
     214.8  v u_core_regs.errors[4]$_SDFF_PP0_/SI (SDFHx1)
     213.1  ^ u_core_regs.errors[4]$_SDFF_PP0_/CLK (capture)
     205.7  data required time (uncertainty 8.0, CRPR -23.4, hold 8.0)
       9.0  slack (MET)

The worst hold path of the apb_pclk group comes next with +9.2 ps, from
``scan_in[19]`` through its port buffer to the scan input of
``u_apb.read_data[25]``.

alpm_eco
~~~~~~~~

The late change leaves both worst paths as they are in alpm. Setup at SS
is +70.8 ps on the same path from ``u_master.u_master_l2_bank1.u_mem`` to
``u_slot_decision.bc_line_data[40]`` (arrival 1091.2 ps, required
1162.0 ps), and hold at FF is +9.0 ps from
``u_core_regs.response_error`` to the scan input of
``u_core_regs.errors[4]`` (arrival 214.8 ps, required 205.7 ps).

alpm_metal
~~~~~~~~~~

Both worst paths are those of alpm, and neither runs through a
``metal_*`` net or a spare cell, nor through any existing net that the fix
reads. Setup at SS is +70.5 ps from ``u_master.u_master_l2_bank1.u_mem``
to ``u_slot_decision.bc_line_data[40]``, 0.3 ps less than in alpm. The
SRAM's clock arrives 0.3 ps later (359.3 ps) and the data 0.4 ps later
(1091.6 ps), and the required time is unchanged (1162.1 ps). Hold at FF is
+8.9 ps from ``u_core_regs.response_error`` to the scan input of
``u_core_regs.errors[4]`` (launch clock 184.6 ps, capture clock 213.4 ps,
arrival 215.0 ps, required 206.0 ps).

The fix's own path, from ``apb_paddr[10]`` through ``spare_g00_aoi21_0``
and ``spare_g01_oai21_0`` to ``u_apb.error``, is the worst setup path of
the apb_pclk group, with +2265.7 ps. The max-delay paths from the APB
request word into ``u_core_regs.response_data`` lose 21.8 ps. Their worst
now starts at ``u_apb.request_word[0]``, whose output net (``_01120_``) the
fix reads, with +202.3 ps against +224.1 ps in alpm.

alpm_eco_metal
~~~~~~~~~~~~~~

Both worst paths are those of alpm_eco, and neither runs through a
``metal_*`` net, a spare cell or a net that the fix reads. Setup at SS is
+70.5 ps on the SRAM path into ``u_slot_decision.bc_line_data[40]``
(launch clock 359.3 ps, arrival 1091.5 ps, required 1162.0 ps, against
359.0 ps, 1091.2 ps and 1162.0 ps in alpm_eco). Hold at FF is +8.8 ps from
``u_core_regs.response_error`` to the scan input of
``u_core_regs.errors[4]`` (arrival 214.9 ps, required 206.1 ps, against
214.8 ps and 205.7 ps in alpm_eco). As in alpm_metal, the fix's own path
from ``apb_paddr[10]`` to ``u_apb.error`` is the worst of the apb_pclk
group, with +2265.4 ps, and the max-delay paths from
``u_apb.request_word[0]`` have +202.0 ps, against +224.0 ps in alpm_eco.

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
     - 6.5
     - 2.4
     - +155.4
     - +44.0
   * - alpm_eco
     - 6.5
     - 2.4
     - +112.9
     - +37.4
   * - alpm_metal
     - 6.5
     - 2.4
     - +156.3
     - +43.9
   * - alpm_eco_metal
     - 6.6
     - 2.4
     - +111.0
     - +37.4

Setup at SS, all four revisions, +38.2 ps. The worst setup path lies inside
a slice and ends at the same register as the slice's own worst path, but
starts at another length of R3 (``r3_length[7]``). It joins the slice's
path at the OR4 of fan-out 14. The four slices give the same slack, and the
report names ``u_slice0`` (``u_slice1`` for alpm_eco). The launch clock
arrives at 343.2 ps and the capture clock at 288.0 ps into the next cycle,
with 29.4 ps of reconvergence credit::

  Startpoint: u_slice0/u_select.r3_length[7]$_DFF_P_
  Endpoint:   u_slice0/u_select.r4_version[4]$_DFF_P_
     343.2  clock network delay (propagated)
     468.1  ^ u_slice0/u_select.r3_length[7]$_DFF_P_/QN (SDFHx1)
     538.7  v u_slice0/_14635_/Y (INVx1)
     950.6  v u_slice0/_14759_/Y (OR4x1)
    1111.4  ^ u_slice0/_14890_/Y (OAI21x1)
    1111.4  ^ u_slice0/u_select.r4_version[4]$_DFF_P_/D (SDFHx2)
    1149.7  data required time (uncertainty 25.0, setup 31.7)
      38.2  slack (MET)

The path is the same in the fixed revisions. It lies wholly inside a slice,
whose netlist holds no net of the fix, and it uses no spare cell.

Hold at FF, +9.3 ps (base and late change), +9.2 ps (base with the fix) and
+9.1 ps (late change with the fix). The worst hold path is the scan path of
the top's sign-off, from ``u_core_regs.response_error`` to the scan input
of ``u_core_regs.errors[4]``, in all four revisions. In the fixed revisions
it touches no ``metal_*`` net and no spare cell. The capture clock arrives
0.2 ps and 0.3 ps later there than in alpm, and the data 0.2 ps later::

  Startpoint: u_core_regs.response_error$_SDFFE_PP1P_
  Endpoint:   u_core_regs.errors[4]$_SDFF_PP0_ (SI)
     182.7  clock network delay (propagated)
     213.1  v u_core_regs.response_error$_SDFFE_PP1P_/QN (SDFHx1)
     213.2  v u_core_regs.errors[4]$_SDFF_PP0_/SI (SDFHx1)
     211.1  clock network delay (propagated), capture
     204.0  data required time (uncertainty 8.0, CRPR -23.1, hold 8.0)
       9.3  slack (MET)

1.25 GHz grade
--------------

alpm_slice_1250
~~~~~~~~~~~~~~~

Setup at SS, +30.8 ps. The worst path is an input. ``req_valid`` reaches
the slot register of the request stage through a delay cell and a buffer
that hold repair placed, its port buffer, an inverter and an AND3. The
input delay is 465.0 ps after the clock at the registers (192.7 ps), and
the delay cell alone takes 77.1 ps::

  Startpoint: req_valid (input port clocked by clk)
  Endpoint:   u_request.r0_slot$_DFF_P_
     657.7  v input external delay
     659.3  v req_valid (in)
     736.5  v hold2724/Y (HB3xp67)
     784.9  v input2100/Y (BUFx2)
     808.8  ^ _20612_/Y (INVx1)
     848.0  ^ _20613_/Y (AND3x1)
     876.3  ^ hold3332/Y (BUFx2) -> u_request.r0_slot$_DFF_P_/D
     907.1  data required time (clock 962.5, uncertainty 25.0, setup 30.3)
      30.8  slack (MET)

A key input comes next (``req_key[5]`` to ``u_request.r0_key[5]``, +34.8 ps,
through three delay cells), then level 1's node address adder
(``u_level1.r6_child_base[2]`` to ``u_level1.r7_node[7]``, +35.1 ps). In
flat timing the same request boundary has +104.3 ps of setup slack.

Hold at FF, +13.2 ps. This is a scan path inside the result stage. The QN
output of one leaf line bit drives the scan input of the next with no cell
between, and the capture register's leaf is 23.8 ps later than the launch
register's::

  Startpoint: u_result.r12_line[25]$_DFF_P_
  Endpoint:   u_result.r12_line[24]$_DFF_P_ (SI)
      93.1  ^ u_result.r12_line[25]$_DFF_P_/CLK (SDFHx1)
     130.9  v u_result.r12_line[25]$_DFF_P_/QN (SDFHx1)
     131.0  v u_result.r12_line[24]$_DFF_P_/SI (SDFHx1)
     116.9  ^ u_result.r12_line[24]$_DFF_P_/CLK (capture)
     117.8  data required time (uncertainty 8.0, CRPR -13.7, hold 6.5)
      13.2  slack (MET)

alpm_1250
~~~~~~~~~

Setup at SS, +56.2 ps (estimate). As at 1.125 GHz, the worst path starts
at a master SRAM and ends at the slot decision's broadcast line register,
here from level-2 bank 0 through the child base adder (``rd_out[63]`` is
the base's lowest bit and ``bc_line_data[71]`` its highest). A move uses
that adder's sum only for a level-1 line, but the read multiplexer feeds
it from every master memory, so the path from bank 0 is timed too. The
path has 12 cells after the SRAM. The SRAM's clock arrives at 366.4 ps,
and the capture register is clocked through the line clock gate at
295.2 ps into the next cycle, with 32.0 ps of reconvergence credit::

  Startpoint: u_master.u_master_l2_bank0.u_mem
  Endpoint:   u_slot_decision.bc_line_data[71]$_DFF_P_
     366.4  ^ u_master.u_master_l2_bank0.u_mem/clk (fakeram_256x128)
     606.2  v u_master.u_master_l2_bank0.u_mem/rd_out[63] (fakeram_256x128)
     637.2  v _07221_/Y (AO22x1)
     711.0  v _07879_/Y (AND2x2)
     744.0  ^ _07880_/CON (FAx1)
     932.7  v _07953_/Y (MAJx2)
    1013.9  ^ _07967_/Y (AO331x1) -> u_slot_decision.bc_line_data[71]$_DFF_P_/D
    1070.1  data required time (uncertainty 25.0, setup 32.0)
      56.2  slack (MET)

The top was rebuilt in release 1.3 with the DC clock gates (ICGx2p67DC to
ICGx8DC) kept out of its repairs. Before that its worst setup path was
``upd_valid`` into the update queue's input clock gate, at +19.1 ps. That
path is no longer among the five worst of the clk group. The second worst
is now the carry of a lookup counter (``u_core_regs.counter[6][2]`` to
``counter[6][30]``), with +63.1 ps.

Hold at FF, +9.3 ps. This is a scan path from the engine's staging register
into the tag table, with no cell between the QN output and the scan input.
The launch register is clocked through the engine's stage clock gate, and
the capture register sits on a plain leaf 31.0 ps later::

  Startpoint: u_engine.stage_low[1]$_DFF_P_
  Endpoint:   u_tag_table.entry_tag[31][6]$_DFFE_PP_ (SI)
     164.6  ^ u_engine.u_stage_gate.u_icg/GCLK (ICGx3)
     180.2  ^ u_engine.stage_low[1]$_DFF_P_/CLK (SDFHx1)
     217.4  v u_engine.stage_low[1]$_DFF_P_/QN (SDFHx1)
     217.5  v u_tag_table.entry_tag[31][6]$_DFFE_PP_/SI (SDFHx1)
     211.2  ^ u_tag_table.entry_tag[31][6]$_DFFE_PP_/CLK (capture)
     208.2  data required time (uncertainty 8.0, CRPR -18.8, hold 7.8)
       9.3  slack (MET)

alpm_1250_eco
~~~~~~~~~~~~~

Both worst paths are those of alpm_1250. Setup at SS is +56.2 ps from
``u_master.u_master_l2_bank0.u_mem`` to
``u_slot_decision.bc_line_data[71]`` (launch clock 365.9 ps, arrival
1013.3 ps, required 1069.6 ps). Hold at FF is +8.6 ps from
``u_engine.stage_low[1]`` to the scan input of
``u_tag_table.entry_tag[31][6]``, 0.7 ps less than in alpm_1250. The
launch clock arrives 0.2 ps earlier (180.0 ps) and the capture clock
0.4 ps later (211.6 ps), which leaves an arrival of 217.3 ps against a
required time of 208.6 ps.

alpm_1250_metal
~~~~~~~~~~~~~~~

Both worst paths are those of alpm_1250, and neither runs through a
``metal_*`` net, a spare cell or a net that the fix reads. Setup at SS is
+56.2 ps on the SRAM path into ``u_slot_decision.bc_line_data[71]``. The
whole path is 0.4 ps later than in alpm_1250 (launch clock 366.8 ps,
arrival 1014.3 ps, required 1070.5 ps), and the slack is the same to
1 fs (0.056242 ns in both runs' ``report.json``). Hold at FF is +9.6 ps
from ``u_engine.stage_low[1]`` to the scan input of
``u_tag_table.entry_tag[31][6]`` (launch clock 180.7 ps, capture clock
211.5 ps, arrival 218.0 ps, required 208.4 ps).

The fix's own path, from ``apb_paddr[11]`` through ``spare_g00_aoi21_0``
and ``spare_g01_oai21_0`` to ``u_apb.error``, is the worst setup path of
the apb_pclk group, with +2296.6 ps. The max-delay paths from
``u_apb.request_word[0]``, whose output net (``_01120_``) the fix reads,
into ``u_core_regs.response_data[9]`` have +99.4 ps against +123.3 ps in
alpm_1250.

alpm_1250_eco_metal
~~~~~~~~~~~~~~~~~~~

Both worst paths are those of alpm_1250_eco, and neither runs through a
``metal_*`` net, a spare cell or a net that the fix reads. Setup at SS is
+56.2 ps on the SRAM path into ``u_slot_decision.bc_line_data[71]``
(launch clock 366.3 ps, arrival 1013.8 ps, required 1070.0 ps). Hold at FF
is +9.0 ps from ``u_engine.stage_low[1]`` to the scan input of
``u_tag_table.entry_tag[31][6]`` (launch clock 180.6 ps, capture clock
211.8 ps, arrival 217.9 ps, required 208.9 ps). The fix's own path from
``apb_paddr[11]`` to ``u_apb.error`` is the worst of the apb_pclk group,
with +2287.7 ps, and the max-delay paths from ``u_apb.request_word[0]``
have +99.6 ps, against +123.3 ps in alpm_1250_eco.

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
     - 2.0
     - 3.0
     - +148.5
     - +54.2
   * - alpm_1250_eco
     - 2.0
     - 3.0
     - +85.8
     - +47.9
   * - alpm_1250_metal
     - 2.7
     - 2.6
     - +148.9
     - +53.5
   * - alpm_1250_eco_metal
     - 2.8
     - 2.6
     - +87.0
     - +47.9

Setup at SS, all four revisions, +23.5 ps. The worst setup path lies
inside a slice, from a length of R3 through the select's compare into a
length bit of R4. An INVx2 of fan-out 15 and a NAND2x1 of fan-out 14
(170.7 ps of slew) lie on it. The slice's own sign-off gives the same
register pair +35.5 ps. The four slices give the same slack, and the
report names ``u_slice1`` (``u_slice2`` for alpm_1250_eco, launch clock
346.0 ps). The launch clock arrives at 345.3 ps and the capture clock at
295.0 ps into the next cycle, with 30.7 ps of reconvergence credit::

  Startpoint: u_slice1/u_select.r3_length[2]$_DFF_P_
  Endpoint:   u_slice1/u_select.r4_length[5]$_DFF_P_
     345.3  clock network delay (propagated)
     475.7  ^ u_slice1/u_select.r3_length[2]$_DFF_P_/QN (SDFHx1)
     522.0  v u_slice1/_14561_/Y (INVx2)
     912.2  ^ u_slice1/_14719_/Y (NAND2x1)
    1056.3  v u_slice1/_15058_/Y (AO221x1)
    1056.4  v u_slice1/u_select.r4_length[5]$_DFF_P_/D (SDFHx1)
    1079.8  data required time (uncertainty 25.0, setup 20.9)
      23.5  slack (MET)

The fixed revisions have the identical path and figures, and it touches no
``metal_*`` net and no spare cell.

Hold at FF, +9.6 ps (base), +8.9 ps (late change), +10.1 ps (base with the
fix) and +9.5 ps (late change with the fix). The worst hold path is the
scan path of the top's sign-off, from ``u_engine.stage_low[1]`` to the scan
input of ``u_tag_table.entry_tag[31][6]``, in all four revisions. In the
fixed revisions it touches no ``metal_*`` net and no spare cell. The late
change's capture clock arrives 0.6 ps later than the base's (211.7 ps), and
in the fixed revisions the launch clock arrives 0.6 ps and 0.7 ps later
(180.7 ps and 180.8 ps)::

  Startpoint: u_engine.stage_low[1]$_DFF_P_
  Endpoint:   u_tag_table.entry_tag[31][6]$_DFFE_PP_ (SI)
     180.1  clock network delay (propagated)
     217.6  v u_engine.stage_low[1]$_DFF_P_/QN (SDFHx1)
     217.7  v u_tag_table.entry_tag[31][6]$_DFFE_PP_/SI (SDFHx1)
     211.1  clock network delay (propagated), capture
     208.1  data required time (uncertainty 8.0, CRPR -18.8, hold 7.8)
       9.6  slack (MET)
