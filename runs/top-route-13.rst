top-route-13 (begun)
====================

The build folder was lost with the machine that held it, so this run lays
out the top again from synthesis on the checkout at ``c107b60`` (RTL of
``d339448``), with the views of the lane and the sequencer rebuilt from the
same checkout (run records ``lane-route-2`` and ``seq-route-6``, section
"Rebuilt on a new machine"), at twelve threads: ``make top-place
top-report top-cts top-grt top-route NUM_CORES=12``, then ``make top-eco
NUM_CORES=12 TOP_MEND=FILE`` with an empty list, since the committed mend
list names instances of ``top-route-11`` only. It hands nothing on: the top
that is handed off stays ``top-route-11`` with its listed repair.

Every stage that ran repeated ``top-route-12`` exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-route-13``
     - ``top-route-12``
   * - Placement (``make top-report``)
     - setup -23.2 ps, TNS -40 ps, hold -6.8 ps; the report's congestion
       global route took most of its 49 min
     - the same
   * - Clock tree and hold repair
     - 7,396 hold buffers, 4 min
     - 7,396
   * - Global route and repair
     - -66.9 / +7.6 ps, 703,115 um, 833 hold buffers, 35 min
     - the same, 16 min
   * - Detailed route
     - 21,277 violations after the first pass, 0 after the last; 618,440 um;
       53 min, 25.5 GB peak
     - the same counts, 36 min
   * - ``5_3_slew``, try 1
     - -65.7 / -18.5 ps and 197 slew misses before the repair; 471 new,
       resized or moved cells and 919 nets routed again; stopped with
       DRT-1231 on ``u_merge/mhit_class[7]$_DFF_P_/SE``
     - the same pin

The longer global and detailed routes ran beside the sequencer's sign-off
run. On the stop of try 1, ``make top-eco`` wrote the flop to the list of
cells to legalize anew and began try 2 from a new session, as the flow
prescribes.

Try 2 of ``5_3_slew``, from a new session, took the flop off
(389.664, 59.4) um and legalized it at (397.548, 58.59) um; 472 new,
resized or moved cells and 924 nets were routed again to 0 violations, and
the flow then read -61.7 ps setup, -19.2 ps hold and 12 slew misses, as in
``top-route-12``. The SLVT round repeated too (2,068 swaps, +6.6 ps setup
in the flow's timing). The run was stopped in the hold list that follows,
at the end of the session that ran it. Not done: the hold swaps and
``5_6`` to ``5_11``, the GDS, a mend list written from this layout's
sign-off, and sign-off.
