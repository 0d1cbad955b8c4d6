Sizing from the first synthesis
===============================

The first synthesis of each level sets the anchor span, the partition
outlines and the scan chain split. Counts below are from Yosys at the slow
corner (``CORNER = WC``, LVT and RVT, no adder map, ``-noabc`` ahead of the
speed script), before scan replacement. A cell count includes the buffers
that ABC inserts and the SRAM macros.

Lane
----

The lane was synthesized at five anchor spans with the same settings (run
``sizing``). Every alignment adds about 370 cells, nearly all of
them byte compares of the two entries.

.. list-table::
   :header-rows: 1

   * - ``ANCHOR_SPAN``
     - Cells
     - Flops
     - Cell area (um2, macros excluded)
   * - 16
     - 7,474
     - 1,157
     - 1,103
   * - 20
     - 8,860
     - 1,262
     - 1,303
   * - 24
     - 10,444
     - 1,366
     - 1,513
   * - 28
     - 11,848
     - 1,470
     - 1,712
   * - 32
     - 13,396
     - 1,574
     - 1,921

The largest accepted span, 32, comes nearest the planned 19,000 cells and
is the value in ``ftc_pkg``. The lane is then about 30% smaller than
planned, so its outline is derived afresh.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
   * - Cell area at synthesis
     - 1,921 um2
   * - Scan replacement (1,574 flops, SDFH over DFFHQN, 0.073 um2 each)
     - 115 um2
   * - Growth to the routed design (15%)
     - 305 um2
   * - Four fakeram_256x64 (16.72 x 42.0 um each)
     - 2,809 um2
   * - Total at 54% utilization
     - 9,537 um2 of core
   * - Core (2,216 sites by 296 rows)
     - 119.664 x 79.920 um, 1.50:1, 53.9%
   * - Die (1.08 um margin on every side)
     - 121.824 x 82.080 um

The SRAMs take 42 um of the core height, which leaves 37.9 um below them
for the compare logic and two columns of 26.1 um between the facing pairs.

Sequencer
---------

The first complete sequencer RTL synthesized to 66,021 cells with 8,632
flops and 7,987 um2 of cell area, three times the planned 21,000 cells. In a
hierarchical synthesis of it, the pending-probe queue had 28,857 cells, the
rule unit 9,642 and the beat tracker 9,493. The present RTL synthesizes to
87,130 cells with 10,427 flops and 10,205 um2, and the outline is derived
from that. It stands upright in the
west column of the top.

.. list-table::
   :header-rows: 1

   * - Item
     - Sequencer
   * - Cell area at synthesis
     - 10,205 um2
   * - Scan replacement (10,427 flops)
     - 760 um2
   * - Growth to the routed design (15%)
     - 1,645 um2
   * - fakeram7_128x64 (16.72 x 21.6 um) and six fakeregfile_128x64 (8.36 x 33.6 um)
     - 2,047 um2
   * - Total at 54% utilization
     - 27,142 um2 of core
   * - Core (2,491 sites by 748 rows)
     - 134.514 x 201.960 um, 1:1.50, 54.0%
   * - Die (1.08 um margin on every side)
     - 136.674 x 204.120 um

The six register files take 33.6 um of the height along the north edge, in
three facing pairs around columns of 28.1 um. The rule RAM stands on the west
edge below them, and the 145 um of west edge under it carry the fetch, free
and report pins.

Top
---

The top's own logic was synthesized module by module with the same
settings.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flops
     - Cell area (um2)
   * - ``ftc_history``
     - 7,118
     - 3,072
     - 1,201
   * - ``ftc_cutter``
     - 11,602
     - 1,031
     - 1,459
   * - ``ftc_seg_in``
     - 3,550
     - 1,457
     - 564
   * - ``ftc_apb``
     - 780
     - 124
     - 94
   * - ``ftc_cfg``
     - 640
     - 171
     - 87
   * - ``ftc_merge``
     - 410
     - 25
     - 48

These six modules alone come to 24,100 cells against the plan's 12,000. The
whole top synthesizes to 26,095 cells of its own, with 6,636 flops and 405
clock gates. The segment region holds the input stage, the history and the
cutter: 3,224 um2 of cells, 405 um2 more for scan, and 15% growth give 4,173
um2, which would need 7,000 um2 at the placement density of 0.6. The band is
given 9,000 um2, because the history's twelve slots all feed the cutter's
selects and a fuller region could not be legalized (``top-place-4``). The APB
region needs under 400 um2 and is given 10.8 um of height under the APB pins.

The die is the larger of two stacks, with a 12 um channel wherever two
partitions face each other. The east stack is the strip (at least 30 um for
the window bus, hits and table writes on M4 and M6) and the two lane rows.
The west stack is the segment region, the sequencer and the APB region. The
die is twice as wide as it is tall, and the outline script adds rows until
the west column holds the sequencer and the segment region's area. With the
present views that gives a die of 475.7 x 237.9 um: the west column is
217.9 um wide, the segment band 41.3 um tall, and the east stack has 29.6 um
to spare, which goes to the strip (59.6 um).

Scan chains
-----------

Each lane has 1,574 scan flops on two chains of 787. The sequencer has
10,427, which on its three planned chains gives 3,476 each, more than twice
the 1,460 of an even split of all 23,359 flops over 16 top chains. At the
limit of 15% between chains, the sequencer needs seven chains of 1,490. The
top then balances the other chains to 1,437 with its own 6,636 flops: 650
after each lane chain and 1,437 on the one remaining top chain, 3.7% below
the sequencer's.
