seq-place-7
===========

The sequencer RTL of timing round 4 was synthesized and placed in the
outline of ``seq-place-6``, to judge the changes at placement rather than at
synthesis. The round took the placed paths of ``seq-place-6``: almost all of
its worst endpoints started at the newest commit record's object, whose
compare with the object in C2 fed the late-probe select, the decisions, the
hold and from there the issue queue.

.. list-table::
   :header-rows: 1

   * - Figure
     - seq-place-6
     - seq-place-7
   * - Setup WNS at synthesis (ps)
     - +88.6
     - +62.7
   * - Cells at synthesis, with / without buffers and ties
     - 68,571 / 61,151
     - 69,449 / 61,989
   * - Setup WNS at placement (ps)
     - -117.2
     - -67.8
   * - Setup TNS at placement (ps)
     - -179,040
     - -89,369
   * - Hold WNS at placement, ideal clocks (ps)
     - -9.2
     - +2.0
   * - Failing endpoints at placement
     - 2,633
     - 2,651
   * - Placed cells, flops, utilization
     - 71,595, 9,956, 52.2%
     - 73,116, 9,941, 53.0%

The changes: the match of C2's object with the newest record is registered
one edge early, the in-object test is made on both candidate words ahead of
the select (offset + 48 within the end), the queue place of each decision
is selected by the earlier decisions' bits instead of an adder and a
compare, and the queue room and fetch credit tests are formed for both
outcomes of the issue, which then only selects. The testbench gives the
same figures cycle for cycle (workload 84.09%, 7,742 cycles; seeds 13 and 33
end on the rate errors only).

The run still misses the -45 ps that placement allows, by 23 ps. The worst
paths now start at the tracker's registered beat object (``alloc_obj``,
-67.8 ps) and run into the children's compares with the new line, the queue
and the check candidates. The mirror's top bits into C1 and the queue
(-65.6 ps), the pinned slots into the queue (-63 ps) and the merge-hit
compare in the tracker (-61 ps) follow. The beat object's twenty loads are
the next candidate for a duplicated register.

Not run: the clock tree and the later stages of this RTL.
