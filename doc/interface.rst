Interface
=========

This document gives everything that can be seen at the ports of ``ftc_top``
and at the ports of its two partitions, ``ftc_lane`` and ``ftc_seq``. A
testbench and a reference model can be written from it alone. All figures
are exact unless marked as examples. Bit 0 is the least significant bit and
byte 0 is the lowest-addressed byte (little-endian) everywhere.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (888.9 ps). Every port below except ``apb_*``
       is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the pin. Minimum
       low time: 32 ``clk`` cycles and 20 ns, whichever is longer.
   * - ``apb_clk``
     - in
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - APB reset, active low. Minimum low time: four ``apb_clk`` periods.

Both resets are synchronized inside the block and act synchronously. What
each reset does is described in the specification, section Resets.

Segment input (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``seg_valid``
     - in
     - A beat is offered.
   * - ``seg_ready``
     - out
     - The block accepts the beat. A beat transfers on a rising edge where
       ``seg_valid`` and ``seg_ready`` are both 1. ``seg_ready`` is a flop
       output and does not depend on ``seg_valid`` in the same cycle.
   * - ``seg_data[255:0]``
     - in
     - One 32-byte line. Byte ``i`` (bits ``8i+7:8i``) holds object byte
       ``{seg_offset[19:5], 5'b0} + i``.
   * - ``seg_obj[7:0]``
     - in
     - Object ID.
   * - ``seg_offset[19:0]``
     - in
     - Offset of the first valid byte. ``seg_offset[19:5]`` is the line.
   * - ``seg_len[5:0]``
     - in
     - Number of valid bytes, 1 to 32. Bytes ``seg_offset[4:0]`` to
       ``seg_offset[4:0] + seg_len - 1`` are valid and must lie within the
       line. Other bytes of ``seg_data`` are ignored.
   * - ``seg_open``
     - in
     - The first original beat of the object that the engine delivers.
   * - ``seg_close``
     - in
     - The last original beat of the object that the engine delivers. A
       beat may carry both flags.
   * - ``seg_free_valid``
     - out
     - One-cycle pulse: the object ID in ``seg_free_obj`` is free again.
       There is no ready signal: the engine must take every pulse.
   * - ``seg_free_obj[7:0]``
     - out
     - Freed object ID, valid with ``seg_free_valid``.

Original and re-sent beats
~~~~~~~~~~~~~~~~~~~~~~~~~~

An original beat carries object bytes that the engine delivers for the
first time, in any order. A re-sent beat answers a fetch request and never
carries ``seg_open`` or ``seg_close``. The engine must follow these rules:

* ``seg_open`` is set on the first original beat of an object, whatever its
  offset. The object ID must be free.
* ``seg_close`` is set on the last original beat. After it, only re-sent
  beats of the object may follow.
* The object's end is the highest byte offset received plus one, over
  original and re-sent beats. The close beat need not hold the last byte.
* The reply to one fetch request is one beat for each line that bytes
  ``offset`` to ``offset + 47`` touch, in rising line order and with no other
  beat accepted between them (idle cycles are allowed). Each beat holds the
  whole line, or the line up to the object's end for the last line.
* No beat for an object may be offered after the object's ID has been freed
  and before it is opened again.

The block checks two of these rules and drops the offending beat, which is
then accepted (``seg_ready`` is unaffected) and counted in ``STATUS_DROPS``:

* a beat with ``seg_open`` whose ID is still active (dropped open),
* a beat without ``seg_open`` whose ID is not active (orphan beat).

A beat with ``seg_open`` while the drain bit is set is dropped and counted
as a dropped open. An open taken before the ``CTRL`` write that sets the bit
opens its object, one taken after the write completes is dropped, and one
taken in between may be either.

Each beat is judged by the state in which the port took it, however long it
then waits in the input stage. An open whose ID is freed after the port took
it is still a dropped open.

When ``seg_ready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~

``seg_ready`` is 0 while the core is in reset, while memory BIST runs, while
the drain bit is set and the block is idle, and for short stretches when
every history slot is still needed by a queued or issued probe or the
sequencer's checks fall behind the beats. It is also 0 for one cycle when
the sequencer must check one object again (its report found no credit or
met another object's report request in the same cycle, a check gave up its
admission, its fetch found no fetch credit or no room for its reply beats,
or a child found no room in the issue queue) and no gap between beats has
come for 32 cycles. It never depends on the offered beat. A probe that waits for its lines holds no
history slot, and an object that waits for a fetch or a report credit does
not hold the input.

Fetch requests (west edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fetch_valid``
     - out
     - A fetch request is offered. Flop output. Once 1, it stays 1, with its
       request unchanged, until it is taken.
   * - ``fetch_ready``
     - in
     - The engine takes the request on a rising edge where both are 1.
   * - ``fetch_req[47:0]``
     - out
     - The request, in the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:40
     - object
     - Object ID.
   * - 39:20
     - offset
     - Offset of the probe whose bytes are needed.
   * - 19:14
     - length
     - Number of bytes needed from ``offset``. Always 48.
   * - 13:12
     - slot
     - Pending-probe slot (0 to 3) that holds the probe.
   * - 11:5
     - rule
     - Rule that the probe carries.
   * - 4:0
     - step
     - The object's chain step when the request was made.

A fetch request is made for a waiting probe only after the object has
closed, when the probe's window lies inside the object and is not complete
in the history. Each probe is requested at most once. The engine answers
with the re-sent lines described above, in any order relative to other
requests, and may hold ``fetch_ready`` low for any time. The probe then
issues once its lines are complete in the history.

Class reports (east edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rep_valid``
     - out
     - A class report is offered. Flop output. Once 1, it stays 1, with its
       report unchanged, until it is taken.
   * - ``rep_ready``
     - in
     - The policy engine takes the report on a rising edge where both are 1.
   * - ``rep_data[31:0]``
     - out
     - The report, in the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - object
     - Object ID.
   * - 23:16
     - class
     - Class of the best hit of the object (see Ranking), 0 if none.
   * - 15:9
     - rule
     - Follow-on rule of that hit, 0 if none.
   * - 8:4
     - step
     - Number of probes created after the object's first probe (0 to 31).
   * - 3
     - dropped
     - A probe could not be created because the object's four pending
       slots were in use.
   * - 2
     - fetched
     - At least one fetch request was made for the object.
   * - 1
     - limit
     - The chain reached step 31 and a further probe was refused.
   * - 0
     - truncated
     - A probe's window ended past the object's end, or its offset carried
       out of bit 19.

Each opened object gives exactly one report. The report is made once the
object has closed and none of its probes is waiting, queued, issued or
fetched. Reports of different objects leave in any order. After the report
has been taken at the east edge, the object's ID is freed on the west edge
by ``seg_free_valid``, which comes six cycles after the report is taken. A
report has no fixed latency after its object's last beat. While
``rep_ready`` is low, finished objects wait and their IDs stay active.

APB (north edge)
----------------

APB3 slave in the ``apb_clk`` domain: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr``. Registers are 32 bits at word addresses;
``apb_paddr[1:0]`` is ignored. An unmapped address reads 0, ignores writes and
completes without error. Writes to RO registers are ignored and reads of WO
registers return 0, both without error. Every access except to ``ID``
crosses to the core clock and back, so ``apb_pready`` is low for several
``apb_clk`` cycles. An access that needs the core side while the core is in
reset, or that is in progress when a core reset starts, completes with
``apb_pslverr`` = 1 and has no effect, except that a ``TBL_CMD`` write may
already have reached its table.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x0F7C, [15:8] anchor span, [7:0] 1
   * - 0x004
     - ``CTRL``
     - RW
     - [0] tables valid, [1] drain
   * - 0x008
     - ``STATUS``
     - RO
     - [0] idle, [1] input stopped (drained), [2] BIST busy, [3] BIST done,
       [4] BIST pass
   * - 0x00C
     - ``BIST_CMD``
     - WO
     - Write [0] = 1 to start memory BIST
   * - 0x010
     - ``BIST_FAIL``
     - RO
     - [22:0] fail bit of each memory (table below)
   * - 0x014
     - ``STATUS_DROPS``
     - RO
     - [15:0] dropped opens, [31:16] orphan beats; saturating, cleared by
       core reset
   * - 0x020
     - ``TBL_SEL``
     - RW
     - [2:0] table, [5:3] unit (0 to 3 lane, 4 sequencer)
   * - 0x024
     - ``TBL_ADDR``
     - RW
     - [7:0] entry address
   * - 0x028
     - ``TBL_DATA_LO``
     - RW
     - Data bits 31:0
   * - 0x02C
     - ``TBL_DATA_HI``
     - RW
     - Data bits 63:32
   * - 0x030
     - ``TBL_CMD``
     - WO
     - Write any value to write the staged entry into the table

``TBL_SEL``, ``TBL_ADDR`` and the data registers are held in the
``apb_clk`` domain and cleared by the APB reset. ``CTRL`` is held in the core
domain and cleared by core reset and, for the tables-valid bit, at the end of
memory BIST. ``STATUS.idle`` is 1 when no object is active and no probe,
fetch request or report is queued anywhere in the block. It has no fixed
latency.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Table
     - Addresses
     - Data
   * - lane 0 to 3
     - 0 to 3: signature RAM 0 to 3
     - 0 to 255 (bucket)
     - 64 bits, see Signature entries
   * - lane 0 to 3
     - 4: hash salt
     - ignored
     - [7:0] salt
   * - sequencer
     - 0: offset rules
     - 0 to 127
     - 64 bits, see Rules
   * - sequencer
     - 1: field selections
     - 0 to 15
     - [15:0], see Field selections
   * - sequencer
     - 2: open rule
     - ignored
     - [6:0] rule, [11:8] field selection of the first probe

An address is taken modulo the table's depth. A write to any other unit or
table is ignored.

Table writes are posted into the core in a gap in probe issue, so they never
collide with a probe. A probe issued before the write completes sees the old
entry and one issued after sees the new one. The write completes before
``apb_pready`` rises for the ``TBL_CMD`` access. Software must not change an
entry that an active object may still use; such an object's report is then
undefined. Writes while ``CTRL.tables_valid`` is 0 are allowed, and no probe
issues while it is 0 (beats are accepted until the probes that are ready
meanwhile hold every history slot, and the input then waits for the bit).

Memory BIST
~~~~~~~~~~~

Software starts BIST only when the block is drained: set ``CTRL.drain``,
wait for ``STATUS.idle`` and ``STATUS[1]``, then write ``BIST_CMD``. A start
at any other time, or while BIST runs, completes with ``apb_pslverr`` and has
no effect. During
the run ``seg_ready`` is 0. Every memory gets a March C- test with a solid
and a checkerboard background. At the end, ``STATUS.bist_done`` is set,
``BIST_FAIL`` holds one bit per memory, all object, slot and queue state is
cleared, and ``CTRL.tables_valid`` is cleared, so every table must be written
again. ``BIST_FAIL`` and ``STATUS.bist_done`` are cleared by the next start
and by core reset.

.. list-table::
   :header-rows: 1

   * - ``BIST_FAIL`` bits
     - Memory
   * - 4L+k (L = 0 to 3, k = 0 to 3)
     - lane L, signature RAM k
   * - 16
     - offset-rule RAM
   * - 17 to 20
     - pending-probe RAM 0 to 3
   * - 21, 22
     - object-state RAM 0, 1

Drain
~~~~~

While ``CTRL.drain`` is 1, beats for active objects are still accepted, so
that they can finish, and beats with ``seg_open`` are dropped. When the
block becomes idle with the drain bit set, ``seg_ready`` falls and
``STATUS[1]`` is set. ``STATUS[1]`` can read 1 a few cycles before
``STATUS[0]``. Wait for both. Clearing the drain bit lets ``seg_ready`` rise
again.

Stop the engine from opening objects before you set the drain bit. An open
taken while the bit is set is dropped, and its object never reports.
Dropped beats keep the block busy, so the drain ends only once the engine
pauses.

Scan
----

``scan_en`` (in), ``scan_in[15:0]`` (in) and ``scan_out[15:0]`` (out) on the
south edge. In functional operation ``scan_en`` must be 0. The chains are
described in the specification, section Test.

Classification
--------------

Probes
~~~~~~

A probe is a request to examine the 48-byte window at an offset ``o`` of an
object: object bytes ``o`` to ``o + 47``. It has a kind (S, signature, or F,
field), a rule (0 to 127) and a field selection (0 to 15). When an object
opens, its first probe is created: offset 0, kind S, with the rule and the
field selection that the open-rule table holds when the probe becomes ready,
is fetched or is truncated. Every probe eventually resolves in
one of three ways:

* It issues once all its bytes are in the history. The window is matched in
  every lane (kind S only) and the fields that its field selection names
  are taken from the window.
* It resolves as truncated, with no match and no children, when the object
  has closed and ``o + 48`` is greater than the object's end.
* A probe whose computed offset carried out of bit 19 is never created; the
  truncated flag is set instead.

Signature entries
~~~~~~~~~~~~~~~~~

Each lane holds 256 buckets of two 128-bit entries, A and B. Entry A is
signature RAM 0 (bits 63:0) and RAM 1 (bits 127:64); entry B is RAM 2 and
RAM 3.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 95:0
     - pattern byte ``j`` (0 to 11) at bits ``8j+7:8j``
   * - 107:96
     - mask: bit ``j`` set means pattern byte ``j`` is compared
   * - 115:108
     - class
   * - 122:116
     - follow-on rule
   * - 123
     - valid
   * - 127:124
     - priority

Matching
~~~~~~~~

For a window ``w`` (bytes ``w[0]`` to ``w[47]``) and a lane with salt ``s``,
the bucket is::

    bucket = w[0] ^ rotl(w[1], 1) ^ rotl(w[2], 2) ^ rotl(w[3], 3) ^ s

where ``rotl(x, n)`` rotates the byte ``x`` left by ``n`` bits. A valid entry
matches at alignment ``a`` (0 to ``ANCHOR_SPAN`` - 1, read from ``ID``) when
``w[a + j]`` equals pattern byte ``j`` for every ``j`` whose mask bit is set.
An entry with no mask bit set matches at alignment 0.

Ranking
~~~~~~~

Hits are ranked the same way everywhere: higher priority first, then lower
alignment, then entry A before B, then lower lane number. The best hit over
all four lanes is the window's hit. Across the probes of one object, the
report keeps the hit with the highest priority, and between equal
priorities the higher class, then the higher follow-on rule.

Field selections
~~~~~~~~~~~~~~~~

A field selection names up to two fields of the window.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - position of field A (window byte)
   * - 7:6
     - size of field A: 0 none (value 0), 1 one byte, 2 two bytes, 3 four
       bytes
   * - 13:8
     - position of field B
   * - 15:14
     - size of field B

A field is read little-endian. Bytes beyond window byte 47 read as 0.

Rules
~~~~~

When a probe resolves by issuing, a rule is applied: for kind S, the
follow-on rule of the window's hit, and for kind F, the probe's own rule. An
S probe with no hit applies no rule and creates no child. A rule creates up
to two children from the probe's offset ``o`` and its fields ``A`` and ``B``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``k``: constant
   * - 16
     - child 1 enable
   * - 17
     - child 1 kind (0 S, 1 F)
   * - 18
     - relative: add ``o``
   * - 19
     - add ``A``
   * - 20
     - shift ``m`` left by ``A[4:0]``
   * - 22:21
     - ``B`` term: 0 and 3 none, 1 ``B``, 2 ``B[15:0] + B[31:16]``
   * - 23
     - add 1 before the shift
   * - 27:24
     - field selection of both children
   * - 34:28
     - rule that both children carry
   * - 35
     - child 2 enable (kind S)
   * - 63:36
     - must be 0

With ``m = (bit19 ? A : 0) + Bterm + bit23`` and ``sh = bit20 ? A[4:0] : 0``,
child 1's offset is ``(bit18 ? o : 0) + k + (m << sh)`` and child 2's offset
is the same sum without the ``A`` term: ``(bit18 ? o : 0) + k + ((Bterm +
bit23) << sh)``. Sums are exact (no wrap); an offset of 2^20 or more is an
overflow. Each child created advances the object's step by one. A child
that would take the step past 31 is refused and sets the limit flag. A
child that finds no free pending slot of its object is refused and sets the
dropped flag.

Example formats, as the testbench loads them: ZIP local headers (S probe
with field A = compressed size at 18, B = name and extra lengths at 26,
rule ``k = 30``, relative, add A, B term 2, child 2 for the entry data), OLE
(an F probe at 0x1E with A = sector shift and B = directory sector at
0x30, then ``(B + 1) << A``), and PE (an F probe at 0x3C with A = ``e_lfanew``,
then an S probe at ``A``).

Ordering
--------

Where requests meet on one object, slot, table or memory, the outcome is:

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A beat and a hit on the same object in one cycle
     - Both take effect. A probe created by the hit sees the beat's bytes.
   * - A beat that completes a probe's line and the probe's creation in the
       same cycle
     - The probe becomes ready; no wake-up is lost.
   * - A beat needing a new history slot while every slot is referenced
     - ``seg_ready`` has fallen beforehand; the beat waits in the input
       buffer. A referenced slot is never rewritten.
   * - Table write and probe issue
     - Never in the same cycle: the write waits for a gap in issue.
   * - Report taken and the object's ID reopened
     - The ID may be reopened on the cycle after ``seg_free_valid``. No byte,
       probe, hit or fetch of the old object reaches the new one.
   * - A fetch reply arriving after the object's other probes resolved
     - The object waits for every requested fetch to be answered; its
       report follows the re-sent probe's resolution.
   * - Two ready probes of one object
     - Issue order between them is free; the report does not depend on it.
   * - Drain set while an object is active
     - The object finishes; opens are dropped.

Partition ports
---------------

Every partition input goes into a flop behind at most buffers, and every
partition output leaves a flop. ``rst_n`` of a partition is the top's
synchronized core reset, registered again inside the partition. Cycle
numbers below count rising edges of ``clk``.

Lane (``ftc_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronous reset
   * - ``win_valid``, ``win_tag[3:0]``, ``win_data[383:0]``
     - in
     - Window of an issued probe; ``win_data`` byte ``i`` is window byte ``i``
   * - ``hit_valid``
     - out
     - Answer for the window that entered four edges earlier (one per window)
   * - ``hit_tag[3:0]``
     - out
     - The window's tag
   * - ``hit_match``
     - out
     - The lane has a hit
   * - ``hit_class[7:0]``, ``hit_rule[6:0]``, ``hit_prio[3:0]``,
       ``hit_align[4:0]``, ``hit_entry``
     - out
     - The lane's best hit (entry 0 = A); 0 when ``hit_match`` is 0
   * - ``cfg_valid``, ``cfg_sel[2:0]``, ``cfg_addr[7:0]``, ``cfg_data[63:0]``
     - in
     - Table write, one cycle, only in an issue gap and never in a cycle with
       ``win_valid``. Every window that enters after the write sees the new
       entry, every earlier one the old.
   * - ``bist_start``
     - in
     - Level; a rising edge starts BIST
   * - ``bist_done``
     - out
     - Level; set at the end of the run, cleared by the next start
   * - ``bist_fail[3:0]``
     - out
     - Fail bit of signature RAM 0 to 3, valid with ``bist_done``
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - Scan

Lane pipeline: ``win_*`` input register (edge 3 of the probe), SRAM address
capture (4), SRAM read capture (5), compare stage 1 (6), ``hit_*`` register
(7). With ``ANCHOR_SPAN`` at 32, ``hit_align`` is at most 31.

Sequencer (``ftc_seq``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronous reset
   * - ``beat_valid``, ``beat_obj[7:0]``, ``beat_line[14:0]``,
       ``beat_start[4:0]``, ``beat_len[5:0]``, ``beat_open``, ``beat_close``
     - in
     - Tag of each beat that the top passes on; the top holds its data
   * - ``beat_drop``
     - in
     - With the tag: drop the beat. The top sets it for an open that the port
       took while the drain bit was set, and for a beat whose object's report
       was taken at the east edge while it waited or in the five cycles
       before the port took it, since that object may be freed before the
       sequencer judges the beat.
   * - ``beat_stall``
     - out
     - While 1 the top passes no beat on. The sequencer places every beat
       that it receives.
   * - ``wr_valid``, ``wr_slot[3:0]``
     - out
     - Exactly one edge after ``beat_valid`` is captured by the sequencer's
       input register: write the beat's bytes into history slot ``wr_slot``.
       ``wr_valid`` is 0 for a dropped beat.
   * - ``probe_valid``, ``probe_tag[3:0]``, ``probe_offset[4:0]``,
       ``probe_slot0[3:0]``, ``probe_slot1[3:0]``, ``probe_slot2[3:0]``
     - out
     - Issue (edge 0): cut the window from the three slots of lines
       ``o >> 5`` to ``(o >> 5) + 2`` and shift by ``probe_offset``. A slot
       number for a line that the window does not touch is don't-care.
   * - ``win_valid``, ``win_tag[3:0]``, ``win_data[383:0]``
     - in
     - The same window as the lanes get (edge 3 at the input register)
   * - ``mhit_valid``, ``mhit_tag[3:0]``, ``mhit_match``, ``mhit_class[7:0]``,
       ``mhit_rule[6:0]``, ``mhit_prio[3:0]``
     - in
     - Merged hit (edge 9 at the input register)
   * - ``cfg_valid``, ``cfg_sel[2:0]``, ``cfg_addr[7:0]``, ``cfg_data[63:0]``
     - in
     - Table write, only while ``cfg_ack`` is 1
   * - ``cfg_hold``
     - in
     - Level: stop issuing probes
   * - ``cfg_ack``
     - out
     - Level: ``cfg_hold`` is seen and no probe is in flight
   * - ``ctl_tables_valid``
     - in
     - ``CTRL`` bit
   * - ``seq_idle``
     - out
     - No active object and every queue empty
   * - ``drop_open``, ``drop_orphan``
     - out
     - One-cycle pulses for the ``STATUS_DROPS`` counters
   * - ``fetch_valid``, ``fetch_req[47:0]``
     - out
     - One-cycle pulse per request, into the top's fetch buffer
   * - ``fetch_credit``
     - in
     - One-cycle pulse when the top's fetch buffer frees an entry. The
       sequencer starts with four credits.
   * - ``rep_valid``, ``rep_data[31:0]``
     - out
     - One-cycle pulse per report, into the top's report buffer
   * - ``rep_credit``
     - in
     - One-cycle pulse when a report has been taken at the east edge. The
       sequencer starts with eight credits. Reports leave in the order they
       were sent, so each credit belongs to the oldest report sent.
   * - ``free_valid``, ``free_obj[7:0]``
     - out
     - One-cycle pulse: the ID of the report that the credit belonged to is
       free; the top registers it onto ``seg_free_*``
   * - ``bist_start``, ``bist_done``, ``bist_fail[6:0]``
     - in/out
     - As in the lane; bits 0 rule RAM, 1 to 4 probe RAMs, 5 and 6 state
       RAMs
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - in/out
     - Scan

Beat and history timing: the top's beat register launches ``beat_*`` at edge
``k``; the sequencer captures it at ``k+1`` and drives ``wr_*`` at ``k+2``; the
top writes the history at ``k+3`` from its own copy of the data, delayed to
match. A probe issued at edge ``e`` relies only on beats whose ``wr_*`` left
the sequencer before ``e``. A slot that a probe issued at edge ``e`` reads may
be named by ``wr_*`` again at edge ``e+1`` at the earliest, since the top's
slot-select register captures the slot at ``e+1``.
