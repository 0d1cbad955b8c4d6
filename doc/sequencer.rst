Sequencer
=========

The sequencer (``ftc_seq``) decides which windows the top cuts and what
follows from each of them. It mirrors the tags of the top's twelve history
slots, keeps four pending probes for each of the 256 objects, checks those
probes against the mirror whenever a beat of their object arrives or a new
probe is created, issues ready probes one a cycle, applies the offset rule
to each resolved probe and reports every object once it has closed and its
last probe has resolved. Its ports and their timing are given in the
Interface document, section Partition ports. This document describes how the
partition meets them, so that you can read the RTL, write a model of it or
extend it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``ftc_track``
     - Beat input register, open and orphan drops, object-active flops
       (256), the test for re-sent beats, history mirror, slot ages, slot allocation,
       ``wr_*``, ``beat_stall`` and the admission of new slot references
   * - ``ftc_probe_q``
     - Check request queue, the four-stage readiness check, coverage state
       (state RAM 0), slot-state flops (256 x 4 x 2 bits), issue
       queue, probe issue register, fetch credits and the marks of objects
       that wait for a check of their own
   * - ``ftc_rule``
     - Field-selection table, open-rule register, rule RAM port, window
       input register, field extraction and the child-offset arithmetic
   * - ``ftc_obj_state``
     - Probes in flight (edges 1 to 14), merged-hit register, child
       lookups, the resolution stage and the classification state (state
       RAM 1) with its forwarding
   * - ``ftc_report``
     - Report register, report credits, the FIFO of sent IDs, the count of
       reply beats owed (16 objects at a time) and the free sequence
   * - ``ftc_seq_match``, ``ftc_seq_ready``
     - Line lookup in the mirror and byte-coverage test, used by the beat
       checks (four copies) and by the child checks (two copies)

The seven memories and ``ftc_mbist`` (seven memories, 128 words) are
instantiated in ``ftc_seq`` itself. ``rdata_q`` of the wrappers feeds the
controller in the order rule RAM, probe RAMs 0 to 3, state RAMs 0 and 1, so
``bist_fail`` bit ``i`` is that memory. Every input port goes into a flop
first, and the partition reset is registered once more in ``ftc_seq``.
``scan_out`` is tied to 0 in RTL because the chains are stitched after
synthesis.

Tables and words
----------------

.. list-table::
   :header-rows: 1

   * - Store
     - Place
     - Contents
   * - Probe entry
     - ``u_probe_ram0..3``, slot ``k`` of object ``o`` in RAM ``k``, word
       ``o >> 1``, half ``o[0]``
     - [19:0] offset, [26:20] rule, [27] kind (0 S, 1 F), [31:28] field
       selection
   * - Parked report
     - entry of slot 3, while the object has no pending probe
     - [23:0] the report's low 24 bits
   * - Coverage word
     - ``u_state_ram0``, 32 bits an object
     - [20:0] end (highest byte received + 1), [21] closed, [22] open probe
       untouched, [31:23] spare
   * - Classification word
     - ``u_state_ram1``, 32 bits an object
     - [3:0] best priority, [11:4] class, [18:12] rule, [23:19] step,
       [24] dropped, [25] fetched, [26] limit, [27] truncated,
       [31:28] occupied pending slots
   * - Slot state
     - flops, 2 bits for each of 1024 pending slots
     - 0 free, 1 waiting, 2 busy (queued, issued or resolving),
       3 fetched and waiting for its reply
   * - Mirror slot
     - flops, 12 slots
     - valid, object, line, 32 byte-valid bits, and the lengths of the runs
       of valid bytes from each end of the line
   * - Field selections, open rule
     - flops
     - as the Interface document, section Tables

The open probe is never written to the probe RAMs while it waits. While the
coverage word's untouched bit is set, the checks rebuild slot 0 from the
open-rule register (offset 0, kind S). The bit is cleared when that probe
leaves the waiting state, and a fetch entry writes the probe back into its
slot when it resolves. A check that takes the coverage word forwarded from
C2 in the cycle in which C2 decides the open probe gets the bit cleared, so
the next checks of a burst of beats read slot 0 from the table.

No SRAM content is needed after reset. An open beat writes the object's
coverage word without reading it, the first probe event of an object
replaces the classification word by its initial value (slot 0 occupied,
everything else 0), and the slot states and active bits are flops.

Beat path
---------

The top launches ``beat_*`` at edge ``k``. The numbers below follow one
beat that arrives while nothing stalls.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or action
   * - k+1
     - Beat input register. In the following cycle the beat is checked
       against the active bits and the table of owed reply beats, the mirror is searched for the
       same object and line, and a victim slot is chosen.
   * - k+2
     - ``wr_valid``, ``wr_slot``, ``drop_*``. The mirror slot and its byte
       runs are written at the same edge, and the check request is formed.
   * - k+3
     - The request is in the check queue.
   * - k+4
     - Probe RAMs and state RAM 0 capture the object's word address
       (stage A was the cycle before).
   * - k+5
     - Read data in the capture registers (stage B was the cycle before).
   * - k+6
     - Stage C1 result: coverage after the beat, the four probe entries with
       the newest writes forwarded, and the slot that holds each line of
       each window.
   * - k+7
     - Stage C2 commit: slot states, queued probes, the pinned slots of
       fetched probes, and the coverage write-back (RAM write at k+8).
   * - k+8
     - The first decided probe can be picked from the issue queue.
   * - k+9
     - Earliest probe issue register (``probe_*``).

The beat input register also holds the object as two one-hot halves of 16
bits, so the active bit is read by an AND-OR in place of a 256-way select.
Two copies of the tag, one cleared and one set by reset so that synthesis
keeps both, search six mirror slots each, and each slot's byte runs are
counted with the beat merged in, so the merge only picks one slot's counts.
These copies carry the same values as the tag register in every cycle after
reset.

A beat is judged by the state in which the top's port took it. A beat with
``seg_open`` is dropped and pulses ``drop_open`` when its ID is active or
when the top marks it with ``beat_drop``: the port took it while the drain
bit was set, or its ID was active then and may be freed before the beat
arrives here. A beat without ``seg_open`` is dropped and pulses
``drop_orphan`` when its ID is not active or it is marked. A dropped beat
gives ``wr_valid`` = 0 and starts no check.

The top marks a beat whose object's report is taken at the east edge while
the beat waits in its input stage, or in the five cycles before the port
took it. A free reaches the engine five cycles after its report was taken
(two strip stages, the sequencer's input and free registers and the west
edge's register), so these are exactly the frees that the engine had not
seen when it offered the beat. A report taken later frees the object only
after the beat has been judged.

Slot allocation
~~~~~~~~~~~~~~~

A beat whose object and line are in a valid mirror slot is merged into it
and returns that slot. Any other beat takes the oldest slot, in allocation
order, that is not excluded. Merges do not change a slot's age. A slot is
excluded when one of these holds:

* a queued probe of kind issue names it for a line its window
  touches,
* it was written by a re-sent beat (a beat of an object that is owed reply
  beats) whose check
  has not committed, counted from the edge of its ``wr_*``,
* it is pinned for a fetch reply (see Fetches).

The slots that the check in C2 or a child check is matching in the same
cycle are taken only when no other slot is left, and the check in C2 then
holds for that cycle (see Readiness check). The issue register itself does
not hold its slots, because ``wr_*`` may name them again at edge ``e+1``
(Interface document, section Sequencer). The mask of referenced slots is a
register, loaded from the issue queue as it stands after each edge.

``beat_stall`` rises when four or fewer slots are not excluded, when the
check queue holds three or more requests that stage A has not read yet,
for one cycle when a check of a single object has waited 32 cycles for a
gap between beats (see Checks of single objects), and while BIST runs. A request stays in the queue until its check commits, but the
stall ignores the requests in the four check stages. After the stall rises,
up to three more beats can still need a slot (the one in the input register
and two more from the top). The check queue must take four more requests,
because the request already formed at ``wr_*`` is pushed too. At most
seven unread requests and the three in stages B to C2 are then queued, so
its sixteen entries are never overrun. A higher stall threshold lets more
beats wait unchecked, and their lines are evicted before their checks (four
requests gave 1,189 fetch and truncation entries in the workload run
against 216 at three).

New references are admitted only while four or more slots stay free after
them, so those beats always find a slot. The free slots less the ones that
the check and the child may add are the free slots that neither of them
matches, so each admission is a single count of such slots against 4. The references that a check adds
are counted from the lines of its waiting and fetched probes, with the slot
states that C1 sees. A check in C2 that would add references below that
reserve holds, and a child that would do so waits instead of being queued.
A check is admitted whenever none of the probes it finds ready names a slot
that is not excluded already, and a child that adds no new reference is
admitted too, because refusing them could leave a probe whose lines are all
held already waiting until nothing moves.

The slots that keep a check out can be pinned by re-sent beats queued behind
it, and those pins clear only when their own checks commit. A check that has
been refused admission for seven cycles therefore commits with its ready
probes left waiting, and marks its object for a check of its own, which
comes after those beats.

Readiness check
~~~~~~~~~~~~~~~

A probe at offset ``o`` with ``s = o[4:0]`` is ready when every line its
window touches is in one valid mirror slot and holds the bytes it needs:

.. list-table::
   :header-rows: 1

   * - Line
     - Bytes needed
   * - ``o >> 5``
     - ``s`` to 31
   * - ``(o >> 5) + 1``
     - 0 to ``s + 15`` when ``s`` is 16 or less, else all 32
   * - ``(o >> 5) + 2``
     - 0 to ``s - 17``, only when ``s`` is 17 or more

A line number that carries past 2^15 never matches. The check reads the
lengths of the runs of valid bytes that the mirror keeps, so each line costs
one compare. The tag lookup (C1) and the byte test (C2) are one cycle apart.
The lookup already accounts for the slot that the beat in the input
register is taking at its edge. The byte test does not look at the victim.
The tracker chooses the victim away from the slots that the check in C2 and
the child lookup are matching, and takes one of them only when no other slot
is left. When a beat is in the input register in that case, the check in C2
holds for one cycle and drops the slot taken at the edge. This keeps the
victim choice and the beat's drop and merge decisions out of the check. No
run of the testbench reaches this case, so it is not checked yet.

Decisions in C2
~~~~~~~~~~~~~~~

Each probe of the object is decided from its slot state and the coverage
after the beat.

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Outcome
   * - waiting
     - ready
     - issue entry, slot busy
   * - waiting
     - not ready, object closed, ``o + 48`` <= end, fewer than two fetch
       entries in the queue and among the lower slots' decisions, and no
       fetch entry of the resolution stage at the same edge
     - fetch entry, slot busy
   * - waiting
     - not ready, object closed, ``o + 48`` <= end, otherwise
     - retry entry, slot busy
   * - waiting
     - not ready, object closed, ``o + 48`` > end
     - truncation entry, slot busy
   * - fetched
     - ready
     - issue entry, slot busy
   * - free, busy
     - any
     - nothing

An open beat treats slot 0 as waiting. The decided probes of one check,
up to four, enter the issue queue together at the commit edge, in slot
order and ahead of the children of the same edge. Two of the queue's eight
entries are kept for the children of the resolution stage, so a check
commits only when the queue holds no more than six entries after its
decisions and after the entry that issues in the same cycle has left.

A fetch entry can wait in the queue for as long as the engine holds
``fetch_ready`` low, or until re-sent beats free entries of the table of
owed reply beats. The queue therefore holds two fetch entries at most, so
that at least four places stay for issue entries and every check can
commit. The resolution stage makes fetch entries too, for children, while
the queue holds none, and the check in C2 then makes none at the same edge.
A probe that would be a further fetch entry becomes a retry entry, which
always leaves. The limit only chooses between the two kinds, so it does
not change which decisions take places in the queue.

A check that finds too little room, or that is refused admission, holds in
C2 and is decided again in the next cycle. The stages behind it stop, and
stage A reads only into an empty stage B. While a check holds, the state of
each stage is kept current as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Kept current by
   * - C2
     - The slot-state writes of the resolution stage are applied to the
       states read for C1. A probe written by the newest commit record is
       taken over and counts as late until the check commits. A slot that a
       beat takes is dropped from the lookup and from the candidates. A new
       line of the check's own object, which the lookup cannot see, keeps
       the check from deciding fetch and truncation entries, and the later
       check of that beat decides them.
   * - C1
     - The RAM capture registers move on to B's words, so C1 works from a
       copy of its probe entries and coverage word that takes the newest
       commit record in each held cycle. The lookup is made live, and the
       slot states, read from the flops in B, take every write.
       The slot states of a commit and of a resolution reach the flops one
       edge late, so the read in B takes them from those pending writes,
       and a resolution write in the commit cycle cancels the commit's
       pending write of its slot.
   * - B
     - Its words were read before the hold. The RAMs read for the next
       request whether or not C2 holds, so B copies its words from the
       capture registers in its second held cycle and passes the copy to
       C1. The commit records that would cover them age by one each held
       cycle. When a record of B's object leaves the window, B is dropped
       and read again.

The coverage records shift only when a check commits, so they hold the
last three commits however long a check holds, and state RAM 0 is written
once for each commit.

When the check finds the object closed, active, with all four slots free
and no report out for it (the report unit compares the ID with its FIFO of
sent IDs), it asks for the report, using the parked report word.

Issue
~~~~~

The issue queue holds eight entries of four kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - May leave when
     - At the resolution stage
   * - issue
     - ``cfg_hold`` is 0 and ``ctl_tables_valid`` is 1
     - the window's hit and rule are applied
   * - fetch
     - a fetch credit is left (the credit is taken at issue) and
       ``fetch_room`` is 1
     - ``fetch_valid`` pulses, the slot becomes fetched
   * - truncation
     - always
     - the truncated flag is set, the slot is freed
   * - retry
     - always
     - while a fetch credit is left and ``fetch_room`` is 1, it leaves as a
       fetch entry and takes the credit. Otherwise the probe is written
       back, the slot waits and the object's group is marked for a fetch

The oldest entry that may leave goes into the issue register. Entries keep
their places until they issue, and an age matrix gives the order. The
eight entries are kept in ten places, so at least two places are free
before the entry that issues has left, and that place is filled at a later
edge. New entries take the free places with the two children first,
whether or not they are pushed, and the check's decisions after them, so
that no place depends on the pick, the children or the commit. The ages
still put the check's decisions, in slot order, ahead of the children. Each
new entry is written into its place in every cycle, and the commit and the
children's pushes only set the valid bits. A child of the object whose
close is in C2 takes the close as it is written. The
resolution stage is offered two places while the queue, less the entry that
issues, holds six or fewer. Only issue
entries raise ``probe_valid`` and take a tag (0 to 15, counted by issue).
Fetch, truncation and retry entries travel the same pipeline without a window, so
that every change of the classification word happens in one place and in
order. ``cfg_ack`` is 1 when ``cfg_hold`` has been registered and no issue
entry is in the issue register or in flight.

Resolution pipeline
-------------------

Edges count from the probe issue register at edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or action
   * - 0
     - Probe issue register
   * - 3
     - ``win_*`` input register, and the field positions and sizes looked up
       from the selection that the probe carries
   * - 4
     - Fields A and B
   * - 5
     - ``B[15:0] + B[31:16]``
   * - 9
     - ``mhit_*`` input register
   * - 10
     - Rule RAM captures the applied rule (hit's follow-on rule for kind S
       with a hit, own rule for kind F). No read is made for an S probe
       without a hit or for fetch and truncation entries. Low ten bits of
       the field sums.
   * - 11
     - Rule in the capture register, and the field sums ``A + B`` and
       ``A + (B[15:0] + B[31:16])`` that the rule may select
   * - 12
     - Both terms selected and shifted, and the base
       ``(bit18 ? o : 0) + k + (bit23 << sh)``
   * - 13
     - Child offsets and overflow flags. State RAM 1 captures the object's
       word address.
   * - 14
     - Mirror lookup of each child's lines. State word in the capture
       register.
   * - 15
     - Resolution commit: classification word, slot states, queue entries
       for children, ``fetch_valid``, report request
   * - 16
     - State RAM 1 and probe RAM writes

The window and the merged hit are matched to the probe by their fixed
distance from issue, and assertions check that ``win_tag`` and ``mhit_tag``
carry the tag of the probe three and nine edges old.

Rule arithmetic
~~~~~~~~~~~~~~~

The rule word arrives two cycles before the child offsets are due, so the
sums that a rule can select are formed from the fields beforehand and the
rule bits only select, shift and add. A term can reach an offset below 2^20
only through its low 20 bits, so from edge 5 on each field is carried as
those bits and one flag that is set when any higher bit is. A set flag means
overflow. The field sums are added ten bits at edge 10 and ten at edge 11,
with the flag of a sum also set by its carry out of bit 19.

The added one of bit 23 is moved behind the shift, because
``(t + 1) << sh`` equals ``(t << sh) + (1 << sh)``. The term registers at
edge 12 therefore hold the shifted sum without the one, and the base holds
``(bit18 ? o : 0) + k + (bit23 << sh)``, formed as a carry-save sum and one
adder. At edge 13 each child's offset is the base plus its shifted term. A
child overflows when its term has a high bit, when the shift moves a set bit
past bit 19, when the base or the final sum reaches 2^20, or when bit 23 is
set and ``sh`` is 20 or more. Both forms give the same offsets and overflow
flags as the formula in the Interface document, section Rules.

The adders after the rule word are built from seven-bit blocks that are
added for both incoming carries and chosen by the carry of the block below.

State forwarding
~~~~~~~~~~~~~~~~

The classification word is read two edges before it is needed (address at
edge 13) and written one edge after the resolution commits (edge 16). The
read misses the writes of the three resolutions just ahead of it, so the
resolution stage keeps its last three commits and takes the newest one of
the same object in place of the RAM word. The object IDs of the probe at
edge 14 and of the records it will meet are compared one edge early, so the
choice of the word comes from a register. Two probes of one object can be
resolved in consecutive cycles without losing an update. The same three
commit records forward the probe entries and parked reports that they
write into the beat checks in C1, and the newest record is also seen in C2.
C2 compares its object with the one in the resolution stage a cycle ahead,
so only the record's slot bits are decoded when it takes a late probe.

Resolution stage
~~~~~~~~~~~~~~~~

For an issue entry the resolution stage does the following, in this order:

1. It frees the probe's own slot.
2. For kind S with a hit, it keeps the hit if its priority, class and rule,
   compared in that order, are higher than the best so far.
3. For each enabled child, child 1 first: an offset of 2^20 or more sets the
   truncated flag and creates nothing. Otherwise a step of 31 sets the limit
   flag, no free slot sets the dropped flag, and else the child takes the
   lowest free slot and the step advances.
4. A created child of a closed object whose window ends past the end sets
   the truncated flag and gives its slot back at once.
5. Any other child is ready if both its lookup and its byte test pass. A
   ready child goes to the issue queue as an issue entry. A child of a
   closed object that is not ready goes as a fetch entry while the queue
   holds none, and as a retry entry otherwise. Any other child waits in
   its slot.
6. If no slot is occupied afterwards, it parks the report word in slot 3,
   and if the object is closed it asks for the report.

A child that finds no free queue entry, or a ready child that finds no
admission, waits instead. For an open object its next beat or its close
check finds it again. For a closed object, whose waiting child nothing else
would wake, the resolution stage has its object checked again at once (see
Checks of single objects), and that check makes the child an issue, fetch
or truncation entry.

A retry entry leaves as a fetch entry when a fetch credit is left and
``fetch_room`` is 1. Only a retry that finds no credit or no room writes its
probe back into its slot at the resolution stage, where it waits for a check
of its object once the queue holds no fetch entry. With ``fetch_ready`` high and
replies sent at once, the children of closed objects therefore leave as
fetches, and beats keep being taken at one a cycle.

Close
-----

The object's end is the maximum over its beats of
``line * 32 + start + len``, re-sent beats included. The close beat sets the
closed bit in the coverage word at the commit of its
check. Its check then decides every waiting probe of the object, so that
each one becomes an issue, fetch or truncation entry (see Decisions in C2).
A fetch request is made only for a probe of a closed object, and only once,
since a fetched probe is never decided again.

The close must also reach probes that are queued or in flight. From the
cycle in which the close beat's check is in C2, its end is broadcast to the
issue queue, the issue register and every stage in flight,
which mark the object closed and keep the end. Children that the resolution
stage creates from that cycle on are decided as children of a closed
object. Children created in the three cycles before are covered by the
close check itself, because the commit records forward them into C1 and C2.
No child can fall between the two.

An object is reported when it is closed, none of its slots is occupied and
every reply beat it has asked for has been checked. If the last probe
resolves after the close, the resolution stage reports. If it resolved
earlier, the close check or the check of the last reply beat reports from
the parked word.

Fetches
~~~~~~~

A fetch entry takes a fetch credit when it issues, so ``fetch_valid`` never
finds the top's buffer full. ``fetch_req`` carries the step of the
classification word at the fetch entry's resolution. The reply lines arrive
as re-sent beats. A beat is taken as re-sent when its object is in the
report unit's table of owed reply beats, or is the object of the fetch that
is being added to it. Only a closed object is owed reply beats, and a closed
object receives no original beat, so the table gives the same answer as a
closed bit per object, with 16 entries in place of 256 flops. Each re-sent
beat is pinned until its own check commits. That
check then pins its own slot and the slot of the re-sent line checked just
before it, if that line was of the same object and is pinned already, as
far as a fetched probe still needs them. A check of a beat of any other
object clears the pins. Because the lines of one reply arrive in rising
order with no other beat between them, the pins hold every earlier line of
the reply while its next line is placed. The slots of a reply can therefore
not evict each other, and when the last line arrives the probe becomes an
issue entry whose queue reference holds the slots until it issues.

Lines of fetched probes that came with original beats, or with the replies
of other probes, are not pinned. Each fetched probe is completed by its own
reply, which brings every line of its window. At most two slots are pinned
this way, and both were held already when they were pinned, so pinning
needs no admission and never reaches into the reserve of four free slots.
Pinning every line that a fetched probe needs let four fetched probes with
eight lines in the history hold the stall up for good (testbench run
``model_cases``, case ``held``).

A fetched probe can also become ready on the lines of another reply and
resolve before its own reply arrives, or even before its request has left
the top's fetch buffer. The slot states therefore cannot tell when the
object is answered. Instead, the report unit keeps a table of the objects
that are owed reply beats. It has 16 entries.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The entry belongs to an object
   * - object
     - 8
     - Object ID
   * - count
     - 7
     - Reply beats still owed, at most 96 (32 probes, each fetched once,
       3 lines each)

The fetch entry's resolution adds the number of lines that its window
touches (2 when ``o[4:0]`` is 16 or less, else 3) to its object's entry, or
takes the lowest free entry when the object has none. The addition is
written one cycle after the resolution, and the fetch waiting for it
already counts as owed. The commit of each re-sent beat's check subtracts 1,
and an entry whose count reaches 0 is freed. An object without an entry
owes nothing. Both report requests are held while the object's count,
after the subtraction of the same cycle, is not zero. Because the count
covers requests still in the top's buffer, no fetch request can leave after
its object has been reported.

A fetch entry issues only while ``fetch_room`` is 1. The report unit
registers it from the valid bits of the table alone, as four or more free
entries after a fetch waiting for its addition and a fetch that may
resolve in the same cycle have each taken one. Every fetch entry between
issue and resolution holds one of the four fetch credits, so each
resolution finds its object's entry or a free one. An assertion in the
report unit checks this.

Report and free
---------------

A report leaves in ``rep_valid`` and ``rep_data`` when one of the eight
report credits is left, and its ID is pushed into an eight-entry FIFO. The
resolution stage's request is registered and decided one cycle after the
resolution, so the re-sent beat subtracted in that cycle is counted too.
This covers the check of the last reply beat when it commits in the cycle
of the resolution, because that check still sees the probe's slot occupied
and does not ask.

The check's report request, its re-sent beat and its close are registered
after C2, so the report unit sees them one cycle after
the commit, in step with the resolution stage's registered request. The
report unit drops a check's request when the ID is in the FIFO of sent IDs,
is reported by the resolution stage in the same cycle, or was freed at the
last edge (``free_valid``). A request formed a cycle before it reaches the
report unit therefore cannot report an object twice.

The resolution stage has priority over a close check when both ask in one
cycle. A report that finds no credit, or loses that priority to another
object, is not kept. The report unit marks its object for a report, and the
object is checked again once a credit is left (see Checks of single
objects).

When ``rep_credit`` arrives, the oldest ID leaves the FIFO. At the next edge
``free_valid`` and ``free_obj`` rise, and at the same edge the valid bit of
every mirror slot of that object is cleared, together with its active
bit. The byte-valid bits and runs of a slot are read only while the
slot is valid, and a newly allocated slot takes the bytes of its first beat
alone, so they are not cleared.

Checks of single objects
~~~~~~~~~~~~~~~~~~~~~~~~

Some objects need a check that no beat will bring. They are marked as
follows:

.. list-table::
   :header-rows: 1

   * - Mark
     - Set when
     - Checked again while
   * - report
     - its report request found no credit, or lost to the resolution
       stage's request for another object
     - a report credit is left
   * - check
     - a check gave up its admission
     - always
   * - fetch
     - a retry entry left without a fetch credit or with ``fetch_room`` 0
     - no fetch entry is in the issue queue

The marks are kept for groups of four IDs, and every object of a marked
group that is active when the group is taken is checked, since a needless
check does no harm. A scan visits one group a cycle. A taken group gives up
its marks, and its objects' check requests are pushed one after the other,
each in the first cycle without a beat request while the queue holds fewer
than three unread requests, so the beats still on their way after a stall
always find an entry. When no such gap has come for 32 cycles,
``beat_stall`` rises for one cycle, which leaves one gap about five
cycles later, and again every 32 cycles until the request is pushed. A check that still cannot
do its work marks the group again. A resolution that cannot place a child
of a closed object has that object's group taken at once, ahead of the
scan.

Such a check leaves the end and the closed bit alone and does not move pins.
Otherwise it decides probes and reports objects like a beat's check, for
active objects only. The free of an object voids every check of it that
is held or queued, and drops it from a group being checked: a voided check
decides and reports nothing. This keeps a check that was asked for before
the free from meeting a new object under the same ID, whose open beat's
check may still be queued behind it. An object that becomes active while
its group is checked is left out, and its open beat's check is already
queued, so no check of a single object can come ahead of it.

BIST
----

The top starts BIST only while the block is idle. During the run
``beat_stall`` is 1 and no entry issues. At the rising edge of
``bist_done`` the mirror and its ages, the active bits, the slot
states, the check queue and its pipeline, the issue queue, the
flight pipeline, the commit records, the fetch and report credits, the
FIFO of sent IDs and the marks of every group are cleared.
``ctl_tables_valid`` is cleared by the top.

Hazards
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - A reused ID picks up the old object's bytes
     - The free clears the valid bit of every mirror slot of the object at
       the edge that raises ``free_valid``, and a newly allocated slot starts
       from its first beat's bytes alone. The free also voids every queued
       check of a single object of that ID. The unit bench
       reopens an ID with only line 1 of its open window and expects a
       fetch.
   * - The top cannot choose slots and beats are in flight when the stall
       rises
     - The sequencer allocates every slot and returns it one edge after
       capture. Four free slots are kept in reserve and new references are
       admitted only above it, which covers the three beats that can still
       arrive. An assertion checks that every accepted beat finds a slot.
   * - The rule RAM is read more than once
     - It is read only at edge 10 of an issue entry that applies a rule.
       Probes carry their field selection in the entry.
   * - Object end and truncation
     - The end is the maximum over all beats. A probe is truncated only
       when the object has closed and ``o + 48`` is greater than the end.
   * - Reply lines evict each other
     - Re-sent beats pin their slots until their check, which pins its own
       line and the reply line before it, as far as fetched probes need
       them, until the next beat of another object.
   * - Beats arrive during drain
     - Beats of active objects are accepted normally, and opens that the
       port took while the drain bit was set are dropped. ``seq_idle`` rises
       only when no object is active, no beat is in the input register or
       in the cycle after it, where an open has not yet set its active bit,
       and every queue and pipeline is empty. The top's idle also needs its
       own input stage empty.
   * - A wake-up is lost between a beat and a new probe
     - A child's lookup sees every beat written up to its own edge,
       including the slot allocated in that cycle. A later beat's check
       reads the probe table with the newest commits forwarded, so it sees
       the child. Allocation avoids the slots of a probe in the cycle it is
       found ready, and if it must take one, the check counts that line as
       gone. From the next edge the probe's queue entry holds its
       slots.
   * - Four probes of one object are ready on one beat
     - All four are queued with their slots referenced and issue one a
       cycle. An assertion checks in the cycle after each issue that the
       named slots still hold the window's lines and bytes.
   * - An object closes with probes fetched or in flight
     - Occupied slots include fetched and busy probes, and the count of
       owed reply beats covers fetched probes that issued on another
       reply's lines. The report waits until both are clear.

Open decisions
--------------

These rules are not fixed by the Interface document and are chosen here.
A model of the sequencer must follow them.

* A probe occupies its pending slot from creation until it resolves, while
  it is queued, issued or fetched too. A child may take its parent's slot.
* Children are placed before either of them resolves. A child that is
  truncated at once still counts as created, so it advances the step and
  needs a free slot.
* The step limit is tested before the free slot, so a child refused for
  both reasons sets only the limit flag. A child with an overflowing offset
  sets only the truncated flag.
* Waiting probes hold no history slot. A probe whose line has aged out
  before the close is fetched at the close.
* A child that is ready at creation but finds no room in the issue queue
  waits. It is woken by a later beat of its lines, or decided at the close.
* The fetch request's step is the step when the fetch entry resolves, which
  includes every child created before it.
