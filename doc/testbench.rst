Testbench
=========

The top testbench ``ftc_tb`` drives ``ftc_top`` the way a TCP reassembly
engine, a policy engine and the host software would, and checks every port
against a reference model of the whole classifier. It is written from the
port and register contract (the Interface document) and the specification,
not from the RTL. Every run builds with ``verilator --binary --timing`` and is
chosen by plusargs. A run prints its progress, ends with ``BENCH PASS`` or
``BENCH FAIL``, and stops itself on a watchdog.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/ftc_model_pkg.sv``
     - Reference model: table image, bucket hash, matching and ranking,
       field extraction, rules, the probe tree of an object, its expected
       report, the probes that a fetch may name, and the probe counter of
       the workload
   * - ``tb/ftc_tb_pkg.sv``
     - Random numbers, the object class with its beat plan, the ZIP, OLE and
       PE builders, the directed cases and the table set of the formats
   * - ``tb/ftc_tb_bench.sv``
     - The engine, the checkers and the runs, in the class ``ftc_bench``
   * - ``tb/ftc_tb_if.sv``
     - The signals between the testbench and ``dut``
   * - ``tb/ftc_tb.sv``
     - Clocks, the instance ``dut``, the port assertions, the APB master and
       the reset drivers
   * - ``tb/models/*.sv``
     - SRAM simulation models with the stuck-bit plusargs

A stuck bit is planted in the memory that ``+stuck_ram`` names. The model
looks for the dot-separated instance names of the plusarg in order inside
its own path, the last one at the end, because a flattened netlist may
prefix, escape or join them (``u_lane2.u_u_sig_bank.u_sig_ram1.u_macro``).
The same plusarg therefore names the memory in RTL and in netlists.

The runs drive every input from the top module and sample every output on
the rising edge. The class only computes what to drive. The beat, fetch,
report and scan enable inputs change on the falling edge of ``clk``, and
only in cycles where one of them changes, so that an idle cycle costs the
simulator no extra time step. The APB master drives 0.1 ns after the
``apb_clk`` edge. An access that a run asks for as soon as the previous one
completes follows it back to back, with its setup phase in the next cycle. Driving away from the sampling
edge keeps the testbench free of races between its own assignments and the
sampling of the DUT and of the assertions.

``clk`` runs at ``+period_ns`` (0.8889 ns by default) and ``apb_clk`` at
5.0 ns with a random phase from ``+seed``. The testbench uses its own
random-number generator, so a run repeats exactly on every simulator.

Reference model
---------------

For each object the model takes the object's bytes and the table image that
the testbench has written over APB, and grows the probe tree from the open
probe breadth first. It applies every rule of the Interface document,
including the window past the end, the carry out of bit 19 and the chain
limit of 31. From the tree it gives:

* the expected report (class, rule, step, limit and truncated flags),
* the number of windows the object issues, which the workload counts,
* the probes a fetch may name, each by offset and rule, with a count,
* whether any order of events could fill the object's four pending slots,
* whether the limit leaves a single outcome (a chain that never branches).

A table entry that was never written is not guessed. While a run plans its
objects, the model lists every signature word that a window reads and that
is still unknown, and the run clears those words before traffic. During
traffic an unknown word is an error of the testbench. Because of this the
runs do not rely on the SRAM contents after power-up or after memory BIST.

The model starts every run with an empty image and no planning marks, and
objects made before the tables are staged take the lane salts from the
testbench's own constant table. A gate-level run starts every variable
without an initial value at random, the testbench's variables included, so
no run may depend on such a starting value.

Planning also marks every signature word, rule and field selection that a
window reads. A run loads only those entries, together with the salts and
the open rule, and the model forgets the staged entries that no planned
object reads. A run therefore writes only the entries its objects need, and
an object that reached one of the left-out entries would be reported as
reading an unknown entry. Each run prints the number of table writes, the
cycles they took and the number of entries left out.

Engine
------

The engine plays the reassembly engine. It opens objects on free IDs,
delivers their original beats in groups, answers fetch requests with the
re-sent lines as consecutive beats, and reopens an ID on the cycle after
``seg_free_valid`` names it. Ignored bytes of ``seg_data`` carry random
values. Objects are cut into 1460-byte segments, so a segment boundary
usually falls inside a line and that line arrives as two beats.

A run can also script beats exactly: a number of beats of one object, a
pause, a wait for an ID to be freed, or a beat that breaks the engine rules
on purpose (an open of an active ID, a beat of a free ID).

A run can keep a set number of objects in flight, opening the next object as
soon as one has sent its last beat, and can reopen a freed ID before any other
beat. It can also offer opens of the ID whose report waits at the east edge
while ``rep_ready`` is low, which the block must drop. ``rep_ready`` is then
held low while such an open waits at the port, so that the ID is never freed
under it.

``fetch_ready`` and ``rep_ready`` follow one of three patterns: always high,
high 60% of the cycles at random, or stretches low and high (200 to 900 cycles
low and 20 to 150 high unless a run sets other lengths). ``fetch_ready`` can
also take one request at a time and stay low until that request's reply has
been sent, and ``rep_ready`` can be held low and raised for single cycles. A
run can send every reply a fixed time after its request, oldest first.

Checks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - Reports
     - The object is active and closed, has not been reported, and every
       fetch of it has been answered. Class, rule, step and flags equal the
       model's, with ``fetched`` set exactly when the testbench took a fetch
       request for the object. A report with ``dropped`` set is accepted only
       where some order of events fills the slots, and is then checked
       against every outcome such an order allows. A report that needs
       issued probes must not arrive before ``CTRL.tables_valid`` is set.
   * - Fetch requests
     - The object is active, closed and not reported, the length is 48, the
       window lies inside the object, the offset and rule name a probe of the
       model's tree, no probe is requested more often than the tree holds
       it, and the step does not exceed the tree.
   * - Frees
     - The ID holds an object whose report has been taken.
   * - End of run
     - Every opened object has been reported and freed, ``STATUS.idle``
       reads 1 and no fetch or report is left. ``STATUS_DROPS`` holds the
       dropped opens and orphan beats that the testbench counted.
   * - Input stops
     - In the cases that set a bound, an offered beat waits at most 40 cycles
       for ``seg_ready`` (the short stretches of a full history), or at most
       2,000 cycles where the run looks only for a block that hangs.
   * - Core reset
     - From 8 cycles after ``rst_n`` falls until it rises, ``seg_ready``,
       ``fetch_valid``, ``rep_valid`` and ``seg_free_valid`` stay 0.
   * - Unmapped addresses
     - Read 0 after a write of all ones, complete without ``pslverr`` and
       leave ``CTRL`` unchanged.
   * - Protocol
     - Assertions: ``fetch_valid`` and ``rep_valid`` stay high with stable
       data until taken. The testbench's own beats and APB accesses are held
       in the same way.
   * - APB
     - ``ID`` reads 0x0F7C, the anchor span (8 to 32) and 1. ``pslverr``
       matches the expectation of every access.

Runs
----

``port_rules`` runs its eleven cases one after another after a single
start-up and table load, and ends 20 cycles after its first error. Every case
starts from an idle block with the engine settings of a new run, has a
watchdog of its own and ends with the end-of-run checks. You can run one case
alone with ``+case`` and its name, for example
``+test=port_rules +case=drain`` or ``+test=model_cases +case=held``. A case
name that the run does not have fails the run.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Drives
     - Checks
     - Review case
   * - ``+test=workload``
     - ZIP archives whose entries keep a level of three probes two lines
       ahead of the bytes, mixed with OLE and PE files whose second steps are
       fetched, and near the end three-level archives, whose supply is about
       one window a beat. ``seg_valid`` is held high and fetches are answered
       at once. The mix is chosen as the run goes, to keep the windows at
       about 1.005 a beat counting re-sent beats.
     - All checks. Prints ``FIGURE beat_rate_pct`` and
       ``FIGURE probe_rate_pct`` over the cycles between the first and the
       last accepted beat, and fails below 99.
     - R4, S3
   * - ``+test=reset_core``
     - ``scan_en`` high for two cycles early in the power-up reset, so that
       every clock gate sees its test enable rise and fall. A core reset of
       minimum length in traffic, then a one-beat object in the first cycle
       after it and a ``CTRL`` read in the first
       ``apb_clk`` cycle. A 300-cycle core reset with APB accesses in it, a
       table command in progress when a reset starts, and a short reset after
       staging registers were aimed at a sentinel entry.
     - Quiet ports in reset, ``pslverr`` on every access that needs the
       core side in reset, no effect of those accesses, ``CTRL`` cleared, the
       sentinel intact (no repeated command).
     - R10
   * - ``+test=reset_apb``
     - An APB reset of four ``apb_clk`` periods in each cycle of a table
       command, after an odd and after an even count of crossings, while
       traffic runs. An access in the first cycle after each reset. An access
       started in the APB reset. Writes and reads of the unmapped addresses
       0x01C, 0x03C and 0x840.
     - No spurious table write (the sentinel in lane 0, RAM 0, bucket 0
       still hits), ``CTRL`` unchanged, ``apb_pready`` low in reset, core
       traffic unaffected.
     - R10, F2
   * - ``+test=reset_both +seed=3``
     - Both resets at their minimum lengths from a random point of traffic
       and of background APB reads, three times.
     - As above, and the block recovers with its tables reloaded.
     - R10
   * - ``+test=backpressure``
     - Four IDs only, so each is reopened as soon as it is freed.
       ``rep_ready`` and ``fetch_ready`` low for long stretches. An open of an
       active ID with bytes past its end, and a beat of a free ID.
     - Both beats dropped and counted, the active object's report unchanged
       (still truncated).
     - R9, S2
   * - ``+test=table_write``
     - ZIP, OLE and PE traffic. While OLE and PE objects are in flight and no
       ZIP object is active, the ZIP signature and a new rule are rewritten.
     - Later ZIP objects report the new class and the shorter chain, objects
       in flight are unaffected.
     -
   * - ``+test=bist``
     - A BIST start in traffic, a start while draining with an object half
       sent, an open and a beat while draining, then BIST on all 23
       memories, a start while BIST runs, reload of every table, traffic.
     - ``pslverr`` on the refused starts, ``BIST_FAIL`` reads 0 while BIST
       runs, ``STATUS`` and ``BIST_FAIL`` after the run, ``CTRL`` reads
       0b10, ``seg_ready`` low while drained and during BIST, traffic correct
       afterwards.
     - R11, S6
   * - ``+test=bist_stuck ...``
     - BIST with bit 41 of word 200 of lane 2, signature RAM 1 stuck at 0
       (``+stuck_ram=u_lane2.u_sig_bank.u_sig_ram1.u_macro``).
     - ``BIST_FAIL`` reads 0 before the run and while it runs, then exactly
       bit 9. ``STATUS.bist_pass`` is 0.
     - R11
   * - ``+test=directed_a``
     - Four probes of one object waiting for line 9, then 20 beats of other
       objects back to back. The same object with its probe of pending slot
       0 waiting for lines 10 to 12, so that line 9 finds only the probes of
       slots 1 to 3 ready. A ZIP header across the first segment's end,
       with other beats between the two pieces of line 45, and lines 48 and
       47 in reverse order. Five ranking cases. A PE file with ``e_lfanew``
       past its end, a ZIP entry whose next header lies past 2^20, a chain of
       40 windows. Then ``CTRL.tables_valid`` cleared while eight two-line
       objects arrive, and set again 400 cycles later.
     - Model and hand-worked reports (below), recovery once the tables are
       valid again.
     - R1, R2, R3, R8, S2, F3 (two-line windows)
   * - ``+test=directed_b``
     - An ID reused while its old lines are still in the history, with a
       stray beat of the free ID before the reopen. Objects opened on a middle
       line, closed by a one-byte middle beat, and opened and closed on one
       beat. Replies with idle cycles between their lines, each followed by
       other objects' beats. A drain with a ZIP archive half sent, an open
       and a beat during the drain, a beat offered while the input is
       stopped.
     - Model and hand-worked reports, drop counts, ``seg_ready`` low while
       drained and idle.
     - S1, S4, S5, S6
   * - ``+test=model_cases``
     - Counterexamples 1 to 4, 6 and 7 of the Model checking document:
       twelve objects opened on line 1, a reply whose line 0 sits in the
       oldest slot after ``fetch_ready`` was held low and that has ten idle
       cycles between its lines, fetched probes at 0 and 24 of two objects
       answered in a set order, a reply with 40 idle cycles between its
       lines, two probes of one object with hits and children queued 1 to 5
       issues apart (with the tables turned off while they queue), and a
       closing line that meets the lookup of the child it completes, 15 to
       27 cycles after line 1. Last, counterexample 5 (``held``): an object
       with four fetched probes and eight of their lines in the history,
       answered with 3, 4, 5, 6 and 10 idle cycles after the first line of
       each reply.
     - Model and hand-worked reports, the number of fetch requests of each
       case object, no beat waiting more than 32 cycles for ``seg_ready`` in
       case 1, no report or free before the last reply line. In case 5 the
       object is reported every time, with four fetch requests, and each
       reply gap ends within 1,000 cycles.
     -
   * - ``+test=port_rules``
     - Eleven cases, in this order:

       * ``fetch_a``: 16 objects that each owe one fetch (opened on line 1,
         closed on line 0 once the stream has pushed line 1 out of the
         history) close one at a time with ``fetch_ready`` low, while a plain
         object streams a beat every 4 cycles. ``fetch_ready`` then rises.
       * ``fetch_b``: 120 mixed objects, 48 in flight at full rate, one fetch
         request taken at a time and answered 0 to 60 cycles later.
       * ``fetch_c``: 40 PE files (``e_lfanew`` = 0x80, 206 to 286 bytes), 20
         in flight at full rate, every reply sent 100 cycles after its
         request, both readies high.
       * ``drop_a``: plain objects of 1 to 300 bytes, 8 in flight at full
         rate. When the open of an object of two or more beats is taken on
         the edge before ``seg_ready`` falls (after 1,000 cycles, any such
         open), no further object is opened and ``CTRL`` = 3 is written.
         Three trials.
       * ``drop_b``: 300 mixed objects, 48 in flight, ``rep_ready`` in
         stretches of 200 to 600 cycles with one report taken every 60 to 150
         cycles of the low stretches, and opens of the ID whose report is
         offered. When such an open is taken before an input stop that lasts
         20 cycles, the report is taken, so that the ID is freed while the
         open waits in the input stage. The ID is then opened by a legal
         object. Two such opens.
       * ``drain``: with nothing in flight, ``CTRL`` = 3 and a plain object of
         1 to 150 bytes (65 to 150 in the second of three passes) whose open
         is offered 1 to 20 cycles after the write's setup phase, at full
         rate. Each write starts at a random one of the eight phases of
         ``apb_clk`` against ``clk``. 60 trials, each ending with the drain
         bit cleared.
       * ``stops_b``: 20 plain objects finish with ``rep_ready`` low, then a
         plain object of 2,400 beats streams a beat every cycle while
         ``rep_ready`` rises for one cycle every 100 cycles.
       * ``stops_a``: 400 plain objects of 1 to 300 bytes (one window each),
         8 in flight, a beat offered every cycle, both readies high.
       * ``reopen``: IDs 0 to 39 only. 40 plain objects of 33 to 64 bytes
         finish with ``rep_ready`` low. ``rep_ready`` is then high for 1 to 12
         cycles between pauses of 1 to 400, and each freed ID is opened again
         on the cycle after ``seg_free_valid`` with an object of eight beats,
         400 in all.
       * ``fetch_rate``: OLE files (sector shift 9, directory sector 0 to 3,
         200 to 800 bytes beyond the directory entry) and PE files
         (``e_lfanew`` a multiple of 32 from 64 to 480, PE32 or PE32+, 200 to
         800 bytes beyond the optional header) in turn, each in byte order,
         64 in flight. A beat is offered every cycle, an original beat or a
         re-sent one as soon as its request is taken, and both readies are
         high. The rate is measured over 10,000 cycles after a warm-up of
         2,000.
       * ``fetch_rate_zip``: as ``fetch_rate``, with ZIP archives of 2 to 5
         entries as a third of the objects.
     - Model reports and the end-of-run checks in every case. ``fetch_a``:
       the 40-cycle bound, one fetch for each object. ``fetch_b`` and
       ``fetch_c``: the 2,000-cycle bound. ``drop_a``: the object is reported
       with no drop counted and ``STATUS`` reads 0x3. ``drop_b``: every open
       of an active ID that the port took is dropped and counted, no fetch or
       report comes for the freed ID, and the reopened object is reported.
       ``drain``: ``STATUS`` never reads input stopped without idle. When the
       input has stopped, the object has been reported, or its open was
       dropped and counted (its later beats as orphans), or the open still
       waits at the port. ``stops_b``: the 40-cycle bound. ``stops_a``: at
       least 84.1% of the offered beats taken, the listed beat rate of the
       workload, whose supply of about one window a beat asks more of the
       sequencer. ``reopen``: no report before the object's close and none
       twice. ``fetch_rate`` and ``fetch_rate_zip``: at least 99% of the
       offered beats taken, a beat offered in every cycle of the window and
       64 objects still in flight at its end. They are judged after the last
       case, so that both are measured.
     -

Directed cases worked by hand
-----------------------------

These reports are checked both against the model and against the numbers
below. The tables are planned from those of the formats plus the directed
entries in ``ftc_tb_pkg.sv``, and the entries that the run's objects read
are loaded.

.. list-table::
   :header-rows: 1

   * - Case
     - Probes
     - Report
   * - Four probes on line 9
     - S at 0 hits ``FAN0`` (A = 16) and creates S at 80 and 64. They create
       S at 264, 256 and 272, 260, which hit ``GRP0`` to ``GRP3`` (priority 2)
       and each create a probe 2000 bytes on, past the 400-byte end.
     - class 0x66, rule 12, step 10, truncated
   * - Three probes on line 9, the fourth later
     - As above, but ``FAN1`` holds A = 84, so its first child is S at 340
       (``GRP2``, lines 10 to 12) in place of 264. ``FAN1``'s children are
       created after it frees pending slot 0, so S at 340 takes slot 0 and
       S at 256, 272 and 260 take slots 1 to 3 whichever of ``FAN1`` and
       ``FAN2`` resolves first. The check of line 9 decides slots 1 to 3 and
       not slot 0, the one case in which the issue queue places the entry of
       slot 3 after exactly two earlier decisions of slots 1 and 2.
     - class 0x66, rule 12, step 10, truncated
   * - Line 45 in two pieces
     - S at 0 hits ``SEG0`` and jumps to the ZIP header at 1440 (A = 20,
       lengths 6 and 4), which creates 1500 and 1480. Neither hits.
     - class 0x10, rule 1, step 3
   * - Ranking
     - Two entries match the root window: priority 8 at alignment 31 beats
       priority 1 at 0, in one lane or two; at equal priority alignment 1
       beats 3, entry A beats B, lane 1 beats lane 2.
     - classes 0x71, 0x71, 0x76, 0x77, 0x79
   * - Header past the end
     - MZ at 0, field probe at 0x3C, ``e_lfanew`` 0x800 in a 1024-byte file.
     - class 0x30, rule 5, step 2, truncated
   * - Offset past 2^20
     - Compressed size 0xFFFF0, so the next header is at 0x100010 and is
       never created. The data probe at 32 is.
     - class 0x10, rule 1, step 1, truncated
   * - Forty windows
     - ``CHN!`` every 32 bytes, each hit creates the next probe 32 bytes on.
       The 32nd child is refused.
     - class 0x6C, rule 14, step 31, limit
   * - Reused ID
     - ``OLDX`` at 0 creates a field probe at 0 that reads window byte 36.
       The old object has 0x60 there (probe past its 64-byte end), the new
       one 0x10 (``HITY`` at 16, priority 3).
     - old: class 0x6A, rule 15, step 2, truncated; new: class 0x6B,
       rule 0, step 2

The model itself was first checked alone on four objects against these
hand-worked reports, with salt 0 in lane 0 and the ZIP signature in lane 0,
bucket 0xEA (``PK\x03\x04`` hashes to 0xEA):

.. list-table::
   :header-rows: 1

   * - Object
     - Report
     - Windows
   * - Two ZIP entries (sizes 4 and 0, lengths 2 and 1+1) and a central
       directory, 116 bytes
     - class 0x10, rule 1, step 4
     - 5
   * - 400 bytes of ``A`` with a rule that steps 8 bytes
     - class 0x20, rule 2, step 31, limit
     - 32
   * - OLE header with sector shift 9 and directory sector 1, 600 bytes
     - class 0x40, rule 3, step 2, truncated (directory at 1024)
     - 2
   * - ZIP entry with compressed size 0xFFFFFF00
     - class 0x10, rule 1, step 1, truncated
     - 2

Workload figures
----------------

``probe_rate_pct`` counts the windows that the model says the workload's
objects issue, over the cycles between the first and the last accepted beat.
``beat_rate_pct`` counts every accepted beat, re-sent ones included, over the
same cycles. The block issues at most one window a cycle, so both figures can
reach 99 only when the supply is close to one window a beat. The run keeps it
there by choosing the next object as it goes, and it fails if its planned
supply falls below one window for each original beat.

Each ZIP archive has ten levels of two lines. Level l holds the data of
entry l-1 (a PNG signature) at 64l, the header of entry l right after it,
and the child of the previous data probe at 64l+16. The three probes of a
level are created about 15 cycles after the level before issues, and the
engine sends each level 24 cycles after the previous one, so their lines
arrive after the probes exist and no fetch is needed. An archive gives 30
windows for about 23 beats. An OLE file gives 3 windows for about 25 beats
and a PE file 4 windows for about 18, both with their re-sent lines.

Resolutions of the contract
---------------------------

Where the Interface document leaves an outcome open, the testbench takes the
reading below and accepts no other.

* A resolving probe's pending slot is free for its own children. Only then
  can four probes of one object wait together (R1).
* A child whose offset carries out of bit 19 is refused before the chain
  limit is tested, so it sets truncated, not limit.
* Child 1 is created before child 2. Where the limit falls between them,
  or on a tree that branches, the report is checked only for what every
  order allows.
* The register tables (salts, field selections and the open rule) may be
  cleared by a core reset, so the testbench reloads them and ``CTRL`` after
  every core reset. The signature and rule RAMs keep their contents.
* The testbench waits 10 ``apb_clk`` cycles after a core reset before it
  expects accesses that need the core side to succeed. The access in the
  first cycle after the reset may complete either way.
* An access in progress when a core reset starts may complete with or
  without ``pslverr``. The testbench only requires that it completes.
* The ports are checked quiet from 8 ``clk`` cycles after ``rst_n`` falls.
* A slot number in a fetch request may be named again while an earlier
  fetch for that slot waits for its reply, since the earlier probe may have
  issued from lines that another reply brought.
