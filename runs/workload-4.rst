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
events.

.. list-table::
   :header-rows: 1

   * - Step
     - ``fetch_rate``
     - ``fetch_rate_zip``
   * - The resolution stage makes a child's fetch entry while the queue holds
       none
     - 99.04%, 99.25%
     - about 92.7%
   * - The same, and not while the check in C2 is of a closed object, so
       that the queue never holds more than two
     - 96.87%, 97.51%
     - 91.38%, 90.89%
   * - The resolution stage's fetch entries take the ones left ahead of C2,
       which counts them at the same edge
     - 100.00%, 100.00%
     - 94.34%, 94.39%
   * - The stall for a check of a single object lasts one cycle
     - 100.00%
     - 98.30% (170 stops of one cycle; 150 children and 44 retries left
       waiting)
   * - A child with no fetch entry left becomes a retry entry, and a retry
       entry becomes a fetch entry when one is left
     - 100.00% on seeds 1 to 4
     - 99.94%, 99.86%, 99.94%, 99.83% on seeds 1 to 4

The first step alone breaks the limit of two fetch entries that keeps every
check able to commit, since C2 can make two in the same cycle. The second
keeps the limit with signals that settle early, but C2 often holds a check
of a closed object in this traffic, and the rate fell. The third counts the
resolution stage's fetch entries in C2's choice between a fetch and a retry
entry, which only picks the kind of an entry that takes its place anyway.
An assertion holds the queue to two fetch entries, and it did not fire in
``port_rules`` (seeds 1 to 4) or ``model_cases`` (seeds 1 to 8), built with
assertions on. On the final RTL the ZIP case left 27 checks of single
objects, all for retries that found no fetch entry left, since fetch
credits ran out in 1,046 cycles of the run.

The workload run is bounded by the plan's single window a cycle (design
review S8), and its input stops come from a full check queue (1,258 of 7,820
cycles on seed 1), not from checks of single objects (none):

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
   * - this mend
     - 82.69%, 82.72%
     - 81.80%

The mend gives back most of the mean but not seed 1, whose figure the README
states, so the seed 1 figure is lower than before. The workload seeds that
deadlocked before the admission limit (13, 28, 33, 45 and 54) end. The
sequencer's unit bench passes, and its lint with every warning on is clean.

Not run here: the sequencer and the top laid out from this RTL, and their
sign-off.
