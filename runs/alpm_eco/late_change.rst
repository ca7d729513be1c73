Late change on the routed base top
==================================

The late change (CTRL bit 1 ``IDLE_COMMIT`` and the idle-cycle commit) went
in as a functional ECO on the base's final database
(``make late-change``, ``flow/top/late_change.tcl``, 14 seconds). The stage
finds the decision register, the copies of the four valid inputs ahead of
their capture registers, the CTRL register's write and readback logic, the
clock leaves and the ``scan_en`` leaves by query, adds the new cells beside
them, locks every other cell while it legalizes, and gives new wires only to
the nets whose pins changed::

    24 cells added, 0 moved, 0 resized, 0 removed
    64 nets edited, 63 nets with new wires
    u_apb.ctrl_idle_commit$_DFFE_PP_ joins chain 19 after u_apb.ctrl_enable$_DFFE_PP_, ahead of u_apb.request$_DFFE_PP_

The 24 cells are the CTRL bit 1 register (a scan flop on an ``apb_pclk``
leaf, in chain 19), its write and readback gates (three of them beside the
APB ports, where synthesis decodes the address, so one net crosses to the
register), the two-flop synchronizer beside the decision register on an
ungated ``clk`` leaf (plain flops, like every synchronizer, outside the
chains), and six gates of the idle term ORed into the decision register's
input. The address net is some 160 um long; from an OR4x1 it reached a
0.344 ns edge at sign-off against the 0.32 ns limit, so it is driven by an
OR4x2.

.. list-table:: Slack at the decision register's input (ps)
   :header-rows: 1

   * - Timing
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Top with slice views, before
     - 175.3
     - 81.0
     - 319.7
     - 47.4
   * - Top with slice views, after
     - 147.0
     - 87.0
     - 305.3
     - 39.4
   * - Flat timing, base
     - 174.5
     - 77.7
     - 320.9
     - 46.4
   * - Flat timing, late change
     - 145.0
     - 87.0
     - 306.0
     - 39.4

The change spends 29.5 ps of the 60 ps that the base keeps on the valid
inputs for it (flat timing, SS). The whole top's worst slack does not move:
setup +37.0 ps at SS and hold +10.0 ps at FF, before and after, in the
stage's own report; flat timing of the revision passes in both modes at SS
and FF with its clock means 2.0 and 2.3 ps apart (``make
flat-timing-check-eco``).

Equivalence with the patched RTL passes in 7 s (``make equiv-top-eco``), and
a copy with the new OR turned into an AND is found different in 121 s
(``make equiv-top-eco-fault``). The scan shift simulation of the revision's
top with the four slices passes (``make scan-sim-top-eco``: 20 chains, 16,443
flip-flops, chain 19 now 57).

The first whole sign-off of the revision (``signoff run
signoff/alpm_eco.toml -j 8``, 37.7 minutes) passed 29 checks, frozen
included, with ``eco_cells`` = 24 against the goal of at most 250, 63 nets
rerouted, setup +42.1 ps at SS, hold +7.6 ps at FF and 131.6 mW. It failed
``levels``, because the slice's GDS had been written again since the slice's
own run, and ``record``, which had no row yet; the final runs are in
``../README.rst``.
