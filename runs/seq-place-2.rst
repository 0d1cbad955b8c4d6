seq-place-2
===========

The sequencer RTL changed after ``seq-place-1`` (the pin plan also moved the
report pins to the west edge, beside fetch and free). It was synthesized and
placed again in the same outline.

.. code-block:: text

   Timing: setup WNS -753.2 ps, TNS -3988170 ps, hold WNS -9.3 ps, over both corners
   Cells: 97059 placed, 10427 flops, 0.0% SLVT, 11991 um2 cells, 2047 um2 macros
   Utilization: 63.9% of 21957 um2 core

.. list-table::
   :header-rows: 1

   * - Figure
     - seq-place-1
     - seq-place-2
   * - Cells at synthesis
     - 66,021
     - 87,130
   * - Flops
     - 8,632
     - 10,427
   * - Setup WNS (ps)
     - -717.4
     - -753.2
   * - Violating endpoints after repair
     - 4,944
     - 6,399
   * - Utilization
     - 52.3%
     - 63.9%

The worst path now runs from ``u_probe_q.tail[1]`` to
``u_report.owed_beats[635]`` through 30 levels of logic (40 cells, 10 of them
buffers) and arrives at 1,588 ps. The ``slot_state`` paths of
``seq-place-1`` remain behind it. As before, these need pipelining or a
narrower decode in the RTL.

The sequencer grew by 32%, which put the outline 9.9 points over its
utilization target. The outline is derived again from this synthesis in
``sizing`` (134.514 x 201.960 um of core) for the next run.
