Write-error fix in metal
========================

The fix changes the D input of the APB block's error register
``u_apb.error`` so that a write to a read-only register completes with an
error (*Dalaba-ALPM specification*, section Write-error fix). It is made by
``flow/top/metal_fix.tcl`` on each revision's routed top with spare gates
only, the changed nets are routed in a scratch session in which every other
net is special wiring (``flow/top/metal_route.tcl``), and their wiring is
spliced into the start's DEF (``flow/splice_def.py``). These runs were made
on the working build while the stage was written, on the layouts that the
release builds.

First run: a slow port copy
---------------------------

The first version took every input of the ID decode from the copy of its
port nearest to the error register, and put all 25 gates on the groups at
the APB block's centre. It routed cleanly with M6 and M7 held, and the
sign-off's ``frozen``, ``equiv`` and ``structure`` checks passed on it, but
its final session stopped on two slew violations::

    Metal fix: slowest edge on the changed nets 370.3 ps at spare_g00_nor2s_0/B
    spare_g00_nor2s_0/B                   320.00  370.32  -50.32 (VIOLATED)
    spare_g01_nor2_0/B                    320.00  325.83   -5.83 (VIOLATED)

Address bits 11 to 7, ``apb_psel`` and ``apb_penable`` have one copy each,
the port buffer (``BUFx2``) at the north edge, since synthesis decoded them
beside the ports. The fix had stretched those nets 170 um to the centre.
The decode of those inputs now stands on the spare group at the north edge
(``spare_g09`` at 1.125 GHz), as the late change's decode does, and one net
crosses to the centre. With the crossing net on the group's ``BUFx2``, the
slowest edge on the changed nets fell to 200.4 ps, and no limit was
violated.

Held copies at 1.25 GHz
-----------------------

At 1.25 GHz every non-inverted copy of ``apb_pwrite`` within reach had
wiring on M6 or M7, which may not change, so the stage stopped::

    no copy of apb_pwrite off the held layers

The stage now takes the nearest copy of the other polarity that has no held
wiring and puts a spare inverter after it::

    Metal fix: apb_pwrite: every copy of its polarity has held wiring, so _04165_ is inverted

On the late-change revision at 1.25 GHz even that was not enough: every copy
of ``apb_penable``, of either polarity, and the port's own net had wiring on
M6 or M7, since the late change had routed its own decode to them::

    apb_penable root apb_penable: M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
      -> rebuffer1159 BUFx3_ASAP7_75t_R net net1159: M2 M3 M4 M5 M6 M7 ...
    no copy of apb_penable off the held layers

Synthesis decodes the APB setup phase, ``psel & ~penable``, beside the ports
as a NOR2 of a copy of ``apb_penable`` and an inverted copy of ``apb_psel``
(``_09047_`` there, driving ``_04122_`` on M2 to M4). The stage now looks
for that gate by its inputs and takes its output where it has no held
wiring, and decodes the ports anew only where it finds none (the
1.125 GHz tops). The crossing net is driven by the group's ``INVx2``, which
leaves the group's buffer free for a port whose copies are all held: such a
port's own net then takes the spare ``BUFx2``, so that it still reaches
buffers only.

A spare tie-high cell counts as added
-------------------------------------

In that version the port-side decode used an ``OAI21`` with its B input on
the group's spare tie-high cell as a NOR2, because the group had run out of
NOR2 cells. The sign-off's frozen check passed, but its goals failed on the
1.125 GHz base with the fix::

    FAIL  goals        3 of 4 items passed, 0 s
            fail eco_cells: 1 (at most 0)
    figures: ... cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0

The instance lists of the start and the fixed layout were the same, so the
one added cell is the tie-high cell, which the sign-off counts once it
drives a net. The decode now builds the AND of the address terms from an
``AO22`` whose B inputs stay on the group's tie-low net, and no tie cell is
used.

Long crossings at double spacing
--------------------------------

On the tops rebuilt on release 1.3's slices the sign-off's electrical check
failed on both fixed 1.125 GHz tops. The crossing from the port group to the
register side (``metal_port_setup``, 175 um from the group's ``INVx2`` to
``spare_g01_nand2_1/A``) read 345.4 ps of slew there against the 320 ps
limit, where the fix's own final timing read 306.1 ps. Its M5 track ran at
the least spacing between busy neighbours and carried 32.3 fF of wire,
against 23.3 fF on a 1.25 GHz crossing of about the same length. The
scratch session now routes every changed net whose pins lie more than
100 um apart (half perimeter) with the clock tree's non-default rule, which
doubles the spacing at the default width. The slowest edge on the fix's
nets fell to 237.2 ps (base) and 219.1 ps (late change), and the sign-off's
electrical check passed on both.

The final step now fails when an edge on a changed net is slower than
280 ps, since the sign-off read 13% more than the flow at that pin. ``make
metal-slew-fault`` drives the crossing with an ``INVx1`` in place of its
``INVx2``, and ``make faults`` runs it::

    Metal fix: slowest edge 297.5 ps is over the fix's limit of 280.0 ps
    metal slew fault: caught

That is the 1.125 GHz base of release 1.3; the 1.25 GHz base is caught at
310.4 ps. On release 1.3's tops the fix uses 27 spares at both grades and 54
and 55 nets, and the slowest edges on its nets are 219.7 and 236.5 ps at
1.125 GHz (base and late change) and 179.5 and 188.2 ps at 1.25 GHz. All
four fixed tops give SIGNOFF PASS (``runs/signoff.csv``).

Strong cells on the far nets (release 1.4)
------------------------------------------

On the tops rebuilt from the mended RTL the fix's final step failed its own
280 ps bound at 307.7 ps (1.125 GHz) and 401.7 ps (1.25 GHz), at the input
of the NOR2x1 that forms the core-ready term. The writable term driving it
came from a NOR2xp33 in the next group, 28 um away, while that group's
NOR2x1 drove a net inside the group. After placing the gates, the fix now
swaps a group's strong and weak NOR2 and NAND2 so that the strong cell
drives the net that reaches farthest (``runs/alpm/line_writes.rst``). The
slowest edges fell to 163 to 178 ps on all four fixed tops, with 27 spares
and 55 nets each.
