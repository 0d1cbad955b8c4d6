seq-route-2
===========

The placed sequencer of ``seq-place-5`` (RTL of commit ``3606e32``) was
taken through the clock tree, global and detailed routing, fill and GDS,
however far it missed setup, so that the sequencer has a layout, views and
a sign-off report. The post-tree and global-route stages repaired hold,
slew and capacitance only, because the setup repair took about 20 s an
iteration with the tree propagated and would not have ended.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Notes
   * - Placement
     - -285.0
     - -10.1 (ideal clocks)
     - 72,028 cells, 51.4%
   * - Clock tree and hold repair
     - -315.7
     - +10.0
     - stock BUFx24 tree, 2,393 hold buffers, 16 min
   * - Global route and repair
     - -372.4
     - +10.0
     - no overflow, 286 more hold buffers, 26 min
   * - Detailed route
     -
     -
     - 23,444 violations after the first pass, 0 after the last, 118 min on six threads
   * - Final, sign-off (``signoff run``)
     - -391.5 (func)
     - -2.1 (``cfg_data[19]``)
     - GDS written

.. code-block:: text

   Clock report: 6_final at slow, 9367 register sinks, mean 262.1 ps, 250.1 to 273.7 ps
   Scan trace: 9367 of 9367 scan flops on 7 chains, 1338 to 1339 flops a chain

The views of the routed sequencer (LEF, and Liberty at slow, typical and
fast, each in a session of its own from the extracted wires) were written
with ``make seq-final-views``.

Sign-off was run on this layout from a checkout of the RTL that made it,
with the sequencer's sign-off configuration of that commit. These sections
pass: size, placement, design, grid, crossings, equiv, macros, parasitics,
corners, lvs, drc, routing and rtl. These fail:

.. code-block:: text

   FAIL  structure    unread input win_valid (read by assertions only; now listed under [[allow]])
   FAIL  electrical   slew/SS: 11 pins over; worst _075363_/A1 0.3236 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.39148 ns, u_track.alloc_obj[1] to u_probe_q.queue[132]; 5027 of 19671 endpoints miss
                      setup/func/TT: -0.049685 ns; 242 endpoints
                      output_setup/func/SS: -0.036737 ns, u_rule.win_data_q[313] to scan_out[6]
                      hold/func/FF: -0.002133 ns, cfg_data[19] to cfg_data_q[19]; 2 endpoints
   OPEN  bench        workload rate (as at every level)
   FAIL  gatesim      22 of 24 (workload)

The setup miss is the RTL's, which later rounds cut to -67.8 ps at
placement (``seq-place-7``). The two hold misses are input ports that the
flow's 10 ps margin left 2 ps short at sign-off. The sections after rtl
(clocks, sdc, constrained, power, ir and the rest) had not reported when
this record was written.

Not done: setup repair after the tree, an ECO of the routed database, the
own checks (flat timing, scan shift) on this layout, and a layout picture.
The top does not yet read these views.
