seq-place-5
===========

The sequencer was synthesized and placed from the RTL of commit ``3606e32``
(67,298 cells at synthesis, 9,367 flops) in the outline of ``seq-place-4``,
with the clock pin now in the middle of the south edge. The run was then
taken on to the clock tree, global and detailed routing as ``seq-route-2``.

.. code-block:: text

   Timing: setup WNS -285.0 ps, TNS -937348 ps, hold WNS -10.1 ps, over both corners
   Cells: 72028 placed, 9367 flops, 0.0% SLVT, 9571 um2 cells, 2047 um2 macros
   Utilization: 51.4% of 22592 um2 core
   Scan trace: 9367 of 9367 scan flops on 7 chains, 1338 to 1339 flops a chain

.. list-table::
   :header-rows: 1

   * - Figure
     - seq-place-4
     - seq-place-5
   * - RTL
     - ``c47f83f``
     - ``3606e32``
   * - Cells at synthesis
     - 68,417
     - 67,298
   * - Setup WNS (ps)
     - -415.9
     - -285.0
   * - Setup TNS (ps)
     - -1,458,644
     - -937,348
   * - Hold WNS, ideal clocks (ps)
     - -9.6
     - -10.1
   * - Utilization
     - 52.7%
     - 51.4%

Global routing in the placement report ended without overflow (27.9% of
the resources). The worst paths run from the BIST select and the issue
queue's own state into the queue and its age matrix, as at synthesis.

.. image:: seq-place-5.png
   :width: 320

Clock tree trials
-----------------

The stock tree on this database (BUFx24 only) reached a mean insertion of
270.2 ps at SS with the pin in its new place, about what the east pin gave.
Its path has the port and six buffer levels, and a lightly loaded BUFx24
takes about 40 ps a level, so the tree builder was run again on the placed
database with other buffers and clusters. Each trial built the tree only,
with the macro clock pins held off it, and measured the register sinks from
the estimated wires.

.. list-table::
   :header-rows: 1

   * - Buffers, cluster size and diameter
     - Mean (ps)
     - Range (ps)
   * - BUFx24, stock clusters
     - 270.2
     - 261.3 to 278.7
   * - BUFx12f, stock clusters
     - 242.0
     - 230.3 to 256.6
   * - BUFx16f, 30 sinks, 60 um
     - 232.3
     - 221.6 to 247.3
   * - BUFx10, 30 sinks, 60 um
     - 249.1
     - 239.4 to 262.0
   * - BUFx12f, 30 sinks, 60 um
     - 227.2
     - 216.6 to 241.9
   * - BUFx12f, 40 sinks, 80 um
     - 224.8
     - 216.6 to 240.6
   * - BUFx12f, 50 sinks, 100 um
     - 232.5
     - 222.5 to 253.6
   * - BUFx12f, 30 sinks, 60 um, buffers every 60 um
     - 222.9
     - 210.6 to 238.1

The last one is now the sequencer's setting (``CTS_BUF_LIST`` and the
cluster variables in its configuration). It still stands about 3 ps above
the 220 ps that the budget gives a partition tree.
