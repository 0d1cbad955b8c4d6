seq-place-3
===========

The sequencer was synthesized and placed again in the outline of
``seq-place-2`` after six RTL changes, each judged first on the synthesized
netlist with ``make seq-synth-timing``:

* reply beats owed kept in a 16-entry table instead of 256 counters,
* slot states read in C1 and forwarded into C2,
* pins of queued re-sent beats taken from a register,
* issue queue entries kept in place under an age matrix instead of
  compacted,
* mirror byte runs as parallel trees, and the rule unit's field sums
  precomputed before the rule RAM's capture register,
* the check stage's report request, re-sent count and close registered
  before the report unit and the closed flops.

.. code-block:: text

   Timing: setup WNS -634.9 ps, TNS -2294574 ps, hold WNS -9.7 ps, over both corners
   Cells: 79749 placed, 9450 flops, 0.0% SLVT, 10334 um2 cells, 2047 um2 macros
   Utilization: 45.6% of 27166 um2 core

.. list-table::
   :header-rows: 1

   * - Figure
     - seq-place-2
     - seq-place-3
   * - Cells at synthesis
     - 87,130
     - 73,467
   * - Setup WNS (ps)
     - -753.2
     - -634.9
   * - Setup TNS (ps)
     - -3,988,170
     - -2,294,574
   * - Hold WNS, ideal clocks (ps)
     - -9.3
     - -9.7
   * - Utilization
     - 63.9%
     - 45.6%

The worst paths now start at the beat's object in the tracker's input
register (``u_track.alloc_obj``) and end at the issue queue's entries. The
beat's drop decision (a 256-way read of the active bits) and the merge search
decide whether a slot is rewritten at the coming edge, and C2's byte test
drops a probe whose line sits in that slot, so both lie in series before
every decision of the check. The next change is to let C2 treat the victim
slot as rewritten whenever a beat is in the input register, which is safe
because a dropped or merged beat then only delays a probe, and the victim is
chosen away from the slots the check is matching.

The sequencer is still 73,467 cells against the 63,000 that the size check
allows (1.5 times the specification's 42,000), and the outline, derived for
87,130 cells, now holds it at 45.6%. Both are open, with the RTL timing, and
the outline is left as it is until the timing changes settle.

The placement report's global route needed extra iterations to remove
overflow and ended with none (24.9% of the routing resources used, 620 mm of
wire). The cell density (``seq-place-3.png``) is even under the register
files and falls off along the east edge, which the 45.6% utilization leaves
empty.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          3361884        837164           24.90%             0 /  0 /  0

The last RTL change of this session, C2's conservative rewrite test, aims at
the worst path of this run and was made after it, so it is not in these
figures. On the synthesized netlist of the RTL with it (``make
seq-synth-timing``, ideal clocks, no wires) the worst slack is -466.4 ps, from
the issue queue's entries through their slot references, the victim choice
and C2 back into the queue, 23 logic cells deep. Not checked: hold with a
clock tree, the power grid's drop and the
router's DRC.
