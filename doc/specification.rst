Specification
=============

The file-type classifier sits beside one TCP reassembly engine of the
data-loss-prevention inspection processor. It takes the bytes of up to 256
objects as they arrive, out of order, looks for file signatures and header
fields in them, and ends each object with a 32-bit class report. The block is
``ftc_top`` in ASAP7 at 1.125 GHz (888.9 ps). It contains two hardened
partitions: the signature lane ``ftc_lane``, placed four times, and the
sequencer ``ftc_seq``, placed once. The planned size is about 109,000 placed
cells (lane 19,000 each, sequencer 21,000, top 12,000) and 23 SRAM macros.
The lane's figures below come from its first synthesis, which is recorded in
the run record "Sizing from the first synthesis". Every other cell count in
this document is a planned figure until a synthesis run replaces it.

What you can see at the ports and registers is given in the Interface
document, which this specification does not repeat. The sequencer's own
pipeline is described in the Sequencer document.

Data flow
---------

The engine delivers object bytes on the west edge as 32-byte line beats. The
top keeps the most recent lines in a history of twelve line slots and passes
the tag of each beat (object, line, byte range, open and close flags) to the
sequencer. The sequencer mirrors the history's tags, so it alone knows what
every slot holds. It answers each beat with the slot that the top must write,
and it checks the pending probes of the beat's object against the mirror.

A probe asks for the 48-byte window at one offset of an object. When every
line that the window touches is complete in some slot, the probe is ready and
joins the issue queue (eight entries). One probe issues per cycle, carrying the
numbers of its (up to three) slots. The top's cutter selects the three lines,
shifts them by the offset's low five bits, and broadcasts the window to the
four lanes and to the sequencer.

Each lane hashes the window's first four bytes with its own salt to one of
256 buckets, reads the bucket's two signature entries, and compares each entry
at every alignment of its anchor span. The lane's best hit goes to the top,
which merges the four hits and returns the merged hit to the sequencer. In the
meantime the sequencer has taken up to two header fields from the same window.
When the merged hit arrives, the sequencer applies a rule (the hit's follow-on
rule, or a field probe's own rule) to the fields and writes up to two child
probes into the object's pending slots.

Hits are ranked the same way in the lanes and in the merge, as the Interface
document, section Ranking, sets out.

After the object has closed, its last probe has resolved and every re-sent
beat it asked for has been checked, the sequencer sends the class report to
the east edge. Once the policy engine has taken it, the sequencer frees the
object ID on the west edge.

History slots
~~~~~~~~~~~~~

The top cannot tell which history slot is free, because only the sequencer
knows which probes still need which lines. The sequencer therefore allocates
the slots. A beat whose object and line match a slot is merged into that slot
under byte enables, and the mirror records the beat's bytes as valid. Any other
beat takes the oldest slot that is neither referenced by a queued or issued
probe nor pinned for a fetch reply (see Fetches below). The
slot number leaves the sequencer on ``wr_slot`` two edges after the top
launched the beat tag, and the top writes its own copy of the beat data, held
in two delay registers, on the following edge. The exact edges are in the
Interface document, section Partition ports.

When the sequencer would have no slot for a further beat, it raises
``beat_stall``, a flop output. The top uses it directly to hold its beat register in the same
cycle, and ``seg_ready`` (a flop) falls on the next edge. The input register
and one skid entry of ``ftc_seg_in`` therefore cover the whole round trip.
Because a referenced slot is never rewritten, a window is never cut from a
reused slot, and ``seg_ready`` is low only until a probe issues and releases
its slots.

Fields and rules
~~~~~~~~~~~~~~~~

The rule RAM is a single-port macro, and one probe issues per cycle. Reading
the rule both at issue (for the field positions) and at resolution (for the
children) would need two reads a cycle, so the rule RAM is read only at
resolution. Every probe entry instead carries a 4-bit field-selection code,
which picks one of the sixteen field selections that software loads into a
table of flops in the sequencer. The selection is looked up at issue and the
two fields are captured when the window reaches the sequencer (edge 4). They
stay with the in-flight probe until its merged hit returns. A field probe
(kind F) needs no signature match and resolves on its fields alone.

The first probe of an object is at offset 0 and carries the open rule and its
field selection. The formats that the testbench loads (ZIP, OLE and PE) are
described in the Interface document, section Rules.

Open, close and the object's end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine sets ``seg_open`` on the first original beat of an object that it
delivers and ``seg_close`` on the last, whatever their offsets, and never on a
re-sent beat. The sequencer keeps the object's end as the highest byte offset
received plus one, over original and re-sent beats. The end is therefore
final only at close. A probe whose window reaches past the end is resolved
as truncated only after close, since a later original beat could still
extend the object.

Fetches
~~~~~~~

A probe created after its bytes have left the history can only be completed
by the engine. After the object has closed, every waiting probe whose window
lies inside the object but is not complete in the history becomes one 48-bit
fetch request. A probe is fetched at most once. The engine re-sends the lines
of the window as consecutive beats in rising line order, with no other beat
between them, so the lines of one reply arrive together. Each re-sent beat
pins its slot until its own check commits. That check pins its own line and
the reply line checked just before it, if that line is of the same object,
as far as a fetched probe still needs them, until a beat of another object
is checked. The lines of one reply therefore cannot evict each other,
and once the window is complete the probe is queued and holds its slots
until it issues. The Sequencer document, section Fetches, gives the rule.

A fetched probe can also become ready on the lines of another reply and
resolve before its own reply has arrived. The sequencer therefore counts the
reply beats that each object is still owed and reports the object only
after the check of its last reply beat, as described in the same section.

Object reuse
~~~~~~~~~~~~

An object ID is free again only after its report has been taken at the east
edge. Before the sequencer announces the free on ``free_valid``, it clears the
byte-valid record of every mirror slot tagged with the object. A reopened ID
therefore never finds the previous object's bytes in the history, and a beat
of the new object that matches the old line starts an empty slot. No probe,
hit or fetch of the old object is left by then, because the report is made
only when none of its probes is waiting, queued, issued or fetched and every
reply beat it is owed has been checked.

Drain
~~~~~

Memory BIST needs an idle block. While ``CTRL.drain`` is set, beats of active
objects are still accepted, so that the objects can finish, and opens are
dropped and counted. ``seg_ready`` falls only when the block is idle (no
active object, no queued probe, fetch request or report, and empty input and
output buffers). The engine must keep delivering the active objects' beats,
answering fetches and taking reports for the drain to end.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Level
     - Function
   * - ``ftc_seg_in``
     - top
     - Input register, one skid entry, beat register and the two data delay
       registers that meet ``wr_slot``
   * - ``ftc_history``
     - top
     - Twelve 256-bit line slots, written per byte under a clock gate
   * - ``ftc_cutter``
     - top
     - Three 12:1 line selects (edge 1) and the 0 to 31 byte shift to the
       384-bit window (edge 2)
   * - ``ftc_merge``
     - top
     - Best of the four lane hits by the common ranking
   * - ``ftc_out_buf``
     - top
     - Credited buffers for fetch requests (four entries) and reports (eight).
       The ready input drives only the output register and the pointers,
       never a clock gate's enable. The fetch buffer holds 42 bits, because
       the length field is always 48 and is driven at the pins
   * - ``ftc_strip_pipe``
     - top
     - Registers along the strip for reports, table writes and BIST controls
   * - ``ftc_apb``
     - top
     - APB slave in the ``apb_clk`` domain and the APB half of the crossing
   * - ``ftc_cfg``
     - top
     - Core half of the crossing, ``CTRL`` and ``STATUS``, table-write posting
       in an issue gap, BIST control
   * - ``ftc_sig_hash``
     - lane
     - Bucket hash of the window's first four bytes and the lane's salt
   * - ``ftc_sig_bank``
     - lane
     - Four 256x64 signature SRAMs, read for every window
   * - ``ftc_match``
     - lane
     - Masked 12-byte compare of both entries at each of ``ANCHOR_SPAN``
       alignments
   * - ``ftc_lane_hit``
     - lane
     - Best hit of the lane
   * - ``ftc_track``
     - seq
     - Beat tags, history-slot mirror, slot allocation and references
   * - ``ftc_seq_match``, ``ftc_seq_ready``
     - seq
     - Lookup of a window's lines in the mirror and the check that their bytes
       are complete
   * - ``ftc_probe_q``
     - seq
     - Pending-probe table, readiness, issue queue, fetch queue
   * - ``ftc_rule``
     - seq
     - Field selections, field capture, rule RAM, child offsets, chain limit
   * - ``ftc_obj_state``
     - seq
     - Object state with forwarding over the ten in-flight probes
   * - ``ftc_report``
     - seq
     - Report format, report credits, object free
   * - ``ftc_mbist``
     - lane, seq
     - March C- controller for the level's memories
   * - ``ftc_sram_*``, ``ftc_rf_*``, ``ftc_clock_gate``, ``ftc_sync``,
       ``ftc_reset_sync``
     - all
     - Wrappers for SRAMs, register files, ICG cells, two-flop
       synchronizers and reset synchronizers

The sizing parameter is ``ANCHOR_SPAN`` in ``ftc_lane`` (16 planned, 8 to 32
accepted). It sets the comparator array, which is most of the lane, and the
number of window bytes that the lane keeps (``ANCHOR_SPAN`` + 11). It is set
once, from the first synthesis, to the value that brings the lane nearest
19,000 cells, and it is never overridden at instantiation. That synthesis
(run ``lane-span-trial``) gave 13,396 cells at 32, the largest accepted
value, so ``ANCHOR_SPAN`` is 32 and the lane keeps window bytes 0 to 42.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 28 10 40

   * - Instances
     - Macro
     - Level
     - Contents
   * - ``u_sig_ram0`` to ``u_sig_ram3``
     - ``fakeram_256x64`` (1RW)
     - each lane
     - One row per bucket. Entry A in RAMs 0 and 1, entry B in RAMs 2 and 3.
   * - ``u_rule_ram``
     - ``fakeram7_128x64`` (1RW)
     - seq
     - 128 offset rules, read at resolution and written by software
   * - ``u_probe_ram0`` to ``u_probe_ram3``
     - ``fakeregfile_128x64`` (1R1W)
     - seq
     - Pending slot k of every object in RAM k, two 32-bit probes a word
   * - ``u_state_ram0``, ``u_state_ram1``
     - ``fakeregfile_128x64`` (1R1W)
     - seq
     - Object state (RAM 0) and classification state (RAM 1), 32 bits an
       object

A probe entry is exactly 32 bits: offset (20), rule (7), kind (1) and field
selection (4). The chain step, the object's end and the best hit so far are
kept per object in the state RAMs. Slot-valid bits (256 x 4) and
object-active bits (256) are flops, so that no SRAM content is needed after a
reset. The signature entry format is in the Interface document, section
Signature entries.

``fakeram7_128x64`` and ``fakeregfile_128x64`` ship without a usable
simulation model, so the project's models are written from their Liberty
pins. Every SRAM timing figure in this document rests on the kit's
typical-only views and is an estimate.

Pipeline and latency
--------------------

Edges are counted from the probe issue register. The pipeline has no stall,
so the latency is fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Register
     - Level
   * - 0
     - Probe issue register (``probe_*`` out)
     - seq
   * - 1
     - Line select register
     - top
   * - 2
     - Window register, byte shift done
     - top
   * - 3
     - Window input register (``win_*`` in)
     - lane, seq
   * - 4
     - SRAM address capture in the macro (hash and BIST mux ahead of it),
       fields captured
     - lane, seq
   * - 5
     - SRAM read capture register
     - lane
   * - 6
     - Compare stage 1 (match per alignment)
     - lane
   * - 7
     - Hit register (``hit_*`` out)
     - lane
   * - 8
     - Merged hit register
     - top
   * - 9
     - Merged hit input register (``mhit_*`` in)
     - seq

A probe issued at edge 0 has its merged hit at the sequencer's input at edge
9, against the limit of 10 cycles that the sequencer's state forwarding
covers. The spare cycle is held for one extra register in the strip, should
placement show that the window cannot reach the far lanes between edges 2
and 3. No other stage may be added. After edge 9 the sequencer reads the rule
RAM and writes the children, as the Sequencer document describes.

Timing of the main stages (SS corner, planned):

* Edges 2 to 3 carry the window from the cutter in the segment region to
  the far lane's pins, up to about 350 um on the strip and over the south
  lanes. It gets the 70% of the cycle that lies outside the partitions
  (622.2 ps).
* Edges 3 to 4 carry the hash (three XOR levels), the table-write address
  select and the BIST mux to the macro's address pins, with about 50 ps of
  hold buffering on each input.
* Edges 4 to 5 hold the SRAM read. The access is 218 ps in the typical view,
  240 ps with the 10% derate, and the read data goes straight into the
  capture register next to the macro's pins.

Limits of the function
----------------------

* A probe whose window ends past the object's end resolves as no match, with
  no children, and sets the truncated flag. A child whose offset would carry
  out of bit 19 is never created and sets the truncated flag too.
* The chain step is five bits. The 32nd child of an object is refused and
  sets the limit flag, so every chain ends.
* A child that finds all four pending slots of its object in use is refused
  and sets the dropped flag.
* A signature is found only if it starts within the first ``ANCHOR_SPAN``
  bytes of a window.
* Header fields are up to four bytes, little-endian, within the 48-byte
  window. Bytes past window byte 47 read as 0.
* While ``rep_ready`` is low, finished objects wait in their state. No report
  is dropped, and the engine runs out of free IDs instead.
* The history holds 384 bytes. A probe created after its lines have left the
  history waits for close and then costs one fetch.

Fetches per format
~~~~~~~~~~~~~~~~~~

A child probe is written well after its parent issues, so a child whose
lines had already arrived has usually lost them from the history by then. It
waits for close and costs one fetch. The reply to a window at offset ``o`` is
two beats when ``o mod 32`` is at most 16, and three otherwise. A probe that
is created after close finds its bytes long gone, so every later step of a
chain fetches too. For the formats that the testbench loads, delivered in
order at full rate, the counts below hold when each child's lines have left
the history by the time it is created:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Format
     - Probes
     - Fetches
   * - ZIP
     - Open probe at 0 (S). For each local header, the next header and the
       entry data (both S).
     - None while each entry's probes are written before their lines arrive,
       as in the workload, which sends an archive a level at a time. Any
       other probe costs one fetch.
   * - OLE
     - Open probe at 0 (S), field probe at 0x1E (F), directory probe at
       ``(B + 1) << A`` (S)
     - Two: the field probe (three beats) and the directory probe (two beats
       for a directory that starts a sector), five re-sent beats in all
   * - PE
     - Open probe at 0 (S), field probe at 0x3C (F), header probe at
       ``e_lfanew`` (S), optional-header magic at ``e_lfanew`` + 24 (S)
     - Three: the field probe (three beats), the header probe (two) and the
       magic probe (three), eight re-sent beats in all for a header on a
       32-byte boundary

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - south-west corner
     - 888.9 ps
     - 888.9 ps
     - 10 ns
   * - ``apb_clk``
     - north edge
     - 5.0 ns, asynchronous to ``clk``
     - 5.0 ns, asynchronous
     - 10 ns, same tester source as ``clk``

In ``func``, ``scan_en`` is 0 by case analysis. In ``shift``, it is 1. In
``bist``, the BIST select registers are held on BIST by case analysis, so
that the BIST paths into the SRAMs and the compare paths are timed at speed
(the Constraints document, section Modes). Flops use synchronous resets
only, since no ASAP7 scan flop has an asynchronous reset.

The APB crossing is a toggle handshake with held data. The APB half flips a
request toggle together with the request word, and the core half captures
the word once the synchronized toggle shows the change. The response goes
back the same way, with the data held before its toggle flips. Both halves
see the held data at least two receiving edges after it settles, so every
path between the two clocks is bounded by one ``clk`` period (888.9 ps) and
has no hold check. Everything else that crosses is a single level through
``ftc_sync`` or a reset through ``ftc_reset_sync``.

Resets
------

``rst_n`` and ``apb_rst_n`` each enter a three-flop reset synchronizer in
every clock domain that they clear. A synchronizer enters reset on the first
edge of its clock that sees the pin low and leaves it on the third edge after
the pin rises (one edge later in each case if the first sample goes
metastable). The synchronized core reset is registered once more inside each
partition.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears every control flop of the core domain: object-active and
slot-valid bits, the history mirror, the queues, the in-flight probes, the
input, fetch and report buffers, ``CTRL`` (tables valid and drain),
``STATUS_DROPS``, and the BIST state and results. The hash salts and the
open rule are cleared to 0. The field selections and the SRAM tables keep
their contents, but ``CTRL.tables_valid`` is 0, so you must reload every
table before you set it again.

Every object in flight is lost. No report and no free pulse comes for it,
and its fetch requests are withdrawn. After a core reset, the engine must
treat all 256 IDs as free. Beats that answer requests made before the reset
are orphan beats, which are dropped and counted.

``seg_ready``, ``fetch_valid``, ``rep_valid`` and ``seg_free_valid`` are 0 from
the second ``clk`` edge after ``rst_n`` falls (third with a metastable sample).
``seg_ready`` rises on the fourth ``clk`` edge after ``rst_n`` rises (fifth with a
metastable sample). Both partitions leave reset on the same edge, so the first
beat that can be accepted reaches a sequencer that is out of reset.

The APB half of the crossing is cleared by its own synchronizer of
``rst_n``. From the APB side, the core is in reset from the first ``apb_clk``
edge that sees ``rst_n`` low up to and including the third ``apb_clk`` edge
after it rises (the fourth with a metastable sample). An access whose setup
phase is sampled in that time, and an access that is in progress when it
starts, completes with ``apb_pslverr`` and has no effect, except that a
``TBL_CMD`` write may already have reached its table. An access that
completes on the first or second ``apb_clk`` edge after ``rst_n`` falls may
complete normally. ``ID`` reads still complete normally. ``TBL_SEL``,
``TBL_ADDR`` and the table data registers keep their values.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset clears the APB domain: the table staging registers and any
access in progress, which is abandoned without ``apb_pready``. The core half
of the crossing is cleared through its own synchronizer of ``apb_rst_n``. A
command that the core half has not yet executed is dropped. A table write
that has already been posted on the cfg bus completes. Beats, probes,
fetches and reports go on, and ``CTRL``, ``STATUS_DROPS`` and the BIST state
and results keep their values. A BIST run in progress finishes.

The APB half leaves reset on the third ``apb_clk`` edge after ``apb_rst_n``
rises. An access whose setup phase falls before that is held with
``apb_pready`` low and served once the APB half has left reset, because the
slave starts an access on ``apb_psel`` whenever no access is in progress.

Both halves of the crossing are cleared by either reset, each through its own
synchronizer, and the minimum lengths below make sure that both are in reset
at the same time. They therefore leave reset with equal toggles. A core
reset can flip the core half's acknowledge toggle. The flip never completes
an access, because the APB half's reset synchronizer asserts on the first
``apb_clk`` edge that sees ``rst_n`` low, one edge before its two-flop
synchronizer can show the flipped toggle, and the APB half takes no answer
while the core is in reset. The access completes with ``apb_pslverr``
instead, and the flip itself is absorbed.

Minimum lengths
~~~~~~~~~~~~~~~

The core half is cleared within three ``clk`` edges (2.7 ns) of either pin
falling, well before the APB half can change its request toggle (at its
second ``apb_clk`` edge, more than 5 ns later). The remaining danger is a core
half that leaves reset while the APB half's request toggle still holds its
old value. It would take the toggle's later fall as a new request and repeat
the last command. Each reset must therefore last until the APB half has been
cleared, less the three ``clk`` edges by which the core half's synchronizer
delays its release.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Need
     - ``rst_n``
     - ``apb_rst_n``
   * - Clean sample by the ``clk`` synchronizer (two edges)
     - 2 cycles
     - 2 cycles
   * - Clean sample by the ``apb_clk`` synchronizer (two periods)
     - 10 ns
     - 10 ns
   * - APB half cleared at most three ``apb_clk`` periods (15 ns) after the
       fall, before the core half samples the request toggle again (three
       ``clk`` edges, 2.7 ns, after the rise)
     - 12.3 ns
     - 12.3 ns
   * - Specified minimum
     - 32 ``clk`` cycles and 20 ns, whichever is longer
     - 4 ``apb_clk`` periods (20 ns)

The 20 ns in both resets leave one ``apb_clk`` period above the 15 ns at
which the APB half is cleared in the worst case. At 1.125 GHz, the 32 cycles
(28.4 ns) are the longer figure for ``rst_n``, and the testbench applies
exactly that. No pipeline needs more than one edge of reset, because every
control flop is cleared directly and data registers are qualified by the
cleared valid bits.

Test
----

Memory BIST
~~~~~~~~~~~

Each partition has one ``ftc_mbist`` controller, which runs March C-
(``w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0``, 10 operations a word)
on all its memories in parallel, first with a solid background and then with
a checkerboard (alternating ``0xAAAA...`` and ``0x5555...`` words). A lane
takes 2 x 10 x 256 = 5,120 cycles and the sequencer 2,560, so a run lasts
about 5,130 ``clk`` cycles (4.6 us). The register files are tested through
both ports with one address.

Every SRAM read data bus goes straight into its functional capture register,
with no logic between them, and the BIST comparator reads that register.
BIST adds one two-input mux (function or BIST) on each SRAM input: address,
write data, chip enable and write enable. The functional logic ahead of the
mux (the hash, the table-write address select) is timed in ``func`` mode.

A lane's ``bist_fail[k]`` is ``BIST_FAIL`` bit 4L + k for lane L, and the
sequencer's ``bist_fail[i]`` is bit 16 + i. The register map is in the
Interface document, section Memory BIST. BIST starts only when the block is
drained and idle. At its end the object, slot and queue state is cleared and
``CTRL.tables_valid`` falls, because the March data has overwritten every
table.

Scan
~~~~

Every flop is a scan flop, and every clock gate takes ``scan_en`` on its test
enable. The top has 16 chains, whose lengths must lie within 15% of each
other.

The balance follows from the flop counts. The lane's count is from its first
synthesis. The sequencer's and the top's are counts of the registers in
their RTL as it stands (the sequencer's register arrays mapped to flops), not
synthesis results. All of them are replaced at the first scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Level
     - Flops
     - Chains exposed
   * - ``ftc_lane`` (four)
     - 1,574 each
     - 2 each, 787 flops a chain
   * - ``ftc_seq``
     - 10,427 at synthesis
     - 7, about 1,490 flops a chain
   * - ``ftc_top``
     - 6,636 (130 on ``apb_clk``)
     -
   * - Total
     - 23,359
     - 16 top chains, mean 1,460

Each top chain passes at most one partition chain and is filled up with top
flops toward the mean. The seven sequencer chains of about 1,490 set the
longest chain, so that a 15% band allows chains down to about 1,300. The
eight lane chains (787 flops each) take 650 top flops each, and the one
remaining chain holds about 1,437 top flops alone, which leaves every chain
within 4% of the longest. The sequencer's chain count, and with it the width
of its scan ports, was set from its synthesis (run record "Sizing from the first
synthesis").

The ``apb_clk`` flops form the head of one top chain and are followed by a
lockup latch, so that the chain crosses into the ``clk`` flops without a hold
race between the two trees. No chain ends on the first stage of a
synchronizer, so that a metastable node never drives a scan output. A scan
shift simulation flushes every chain.

The twelve flops of the four reset synchronizers are scan cells, but they
stay off the chains, with ``SE`` and ``SI`` tied low. On a chain they would
take chain bits whenever ``scan_en`` is high, and a synchronized reset could
then rise for a cycle while its reset pin is still low (design review F9).
Off the chains, each synchronizer's output follows its pin during shift and
capture as well, three edges late. The routed top gets this from its own
stage of the routed repair, after the stitching, so four chains end one to
six flops shorter than stitched (1,434 to 1,469 flops on ``top-route-11``,
where the sequencer's seven chains are the longest).
The register that clears each partition (``rst_n_q`` in the lane, ``rst_q``
in the sequencer) is a scan flop on the partition's chains, so inside the
partitions the reset follows the shifted data while ``scan_en`` is high, and
follows the pin again from the first capture edge.

Floorplan
---------

The die is 2:1, long side east-west. The four lanes form a 2x2 block in the
east, all in orientation R0, with their pin edges to the south. Along the
south edge below the lane block runs the top's strip, which holds the merge,
the report pipeline to the east edge and the registers of the table-write and
BIST controls, under the window bus. The south lanes face the strip directly.
The north lanes' pins face the 9.72 um channel between the lane rows, and
the top reaches them on M7 over the south lanes.

The merge's compare reads all four lanes' hits in one cycle, and each lane's
hit pins lie at the east end of its south edge. After global placement the
flow moves the merge's cells, in their placed order, into a box at the top
of the strip centred between the two columns of hit pins, so that no hit
crosses the strip more than once. The report buffer is moved the same way
into a box below the merge, whose east edge lies just west of the east
lanes' clock pins. It then stands as near the report pins on the east edge
as it can without a clock region east of the lanes' branch point, which
would lengthen the trunk's spine.

The west column holds three regions from north to south. The APB region,
10.8 um tall, holds ``ftc_apb`` and ``ftc_cfg`` below the APB pins. The
sequencer's slice holds the sequencer at its east end, one 12 um channel from
the lanes, with its fetch and free pins on its west edge and its beat, probe,
window, hit and report pins on its south edge. The segment region below holds
the segment input stage, the history, the cutter and the fetch buffer, beside
the segment pins and the clock pin at the strip's west end. No top region
lies between two partitions.

Blocks are positioned by a sequence pair, as set out in the survey "Recent
Developments in Floorplan Representations", section 8 (Representation for
Rectangle Packings: Sequence-Pair). A block lies east of every block that
precedes it in both sequences, and north of every block that follows it in
the positive sequence and precedes it in the negative one. The floorplan
scripts pack the blocks from their sizes and never type a coordinate.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Positive sequence
     - Negative sequence
   * - top
     - APB, sequencer slice, segment, lane 2, lane 0, lane 3, lane 1, strip
     - segment, sequencer slice, APB, strip, lane 0, lane 2, lane 1, lane 3
   * - ``ftc_lane``
     - RAM 0, column A, RAM 1, RAM 2, column B, RAM 3, logic
     - logic, RAM 0, column A, RAM 1, RAM 2, column B, RAM 3
   * - ``ftc_seq``
     - north row, rule RAM, west logic, logic
     - west logic, rule RAM, logic, north row

Lanes 0 and 1 are the south row, lanes 0 and 2 the west column of the lane
block. Lanes 0, 1 and 2 are packed one channel wider or taller than their
partitions on the sides that face another lane, and the sequencer stands one
channel in from the east end of its slice, so the packing leaves the 12 um
channels. In the partitions, a column is a logic column
between two facing macros, and the logic block fills the core below the
macro row. The sequencer's north row is probe RAM 0, column, probe RAM 1,
probe RAM 2, column, probe RAM 3, state RAM 0, column, state RAM 1, and its
west logic keeps the west edge under the rule RAM free for the fetch and free
pins.

Each SRAM has its pins on the west edge of the macro in R0. Facing macros
stand in MY (pins east) and R0 (pins west) around their column: RAMs 0 and 2
in MY and RAMs 1 and 3 in R0 in a lane, and probe RAMs 0 and 2 and state RAM
0 in MY in the sequencer. The rule RAM stands in MY with its pins toward the
core. No macro is turned by 90 degrees, since the macro pins are on M4 and
must be reached along it.

Channels and layers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (planned)
     - Carries
   * - Between the lane rows
     - 9.72 um (see Sizes and margins)
     - Pins of the north lanes, reached on M7
   * - Between the lanes of a row
     - 12 um
     - Power only
   * - Between the sequencer and the lane block
     - 12 um
     - Merged hit toward the sequencer's east edge

Every gap between partitions is at most 12 um; on the top that is handed
off (``top-route-11``) the own cell check measures six channels of at most
12.0 um. The partitions route M2 to M6. The top routes signals up to M7 and crosses a partition only on M7
(north-south). East-west top wires stay in the strip, a channel or a top
region.

Power grid
~~~~~~~~~~

Each partition has M1 and M2 rails at 0.54 um pitch and straps on M5 and M6
at 5.4 um pitch, and its M6 straps are its supply pins. The SRAMs take their
supply on M4, under the M5 straps. The top has its supply on M8 and M9, and
M7 carries no supply strap, since it holds the top's signal wires over the
partitions. The M8 straps are as wide as the M6 straps (0.288 um) and lie
over every second M6 strap of the partitions and of the top's own regions
(10.8 um pitch), and the M9 straps (1.6 um) cross them at the same pitch.
The grid script reads the straps' offset from the placed partitions' pins
and stops when they do not share one grid.

Each M8 strap joins the M6 strap below it through via stacks (four V6 and
four V7 cuts at 0.078 um pitch, with a 0.032 x 0.288 um pad on an M7 track)
on every 32nd M7 track, 2.048 um apart, along the whole overlap and on the
same tracks in every row, so that the other M7 tracks stay free. pdngen
builds one stack for each overlap, and a step after it lays the stacks along
the overlap. The top's M6 straps that no M8 strap covers join M9 where they
cross it. The floorplan check fails on any supply shape longer than 2 um on
M7 (and on M3 and M4 at every level), which only a strap can be. Strap
widths are to be set from the static IR run, which has not been made.

Clock tree
----------

The clock pin is at the south-west corner. A scripted trunk of placed buffers
on M6 and M7, 0.16 um wide at 0.072 um spacing, runs east along the strip to the
five partition clock pins and to the top's register groups. Each lane's
clock pin is at the centre of its south edge, and the sequencer's is on its
south edge. Each partition builds its own tree to 200 ps of insertion
at SS from its pin. The trunk delivers the five pins within 20 ps of each
other, which means that the sequencer's branch, close to the corner, is
delayed to match the lanes'. The top's registers are balanced to pin arrival
plus the partitions' insertion, so the history and the cutter beside the
clock pin sit behind a delay branch. The SRAM clock pins hang on the register
tree. Double width (0.064 um) is not among the widths that the width table
of M6 and M7 allows (0.032, 0.16, 0.288 um and up), so the trunk takes the
next allowed width.

.. list-table::
   :header-rows: 1

   * - Insertion item
     - Budget (ps)
   * - Trunk, corner pin to partition pins
     - 330
   * - Partition tree (built to 200)
     - 220
   * - Margin
     - 45
   * - Limit
     - 595

The farthest partition pin (lane 3) is about 475 um from the corner pin, so
the trunk must average about 70 ps per 100 um at SS. Skew across levels must
stay within 100 ps. It is shared as 20 ps between partition pins, 40 ps
within a partition tree and 40 ps between the top's register groups and the
balanced target. Top-to-lane skew lands directly on port timing, because every
port path of a partition runs between a top register and a partition
register.

Sizes and margins
-----------------

Partition outlines follow from the cell counts at 0.085 um2 per logic cell
and 0.36 um2 per scan flop, with 15% growth to the routed design and 54%
utilization with macros. The macros are 16.72 x 42.0 um (256x64), 16.72 x
21.6 um (128x64 RAM) and 8.36 x 33.6 um (128x64 register file).

Both partitions have been synthesized, so their outlines are derived from the
measured cell area instead of the planned constants. The lane's logic cells
average 0.124 um2, about 45% more than the planned 0.085 (run record "Sizing
from the first synthesis", section Lane). For the sequencer, the growth from
synthesis to placement is taken from its earlier placement (run
``seq-place-3``), where the logic area grew by 16.5% with the scan flops and
the repair buffers.

.. list-table::
   :header-rows: 1

   * - Item
     - ``ftc_lane`` (run ``lane-span-trial``)
     - ``ftc_seq`` (commit of run ``seq-place-4``)
   * - Cells, of which flops
     - 13,396, 1,574
     - 68,417, 9,581
   * - Cell area at synthesis (um2)
     - 2,036 with scan flops
     - 8,524
   * - With growth (um2)
     - 2,341 (15%)
     - 9,930 (16.5%)
   * - Macros (um2)
     - 2,809
     - 2,047
   * - Area at 54% (um2)
     - 9,537
     - 22,180
   * - Core at 1.5:1 (um)
     - 119.7 x 79.9
     - 122.7 x 184.1 (22,592 um2, upright)
   * - Outline with 1.08 um margins (um)
     - 121.8 x 82.1
     - 124.8 x 186.3

The layouts that are handed off keep these outlines: the lane of
``lane-route-2`` at 53.7% utilization routed, the sequencer of
``seq-route-6`` at 56.2% and the top of ``top-route-11`` at 61.6%.

The sequencer stands upright in the top's west column. Its north row of six
register files (6 x 8.36 um and three columns) takes 33.6 um of its height,
and the rule RAM below it on the west edge another 21.6 um, which leaves
about 126 um of west edge for the fetch and free pins.

The strip carries about 400 east-west wires of window bus (384 data bits,
valid and tag) and about 200 for hits, table writes and reports. It is sized
for the whole window, because at ``ANCHOR_SPAN`` 32 the lanes use 43 of the
48 bytes. M4 (0.048 um pitch) and M6 (0.064 um) give 36.5 horizontal tracks a
micron, and at 55% of them 600 wires need 30 um.

The die follows from the stack, never the reverse. The east stack is the
strip, a lane row, the channel and a lane row, at least 30 + 82.1 + 12 +
82.1 = 206.2 um. The west column holds the APB region (10.8 um), the
sequencer's slice (186.3 um) and the segment region, which is given 9,000
um2 (run record "Sizing from the first synthesis", section Top). The die is
twice as wide as it is tall, and the outline script adds 0.27 um rows to the
core until the west column holds the sequencer with its channel and the
segment region has its area. This gives a core of 477.90 x 237.87 um and, with
1.08 um margins, a die of 480.06 x 240.03 um (115,229 um2).

The lane block with its channel takes 255.6 um of the core width, which
leaves a west column 222.3 um wide. It holds the sequencer (124.8 um) and
its channel with 85.4 um to spare. The segment region below the sequencer is
40.8 um tall (9,061 um2). The segment region's area sets the die height, and
the east stack's 31.7 um of spare height goes to the strip. All of these
figures follow the partition outlines and are derived again whenever one
changes.

The top's M8 straps lie over the partitions' M6 straps (section Power grid),
so every partition's straps must lie on one 5.4 um grid. The sequencer keeps
its place, since its slice has no height to spare, and the lane rows move
onto its grid. A lane is 82.08 um tall, and 82.08 + 12 leaves 2.28 um over a
multiple of 5.4 um, so the widest channel between the rows that keeps both
rows on the grid and stays within 12 um is 9.72 um. The north lanes move
down 1.614 um, which leaves a band at the north core edge with a keep-out,
and the south lanes move up 0.666 um, so the strip is 62.37 um tall. The die
does not change. These moves are made by the floorplan script.

Static IR drop may be at most 3% of the supply on each rail. The drops of the
two levels add, so the budget is shared as 2% in the top's grid (M9 down to a
partition's M6 pins) and 1% within each partition. The SRAM powers used for
the analysis are estimates: 2.0 mW for each 256x64 and 1.2 mW for each 128x64
(32 mW in the lanes and 8.4 mW in the sequencer). The logic power comes from
the activity of the testbench's workload run.

SLVT cells are limited to 32% of the cells at each level.

Partition budgets
-----------------

Every partition input goes into a flop behind at most buffers, and every
output leaves a flop. Each cycle is split as 30% inside the partition and 70%
outside, counted from the mean clock arrival at the registers. Flat timing
is the final judge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Port group
     - Level
     - Input delay (ps)
     - Output delay (ps)
     - Outside path
   * - ``win_*``
     - lane, seq
     - 622.2
     -
     - Window register, strip
   * - ``hit_*``
     - lane
     -
     - 622.2
     - Strip, merge
   * - ``cfg_*``, ``bist_start``, ``rst_n``
     - lane, seq
     - 622.2
     -
     - Strip registers
   * - ``bist_done``, ``bist_fail``
     - lane, seq
     -
     - 622.2
     - Strip registers
   * - ``beat_*``, ``mhit_*``, ``fetch_credit``, ``rep_credit``,
       ``cfg_hold``, ``ctl_*``
     - seq
     - 622.2
     -
     - Top registers
   * - ``beat_stall``, ``wr_*``, ``probe_*``
     - seq
     -
     - 622.2
     - Beat register, history gates, line selects
   * - ``cfg_ack``, ``seq_idle``, ``drop_*``, ``fetch_*``, ``rep_*``,
       ``free_*``
     - seq
     -
     - 622.2
     - Top registers
   * - ``scan_*`` (in ``shift``)
     - lane, seq
     - 7,000
     - 7,000
     - Scan stitching

The 622.2 ps are 70% of 888.9 ps, which leaves 266.7 ps inside for the clock
to output time and the buffers. How the Constraints document applies these
budgets, including ``scan_en``, is set out in its section Partition budgets.

The top's own ports are budgeted from the mean clock arrival as well:
segment and fetch 320 ps, report 445 ps and APB 2.0 ns, with 25 ps of setup
and 8 ps of hold uncertainty, 5% OCV and 10% on the typical-only SRAM views.

RTL freeze
----------

The RTL is frozen at commit ``d339448``. Against the earlier freeze,
``3b260d4``, it mends five faults of the sequencer and the top's input stage
that simulation at the ports found (run record ``workload-3``), and keeps
one beat a cycle under fetch-heavy traffic at full rate (run record
``workload-4``). The lane's RTL is the same in both, and the lane of
``lane-route-2`` is built from it. The sequencer of ``seq-route-6`` is laid
out from this commit. The top's own RTL has not changed since ``d6c5e51``,
and the top of ``top-route-11`` is that commit's layout with the sequencer
of ``seq-route-6`` merged in by its routed repair.
After the freeze,
an RTL change needs a reason from a report, a review or a failing test, and
it reopens the layout of every level that it touches. Changes to the routed
levels are made as stages of the routed repair (``make top-eco``), on their
databases.

The one known miss that needs such a change is the workload rate (design
review S8), and that needs a change of the plan first: more than one window
a cycle, or a deeper history.
