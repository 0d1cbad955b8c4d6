top-place-7
===========

In ``top-place-6`` the scan enable missed by 503 ps because ``repair_design``
saw one net of 7,046 pins across the die and buffered it as a chain. The net
is now split at the floorplan, so that the placer and ``repair_design`` only
see local branches. A trunk driver stands beside the ``scan_en`` port. Each
lane pin has its own driver just outside the lane edge that holds it, and
each top region (APB, segment, strip) has a driver at its middle, with the
loads sorted by module. The sequencer's pin is driven from beside the port on
the port's own net, because the sequencer's tree takes 646 ps of the cycle
behind its pin (the setup arc of its view) and leaves about 218 ps for the
top. The drivers are found and placed from the database, with no typed
coordinates, and are held in place with their nets untouched through global
placement.

After global placement each top load moves to the branch of the nearest
region driver (145 loads, mostly lane pipeline stages that stretch from the
lanes to the APB region). Each region driver then moves to the median of its
loads and gets a tree of BUFx16f below it, built by halving the loads three
times a level until no net holds more than 100 loads. The segment region
takes 72 of these buffers and the APB region and the strip 8 each. The
``scan_en`` pin moved to the east end of the scan pins, below the channel
between the sequencer and the lanes, because the lanes' own trees take up to
430 ps behind their pins.

Three intermediate runs in the same build show why each step is there. With
the split alone and the pin at the west end, the trunk to ``u_lane3`` was
650 um long and missed by 62 ps, and the sequencer missed by 20 ps. With the
pin moved, the segment branch of 6,182 loads missed by 14 ps at its far end,
where ``repair_design`` had again chained ``load_slew`` and ``wire`` buffers
of about 80 loads each. One level of 800-load clusters still missed by 7 ps.

.. code-block:: text

   Scan enable: trunk driver at (244.3, 1.4) um beside the port
   Scan enable: branch seq, 1 pin, driver at (244.3, 1.6) um on the port's net
   Scan enable: 145 top loads moved to the branch of the nearest region
   Scan enable: segment driver moved to (85.4, 27.8) um, the median of 6183 loads, with 72 buffers below it
   Timing: setup WNS 9.6 ps, TNS 0 ps, hold WNS 6.2 ps, over both corners
   Cells: 26571 placed, 6636 flops, 0.0% SLVT, 4403 um2 cells, 67895 um2 macros
   Utilization: 57.0% of 126917 um2 core
   Total          9075181       1032522           11.38%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-6
     - top-place-7
   * - Setup WNS, functional paths (ps)
     - -29.1
     - 23.7
   * - Setup WNS, scan enable (ps)
     - -503.0
     - 9.6
   * - Setup TNS (ps)
     - -162,669
     - 0
   * - Buffers from the port to the worst lane pin
     - 30
     - 4
   * - Hold WNS, ideal clocks, fast corner (ps)
     - 2.2
     - 6.2
   * - Global route overflow
     - 0
     - 0
   * - Utilization of the core
     - 60.1% of 111,628 um2
     - 57.0% of 126,917 um2
   * - Cell area (um2)
     - 4,437
     - 4,403

Every branch meets setup at the slow corner, read through each branch
driver on the placed database. The lanes in the east column are the
tightest, since their trunk is the longest.

.. list-table::
   :header-rows: 1

   * - Branch
     - Loads
     - Worst setup slack (ps)
     - Worst endpoint
   * - Lane 0, 1, 2, 3
     - 1 each
     - 148.0, 13.8, 117.5, 9.6
     - ``u_lane3/scan_en``
   * - Sequencer
     - 1
     - 108.0
     - ``u_seq/scan_en``
   * - APB region
     - 435
     - 113.0
     - ``u_lane_control_pipe/q[3]``
   * - Segment region
     - 6,183
     - 242.6
     - ``u_lane_cfg_pipe/stage_q[53]``
   * - Strip
     - 423
     - 424.6
     - ``u_lane_cfg_pipe/stage_q[22]``

The worst hold on the scan enable is 114.0 ps at ``u_seq/scan_en``. The worst
functional path runs from the sequencer's ``probe_slot2[1]`` (242 ps from its
view) through the cutter's slot decode to ``u_cutter/line2_q[15]``, with four
logic cells and three buffers, with 23.7 ps to spare. The next are from ``rep_ready``
into ``u_report_buf`` (43.5 ps, an input buffer and four logic cells) and from
``probe_slot0[0]`` into ``u_cutter/line0_q[224]`` (45.8 ps). The
``cfg_ack`` path that led ``top-place-6`` now has 354 ps. The worst hold is
6.2 ps, from ``seg_data[24]`` into ``u_seg_in/in_q[24]``.

The lane and sequencer views were built again for this run from the RTL of
the commit that recorded ``top-place-6``, and the top was synthesized from
the same RTL. The sequencer changes committed since then are not in it. The
sequencer was placed in the outline derived after ``seq-place-2`` (136.7 x
204.1 um), which the top outline follows, so the die is now 507.1 x 253.5 um
and the two runs do not share a floorplan. The top now reads the partition
views from the build root that holds its own work folder, so that a build
under another root uses its own views.

Not checked at this stage: the clock trunk and tree, hold with real clocks
and the scan enable against real clock arrival at the partition pins, the
grid's drop and the router's DRC. The 9.6 ps on the lanes rests on estimated
wires and ideal clocks. The sequencer placed for these views still misses
by about 910 ps on its own paths (the probe queue's slot-state write), so the
top's figures are estimates until the partitions are closed.
