workload-1
==========

The workload run of the top testbench (seed 1) measured a beat rate of
45.7% with the sequencer as first written. A monitor bound into ``ftc_seq``
for this run only (not part of the testbench) counted why ``beat_stall`` was
high.

.. code-block:: text

   cycles 24996  stall 7567  sweep 0  check queue full 7566  slots short 0
   checks in C2 7628  replays 1274  admission refused 1
   issue queue occupancy 0: 18472  1: 6426  2: 93  3: 5

Every stall came from the check queue, and the issue queue was almost always
empty. Two faults caused it. The check queue counted a request until its
check committed, so the four check stages alone reached the stall threshold
of four. And a check that decided probes while the staging register still
held the previous check's probes was replayed, which emptied the four stages
each time. The staging moved one probe a cycle, so any check that decided
two or more probes replayed the one behind it.

The staging was removed. A check now writes its decisions, up to four,
straight into an issue queue of eight entries, two of which are kept for the
children of the resolution stage. The check queue grew to sixteen entries,
and the stall counts only the requests that stage A has not read yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Beat rate
     - 45.7%
     - 76.1%
   * - Probe rate
     - 45.9%
     - 76.5%
   * - Cycles with ``beat_stall``
     - 7,567
     - 2,015
   * - Replayed checks
     - 1,274
     - 354

Two other variants were tried and dropped. A check queue of sixteen with
the stall at twelve requests let the unchecked beats fill the history, and
the run stopped with objects open (27.2%). Leaving the ready probes of an
open object waiting when the issue queue was full, instead of replaying,
sent their lines out of the history before the object's next beat, so the
run fetched 4,035 lines and fell to 28.4%. An issue queue of ten or twelve
entries gave 76.0% and 79.8%, and the deeper queue held more slots, which
raised the fetches.

The run is still far from 99%, and the cause is now the resolution rate.
It asks for 6,434 windows and 158 fetches for 6,398 beats. Fetch entries
pass through the issue register and the resolution stage like probes, so
the sequencer must resolve 1.03 entries a beat at one a cycle, which caps
the beat rate near 97% before any burst is counted. A third of the checks
decide three probes at once, which fills the issue queue and replays the
checks behind it. Reaching 99% needs fetch and truncation entries resolved
beside the window pipeline, not in it, and the item stays open.

The other nine runs of the testbench pass after the change, and so does the
sequencer's unit bench. Mutants and coverage were not run.
