Mutant survivors and hangs
==========================

The sign-off command draws 30 mutants from all of a level's logic and 20
from its control logic and runs the testbench on each. On the commit before
this round the slice let ``u_level2.r8_found`` stuck at 0 and the reset of
``u_compare.r2_slot`` survive, the top let ``land_count`` survive, and four
top mutants (22, 26, 97, 106) were caught only because the ``apb`` run hung
until its watchdog ended it. The testbench was extended from the
specification for each of them; the RTL did not change.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test
     - Result
   * - Slice, ``u_level2.r8_found`` stuck at 0
     - ``interlock`` sends one lookup 3 to 16 cycles before a slot on each
       pipe and checks ``HOLDS`` phase by phase: a write is held exactly
       when the lookup came 5 to 14 cycles before the slot
     - caught: "phase 11: HOLDS reads 7, expected 8"
   * - Top, ``land_count`` with bit 0 stuck at 1
     - ``queue_full`` drains a full queue of skipped words and one of fences
       with nothing in flight; the fences must drain within twice the time
     - caught: 255 fences took 4,115 cycles against 568
   * - Top 22, 26, 97 and 106 (hangs)
     - every APB wait is bounded and fails with its own message
     - each fails in 0.02 s, for example "apb: no response to read of 0x010
       within 32 APB cycles"
   * - Slice, reset of ``u_compare.r2_slot``
     - proof (``make proof-r2-slot``)
     - not observable at the top's ports; survives the slice's own draw

The bounded waits were each seen failing on a bad copy: ``upd_ready`` tied
to 0 ("update stream: word 0 of 238 not taken"), a queue phase file one word
short, and a pivot write one cycle late ("commit 2 took effect between
lookups of cycles 3622 and 3623, with no slot between").

The ``r2_slot`` proof runs the whole top with slice 0 real and the mutated
slot markers r2 to r10 beside the real ones, and asserts that wherever the
two differ the memory at R4, R7 or R10 has no pending write and no lookup
reading it. k-induction and PDR prove it, a reachability run shows that the
two chains do differ (at steps 9, 12 and 15), and the same check on the
slice alone with every input free fails: there a line write arriving in the
cycle after a one-edge reset is written early. The reset of ``r2_slot`` is
therefore redundant in this block, because the top issues no line write
within seven cycles of a core reset edge. It would matter only for a slice
driven by another top, and it stays in the RTL.

.. list-table:: Mutant scores of the release run (commit ``4420496``)
   :header-rows: 1

   * - Level
     - All logic
     - Control logic
   * - ``alpm_slice``
     - 30 of 30 caught (one more drawn was shown equivalent by the sign-off command)
     - 19 of 20 caught (``r2_slot`` reset, proven unobservable above); one
       RAM-pin mutant set aside by the sign-off command's rule and redrawn
   * - ``alpm``
     - 30 of 30 (one RAM-pin mutant set aside and redrawn)
     - 20 of 20
