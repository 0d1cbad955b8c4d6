lane-route-1
============

The lane was taken from synthesis through scan stitching, the clock tree,
global and detailed routing, fill and GDS with the flow constraints
(``ftc_lane_flow.sdc``), ``scan_en`` left free. The stitching runs after
global placement (``scan_stitch.tcl``). It splits the 1,574 scan flops west
to east into two chains of 787, orders each up its west half and down its
east half in 2.16 um stripes, and starts and ends each chain at the flop
nearest its port, so that the long links lie inside the chain, where they
have the whole cycle. Each port gets a BUFx2, and the two tie cells that drove
``scan_out`` are removed. No chain ends on a synchronizer, since the lane has
none.

.. code-block:: text

   Scan stitching: chain 0, 787 flops, from win_data_q\[174\]$_DFF_P_ to win_data_q\[171\]$_DFF_P_
   Scan stitching: chain 1, 787 flops, from u_lane_hit.hit_valid$_SDFF_PN0_ to u_lane_hit.hit_tag\[2\]$_SDFF_PN0_
   Timing: setup WNS 36.8 ps, TNS 0 ps, hold WNS 2.0 ps, over both corners
   Cells: 13354 placed, 1574 flops, 0.0% SLVT, 2057 um2 cells, 2809 um2 macros

The placed setup slack falls from 112.4 ps (``lane-place-3``) to 36.8 ps on
the new ``scan_out[0]`` path. Its last flop stands about 50 um from the port,
because chain 0 holds the west half of the flops. Every functional path keeps
at least 47 ps.

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards (``cts_macro_clocks.tcl``,
``cts_repair.tcl``). On the first tree each SRAM pin was put on the leaf net
of its read capture registers. That stretched the four leaves, whose sinks
then spread from 184.5 to 233.8 ps at SS, 49 ps against the 40 ps that the
partition tree is given. Each SRAM now has a buffer of its own beside its
pin, driven from the net above that leaf, and the SRAMs are clocked at 219
to 222 ps with their registers. After the tree the flow constraints are read
again, so that the port budgets count from the built tree, and setup and hold
are repaired.

Global routing has no overflow (19.7% of the M2 to M6 tracks), and detailed
routing ends with no violation after eight iterations (4,538 markers after
the first). The kit has no antenna rules and no diode cell, so the antenna
repair finds nothing. The routed figures below are from the flow's extraction
at the final stage, which read within 0.6 ps of sign-off's setup slack.

.. code-block:: text

   [INFO RSZ-0032] Inserted 2364 hold buffers.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   fail setup/func/SS: -0.01026 ns (at least 0), cfg_data[45] to cfg_data_q[45]$_DFF_P_/D; 26 of 3447 endpoints miss, by 0.09964 ns in all

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Setup WNS, SS (ps)
     - 36.8
     - -19.2
     - -11.7
     - -10.9
   * - Setup TNS (ps)
     - 0
     - -157.6
     - -145.3
     - -115.9
   * - Hold WNS, FF (ps)
     - 2.0 (ideal clocks)
     - 9.9
     - 7.4
     - 6.2
   * - Insertion delay, SS mean (ps)
     -
     - 205.8
     -
     - 200.7
   * - Register sinks at SS (ps)
     -
     - 187.9 to 222.3
     -
     - 179.0 to 210.5
   * - Global route overflow
     - 0
     -
     - 0
     -
   * - Router violations
     -
     -
     -
     - 0
   * - Utilization (%)
     - 51.2
     - 51.8
     - 53.7
     - 53.7
   * - SLVT share (%)
     - 0
     - 0
     - 0
     - 0

The setup misses are all input paths (``cfg_data``, ``win_data``,
``bist_start``) at the SS corner. Each port input is measured from the mean
clock arrival at the registers, at 200 ps, and the clock tree reaches the
``cfg_data_q`` flops about 10 ps before that mean. With 5% derate on both
clock paths, about 31 ps of the 266.7 ps inside the lane is lost to the
clock. The same paths need some 30 ps of delay at FF for hold, so the flow's hold
repair put four or five BUFx2 on each, and these take the rest of the SS
budget. Sign-off read hold at FF with 6.9 ps to spare and setup at SS 10.3
ps short on 26 endpoints. The repair of these is in ``lane-route-2``.

Not checked in this run: the IR drop and power, because the workload test of
the top bench fails on its beat rate, and the scan chains were traced by a
script of the run, not by a shift simulation.
