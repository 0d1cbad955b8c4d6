top-route-12 (stopped)
======================

This run began to lay out the top again from synthesis on the RTL of
``d339448``, with the views of the routed sequencer of ``seq-route-6`` and
of the lane of ``lane-route-2``, from the committed flow at twelve threads
(``make top-place top-cts top-grt top-route NUM_CORES=12``, then
``make top-eco NUM_CORES=12``); the routed repair was begun again from
the routed database with the flow of ``6470aab``. It ended in the routed
repair and handed nothing on: the top that is handed off stays ``top-route-11`` with
its listed repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - -23.2
     - -6.8
     - ``make top-report``, both corners, TNS -40 ps; 60% utilization.
       The first placement stopped in the top's scan stitching (``no flop
       of chain 0 may end it``): with the sequencer's seven chains of up to
       1,469 flops, one group's only flop that may end a chain was also the
       one nearest its entry point and was taken as the head. The stitch
       now chooses the tail first; 16 chains of 1,440 to 1,469 flops.
   * - Clock tree and hold repair
     - -86.7
     - +4.0
     - 7,396 hold buffers; trunk pins 372.8 to 385.4 ps, latest register
       602.0 ps in the flow's estimate
   * - Global route and repair
     - -66.9
     - +7.6
     - no overflow, 703,115 um, 833 hold buffers, 15 min 56 s
   * - Detailed route
     - -65.7 (extracted)
     - -18.5
     - 21,277 violations after the first pass, 0 after the last;
       35 min 34 s, 25.4 GB peak; 197 slew misses in the flow's reading
   * - ``5_3_slew``, first form
     - -63.8
     - -20.4
     - the detailed route of the repaired nets stopped with DRT-1231 (pin
       ``u_merge/mhit_class[7]$_DFF_P_/SE`` without access point, a net
       that the stage did not touch). A trial that caught the error, took
       out the wires of that cell's nets and called the router again in
       the same session ended with 862 markers (399 LEF, 361 shorts), so
       that retry is not part of the flow. The later stages ran on that
       database and the run was stopped in ``5_6_reroute``.
   * - ``5_3_slew``, with the flop moved
     - -61.7
     - -19.2
     - The pin's M2 shape began 5 nm west of the gcell edge at
       389.880 um, with its access points east of that edge, and the first
       iteration's worker box ended on it. The stage now reads a list of
       cells to legalize anew (``FTC_ECO_MOVES``), holds each one's old
       place with a locked blocker of the same master while the detailed
       placer moves it, and ``make top-eco`` writes the pin's cell to that
       list and runs the round again on DRT-1231, at most twice. From a new
       session the flop went to (397.548, 58.59) um and the round's
       detailed route ended with no violation (21 min, 26.6 GB peak); 12
       slew misses in the flow's reading. The first such try was stopped
       by the kernel for memory, since it ran beside a sign-off gate-level
       simulation; the try above ran alone.
   * - ``5_4`` SLVT round
     - +6.6
     -
     - 2,068 swaps to SLVT (flow timing). The hold list that followed
       named 1,432 paths, 14 of them without a swap.

The run was in the hold swaps and the reroute (``5_5`` and ``5_6``) when
the machine that held its build folder was shut down, and its databases
were lost with it. The stages after ``5_4`` were not run to an end.

Not done: the rest of the routed repair (``5_5`` to ``5_11``), a mend list
written from this layout's sign-off (the committed list names instances of
``top-route-11`` only), the GDS and sign-off.
