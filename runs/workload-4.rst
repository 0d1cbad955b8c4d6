workload-4
==========

The mend of ``d6c5e51`` kept the resolution stage from making fetch
entries, so every child of a closed object whose bytes had left the
history waited for a check of its own object. Such a check enters the check
queue only in a cycle without a beat, so under an engine that offers a beat
every cycle it waited 32 cycles and then stopped the input until it was
pushed, about five cycles each time. Two cases were added to the top
testbench's ``port_rules`` run first, and both failed on ``d6c5e51``:

.. list-table::
   :header-rows: 1

   * - Case
     - ``d6c5e51``, seed 1
     - ``d6c5e51``, seed 2
   * - ``fetch_rate`` (OLE and PE files, 64 in flight, full rate)
     - 88.75%, 225 stops of up to 5 cycles
     - 88.73%
   * - ``fetch_rate_zip`` (a third ZIP archives)
     - 88.25%, 235 stops of up to 5 cycles
     - 88.12%

The steps of the mend were judged on these cases, in simulation copies of
the RTL built outside the repository, some with counters of the sequencer's
events, and each candidate's sequencer was synthesized for the size check
(at most 63,000 cells, buffers and ties aside).

.. list-table::
   :header-rows: 1

   * - Step
     - ``fetch_rate``
     - ``fetch_rate_zip``
     - Size check
   * - 1. The resolution stage makes a child's fetch entry while the issue
       queue holds none
     - 99.04%, 99.25%
     - about 92.7%
     -
   * - 2. As 1, and not while the check in C2 is of a closed object
     - 96.87%, 97.51%
     - 91.38%, 90.89%
     -
   * - 3. The children take the fetch entries left, ahead of C2, which
       counts them at the same edge
     - 100.00%, 100.00%
     - 94.34%, 94.39%
     -
   * - 4. As 3, and the stall for a check of a single object lasts one cycle
     - 100.00%
     - 98.30%
     -
   * - 5. As 4, and a child with no fetch entry left becomes a retry entry,
       which the resolution stage turns into a fetch entry when one is left
     - 100.00% (seeds 1 to 4)
     - 99.83% to 99.94% (seeds 1 to 4)
     - 63,481, fails
   * - 6. As 4, and a child with no fetch entry left becomes a retry entry,
       which leaves the queue as a fetch when a credit is left
     - 100.00%
     - 99.36% to 99.55% (seeds 1 to 4)
     - 63,161, fails
   * - 7. Children only make retry entries, which leave as fetches when a
       credit is left
     - 100.00%
     - 98.95%
     -
   * - 8. As 6, with the children's fetch entries only while the queue holds
       none, and C2 making none at that edge (the mend)
     - 100.00%, 100.00%, 100.00%, 99.97% (seeds 1 to 4)
     - 99.34%, 99.46%, 99.49%, 99.30% (seeds 1 to 4)
     - 62,989, passes

Step 1 alone breaks the limit of two fetch entries that keeps every check
able to commit, since C2 can make two at the same edge. Step 2 keeps the
limit with signals that settle early, but C2 often holds a check of a closed
object in this traffic. Step 3 counts the children's fetch entries in C2's
choice between a fetch and a retry entry, which only picks the kind of an
entry that takes its place anyway; step 8 keeps that form with one bit. In
the ZIP case the fetch credits ran out in about 900 cycles of the run, and
the retries that left in those cycles made the remaining checks of single
objects (125 on seed 1). Step 5 waits for credits inside the queue, but it
moved the workload's seed 1 to 82.69% and the size check over its limit.

An assertion holds the queue to two fetch entries. It did not fire in
``port_rules`` (seeds 1 to 4) or ``model_cases`` (seeds 1 to 8), built with
assertions on. The other bench runs pass, the workload seeds that
deadlocked before the admission limit (13, 28, 33, 45 and 54) end, the
sequencer's unit bench passes and its lint with every warning on is clean.

The workload run is bounded by the plan's single window a cycle (design
review S8). On the mend, its input stops come from a full check queue, not
from checks of single objects.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seed 1, beat and probe rate
     - Mean beat rate over 24 seeds
   * - ``3b260d4``
     - 84.09%, 84.55%
     - 82.06%
   * - ``d6c5e51``
     - 83.28%, 83.72%
     - 81.35%
   * - the mend
     - 84.09%, 84.55%
     - 82.05%

The sequencer's synthesis has 62,989 cells as the size check counts them,
11 under its limit, so a later change of the sequencer's RTL has almost no
room.
