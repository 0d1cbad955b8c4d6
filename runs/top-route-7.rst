top-route-7
===========

This run places the top again from the floorplan of ``top-route-5`` (same
netlist, same partition views, the lane input buffer pairs of
``top-route-6``) with two fixes from ``top-route-6``, and is carried to
global route in this record.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss in ``top-route-6``
     - Fix
   * - Lane 3's two scan chains on no top chain (design review F6)
     - The stitching follows a scan input through up to 64 buffers and
       stops with an error when a partition's scan input lies on no top
       chain.
   * - Skew across levels 140.4 ps, port registers 58.9 ps from the mean
     - The trunk is estimated with M7's own RC, which kept the order and
       spacing of the extracted partition pins of ``top-route-6``.

Placement and scan
------------------

The stitching now finds lane 3 behind ``scan_in[6]`` and ``scan_in[7]``:

.. code-block:: text

   Top scan: chain  6:  1434 flops,  787 in u_lane3/scan_in[0] and  647 top flops
   Top scan: chain  7:  1434 flops,  787 in u_lane3/scan_in[1] and  647 top flops
   Top scan: chain 15 starts with 130 apb_clk flops and the lockup latch top_scan_lockup

All 16 chains hold 1,434 to 1,438 flops. The stop on an unclaimed
partition chain did not fire here, and it has not yet been seen to fail on
a bad input. Placement ended at -51.7 ps of setup after its repair, worst
at ``u_lane3/scan_in[1]``, which a top chain now reaches from a top flop
through the north lane's buffer pair.

Clock tree
----------

On the trunk's estimate (M7's own RC) the five partition pins lie at 329.0
to 340.0 ps (spread 10.9 ps) and the top's registers at 492.4 to 563.7 ps
(mean 523.5 ps against 531.5 ps), with 77 delay buffers. The estimate ran
34 to 52 ps slow against extraction in ``top-route-6``, so the pins are
expected near 290 ps once extracted, within the 330 ps budget. That was not
measured on this run.

Global route
------------

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - ``top-route-6``
     - ``top-route-7``
   * - Worst setup before repair
     - -45.5 ps
     - -66.8 ps (``u_cutter/win_data[333]`` into lane 3)
   * - Worst setup after repair
     - -61.9 ps
     - -34.6 ps
   * - Hold after repair
     - +7.3 ps, 922 buffers
     - +7.1 ps, 691 buffers
   * - Pins over the slew limit
     - 474
     - 378 (worst ``u_lane_cfg_pipe/stage_q[6]$_DFF_P_/D``, 841 ps)
   * - Wire length
     - 747,680 um
     - 735,675 um
   * - Overflow
     - 0
     - 0

Not checked
-----------

Detailed routing, the routed repair, extraction, sign-off and the own
checks of this run are not part of this record. Placement took 15 minutes
at four threads and the tree with global routing 48 minutes at six, both
beside the buffer round of ``top-route-6``.
