top-route-12 (stopped)
======================

This run began to lay out the top again from synthesis on the RTL of
``d339448``, with the views of the routed sequencer of ``seq-route-6`` and
of the lane of ``lane-route-2``, from the committed flow at twelve threads
(``make top-place top-cts top-grt top-route NUM_CORES=12``, then
``make top-eco NUM_CORES=12``). It was stopped in the routed repair and
handed nothing on: the top that is handed off stays ``top-route-11`` with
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
   * - ``5_3_slew``
     - -63.8
     - -20.4
     - the detailed route of the repaired nets stopped with DRT-1231 (pin
       ``u_merge/mhit_class[7]$_DFF_P_/SE`` without access point, a net
       that the stage did not touch). A trial that caught the error, took
       out the wires of that cell's nets and called the router again in
       the same session ended with 862 markers (399 LEF, 361 shorts), so
       that retry is not part of the flow. The later stages ran on that
       database and the run was stopped in ``5_6_reroute``.

Not done: a route of the slew round from a new session with the cell's
nets taken out, the rest of the routed repair, a mend list written from
this layout's sign-off (the committed list names instances of
``top-route-11`` only), the GDS and sign-off.
