Late-change revision
====================

The late-change revision adds ``CTRL`` bit 1 (``IDLE_COMMIT``), which lets the
engine commit in a cycle in which no pipe presents a valid lookup. The base
RTL and testbench stay frozen, so the change is kept here as patches against
them, and make applies the patches to a copy.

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
