top-place-6
===========

The top was placed with no fence. The outline keeps the band of 217.9 x 41.3
um under the sequencer for the segment logic, and the channels between
partitions carry soft blockages. The die is 475.7 x 237.9 um, set by the west
column (the sequencer of 183.6 um, the APB band and the segment band), which
leaves the strip 59.6 um tall.

.. code-block:: text

   Timing: setup WNS -503.0 ps, TNS -162669 ps, hold WNS 2.2 ps, over both corners
   Cells: 26559 placed, 6636 flops, 0.0% SLVT, 4437 um2 cells, 62612 um2 macros
   Utilization: 60.1% of 111628 um2 core
   Total          7634720        953435           12.49%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-4
     - top-place-6
   * - Setup WNS, functional paths (ps)
     - -920.4 (at the stall)
     - -29.1
   * - Setup WNS, scan enable (ps)
     - not reached
     - -503.0
   * - Hold WNS, ideal clocks, fast corner (ps)
     - not reached
     - 2.2
   * - Global route overflow
     - not reached
     - 0
   * - Cell area (um2)
     - not reached
     - 4,437

The cell density (``top-place-6.png``) shows the segment logic where the
outline reserved it. The input stage, history and cutter all lie below 77 um,
in the band and the lowest part of the sequencer's west side, and the APB
slave has its mean at (78, 176) um, beside the sequencer's north-west corner
and under the APB pins. The merge and report pipeline sit in the strip. The worst functional path runs
from the sequencer's ``cfg_ack`` port (182 ps from its view) through
``u_cfg`` to ``u_cfg/cfg_lane_valid[3]``, 29.1 ps short, inside the target
of 5% of the period.

The scan enable misses by 503 ps although the flow constraints give it the
whole cycle. After global placement released the net, ``repair_design``
buffered its 7,046 pins as a chain: the path to ``u_lane3/scan_en`` passes 30
BUFx16f and BUFx24 stages in series (``load_slew`` and ``wire`` buffers) for
828 ps before the last branch. Setup repair could not restructure the chain
(RSZ-0062). Sign-off holds ``scan_en`` constant in every mode, so this path
does not reach sign-off, but the placed figure is not met. The next step is
to split the net at the floorplan, one branch for each partition and one for
the segment band, so that each branch is local when the placer and
``repair_design`` see it.

Not checked at this stage: the clock trunk and tree, hold with real clocks,
the grid's drop and the router's DRC. The partition views are from placed,
not routed, partitions, and the sequencer's own paths still miss by 717 ps,
so the top's figures are estimates until both are closed.
