Runs
====

One row for each run that decided something, in the order they were made.
Slack is at SS unless a corner is named, in ps; hold is the worst of the
corners that the run timed. Area is cell area with the SRAMs unless noted.
The records beside this table give each run's cause, fix and report lines:
``alpm_slice/`` for the slice and ``alpm/`` for the top.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 26 12 9 7 9 12 8 9 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - First synthesis (``trial``)
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 6,745
     - 12,043
   * - First placement (``trial``)
     - placement
     - +126.6
     - 0
     - +11.5
     -
     -
     - 7,285
     - 13,715
   * - scan_en tree (``scan_enable``)
     - placement
     - +130.5
     - 0
     - +11.6
     -
     -
     - 7,285
     - 13,590
   * - Clock tree, SRAM clocks on the nearest leaf (``clock_tree``)
     - clock tree
     - +45.4
     - 0
     - -96.1
     -
     -
     -
     - 16,529
   * - Clock tree, SRAM clocks on a sibling leaf buffer (``clock_tree``)
     - clock tree
     - +44.1
     - 0
     - -16.8
     -
     -
     -
     - 16,503
   * - Clock tree, own buffer per SRAM (``clock_tree``)
     - clock tree
     - +82.4
     - 0
     - +10.1
     -
     -
     - 7,488
     - 15,629
   * - Global route (``routing``)
     - global route
     - +89.5
     - 0
     - +11.1
     - 13 tracks, 12 edges
     -
     - 7,513
     - 15,933
   * - Detailed route, ECO (``routing``)
     - GDS
     - +100.9
     - 0
     - +11.0 (FF)
     -
     - 0
     - 7,513
     - 15,933
   * - Sign-off (``signoff``)
     - sign-off, PASS
     - +129.2
     - 0
     - +6.9 (FF)
     -
     - 0
     - 2,563 (cells only)
     - 15,933
   * - Outline at 52% of the routed slice, views read back (``outline``)
     - sign-off, bench mid-edit
     - +75.7
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,573 (cells only)
     - 15,930
   * - Release run, clean ``make signoff`` of ``4420496`` (``../make_signoff``)
     - sign-off, PASS
     - +75.7
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,573 (cells only)
     - 15,930
   * - ``--release`` on the working build of ``4420496``
     - sign-off, PASS
     - +75.7
     - 0
     - +3.6 (FF)
     -
     - 0
     - 2,573 (cells only)
     - 15,930
   * - High-fanout trees (``buffering``)
     - sign-off slack, clocks, electrical, DRC, LVS: pass
     - +118.2
     - 0
     - +11.4 (FF)
     - -
     - 0
     - 7,577
     - 16,548
   * - Trees, hold margin 15 ps, slew margin 5% (``buffering``)
     - sign-off slack, clocks, electrical, DRC, LVS: pass
     - +113.8
     - 0
     - +14.1 (FF)
     - 10 edges, free tracks
     - 0
     - 7,590
     - 16,740
   * - Strap pair at the row ends, IR drop 0.29% (``ir_drop``)
     - sign-off of power, IR, timing and routing
     - +80.5
     - 0
     - +0.5 (FF)
     -
     - 0
     - 2,547 (cells only)
     - 15,806
   * - Trees, row-end straps, scan_en leaves of 24, whole sign-off (``buffering``, ``ir_drop``)
     - sign-off, PASS
     - +132.3
     - 0
     - +11.5 (FF)
     -
     - 0
     - 2,592 (cells only)
     - 15,999
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``)
     - sign-off, PASS
     - +132.3
     - 0
     - +11.5 (FF)
     -
     - 0
     - 2,592 (cells only)
     - 15,999
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``, ``../alpm/spares``)
     - sign-off, PASS
     - +118.4
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 2,634.6 (cells only)
     - 16,496

Slice, 1.25 GHz grade
---------------------

Slack at 800 ps, from ``make gds-slice GRADE=1250`` and sign-off's slack,
clocks and electrical checks (``../alpm_slice_1250/closure``).

.. list-table::
   :header-rows: 1
   :widths: 26 12 9 7 9 12 8 9 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - Baseline ``cd64716`` (``closure``)
     - sign-off checks: pass
     - +74.5
     - 0
     - +5.8 (FF)
     - -
     - 0
     - -
     - 15,708
   * - High-fanout trees (``closure``)
     - sign-off checks, DRC, LVS: pass
     - +69.4
     - 0
     - +6.6 (FF)
     - -
     - 0
     - 7,515
     - 15,758
   * - Hold margin 15 ps (``closure``)
     - sign-off, 2 slews over
     - +58.0
     - 0
     - +9.6 (FF)
     - -
     - 0
     - 7,534
     - 16,059
   * - Slew margin 5% at global route (``closure``)
     - sign-off checks, DRC, LVS: pass
     - +79.7
     - 0
     - +10.1 (FF)
     - 7 edges, free tracks
     - 0
     - 7,537
     - 16,044
   * - Integrated with the row-end straps and scan_en leaves of 24, whole sign-off (``closure``)
     - sign-off, PASS
     - +36.5
     - 0
     - +1.2 (FF)
     -
     - 0
     - 2,594 (cells only)
     - 16,309
   * - The 1.125 GHz grade's pins, whole sign-off (``../alpm_1250/pins``)
     - sign-off, PASS
     - +60.7
     - 0
     - +7.6 (FF)
     -
     - 0
     - 2,575 (cells only)
     - 15,950
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``)
     - sign-off, PASS
     - +60.7
     - 0
     - +7.6 (FF)
     -
     - 0
     - 2,575 (cells only)
     - 15,950
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``, ``../alpm/spares``)
     - sign-off, PASS
     - +68.4
     - 0
     - +12.0 (FF)
     - 
     - 0
     - 2,619.4 (cells only)
     - 16,526
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record`` (``area_recovery``), ``alpm_slice``
     - sign-off, PASS
     - +53.0
     - 0
     - +8.8 (FF)
     -
     - 0
     - 2,491.9
     - 15,142
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record`` (``area_recovery``), ``alpm_slice_1250``
     - sign-off, PASS
     - +30.8
     - 0
     - +13.2 (FF)
     -
     - 0
     - 2,470.5
     - 15,044
   * - Release 1.3, ``d78537b``, sign-off with ``--record`` (``area_recovery``), ``alpm_slice``
     - sign-off, PASS
     - +53.0
     - 0
     - +8.8 (FF)
     -
     - 0
     - 2,491.9
     - 15,142
   * - Release 1.3, ``d78537b``, sign-off with ``--record`` (``area_recovery``), ``alpm_slice_1250``
     - sign-off, PASS
     - +30.8
     - 0
     - +13.2 (FF)
     -
     - 0
     - 2,470.5
     - 15,044

Top
---

Area is the top's own cells and SRAMs, without the slices.

.. list-table::
   :header-rows: 1
   :widths: 26 12 9 7 9 12 8 9 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - First placement on stand-in slice views
     - placement
     - -1272.2
     - -9967.6
     - +21.6
     -
     -
     -
     - 7,940
   * - Crossing bounds from the handshake registers (``constraints``)
     - placement
     - +60.4
     - 0
     - +36.4
     -
     -
     -
     - 8,165
   * - scan_en bound into apb_pclk at one core period (``constraints``)
     - clock tree
     - -133.3
     - -3,501.5
     -
     -
     -
     -
     -
   * - Clock tree (``clock_tree``)
     - clock tree
     - -37.2
     - -140.1
     - +10.2
     -
     -
     -
     - 8,470
   * - Global route (``routing``)
     - global route
     - +38.8
     - 0
     - +10.5
     - 2 edges, 2 tracks
     -
     -
     - 10,320
   * - Route and ECO (``routing``)
     - GDS
     - +39.7
     - 0
     - +10.5 (FF)
     -
     - 0
     - 7,111
     - 10,320
   * - Sign-off 1 (``signoff``)
     - sign-off
     - +28.1
     -
     - +6.4
     -
     - stale GDS
     -
     -
   * - Sign-off 3, grid as first drawn (``power_grid``)
     - sign-off
     - +28.9
     -
     - +7.4
     -
     - 0
     -
     -
   * - Sign-off 4, denser grid (``signoff``)
     - sign-off, record only failing
     - +45.6
     - 0
     - +8.0 (FF)
     -
     - 0
     - 7,111
     - 10,320
   * - Sign-off 5, with ``--record`` (``signoff``)
     - sign-off, PASS
     - +45.6
     - 0
     - +8.0 (FF)
     -
     - 0
     - 7,111
     - 10,320
   * - Flat timing across the hierarchy (``scan_enable``)
     - GDS
     - -16.5
     - -66.3
     - +11.2 (FF)
     -
     -
     -
     -
   * - scan_en by mode, true slice views, crossing cures off (``scan_enable_modes``, ``repair_buffers``)
     - GDS, flat
     - +32.3
     - 0
     - +10.0 (FF)
     -
     -
     -
     - 8,563
   * - Tree aimed 55 ps early, balance stage (``clock_balance``)
     - GDS, flat
     - +36.4
     - 0
     - +8.4 (FF)
     -
     -
     -
     - 9,017
   * - Tree aimed 30 ps early, balance stage (``clock_balance``)
     - GDS, flat
     - +37.0
     - 0
     - +10.0 (FF)
     -
     - 0
     -
     - 8,845
   * - Sign-off 6, this layout (``repair_buffers``)
     - sign-off, crossings, levels, record failing
     - +42.0
     - 0
     - +7.5 (FF)
     -
     - 0
     - 6,989
     - 8,845
   * - Release run, clean ``make signoff`` of ``4420496`` (``../make_signoff``)
     - sign-off, PASS
     - +42.0
     - 0
     - +7.5 (FF)
     -
     - 0
     - 6,989
     - 8,845
   * - ``--release`` on the working build of ``4420496``
     - sign-off, PASS
     - +42.0
     - 0
     - +7.5 (FF)
     -
     - 0
     - 6,989
     - 8,845
   * - Release 1.0.1, clean ``make signoff`` of ``7f1b6af`` (``../make_signoff``)
     - sign-off, PASS
     - +42.0
     - 0
     - +7.5 (FF)
     -
     - 0
     - 6,989
     - 8,845
   * - Trunk to the centre, derate in synthesis, grid, hold buffers removed; 22 ports lost (``clock_tree_plan``)
     - GDS, flat; equivalence of the late change failed
     - +46.8
     - 0
     - +11.2 (FF, flat)
     -
     -
     -
     - 8,389
   * - Port hold buffers kept, whole sign-off (``clock_tree_plan``)
     - sign-off, PASS
     - +52.4
     - 0
     - +9.5 (FF)
     -
     - 0
     -
     - 8,411
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``)
     - sign-off, PASS
     - +52.4
     - 0
     - +9.5 (FF)
     -
     - 0
     -
     - 8,411
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``, ``../alpm/spares``)
     - sign-off, PASS
     - +52.1
     - 0
     - +10.4 (FF)
     - 
     - 0
     - 1,213.8 (cells only)
     - 8,630

Top, 1.25 GHz grade
-------------------

Records in ``alpm_1250/`` and, for the fixes shared with the 1.125 GHz
grade, in ``alpm/``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 9 7 9 12 8 9 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Cells
   * - Release layouts timed at 800 ps, flat (``release_layouts_at_800``)
     - flat timing
     - -51.9
     - -1,753.7
     - +10.0 (FF)
     -
     -
     -
     - 8,845
   * - Old tree, top synthesized for 800 ps (``../alpm/clock_tree_plan``)
     - GDS, flat
     - +45.5 (flat)
     - 0
     - +10.9 (FF, flat)
     -
     -
     -
     - 8,632
   * - All fixes, whole sign-off (``closure``)
     - sign-off, PASS
     - +49.0
     - 0
     - +8.5 (FF)
     -
     - 0
     -
     - 8,694
   * - The 1.125 GHz grade's pins, whole sign-off (``pins``)
     - sign-off, FAIL: a port without its buffer (``../alpm/port_buffers``)
     - +37.7 (final report)
     - 0
     - +9.7 (final report)
     -
     -
     -
     - 8,539
   * - Port buffers mended after each setup repair (``../alpm/port_buffers``)
     - sign-off slack and electrical checks: pass
     - +39.8
     - 0
     - +9.9 (FF)
     -
     - 0
     -
     - 8,551
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``)
     - sign-off, PASS
     - +39.8
     - 0
     - +9.9 (FF)
     -
     - 0
     -
     - 8,551
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``, ``../alpm/spares``)
     - sign-off, PASS
     - +32.2
     - 0
     - +10.3 (FF)
     - 
     - 0
     - 1,241.8 (cells only)
     - 9,067

Late-change revision
--------------------

The revision's top, made by the ECO stage on the base's routed top. Records
in ``alpm_eco/``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 9 7 9 12 8 9 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Cells added
     - DRC
     - Area um2
     - Cells
   * - Late change on the routed base (``late_change``)
     - GDS, flat
     - +37.0
     - 0
     - +10.0 (FF)
     - 24
     - 0
     -
     - 8,869
   * - Sign-off 1 (``late_change``)
     - sign-off, levels and record failing
     - +42.1
     - 0
     - +7.6 (FF)
     - 24
     - 0
     -
     - 8,869
   * - Release run, clean ``make signoff`` of ``4420496`` (``../make_signoff``)
     - sign-off, PASS
     - +42.1
     - 0
     - +7.6 (FF)
     - 24
     - 0
     -
     - 8,869
   * - ``--release`` on the working build of ``4420496``
     - sign-off, PASS
     - +42.1
     - 0
     - +7.6 (FF)
     - 24
     - 0
     -
     - 8,869
   * - Release 1.0.1, clean ``make signoff`` of ``7f1b6af`` (``../make_signoff``)
     - sign-off, PASS
     - +42.1
     - 0
     - +7.6 (FF)
     - 24
     - 0
     -
     - 8,869
   * - Shared fixes, whole sign-off of ``alpm_eco`` (``../alpm_1250/closure``)
     - sign-off, PASS
     - +52.6
     - 0
     - +9.5 (FF)
     - 24
     - 0
     -
     - 8,435
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``), ``alpm_eco``
     - sign-off, PASS
     - +52.6
     - 0
     - +9.5 (FF)
     - 24
     - 0
     -
     - 8,435
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``), ``alpm_eco``
     - sign-off, PASS
     - +52.1
     - 0
     - +10.4 (FF)
     - 24
     - 0
     - 
     - 8,654
   * - 1.25 GHz grade, whole sign-off of ``alpm_1250_eco`` (``../alpm_1250/closure``)
     - sign-off, PASS
     - +49.0
     - 0
     - +8.3 (FF)
     - 24
     - 0
     -
     - 8,718
   * - The 1.125 GHz grade's pins, port buffers mended, ``alpm_1250_eco`` (``../alpm_1250/pins``)
     - sign-off slack and electrical checks: pass
     - +39.8
     - 0
     - +9.9 (FF)
     - 24
     - 0
     -
     - 8,575
   * - Release 1.1, clean ``make signoff`` of ``4fa4780`` (``../make_signoff``), ``alpm_1250_eco``
     - sign-off, PASS
     - +39.8
     - 0
     - +9.9 (FF)
     - 24
     - 0
     -
     - 8,575
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1`` (``../make_signoff``), ``alpm_1250_eco``
     - sign-off, PASS
     - +32.3
     - 0
     - +10.3 (FF)
     - 24
     - 0
     - 
     - 9,091
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record`` (``../alpm_slice/area_recovery``), ``alpm``
     - sign-off, PASS
     - +60.0
     - 0
     - +10.8 (FF)
     -
     - 0
     - 1,206.7 (cells only)
     - 8,757
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record``, ``alpm_eco``
     - sign-off, PASS
     - +60.0
     - 0
     - +10.8 (FF)
     -
     - 0
     - 1,209.6 (cells only)
     - 
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record``, ``alpm_1250``: setup under the 20 ps target
     - sign-off, PASS
     - +19.1
     - 0
     - +11.8 (FF)
     -
     - 0
     - 1,217.0 (cells only)
     - 8,806
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record``, ``alpm_1250_eco``
     - sign-off, PASS
     - +19.1
     - 0
     - +11.8 (FF)
     -
     - 0
     - 1,219.8 (cells only)
     -
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record``, ``alpm_1250_metal``
     - sign-off, PASS
     - +19.1
     - 0
     - +11.8 (FF)
     -
     - 0
     - 1,217.0 (cells only)
     -
   * - Release 1.3 code, ``62f2717``, sign-off with ``--record``, ``alpm_1250_eco_metal``
     - sign-off, PASS
     - +19.2
     - 0
     - +11.8 (FF)
     -
     - 0
     - 1,219.8 (cells only)
     -
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm``
     - sign-off, PASS
     - +70.8
     - 0
     - +9.0 (FF)
     -
     - 0
     - 1,194.7 (cells only)
     - 8,586
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_eco``
     - sign-off, PASS
     - +70.8
     - 0
     - +9.0 (FF)
     -
     - 0
     - 1,197.5 (cells only)
     - 8,610
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_metal``
     - sign-off, PASS
     - +70.5
     - 0
     - +8.9 (FF)
     -
     - 0
     - 1,194.7 (cells only)
     - 8,586
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_eco_metal``
     - sign-off, PASS
     - +70.5
     - 0
     - +8.8 (FF)
     -
     - 0
     - 1,197.5 (cells only)
     - 8,610
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_1250``
     - sign-off, PASS
     - +56.2
     - 0
     - +9.3 (FF)
     -
     - 0
     - 1,233.5 (cells only)
     - 8,925
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_1250_eco``
     - sign-off, PASS
     - +56.2
     - 0
     - +8.6 (FF)
     -
     - 0
     - 1,236.4 (cells only)
     - 8,949
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_1250_metal``
     - sign-off, PASS
     - +56.2
     - 0
     - +9.6 (FF)
     -
     - 0
     - 1,233.5 (cells only)
     - 8,925
   * - Release 1.3, ``d78537b``, sign-off with ``--record``, ``alpm_1250_eco_metal``
     - sign-off, PASS
     - +56.2
     - 0
     - +9.0 (FF)
     -
     - 0
     - 1,236.4 (cells only)
     - 8,949

The first placement ran before the slice had views of its own and with the
crossing bounds set clock to clock: scan_en, given a second input delay
against apb_pclk, was timed into every clk endpoint. Its record is the
constraints record of the top.

Write-error fix in metal
------------------------

Each fixed revision is its start revision's routed top with spare gates
rewired, so it adds no cell (``../alpm/metal_fix``). Nets are those routed
again.

.. list-table::
   :header-rows: 1
   :widths: 34 12 9 7 9 10 8 8

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Cells added
     - Spares used
     - Nets
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1``, ``alpm_metal``
     - sign-off, PASS
     - +52.1
     - 0
     - +10.4 (FF)
     - 0
     - 29
     - 56
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1``, ``alpm_eco_metal``
     - sign-off, PASS
     - +52.1
     - 0
     - +10.4 (FF)
     - 0
     - 29
     - 56
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1``, ``alpm_1250_metal``
     - sign-off, PASS
     - +31.7
     - 0
     - +10.3 (FF)
     - 0
     - 25
     - 52
   * - Release 1.2, clean ``make signoff`` of ``13cdfd1``, ``alpm_1250_eco_metal``
     - sign-off, PASS
     - +31.3
     - 0
     - +10.4 (FF)
     - 0
     - 25
     - 52

Release 1.4: the mended RTL
---------------------------

Both grades laid out again from the RTL of ``0eb1273`` (record
``alpm/line_writes``). Slack of the sign-off runs at SS, hold at FF; the
flow's figures where no sign-off ran.

.. list-table::
   :header-rows: 1
   :widths: 40 16 9 9 26

   * - Run (record)
     - Stage reached
     - WNS
     - Hold
     - Result
   * - ``make all``, 1.125 GHz, fix on a NOR2xp33 (``line_writes``)
     - fix's final step
     - +62.4
     - +11.1
     - failed: 307.7 ps edge against 280
   * - ``make all``, 1.25 GHz, the same
     - fix's final step
     - 
     - 
     - failed: 401.7 ps edge against 280
   * - Strong cells swapped onto far nets, first version
     - fix
     - 
     - 
     - stopped: swapped two cells back and forth
   * - Strong cells measured from one point (``line_writes``)
     - GDS, hand-off
     - +62.4
     - +11.1
     - edges 163 to 178 ps
   * - ``make check-budgets`` on those layouts
     - flat timing
     - +28.4
     - +0.8
     - failed: ``hz_conflict`` 32.6 and 43.3 ps against 40 and 50
   * - Budgets 15 and 25 ps, layouts unchanged
     - flat timing
     - +28.4
     - +0.8
     - passed, 17.6 and 18.3 ps on ``hz_conflict``
   * - Clean ``make signoff`` of ``50894f9``, ``alpm_slice``
     - sign-off, PASS
     - +33.9
     - +4.7
     - 2,500.5 um2, 24.50 mW
   * - ``alpm_slice_1250``
     - sign-off, PASS
     - +32.4
     - +9.4
     - 2,489.0 um2, 26.25 mW
   * - ``alpm``
     - sign-off, PASS
     - +67.8
     - +9.4
     - 131.66 mW
   * - ``alpm_eco``
     - sign-off, PASS
     - +67.8
     - +9.4
     - 131.67 mW, 24 cells added
   * - ``alpm_metal``
     - sign-off, PASS
     - +67.8
     - +9.6
     - 131.66 mW, 27 spares, 55 nets
   * - ``alpm_1250``
     - sign-off, PASS
     - +51.1
     - +8.7
     - 141.27 mW
   * - ``alpm_1250_eco``
     - sign-off, PASS
     - +51.1
     - +8.6
     - 141.29 mW, 24 cells added
   * - ``alpm_1250_metal``
     - sign-off, PASS
     - +51.1
     - +8.7
     - 141.27 mW, 27 spares, 55 nets
   * - ``alpm_eco_metal``
     - sign-off, PASS
     - +67.8
     - +9.7
     - 131.67 mW, 27 spares, 55 nets
   * - ``alpm_1250_eco_metal``
     - sign-off, PASS
     - +51.1
     - +8.8
     - 141.29 mW, 27 spares, 55 nets
