Protocol models
===============

The update engine writes the four replicas while lookups run, and the order
of those writes against the lookups is what keeps every result consistent. We
check that order with two Murphi models before the engine's RTL exists. The
first follows the messages from the update stream to the slices. The second
follows one slice's lookup pipeline cycle by cycle against the engine's slot
and idle-cycle writes. ``make model`` generates each verifier with rumur
(Debian package ``rumur``), compiles it with ``-O2 -mcx16`` and runs it on four
threads. It runs outside CI and stops with a message when rumur is missing.

Both models use abstract data. A version is a tag (bucket and generation), a
line holds a small build number for the version it was written for, and a
pivot record holds its valid bit, its tag and the builds that its lines must
hold. There are no keys or bitmaps.

Update messages model
---------------------

``models/update_messages.m`` holds the update stream, the 2-word command
queue, the decoder with the master pivots and the installed-tag table, a
2-item work list, and one replica of the pivots and lines (the four slices
get identical broadcasts). Software sends up to five commands of any kind:
``MLINE``, ``MPIVOT``, ``COPY`` (one or two lines), ``MOVE``, ``SPLIT``,
``MERGE``, ``COMMIT``, ``FENCE`` and a bad opcode. The table has two pivot
entries and four tags (two buckets, two generations). Time advances by slots
and, with the late change, by all-idle cycles. The lookups are reduced to one
flag per tag: a tag that a commit has retired since the last slot may still be
carried by lookups past their select at the next slot, and at that slot the
model tries both answers of the interlock.

The decoder refuses a line write whose tag is installed in the table as it
stands after every earlier commit, and a ``FENCE`` waits until the work list
is empty. A slot issues the next two items in order, at most one line write
and one commit, and holds the line write on a conflict. A message that its
receiver does not expect (an unknown command, an item for a full work list, a
commit on the line path) is an error.

It checks these properties:

* Order. Every item issues with the next sequence number, so nothing
  overtakes an earlier item.
* Ownership. A line write never lands on a version that an installed pivot
  reaches or that a lookup past its select carries.
* Data. A commit that installs a version finds that version's lines holding
  the builds of the last line writes decoded before the commit.
* Deadlock. A held line write issues at the next slot, and from every state
  the work list can drain (a rumur liveness property).

Lookup pipeline model
---------------------

``models/lookup_pipeline.m`` holds one slice's pipeline stages for cycles 0
to 13 of a lookup, the pivot entries, the four replica memories (L1, L2 bank
0, L2 bank 1 and leaves), the write register beside each memory with its
shift register, the slice edge registers, and the ``hz_tag`` and
``hz_conflict`` registers. On the top side it holds the staged line write and
commit, the decision and ``bc_*`` registers and the spacing counter of each
memory. A lookup reads its pivot's valid, key and length in its cycle 2 and
its length, bucket and generation in cycle 3, and it reads L1 in cycle 5, an
L2 bank in cycle 8 and the leaf in cycle 11. A commit decided in cycle *d*
writes the pivot at the end of *d* + 2.

A line write decided at slot *s* reaches the slice edge at the end of *s* + 1
and the write register of its memory at the end of *s* + 2. The shift register
beside it follows the slot's own bubble (3 stages for L1, 6 for an L2 bank and
9 for the leaves), and the line is written at the end of *s* + 5, *s* + 8 or
*s* + 11. A bubble of another slot passes without writing. The top issues a
write to a memory no sooner than 3 (L1), 6 (L2 bank) or 9 (leaves) cycles
after the previous write to that memory, so the register is never loaded while
it still holds a write. The top drives the pending line write's tag on
``hz_tag``, and the slice compares it, as registered at its edge, with every
lookup from the second half of the select on and registers ``hz_conflict``.
The hold and the spacing wait are the only stalls, and there is no bypass.

Slots come in any cycle, and the engine's own timing is kept. It stages a line
write no sooner than cycle 3 after the slot of the previous one, and the write
can issue three cycles after it is staged, so line writes issue at least 6
cycles apart. A held line write can still issue at the very next slot. Commits
are staged as soon as the previous one has issued, so the model also tries
commits at consecutive slots, which the engine never issues.

The table has two pivot entries and two tags. The key that every lookup
presents is covered by both entries, and entry 1 is the longer prefix, so a
split or a merge changes the winner. The L2 node of tag *t* sits in bank *t*,
so a write of the other bank is a line that no lookup reads, which still
occupies that bank's write register. The engine's work is decoded into at
most three items (line writes for any tag and memory, commits for either
entry), with at most one line write and one commit staged, as in the top. The
other three pipes are one valid input, which only matters for the all-idle
test.

It checks these properties:

* Ownership. A lookup never reads a line that was rewritten by a write issued
  after the lookup was taken, and a lookup and a line write never meet at one
  memory.
* Data. A lookup compares and selects against the same pivot records, and
  every line it reads holds the build that its pivot record expects.
* Order. Items issue in sequence, and at most one commit issues in a cycle.
* Deadlock. A line write is never held at a slot 14 or more cycles after its
  first hold. The last lookup that can carry its version was taken in the
  cycle before the first hold, and the interlock sees it for 13 cycles after
  that hold. The model reaches a hold in the 13th cycle, so the bound is
  exact. A commit at the head of the work issues at the next slot in any case,
  so this bound covers the whole work list. With ``DRAIN=1`` the model also
  proves that the work list can drain from every state (a rumur liveness
  property). Only ``pipeline_base`` sets it, because the proof nearly triples
  a run's time. It carries over to ``pipeline_late_change``, which has the
  same states and only more transitions.

Constants at the top of the file select the variants: ``IDLE_COMMIT`` (the
late change), ``LATE_DECISION`` (idle decision from the captured valids),
``OVERTAKE`` (idle commit passes a pending line write), ``HOLD`` (0 removes
the hold), ``SPACING`` (0 removes the top's spacing of writes to one memory),
``ANY_BUBBLE`` (each write register is written by the first slot bubble that
passes), ``STRICT`` (also fails a line write that issues while any lookup in
flight carries its version), ``CHECK_ORDER`` and ``DRAIN``.

With slots in any cycle, an idle-cycle commit looks to the slice like a slot
at which the line write is not ready. ``pipeline_late_change`` therefore
reaches exactly the states of ``pipeline_base``, through more transitions.

Results
-------

``make model`` runs every variant below and checks that each ends as listed.
A run that ends otherwise, or runs past 300 s, fails the target.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time (s)
     - Outcome
   * - ``messages_base``
     - base revision
     - 4,437,402
     - 11,849,190
     - 40
     - passes
   * - ``messages_late_change``
     - ``IDLE_COMMIT=1``
     - 4,438,439
     - 12,843,657
     - 39
     - passes
   * - ``messages_overtake``
     - ``IDLE_COMMIT=1 OVERTAKE=1``
     - 27,906
     - 38,524
     - 0
     - fails on order
   * - ``pipeline_base``
     - ``DRAIN=1``
     - 5,737,371
     - 15,131,808
     - 132
     - passes
   * - ``pipeline_late_change``
     - ``IDLE_COMMIT=1``
     - 5,737,371
     - 22,647,091
     - 73
     - passes
   * - ``pipeline_no_hold``
     - ``IDLE_COMMIT=1 HOLD=0``
     - 5,541,114
     - 21,871,022
     - 70
     - passes
   * - ``pipeline_uncovered``
     - ``STRICT=1``
     - 22,181
     - 33,442
     - 0
     - fails on the strict check
   * - ``pipeline_late_decision``
     - ``IDLE_COMMIT=1 LATE_DECISION=1``
     - 4,727
     - 8,241
     - 0
     - fails on data (pivot records)
   * - ``pipeline_overtake``
     - ``IDLE_COMMIT=1 OVERTAKE=1``
     - 60
     - 81
     - 0
     - fails on order
   * - ``pipeline_overtake_effect``
     - ``IDLE_COMMIT=1 OVERTAKE=1 CHECK_ORDER=0``
     - 349,622
     - 900,607
     - 2
     - fails on data (stale line)
   * - ``pipeline_no_spacing``
     - ``SPACING=0``
     - 1,321,025
     - 2,761,249
     - 8
     - fails on data (write lost or early)
   * - ``pipeline_any_bubble``
     - ``ANY_BUBBLE=1 SPACING=0 IN_FLIGHT=1 ITEMS=2``
     - 7,623,407
     - 14,924,614
     - 32
     - fails on data (write early)

The whole target took 7 minutes 6 seconds.

Most of the message model's time, and more than half of ``pipeline_base``'s,
goes into the liveness proof. A failing run stops at its first counterexample,
and because the verifier runs four threads, the number of states explored
until then varies from run to run, and so can the counterexample.

Counterexamples
---------------

**Idle decision a cycle late.** With the decision taken from the captured
valids, cycle *c* is idle and a commit that clears entry 0 is at the head of
the work. The captured valids show the idle cycle during cycle *c* + 1, so the
decision loads at the end of *c* + 1 and the pivot write lands at the end of
*c* + 3. A lookup taken in cycle *c* + 1 compares against the old entry in
cycle *c* + 3 and selects from the new one in cycle *c* + 4. This is the
design review's DR-3. The rule that follows is already in the plan's "Late
change" section: the idle test takes the four valid inputs before their
capture registers, so the decision is registered in the idle cycle and the
write lands when the idle cycle's own bubble is in the compare stage.

**Idle commit past a line write.** Line write W rebuilds a line of tag 1, and
the commit behind it installs tag 1 in entry 1. W waits for its slot, and the
commit issues ahead of it in an idle cycle. The next lookup wins entry 1 and
reads the line of tag 1 before W has rewritten it. Note that no hold is needed
for this to happen: a line write always waits for a slot, while a commit
behind it sees many idle cycles. With a hold it is the design review's DR-2
case, where W is held and the commit passes it in the next idle cycle. The
rule is the queue-order rule of the interface's "Issue rules" section. With
``CHECK_ORDER=1`` both models stop at the overtaking itself.

**Write register written by another slot's bubble.** With ``ANY_BUBBLE=1``
and no spacing, each memory's write register is written by the first slot
bubble that reaches the memory after the load. Slots come at *s* and *s* + 5.
After slot *s* a commit that clears entry 0 (retiring tag 0) and a write of
tag 0's L2 line in bank 0 are staged, and both issue at *s* + 5. A lookup taken
at *s* + 1 still wins entry 0 with tag 0. The write is loaded into bank 0's
register at the end of *s* + 7, and the bubble of slot *s* reaches R7 in
cycle *s* + 8 and writes it then, five cycles before its own bubble would
(end of *s* + 13). The lookup reads bank 0 in cycle *s* + 9 and gets the new
line. Any slot less than 3, 6 or 9 cycles before the write's own slot (L1, L2
bank, leaves) makes the write land early in this way. It is read wrongly
whenever a lookup taken between the two slots carries the version, and a
commit and a line write that share a slot give exactly that.

**Second write before the first has landed.** With ``SPACING=0`` the slices
write with the write's own bubble, but the top does not wait for the last
write to the same memory. A leaf write W1 (tag 1) and the commit that installs
tag 1 in entry 0 issue at slot *s*, and a leaf write W2 (tag 0) issues at slot
*s* + 8. W2 is loaded into the leaf register at the end of *s* + 10 and
replaces W1 there, so at the end of *s* + 11 W1's own bubble writes W2's line,
eight cycles early, and W1 is lost. A lookup taken at *s* + 9 wins entry 0 and
reads tag 1's leaf line in cycle *s* + 20, which still holds the old build.
Two leaf writes 6, 7 or 8 cycles apart fail in the same way, and the run can
stop at either effect: the first write lost, or the second read early by a
lookup that still carries its version. The top's spacing makes W2 wait for a
slot at *s* + 9 or later.

**Lookups outside the interlock.** A commit that retires tag 0 and a line
write into tag 0 share a slot. No lookup was taken in cycles -14 to -5, so
``hz_conflict`` is 0 and the line write issues. A lookup taken in cycle -3
selects the old entry, which carries tag 0, in cycle 0. The interlock covers
only lookups taken in cycles -14 to -5, and lookups taken in cycles -4 to -1
can carry the retired version while its line is rewritten. By the same timing,
with the late change this also happens when an idle commit is decided one to
three cycles before the slot. It is harmless. A lookup taken before the slot
reads each memory before the slot's write reaches that memory, so it reads the
old lines of its version. The base and late-change runs pass with
``STRICT=0``, and so does ``pipeline_no_hold``.

Rules for the RTL
-----------------

The models fixed these points. They hold in both revisions unless noted.

1. Work items issue in queue order. With the late change, an idle-cycle
   commit issues only when it is the first item of the work list, so a line
   write ahead of it, held or only waiting for its slot, is never passed.
2. The idle test uses the valid inputs of the idle cycle itself, and the
   commit's pivot write lands at the end of the second cycle after it.
3. In a slot cycle only the slot's decision is taken, so at most one commit
   issues in a cycle. Idle-cycle commits in consecutive cycles are allowed.
4. A line write issues at a slot only when its tag was on ``hz_tag`` from the
   end of cycle -3, because ``hz_conflict`` in cycle 0 refers to that value.
   A line write that became pending later waits for the next slot. That wait
   is not an interlock hold and does not count in ``HOLDS``, which counts
   only slots in which ``hz_conflict`` held a line write.
5. A held line write issues at a slot no later than the first one that
   comes 14 cycles or more after its first hold. Lookups that carry a
   retired version leave the pipeline within 14 cycles, and no later lookup
   can get that version back before the write, because the commit that
   would install it is behind the write. With slots close together a write
   can be held at several slots in a row.
6. The consistency of a lookup rests on the write timing: the pivot write at
   the end of cycle 2 and the line writes at the end of cycles 5, 8 and 11.
   The hold is not needed for ownership or data (``pipeline_no_hold``
   passes), and its coverage does not need to reach lookups taken in cycles
   -4 to -1. A line write that lands earlier than its bubble would break
   ownership whatever the hold does.
7. Each memory keeps one write register, loaded at the end of cycle 2 and
   written only when the write's own bubble reaches the memory. The top
   issues a write to a memory no sooner than 3 (L1), 6 (L2 bank) or 9
   (leaves) cycles after the previous write to it, so the register is never
   reloaded before it has landed. This wait is not a hold and does not count
   in ``HOLDS``. Since the engine leaves at least 6 cycles between line
   writes, only a leaf write 6 to 8 cycles after the previous leaf write
   waits.
8. The installed-tag table, updated at decode, equals the slices' table when
   a line write issues, given rule 1. A write refused at decode is never an
   item, so a refusal cannot reorder the work.

What the models leave out
-------------------------

The lookup pipeline model lets a slot come in any cycle and keeps the
engine's own spacing of line writes, so it leaves out no slot spacing. It
allows at most two lookups in flight, because every check is about one lookup
and a hold needs only one other. The other three pipes are only a valid
input. ``pipeline_any_bubble`` allows one lookup in flight and two work
items, which is all that its counterexample needs. It therefore shows only a
write that lands early, and the loss of a write is shown by
``pipeline_no_spacing``.

Neither model holds real keys, bitmaps, ``MOVE`` relocation, the
``MERGE_CHILDREN`` refusal, the APB side, ``CTRL.ENABLE``, resets, slot
mismatches or requests with valid and slot both set. The message model lands
every write at once, and the pipeline model takes its work items already
decoded, so the queue, ``FENCE`` and the refusal are checked only in the
message model. Builds count modulo 3, which is enough because at most two
writes to one line are ever pending.
