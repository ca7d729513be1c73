Full sign-off from a clean checkout
===================================

Release 1.4
-----------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_TOPS_AT_ONCE=1`` and ``make
signoff GRADE=1250 SIGNOFF_FLAGS=--record SIGNOFF_TOPS_AT_ONCE=1`` ran on
two fresh clones of commit ``50894f9`` (release 1.4), each with ``build/``
an empty folder and the lock beside the checkout, side by side on this
machine from 18:17 UTC on 2026-12-23. The sign-off command refuses
``--record`` together with ``--release``, and the record had to be renewed,
since the slice's figures moved by more than the record's 2%, so the runs
recorded ``runs/signoff.csv`` (each clone its own grade's rows, merged into
one file) and the top runs went one at a time to keep the file whole. A CI
run and sign-off runs with ``--release`` on the working build shared the
machine with them. Each took 11,197 s (187 minutes, to 21:24 UTC), and
every step of both passed (``signoff: 0 step(s) failed``), with SIGNOFF
PASS for all ten configurations. Every final DEF equals the working build's
byte for byte, and the release verdicts were taken there: ``signoff run
--release`` gave SIGNOFF PASS for ``alpm_slice``, ``alpm_slice_1250`` (29
passed each), ``alpm`` and ``alpm_1250`` (30 passed each, record passing),
and was not run on the other six tops. The testbench's ``early_landing``
run came after ``50894f9``: on the commit that adds it, ``make bench`` (20
passed), ``make bench-eco`` (20) and ``make bench-metal`` for both fixed
revisions (21 each) passed on the working build.

The 1.125 GHz grade's steps (the simulators' and checks' detail lines left
out)::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes REVISION=eco
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make handoff handoff-check keepout-check
    handoff-check: 0 of 8 reads failed
    Keep-out view: PASS build/handoff/base/alpm/alpm_keepout.def
    == make handoff handoff-check keepout-check REVISION=eco
    handoff-check: 0 of 8 reads failed
    Keep-out view: PASS build/handoff/eco/alpm/alpm_keepout.def
    == make handoff handoff-check keepout-check REVISION=metal
    handoff-check: 0 of 8 reads failed
    Keep-out view: PASS build/handoff/metal/alpm/alpm_keepout.def
    == make handoff handoff-check keepout-check REVISION=eco_metal
    handoff-check: 0 of 8 reads failed
    Keep-out view: PASS build/handoff/eco_metal/alpm/alpm_keepout.def
    == make handoff-compare
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error
    flat timing: PASS
    == make check-budgets
    Hold budgets: PASS
    == make flat-timing-check-eco
    flat timing of the late change: PASS
    == make flat-timing-check-metal
    flat timing of alpm_metal: PASS
    == make flat-timing-check-metal REVISION=eco
    flat timing of alpm_eco_metal: PASS
    == make check-floorplan CHECK_STAGE=final
    check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final
    check_floorplan_top: all passed
    == make check-vt
    PASS vt: alpm_slice, 14901 cells, LVT 407, RVT 14494, SLVT 0 (0.0%, at most 35%); 247 spare cells apart
    PASS vt: alpm, 8673 cells, LVT 553, RVT 8120, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco, 8697 cells, LVT 559, RVT 8138, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_metal, 8673 cells, LVT 553, RVT 8120, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco_metal, 8697 cells, LVT 559, RVT 8138, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    == make check-pins
    PASS pins: alpm_slice, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make check-spares
    PASS spares: alpm_slice, 13 groups whole, every logic cell within 40 um
    PASS spares: alpm, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_metal, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco_metal, 10 groups whole, every logic cell within 150 um
    == make scan-sim-slice scan-sim-top scan-sim-top-eco scan-sim-top-metal scan-sim-top-eco-metal
    SCAN PASS 4 chains, 3763 flip-flops, 4019 bits checked at each scan_out
    SCAN PASS 20 chains, 16535 flip-flops, 16791 bits checked at each scan_out
    SCAN PASS 20 chains, 16536 flip-flops, 16792 bits checked at each scan_out
    SCAN PASS 20 chains, 16535 flip-flops, 16791 bits checked at each scan_out
    SCAN PASS 20 chains, 16536 flip-flops, 16792 bits checked at each scan_out
    == make reset-sim reset-sim-final
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS slice_rtl: exit 0 after 0 s, log build/reset/slice_rtl/sim.log
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS slice_netlist: exit 0 after 0 s, log build/reset/slice_netlist/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_rtl: exit 0 after 0 s, log build/reset/top_rtl/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_netlist: exit 0 after 0 s, log build/reset/top_netlist/sim.log
    RESET PASS 4 runs, no control output unknown after reset
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS slice_final: exit 0 after 0 s, log build/reset/slice_final/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_final: exit 0 after 1 s, log build/reset/top_final/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_eco_final: exit 0 after 1 s, log build/reset/top_eco_final/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_metal_final: exit 0 after 1 s, log build/reset/top_metal_final/sim.log
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS top_eco_metal_final: exit 0 after 1 s, log build/reset/top_eco_metal_final/sim.log
    RESET PASS 5 final netlists, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (3 s)
    EQUIV PASS alpm after the late change equals its patched RTL (2 s)
    == make bench
    19 passed, 0 failed
    == make bench-eco
    19 passed, 0 failed
    == make bench-metal
    20 passed, 0 failed
    == make bench-metal REVISION=eco
    20 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (9 s)
    EQUIV PASS the changed decision gate is found (70 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare: 0 of 13 views differ
    handoff-compare: 1 of 13 views differ
    handoff-compare failed the moved pin, as it must
    Keep-out view: FAIL build/handoff/base/work/keepout_fault/alpm_keepout.def
    keepout-check failed the view with an M6 entry, as it must
    check-vt failed the slice in SLVT only, as it must
    check-pins failed the moved pin, as it must
    check-spares failed the slice without spare_g03, as it must
    check_budgets failed the raised line data budget, as it must
    metal slew fault: caught
    == signoff run signoff/alpm_slice.toml -j 8 --record
    SIGNOFF PASS alpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == make signoff-tops
    SIGNOFF PASS alpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: 0 step(s) failed

The 1.25 GHz grade's last lines::

    == signoff run signoff/alpm_slice_1250.toml -j 8 --record
    SIGNOFF PASS alpm_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    == make signoff-tops
    SIGNOFF PASS alpm_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_1250_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_1250_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS alpm_1250_eco_metal: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: 0 step(s) failed

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_TOPS_AT_ONCE=2`` and ``make
signoff GRADE=1250 SIGNOFF_FLAGS=--release SIGNOFF_TOPS_AT_ONCE=1`` ran on
two fresh clones of commit ``c0f250a`` (release 1.3), each with ``build/``
an empty folder and the lock beside the checkout, side by side on this
machine (15 cores, 47 GB), so that no more than three top runs shared it.
A CI run of the same commit shared the machine for their first six
minutes.
The 1.125 GHz grade took 5,641 s (94 minutes, 21:21:53 to 22:55:54 UTC, 2026-12-22), and the 1.25 GHz grade 7,953 s (133 minutes, to 23:34:26 UTC). Each
built its grade's slice and top from the RTL to GDS, the late change on the
routed top, the write-error fix in metal on both routed tops with their mask
change lists, the hand-off views of all four revisions, ran the project's
own checks and every planted fault, then the sign-off command with
``--release`` on the slice and on the four tops. Every step of both passed.
The 1.125 GHz grade (the simulators' own ``exit 0`` lines and the
floorplan check's pin groups left out)::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes REVISION=eco
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make handoff handoff-check
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=metal
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco_metal
    handoff-check: 0 of 8 reads failed
    == make handoff-compare
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error
    flat timing: PASS
    == make check-budgets
    Hold budgets: PASS
    == make flat-timing-check-eco
    flat timing of the late change: PASS
    == make flat-timing-check-metal
    flat timing of alpm_metal: PASS
    == make flat-timing-check-metal REVISION=eco
    flat timing of alpm_eco_metal: PASS
    == make check-floorplan CHECK_STAGE=final
    check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final
    check_floorplan_top: all passed
    == make check-vt
    PASS vt: alpm_slice, 14876 cells, LVT 504, RVT 14372, SLVT 0 (0.0%, at most 35%); 266 spare cells apart
    PASS vt: alpm, 8396 cells, LVT 565, RVT 7831, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco, 8420 cells, LVT 572, RVT 7848, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_metal, 8396 cells, LVT 565, RVT 7831, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco_metal, 8420 cells, LVT 572, RVT 7848, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    == make check-pins
    PASS pins: alpm_slice, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make check-spares
    PASS spares: alpm_slice, 14 groups whole, every logic cell within 40 um
    PASS spares: alpm, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_metal, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco_metal, 10 groups whole, every logic cell within 150 um
    == make scan-sim-slice scan-sim-top scan-sim-top-eco scan-sim-top-metal scan-sim-top-eco-metal
    SCAN PASS 4 chains, 3743 flip-flops, 3999 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    == make reset-sim reset-sim-final
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS 4 runs, no control output unknown after reset
    RESET PASS alpm_slice: 330 cycles and 264 results checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS alpm: 1045 core and 183 APB cycles, 3556 results, 136 update words, 36 APB accesses checked
    RESET PASS 5 final netlists, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (3 s)
    EQUIV PASS alpm after the late change equals its patched RTL (3 s)
    == make bench-eco
    12 passed, 0 failed
    == make bench-metal
    13 passed, 0 failed
    == make bench-metal REVISION=eco
    13 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    SCAN PASS the testbench finds the cut chain
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (10 s)
    EQUIV PASS the changed decision gate is found (61 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare: 0 of 13 views differ
    handoff-compare: 1 of 13 views differ
    handoff-compare failed the moved pin, as it must
    check-vt failed the slice in SLVT only, as it must
    check-pins failed the moved pin, as it must
    check-spares failed the slice without spare_g03, as it must
    check_budgets failed the raised line data budget, as it must
    metal slew fault: caught
    == signoff run signoff/alpm_slice.toml -j 8 --release
    SIGNOFF PASS alpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-tops: 0 of 4 runs failed
    signoff: 0 step(s) failed

The 1.25 GHz grade gave the same lines with these figures::

    == make check-vt
    PASS vt: alpm_slice_1250, 14778 cells, LVT 757, RVT 14021, SLVT 0 (0.0%, at most 35%); 266 spare cells apart
    PASS vt: alpm_1250, 8735 cells, LVT 1132, RVT 7603, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_eco, 8759 cells, LVT 1139, RVT 7620, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_metal, 8735 cells, LVT 1132, RVT 7603, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_eco_metal, 8759 cells, LVT 1139, RVT 7620, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    == make check-pins
    PASS pins: alpm_slice_1250, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm_1250, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make check-spares
    PASS spares: alpm_slice_1250, 14 groups whole, every logic cell within 40 um
    PASS spares: alpm_1250, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_eco, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_metal, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_eco_metal, 10 groups whole, every logic cell within 150 um
    == make faults
    EQUIV PASS the changed gate is found (12 s)
    EQUIV PASS the changed decision gate is found (66 s)
    metal slew fault: caught
    == signoff run signoff/alpm_slice_1250.toml -j 8 --release
    SIGNOFF PASS alpm_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults
    signoff-tops: 0 of 4 runs failed
    signoff: 0 step(s) failed

Every final DEF of both clones, slices and tops of all four revisions, was
byte for byte the one of the working build of ``d78537b``, whose whole
sign-off runs with ``--record`` had written ``runs/signoff.csv``. Since the
runs were made with ``--release`` and the lock beside, each is also the
release verdict of its configuration: the lock check passed in all ten, the
``levels`` check of each top found its slice's release run passing on the
same GDS and RTL (each grade's slice run had ended before its first top
run began), the frozen check of each late change and fixed top passed, and
each record check found the figures of ``runs/signoff.csv`` again. The
release runs sit in each clone's own sign-off folders, which no other run
used. Two 1.125 GHz top runs and one 1.25 GHz top run shared the machine at
most.

Release 1.2
-----------

``make signoff GRADE=1125 SIGNOFF_TOPS_AT_ONCE=1`` and ``make signoff
GRADE=1250 SIGNOFF_TOPS_AT_ONCE=1`` ran on two fresh clones of commit
``13cdfd1`` (release 1.2), each with ``build/`` an empty folder and nothing
beside the checkout, side by side on this machine (15 cores, 47 GB): the
1.125 GHz grade in 7,747 s (129 minutes, 22:47:26 to 00:56:33 UTC, 2026-12-21 to 22) and the 1.25 GHz grade in 7,867 s (131 minutes, to 00:58:33 UTC). Each built
its grade's slice and top from the RTL to GDS with the spare cells, the
late change on the routed top, the write-error fix in metal on both routed
tops with their mask change lists, the hand-off views of all four
revisions, ran the project's own checks and every planted fault, then the
sign-off command on the slice and on the four tops one at a time, since two
grades ran side by side. Every step of both passed. The 1.125 GHz grade::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make metal-sources synth-top-hier-metal metal-fix gds-metal mask-changes REVISION=eco
    # changed: M2 drawing V1 drawing V2 drawing M3 drawing V3 drawing M4 drawing V4 drawing M5 drawing
    == make handoff handoff-check
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=metal
    handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco_metal
    handoff-check: 0 of 8 reads failed
    == make handoff-compare
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error
    flat timing: PASS
    == make flat-timing-check-eco
    flat timing of the late change: PASS
    == make flat-timing-check-metal
    flat timing of alpm_metal: PASS
    == make flat-timing-check-metal REVISION=eco
    flat timing of alpm_eco_metal: PASS
    == make check-floorplan CHECK_STAGE=final
    check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final
    check_floorplan_top: all passed
    == make check-vt
    PASS vt: alpm_slice, 16230 cells, LVT 313, RVT 15917, SLVT 0 (0.0%, at most 35%); 266 spare cells apart
    PASS vt: alpm, 8440 cells, LVT 610, RVT 7830, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco, 8464 cells, LVT 616, RVT 7848, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_metal, 8440 cells, LVT 610, RVT 7830, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_eco_metal, 8464 cells, LVT 616, RVT 7848, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    == make check-pins
    PASS pins: alpm_slice, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make check-spares
    PASS spares: alpm_slice, 14 groups whole, every logic cell within 40 um
    PASS spares: alpm, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_metal, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_eco_metal, 10 groups whole, every logic cell within 150 um
    == make scan-sim-slice scan-sim-top scan-sim-top-eco
    SCAN PASS 4 chains, 3743 flip-flops, 3999 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    == make reset-sim
    RESET PASS 4 runs, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (2 s)
    EQUIV PASS alpm after the late change equals its patched RTL (2 s)
    == make bench-eco
    12 passed, 0 failed
    == make bench-metal
    13 passed, 0 failed
    == make bench-metal REVISION=eco
    13 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    SCAN PASS the testbench finds the cut chain
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (7 s)
    EQUIV PASS the changed decision gate is found (54 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare: 0 of 13 views differ
    handoff-compare: 1 of 13 views differ
    handoff-compare failed the moved pin, as it must
    check-vt failed the slice in SLVT only, as it must
    check-pins failed the moved pin, as it must
    check-spares failed the slice without spare_g03, as it must
    == signoff run signoff/alpm_slice.toml -j 8
    SIGNOFF PASS alpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS alpm_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff-tops: 0 of 4 runs failed
    signoff: 0 step(s) failed

The 1.25 GHz grade gave the same lines with these figures::

    == make check-vt
    PASS vt: alpm_slice_1250, 16260 cells, LVT 447, RVT 15813, SLVT 0 (0.0%, at most 35%); 266 spare cells apart
    PASS vt: alpm_1250, 8877 cells, LVT 1389, RVT 7488, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_eco, 8901 cells, LVT 1396, RVT 7505, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_metal, 8877 cells, LVT 1389, RVT 7488, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    PASS vt: alpm_1250_eco_metal, 8901 cells, LVT 1396, RVT 7505, SLVT 0 (0.0%, at most 35%); 190 spare cells apart
    == make check-pins
    PASS pins: alpm_slice_1250, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm_1250, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco_metal, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make check-spares
    PASS spares: alpm_slice_1250, 14 groups whole, every logic cell within 40 um
    PASS spares: alpm_1250, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_eco, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_metal, 10 groups whole, every logic cell within 150 um
    PASS spares: alpm_1250_eco_metal, 10 groups whole, every logic cell within 150 um
    == make faults
    EQUIV PASS the changed gate is found (9 s)
    EQUIV PASS the changed decision gate is found (54 s)
    == signoff run signoff/alpm_slice_1250.toml -j 8
    SIGNOFF PASS alpm_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff-tops: 0 of 4 runs failed
    signoff: 0 step(s) failed

Every final DEF of both clones, slices and tops of all four revisions, was
byte for byte the one of the working build at the same commit, whose whole
sign-off runs had recorded ``runs/signoff.csv``; the record checks found
the figures equal. With nothing beside the checkouts the lock check had no
lock to compare and was not applicable.

``signoff run --release`` ran on that working build at ``13cdfd1``, with the
lock beside it, on all ten configurations, while the clean runs went on:
the two slices first, then the tops one at a time while the clean runs' own
tops were running, so that no more than three top runs shared the machine.
The final verdicts::

    SIGNOFF PASS alpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_metal: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco_metal: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in each, the ``levels`` check of each top found its
slice's release run passing on the same GDS and RTL, the frozen check of
each late change and each fixed top passed (11 of 11 items for the fixed
tops, with ``base_layers`` and the held layers), and each record check
found the figures of ``runs/signoff.csv`` again. The slices' release runs
had ended before the first top's began, so the ``levels`` failure of
release 1.1 did not recur. The release runs took 19 to 23 minutes a top,
and the whole set ran from 22:47 to 01:24 UTC.

Release 1.1
-----------

``make signoff`` and ``make signoff GRADE=1250`` ran on two fresh clones of
commit ``4fa4780`` (release 1.1), each with ``build/`` an empty folder and
nothing beside the checkout, side by side on this machine: the 1.125 GHz
grade in 4,187 s (70 minutes, 13:52:30 to 15:02:17 UTC on 2026-12-21) and
the 1.25 GHz grade in 4,158 s (69 minutes, 13:52:32 to 15:01:50 UTC). Each
built its grade's slice and top from the RTL to GDS, the late change on the
routed top, the hand-off views of both revisions, ran the project's own
checks and every planted fault, then the sign-off command on the slice and
on the two tops side by side. Every step of both passed. The 1.125 GHz
grade::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make handoff handoff-check                     handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco        handoff-check: 0 of 8 reads failed
    == make handoff-compare                           handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error              flat timing: PASS
    == make flat-timing-check-eco                     flat timing of the late change: PASS
    == make check-floorplan CHECK_STAGE=final         check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final check_floorplan_top: all passed
    == make check-vt
    PASS vt: alpm_slice, 15999 cells, LVT 320, RVT 15679, SLVT 0 (0.0%, at most 35%)
    PASS vt: alpm, 8411 cells, LVT 882, RVT 7529, SLVT 0 (0.0%, at most 35%)
    PASS vt: alpm_eco, 8435 cells, LVT 889, RVT 7546, SLVT 0 (0.0%, at most 35%)
    == make check-pins
    PASS pins: alpm_slice, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make scan-sim-slice scan-sim-top scan-sim-top-eco
    SCAN PASS 4 chains, 3743 flip-flops, 3999 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    == make reset-sim                                 RESET PASS 4 runs, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (3 s)
    EQUIV PASS alpm after the late change equals its patched RTL (3 s)
    == make bench-eco                                 12 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    SCAN PASS the testbench finds the cut chain
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (11 s)
    EQUIV PASS the changed decision gate is found (72 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare failed the moved pin, as it must
    check-vt failed the slice in SLVT only, as it must
    check-pins failed the moved pin, as it must
    == signoff run signoff/alpm_slice.toml -j 8
    SIGNOFF PASS alpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: 0 step(s) failed

The 1.25 GHz grade gave the same lines with these figures::

    == make check-vt
    PASS vt: alpm_slice, 15950 cells, LVT 402, RVT 15548, SLVT 0 (0.0%, at most 35%)
    PASS vt: alpm, 8551 cells, LVT 1176, RVT 7375, SLVT 0 (0.0%, at most 35%)
    PASS vt: alpm_eco, 8575 cells, LVT 1183, RVT 7392, SLVT 0 (0.0%, at most 35%)
    == make check-pins
    PASS pins: alpm_slice_1250, 312 of 312 pins where flow/pins/alpm_slice.pins puts them
    PASS pins: alpm_1250, 528 of 528 pins where flow/pins/alpm.pins puts them
    PASS pins: alpm_1250_eco, 528 of 528 pins where flow/pins/alpm.pins puts them
    == make faults
    EQUIV PASS the changed gate is found (15 s)
    EQUIV PASS the changed decision gate is found (72 s)
    == signoff run signoff/alpm_slice_1250.toml -j 8
    SIGNOFF PASS alpm_slice_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: 0 step(s) failed

``make check-vt`` names the levels by their design (``alpm_slice``,
``alpm``, ``alpm_eco``) in both grades; in the 1.25 GHz run it read the
``_1250`` build folders. Flat timing in the same runs, at SS in ``func``:
+46.8 ps (base and late change) at 1.125 GHz and +37.5 ps at 1.25 GHz; hold
at FF +11.2 / +11.1 ps and +10.3 ps; clock balance 6.7 ps and 3.0 ps (SS).

The layouts are those of the working build at ``4fa4780``: the record
check compared 16 (slice), 17 (top) and 21 (late change) figures with
``runs/signoff.csv`` in each grade and found them equal, setup coming back
at 0.13233, 0.052445 and 0.05259 ns at 1.125 GHz and at 0.06073, 0.039759
and 0.039761 ns at 1.25 GHz. With nothing beside the checkouts the lock
check had no lock to compare and was not applicable; the release runs judge
it.

``signoff run --release`` then ran on the same clean checkouts, with the
lock placed beside them, on each level. The final verdicts::

    SIGNOFF PASS alpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS alpm_slice_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_1250_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in each (3 of 3 items for the slices and the bases,
2 of 2 for the late changes), the ``levels`` check of each top found its
slice's release run passing on the same GDS and RTL, each late change's
frozen check passed (6 of 6 items), and each record check found the
figures above again. The tops' IR drop was 0.51% (1.125 GHz) and 0.55%
(1.25 GHz) of 0.7 V, from the runs' static analysis (estimates, with the
SRAMs' and slices' power as their views and the configurations state it).

The first release runs of ``alpm`` and ``alpm_eco`` failed. They were
started while the release run of ``alpm_slice`` on the same checkout was
still running, a minute after it had emptied the slice's sign-off folder,
and each ended::

    FAIL  levels       0 of 1 items passed, 0 s
            fail alpm_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL alpm (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL alpm_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Every other check of those runs passed, the record checks included. The
slice's release run ended with SIGNOFF PASS half an hour before they did,
so the check does not read the slice's verdict at its own end; that it
looks for the slice's run as the top's run starts is a reading of this
outcome, not something its help states. The two tops were run again after
the slice's run had passed, as the 1.25 GHz tops had been from the start,
and the verdicts above are those second runs'.

Release 1.0.1
-------------

``make signoff`` ran on a fresh clone of commit ``7f1b6af`` (release 1.0.1),
with ``build/`` an empty folder and nothing beside the checkout, on this
machine, in 136 minutes of wall time (8,133 s, from 05:35:57 to 07:51:30 UTC
on 2026-12-21). Other layout runs shared the machine for all of that time. It
made every step of the release 1.0 run again, and every step passed::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make handoff handoff-check                     handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco        handoff-check: 0 of 8 reads failed
    == make handoff-compare                           handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error              flat timing: PASS
    == make flat-timing-check-eco                     flat timing of the late change: PASS
    == make check-floorplan CHECK_STAGE=final         check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final check_floorplan_top: all passed
    == make scan-sim-slice scan-sim-top scan-sim-top-eco
    SCAN PASS 4 chains, 3743 flip-flops, 3999 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    == make reset-sim                                 RESET PASS 4 runs, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (8 s)
    EQUIV PASS alpm after the late change equals its patched RTL (8 s)
    == make bench-eco                                 12 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    SCAN PASS the testbench finds the cut chain
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (28 s)
    EQUIV PASS the changed decision gate is found (131 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare failed the moved pin, as it must
    == signoff run signoff/alpm_slice.toml -j 8
    SIGNOFF PASS alpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    signoff: 0 step(s) failed

The layouts are release 1.0's. The record check compared 16, 17 and 21
figures with ``runs/signoff.csv`` and found them equal, the three figures of
the late-change testbench included (``bench_commit_delay_base_cycles`` 21.8,
``bench_commit_delay_idle_cycles`` 7.4, ``bench_workload_end_ns`` 5518), and
setup came back at exactly 0.075688, 0.042036 and 0.042061 ns. With nothing
beside the checkout the lock check had no lock to compare and was not
applicable; the release runs judge it.

``signoff run --release`` then ran on the same clean checkout, with the
lock placed beside it, on each level in turn (slice first, then the two tops
side by side, four threads each)::

    SIGNOFF PASS alpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS alpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 31 passed; not applicable: antenna, rebuilt, faults

A first try of these runs on the working build was stopped. Those runs read
the constraints from the working tree, which had moved past ``7f1b6af``
(the constraints of the speed grades), and the slice's crossings check
stopped on the missing grade variable.

Release 1.0
-----------

``make signoff`` ran on a fresh clone of commit ``4420496`` (release 1.0),
with ``build/`` a link to an empty folder, on this machine, in 134 minutes of
wall time (8,065 s). Two whole sign-off runs of the working build shared the
machine for most of that time. It built the base's slice and top from the
RTL to GDS, the late-change revision on the base's routed top, the hand-off
views of both revisions, ran the project's own checks and every planted
fault, and then the sign-off command on ``alpm_slice``, and on ``alpm`` and
``alpm_eco`` side by side. Every step passed::

    == make gds-slice views-slice
    == make gds-top
    == make eco-sources synth-top-hier-eco late-change gds-late-change
    == make handoff handoff-check                     handoff-check: 0 of 8 reads failed
    == make handoff handoff-check REVISION=eco        handoff-check: 0 of 8 reads failed
    == make handoff-compare                           handoff-compare: 0 of 13 views differ
    == make flat-timing-check view-error              flat timing: PASS
    == make flat-timing-check-eco                     flat timing of the late change: PASS
    == make check-floorplan CHECK_STAGE=final         check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final check_floorplan_top: all passed
    == make scan-sim-slice scan-sim-top scan-sim-top-eco
    SCAN PASS 4 chains, 3743 flip-flops, 3999 bits checked at each scan_out
    SCAN PASS 20 chains, 16442 flip-flops, 16698 bits checked at each scan_out
    SCAN PASS 20 chains, 16443 flip-flops, 16699 bits checked at each scan_out
    == make reset-sim                                 RESET PASS 4 runs, no control output unknown after reset
    == make equiv-slice equiv-top-eco
    EQUIV PASS alpm_slice after global placement equals its RTL (7 s)
    EQUIV PASS alpm after the late change equals its patched RTL (6 s)
    == make bench-eco                                 12 passed, 0 failed
    == make faults
    check_floorplan_top failed the moved slice, as it must
    check_floorplan_top failed the inverted chain, as it must
    SCAN PASS the testbench finds the cut chain
    RESET PASS the testbench finds the missing reset term
    EQUIV PASS the changed gate is found (20 s)
    EQUIV PASS the changed decision gate is found (115 s)
    handoff-check failed the unresolved copy, as it must
    handoff-check failed the missing_pin copy, as it must
    handoff-compare failed the moved pin, as it must
    == signoff run signoff/alpm_slice.toml -j 8
    SIGNOFF PASS alpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    == make signoff-tops
    SIGNOFF PASS alpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS alpm_eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 0 step(s) failed

The rebuild gave exactly the recorded figures: the record check compared
16, 17 and 18 figures with ``runs/signoff.csv`` and found them equal (slice
setup 0.075688 ns, top 0.042036 ns, revision 0.042061 ns), since the flow
repeats exactly at its fixed thread counts. ``alpm_eco``'s frozen check
allowed the three new flops in the clock tree and nothing else, and its goal
``eco_cells`` was 24.

The late-change testbench patch (``eco/tb.patch``) and the base testbench's
version boundary check landed after this commit; their runs are recorded in
``README.rst`` of this folder and in ``mutants.rst``, not in this clean run.

Earlier run
-----------

``make signoff`` ran once on a fresh clone of commit ``3b602e0`` with
``build/`` pointing to an empty folder, on this machine, in 51 minutes of
wall time (348 minutes of processor time). It rebuilt both levels from the
RTL to GDS and the hand-off views, then ran the project's own checks and the
sign-off command on each level. Every step passed but one::

    == make gds-slice views-slice
    == make gds-top handoff
    == make flat-timing
    == make check-floorplan CHECK_STAGE=final          check_floorplan: all passed
    == make check-floorplan-top CHECK_TOP_STAGE=final  check_floorplan_top: all passed
    == make scan-sim-slice scan-sim-top
    == make reset-sim
    == make equiv-slice                                Verdict: EQUIVALENT (exit 0)
    == signoff run signoff/alpm_slice.toml -j 8
    SIGNOFF PASS alpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    == signoff run signoff/alpm.toml -j 8
    SIGNOFF FAIL alpm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    FAILED: signoff run signoff/alpm.toml -j 8
    signoff: 1 step(s) failed

The top failed only ``record``, because ``runs/signoff.csv`` had no row for
the top at that commit. The row was written by the top's ``--record`` run on
the working build and committed in ``be07969``. The clean build gave exactly
the recorded figures (setup slack 0.045562 ns, hold slack 0.007982 ns, power
131.477 mW, wire length 169,630 um, 6,172 synthesized cells), so the rebuild
is repeatable at a fixed thread count and the record check will pass on it.

At that commit the flat timing step only reported its slack. Its func-mode
SS setup slack was -16.5 ps, as on the working build. ``make signoff`` now
runs ``flat-timing-check`` instead, which fails on that miss, so a rerun
ends with that step failed until the ``scan_en`` path is closed.
