workload-2
==========

The workload run of the top testbench was measured again on the RTL of
commit ``3606e32`` (seed 1: beat rate 84.09%, probe rate 84.55%, 7,742
cycles). A monitor bound into a simulation copy of the RTL for this run only
(not part of the testbench or the repository) charged every cycle without an
accepted beat to the cause of ``beat_stall``, and every cycle without an
issued window to the state of the issue stage.

.. list-table:: Cycles without an accepted beat (1,232)
   :header-rows: 1

   * - Cause
     - Cycles
   * - Three or more unread check requests
     - 1,185
   * - Four or fewer free mirror slots
     - 32
   * - Both
     - 15
   * - Sweep, single-object check or BIST
     - 0

.. list-table:: Cycles without an issued window (1,210)
   :header-rows: 1

   * - Cause
     - Cycles
   * - Issue queue empty
     - 994
   * - Issue register taken by a fetch entry
     - 216
   * - Queue holds only entries that may not leave
     - 0

The two tables tie together: 7,742 - 6,510 = 1,232 = (6,532 windows -
6,510 beats) + 994 + 216. The stimulus gives about one window a beat and one
window issues a cycle at most, so every issue cycle lost to an empty queue
or a fetch entry comes back as a stalled beat. The holds in C2 (861 cycles
for room, 44 for admission) almost all fall in cycles in which a window
issues, so they delay beats but cost no issue cycle.

The queue runs empty because windows become ready in bursts. In 898 of the
994 empty cycles, the check just before had decided nothing. Counted in beat
order, the windows decided less the beats swing between -104 and +36 over
the run, and seeds 2 to 6 show the same range. The issue queue and the three
unread requests can bank about ten ready windows. A queue model of the issue
stage, fed with the decisions that the monitor recorded for each beat (a
short script, not part of the repository, so its figures are estimates),
gives 83.6% at that depth against the 84.09% of the RTL, and needs about 96
banked windows to reach 99% on seeds 1 to 6. Each banked window holds two
or three of the twelve history lines, four of which are kept free, so the
sequencer can bank about eight. Deeper issue queues of 12 and 16 entries,
tried in the same copy, raised the fetches from 216 to about 1,300, because
parents issued later and their children found their lines evicted, and the
probe rate fell to 73% to 75% (ten seeds).

A prototype of the fix that design review S8 names was built in the same
copy: fetch and truncation entries leave the issue queue through a second
pick into a side register and join the resolution pipeline at edge 12 in a
cycle with no window there. All other runs of the testbench passed on it.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1, beat / probe (%)
     - Seed 1 cycles
     - Seed 1 fetches
     - 30 seeds, mean beat / probe (%)
   * - ``3606e32``
     - 84.09 / 84.55
     - 7,742
     - 216
     - 82.07 / 81.83 (the 28 that finish)
   * - with the admission limit below
     - 84.09 / 84.55
     - 7,742
     - 216
     - 82.15 / 81.95
   * - prototype
     - 81.66 / 81.20
     - 8,273
     - 346
     - 83.60 / 83.55

The prototype gains 1.5 points on average, adds about 1,600 cells and
paths of -89 to -125 ps at synthesis, so it was not taken. With one window
a cycle and twelve history lines, no change inside the sequencer that this
study found reaches 99% on the specified workload. The same model reaches
99.6% with two windows a cycle of issue and lane capacity at the present
depth. That is a change of the plan (window bus, lanes and top), and the
beat and probe rates stay open misses until it is decided.

The seeds also found a deadlock in ``3606e32``: on seeds 13, 28, 33, 45 and
54 of 60, a check in C2 was refused admission for ever, because queued
re-sent beats pinned seven slots and those pins clear only when the checks
behind C2 commit. A check that has been refused for seven cycles now commits
with its ready probes left waiting and asks for a single-object check of its
object, which comes after the re-sent beats (design review S9). With this
change all five seeds complete.

Not checked: no placed run of the prototype, and the testbench's twelve runs
use seed 1 only, so the deadlock seeds are not among them.
