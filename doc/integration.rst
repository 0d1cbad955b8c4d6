Integration notes
=================

``ftc_top`` is one hard block for the chip. Its port and register behaviour
is in the Interface document, and its design in the Specification. This page
lists what you must provide around it and what you get.

Placement and pins
------------------

The die is 480.06 x 240.03 um (115,229 um2), long side east-west, as routed
in run ``top-route-11``. The Specification, section Sizes and margins,
derives it from the partition stack.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Connects to
   * - west
     - ``seg_*``, ``seg_free_*``, ``fetch_*``
     - Reassembly engine
   * - east
     - ``rep_*``
     - Policy engine
   * - north
     - ``apb_*``, ``apb_clk``, ``apb_rst_n``
     - Register bus
   * - south
     - ``scan_*``
     - Test access
   * - south-west corner
     - ``clk``, ``rst_n``
     - Clock generator tile

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional and BIST
     - Scan shift
   * - ``clk``
     - 1.125 GHz
     - 100 MHz
   * - ``apb_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz, from the same tester source as ``clk``

The block's tree reaches its registers at most 595 ps after the ``clk`` pin at
SS, with at most 100 ps of skew. Port timing counts from the mean clock
arrival at the block's registers, so your own registers must be balanced to
that arrival. Counted from there, the block leaves you the following share
of each cycle on each side.

.. list-table::
   :header-rows: 1

   * - Ports
     - Your logic before an input (ps)
     - Your logic after an output (ps)
   * - ``seg_*``, ``fetch_*``
     - 320
     - 320
   * - ``rep_*``
     - 445
     - 445
   * - ``apb_*``
     - 2,000
     - 2,000

Resets
------

Both resets are active low and synchronized inside the block. Hold ``rst_n``
low for at least 32 ``clk`` cycles and 20 ns, whichever is longer, and
``apb_rst_n`` for at least four ``apb_clk`` periods. Both clocks must run
during either reset. The Specification, section Resets, gives the effects in
full. For you they mean:

* After a core reset, every object that was open is gone. No report and no
  free pulse will come for it, so you must treat all 256 IDs as free and stop
  answering fetch requests made before the reset. A re-sent beat for such a
  request is dropped and counted as an orphan.
* After a core reset, ``CTRL.tables_valid`` is 0 and the tables held in flops
  are cleared. Software must reload every table and then set the bit.
* An APB access that needs the core while the core is in reset completes
  with ``apb_pslverr``. From the APB side this lasts up to and including
  the third ``apb_clk`` edge after ``rst_n`` rises (the fourth with a
  metastable sample).
* An APB reset does not disturb traffic. It clears the table staging
  registers.

Reassembly engine
-----------------

The engine must keep the rules of the Interface document, section Segment
input. In particular:

* Set ``seg_open`` on the first and ``seg_close`` on the last original beat of
  an object, and never on a re-sent beat. Open only an ID that is free.
* Answer each fetch request with the lines of its window as consecutive
  beats in rising line order, with no other beat between them. Every request
  must be answered, or the object never reports and its ID is never freed.
* Take every ``seg_free_valid`` pulse, which has no ready. Offer no beat for a
  freed ID until you open it again. You may reopen it on the next cycle.
* You may hold ``fetch_ready`` low for any time. Objects then wait.

The block sustains one beat and one probe per cycle. Re-sent beats count in
the beat rate, and the formats in use decide how many there are (the
Specification, section Fetches per format).

Policy engine
-------------

The policy engine takes reports with ``rep_ready``. While it holds
``rep_ready`` low, finished objects keep their IDs, and the reassembly engine
eventually runs out of free IDs. No report is dropped.

Software
--------

Load the tables through ``TBL_SEL``, ``TBL_ADDR``, ``TBL_DATA_LO``,
``TBL_DATA_HI`` and ``TBL_CMD``, then set ``CTRL.tables_valid``.

To run memory BIST, stop the engine from opening objects before you set
``CTRL.drain``. An open taken while the bit is set is dropped, and its object
never reports. Then set the bit, wait for ``STATUS.idle`` with ``STATUS[1]``
set, and write ``BIST_CMD``. The engine must go on delivering the active
objects' beats and answering their fetches until the block is idle. Dropped
beats keep the block busy, so the drain ends only once the engine pauses. A
run takes about 5,130 ``clk`` cycles (4.6 us). After it, read ``STATUS`` and
``BIST_FAIL``, reload every table and clear the drain bit.

Power
-----

The block has one supply pair, VDD and VSS, which you connect to its straps
on M9. Its static IR budget is 3% of the supply, measured from those straps,
and your grid's drop comes on top of it.

All power figures below are estimates. The SRAM figures are the kit's
typical-only models at the requirements' planning values, and the logic
power comes from the activity of the testbench's workload run, which has not
been made yet.

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate
   * - 16 signature SRAMs (256x64) at 2.0 mW
     - 32.0 mW
   * - 7 sequencer memories (128x64) at 1.2 mW
     - 8.4 mW
   * - Logic
     - from the workload run (planned)

Test
----

Scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted at
100 MHz with ``scan_en`` high. Hold ``scan_en`` low in functional operation.
Memory BIST is started and read over APB, as above.

Views
-----

For each of ``ftc_lane``, ``ftc_seq`` and ``ftc_top`` the build delivers GDS,
LEF, Liberty at the slow and fast corners, the Verilog netlist, SPEF and the
SDC of each mode (``func``, ``bist``, ``shift``). Note that the kit ships no
layout for its SRAM macros. The GDS therefore holds each of the 23 memories
as an empty cell of its LEF outline, and the memories must be replaced with
real macros of the same footprint and pins before tape-out.
