ECO patches
===========

The frozen RTL and testbench stay as they are. Each change made after the
freeze is kept here as patches against them, which make applies to a copy.

Late change
-----------

The late-change revision adds ``CTRL`` bit 1 (``IDLE_COMMIT``), which lets the
engine commit in a cycle in which no pipe presents a valid lookup.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Patch
     - Contents
   * - ``rtl.patch``
     - The control bit in ``alpm_apb``, its synchronizer ``u_idle_commit_sync``
       in ``alpm_core_regs``, the route through ``alpm`` and the idle term of
       the commit decision in ``alpm_slot_decision``
   * - ``tb.patch``
     - The testbench's runs for the revision, where present

``make eco-sources`` copies ``rtl/`` and ``tb/`` into ``build/alpm_eco/src``
and applies each patch there with ``patch -p1``. A patch that leaves a reject,
or that needs an offset or fuzz, stops the build, because the frozen sources
are then not the ones it was written against. The copy is made again only when
the content of the sources or the patches changes. ``designs/alpm_eco.json``
names the patched copies.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``make eco-sources``
     - The patched copies in ``build/alpm_eco/src``
   * - ``make bench-eco``
     - The patched testbench on the patched RTL, runs ``ECO_BENCH_RUNS``
   * - ``make bench-eco-base``
     - The base testbench on the patched RTL. Only its ``idle_commit`` run
       sets the new bit, so the other runs must pass as on the base.
   * - ``make lint-eco``
     - Lint of the patched RTL with every warning enabled
   * - ``make synth-top-hier-eco``
     - Synthesis of the patched top with the slices as hardened blocks, by
       the base's script and functional constraints together with the
       revision's bound on the new crossing
       (``constraints/alpm_eco_crossings.sdc``), into
       ``build/alpm_eco/hier/netlist.v``

Write-error fix
---------------

The write-error fix ends a write to a read-only register with
``apb_pslverr`` = 1 (*Dalaba-ALPM specification*, section "Write-error
fix"). It is made in metal on the routed top of the base and of the late
change, so its RTL and testbench changes come in two pairs in ``metal/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Patch
     - Contents
   * - ``metal/rtl.patch``
     - The read-only word decode and the new input of the error register in
       ``alpm_apb``, against the frozen sources
   * - ``metal/tb.patch``
     - The run ``+test=ro_write`` for the rule, and the ``apb`` run's writes to
       read-only registers, which now expect an error, against the frozen
       testbench. The ``apb`` run also runs the ``ro_write`` sequence after
       its own, from a fresh reset of both sides, since the sign-off takes
       twelve runs at most and the revisions already have twelve.
   * - ``metal/rtl_eco.patch``
     - The same RTL change, against the late change's patched ``alpm_apb``
   * - ``metal/tb_eco.patch``
     - The same runs, against the late change's patched testbench

``ro_write`` writes the complement of every read-only register (``ID``,
``STATUS``, every counter word and every ``DBG_DATA`` word) at reset values,
again with lookups on all four pipes and phase 0 held in the queue by a
cleared ``CTRL.ENABLE``, and again over the data of a debug read. Each write
must complete with ``apb_pslverr`` in as many APB cycles as the read before
it, and the read after it must find the register unchanged, or a counter
moved on only by its own events. Writes to ``CTRL``, ``ERRORS`` and
``DBG_ADDR`` must take effect without an error. The first access after
each of three APB resets (a core word, ``ID`` and ``CTRL``), and a run of
back-to-back writes from the first APB cycle after a core reset, must
complete as the rule says. On RTL without the fix the run fails at its first
write (``write to read-only 004 completed with pslverr 0, expected 1``), and
so does the patched ``apb`` run.

For the base, ``metal/rtl.patch`` and ``metal/tb.patch`` are applied to a
copy of the frozen sources. For the late change, ``rtl.patch`` and
``tb.patch`` above are applied first and ``metal/rtl_eco.patch`` and
``metal/tb_eco.patch`` after them. The same rule holds for all four: a
reject, an offset or fuzz stops the build. This rule is the reason for the
second pair. The late change rewrites lines beside those that the fix
touches in ``alpm_apb`` and moves the testbench, so a patch written for the
frozen sources would apply to its copy only with an offset.

Without ``REVISION`` the targets below build the base with the fix, and
with ``REVISION=eco`` the late change with the fix. They work in the fixed
revision's build folder (``build/alpm_metal`` or ``build/alpm_eco_metal``, with
``_1250`` after ``alpm`` at ``GRADE=1250``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - What it does
   * - ``make metal-sources``
     - The patched copies of the RTL and the testbench
   * - ``make bench-metal``
     - The patched testbench on the patched RTL, the runs for the rule
       included
   * - ``make synth-top-hier-metal``
     - Synthesis of the patched top with the slices as hardened blocks, the
       netlist that the fixed top is proved equivalent to
   * - ``make metal-fix``
     - The fix on the start revision's final routed top, by spare gates
       only, giving the fixed revision's final layout
