The same pins in both speed grades
==================================

What was found
--------------

The integration notes promise both grades on the same outline with the same
pins, and the keep-out view and outline were equal, but the pins were not.
``flow/write_pins.py --compare`` (``make check-pins``) on the 1.25 GHz
layouts of commit ``08c370a`` (the working build that the six whole sign-off
runs before this change were made on), against pin files written from the
1.125 GHz grade's floorplans::

    FAIL pins: alpm_slice_1250, 292 moved, 0 missing, 0 not in flow/pins/alpm_slice.pins,
      such as bc_line_addr[0]: ('M4', 123900, 33120, 123984, 33144) against ('M4', 123900, 35712, 123984, 35736)
    FAIL pins: alpm_1250, 408 moved, 0 missing, 0 not in flow/pins/alpm.pins,
      such as apb_paddr[10]: ('M5', 243456, 291516, 243480, 291600) against ('M5', 243360, 291516, 243384, 291600)

So 292 of the slice's 312 signal pins and 408 of the top's 528 sat elsewhere
in the 1.25 GHz grade: the same edges and regions, another order. A chip
that changed grade would have had to route the block's ports again.

Cause
-----

Each grade's floorplan drew its pins with the router's pin placer inside
the edge regions of the floorplan scripts, from the grade's own netlist.
Synthesis builds a different netlist for each period, so the placer's order
inside each region differed. The top's lookup pins are put level with the
slice's pins, so they followed the slice's order, and the update, APB,
clock and scan pins were drawn from the top's own netlist.

Fix
---

- ``make pin-files`` runs the 1.125 GHz floorplans and writes
  ``flow/pins/alpm_slice.pins`` and ``flow/pins/alpm.pins`` from their DEF
  (``flow/write_pins.py``): every signal pin with its layer, rectangle and
  placement status. The files are generated and committed with their
  generator; running it again on the committed flow gives the same files.
- With ``GRADE=1250`` the floorplans place every pin from those files and
  fail on a port that is missing from a file or named twice. The 1.125 GHz
  grade draws its pins as before, and its final layouts are bit-identical
  to those before the change (``final.def`` sha256 ``75555dcd...`` for the
  slice and ``026a3adc...`` for the top, from a rebuild in a separate build
  folder).
- ``make check-pins`` compares every level's final layout with the files and
  fails on a moved, missing or extra pin; it is a step of ``make signoff``.
  ``make check-pins-fault`` moves one pin of the file by one track and must
  fail (it did, on ``bc_line_addr[0]``); it is part of ``make faults``.

After
-----

``make check-pins`` on the rebuilt 1.25 GHz levels::

    PASS pins: alpm_slice_1250, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm_1250, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco, 528 of 528 pins where flow/pins/alpm.pins puts them

and on the 1.125 GHz grade's layouts ``PASS pins`` for ``alpm_slice``,
``alpm`` and ``alpm_eco``.

The 1.25 GHz layouts with the 1.125 GHz pins, before and after (the flow's
final reports, the sign-off command's ``slack`` and ``electrical`` checks
on the slice, and flat timing of the hierarchy, ``make flat-timing-check``):

.. list-table::
   :header-rows: 1

   * - 1.25 GHz grade
     - Own pins (``08c370a``)
     - 1.125 GHz pins (``0886fd0``)
   * - Slice setup / hold, flow's final report
     - +23.4 / +11.8 ps
     - +49.7 / +10.6 ps
   * - Slice setup (SS) / hold (FF), sign-off
     - +36.5 / +1.2 ps
     - +60.7 / +7.6 ps
   * - Slice cells / buffers
     - 16,309 / 3,992
     - 15,950 / 3,690
   * - Top setup / hold, flow's final report
     - +46.5 / +9.4 ps
     - +37.7 / +9.7 ps
   * - Top cells / buffers
     - 8,694 / 2,142
     - 8,539 / 2,026
   * - Flat timing, ``func``: setup SS / hold FF
     - +25.7 / +9.7 ps
     - +37.7 / +9.7 ps
   * - Clock balance SS / FF (flat)
     - 6.3 / 6.5 ps
     - 3.0 / 6.1 ps
   * - Top registers' mean clock arrival at SS
     - 325.0 ps
     - 326.6 ps

The slice's gain is an outcome of the placement that these pins gave, not
something that the pins were chosen for: the slice's worst hold path had
been the port path from ``bc_line_mem[0]``, whose pin now sits elsewhere.
The whole sign-off run of ``alpm_slice_1250`` on this layout passed (27
checks; setup +60.7 ps, hold +7.6 ps, 26.21 mW, IR drop 0.20%). Those of
``alpm_1250`` and ``alpm_1250_eco`` failed one electrical item, a port left
without its buffer by the setup repair, which ``../alpm/port_buffers.rst``
records and mends; that mend changed the top a little (final report +37.5 /
+10.3 ps, 8,551 cells; flat timing +37.5 / +10.3 ps). The final figures
are in ``../signoff.csv`` and ``../make_signoff.rst``.
