Spare cells
===========

Release 1.2's layouts carry spare cells at both levels (*Dalaba-ALPM
specification*, section Spare cells). These are the plans that the flow
wrote (``reports/spares_plan.rpt`` of each level's build) and the project
check's figures on the final layouts (``make check-spares``), from the
working build of the commits that land the spares and the fix, whose
layouts the release's clean runs build again.

Plans
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells at planning
     - Groups (grid, units, covering)
     - Spare cells
     - Grid pitch
     - Reach
   * - ``alpm_slice``
     - 13,443
     - 14 (10, 0, 4)
     - 266 (2.0%)
     - 26.5 um
     - 40 um
   * - ``alpm_slice_1250``
     - 13,362
     - 14 (11, 0, 3)
     - 266 (2.0%)
     - 26.6 um
     - 40 um
   * - ``alpm``
     - 7,896
     - 10 (0, 5, 5)
     - 190 (2.4%)
     -
     - 150 um
   * - ``alpm_1250``
     - 8,226
     - 10 (0, 5, 5)
     - 190 (2.3%)
     -
     - 150 um

The slice's covering groups stand between the SRAMs, where a few tiles of
logic lie beyond 40 um of the grid. The top planned 8 groups (2% of its
logic), but its five unit groups stand within 25 um of each other at the
centre, and its logic reaches the die's edges and the channels around the
slices. The five covering groups, one at each side of the die and one at the
APB ports on the north edge, bring it to 10, so the top's grid is left
empty.

Two first plans were changed before the layouts were made. The slice's
first grid gave a group to every tile with any logic cell, 21 groups or
3.0%, most of them over the SRAM band with 2 to 34 logic cells each. A tile
now needs a quarter of a group's share of the logic, and covering groups
take the rest. The top's first plan was made before the port buffers were
placed, and the check on its final layout then found one port buffer,
``input1877``, 154.6 um from the nearest group. The top now plans its
spares after the port buffers and the first electrical repair.

Final layouts
-------------

Every group stood whole on every final layout, no spare lay outside a group,
and every logic cell was within the reach:

.. list-table::
   :header-rows: 1

   * - Layout
     - Logic cells
     - Spares
     - Farthest logic cell
     - Spares in use
   * - ``alpm_slice_1250``
     - 16,260
     - 266 (1.6%)
     - 35.1 um
     - 0
   * - ``alpm_1250``, ``alpm_1250_eco``
     - 8,877, 8,901
     - 190 (2.1%)
     - 138.8 um
     - 0
   * - ``alpm_1250_metal``, ``alpm_1250_eco_metal``
     - 8,877, 8,901
     - 190 (2.1%)
     - 138.8 um
     - 25

The final slice counts its clock tree and about 2,300 to 2,900 hold buffers
as logic cells, so its spares are 1.6% of the final cells and 2.0% of the
logic at planning. ``make check-spares-fault`` removes ``spare_g03`` from the
slice's final layout, and the check fails it::

    FAIL spares groups: 13 of 14 planned groups whole, 19 cells each, spare_g03 ({tie_0 missing} {tiehi_0 missing} {inv_0 missing})
