seq-place-6
===========

The sequencer RTL of commit ``621d15e`` (timing round 3) was synthesized,
placed, given its clock tree with the new BUFx12f setting and routed
globally. The admission limit of commit ``256a807`` came after this run and
is not in it. At synthesis, without wires, the RTL has +88.6 ps of setup
slack and no failing endpoint (``make seq-synth-timing``), against -180.5 ps
for ``3606e32``.

.. code-block:: text

   Timing: setup WNS -117.2 ps, TNS -179040 ps, hold WNS -9.2 ps, over both corners
   Cells: 71595 placed, 9956 flops, 0.0% SLVT, 9754 um2 cells, 2047 um2 macros
   Utilization: 52.2% of 22592 um2 core
   Clock report: 4_cts at slow, 9956 register sinks, mean 223.7 ps, 211.7 to 234.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - seq-place-5 (``3606e32``)
     - seq-place-6 (``621d15e``)
   * - Cells at synthesis, with buffers
     - 67,298
     - 68,571
   * - Setup WNS at synthesis (ps)
     - -180.5
     - +88.6
   * - Setup WNS at placement (ps)
     - -285.0
     - -117.2
   * - Setup TNS at placement (ps)
     - -937,348
     - -179,040
   * - Clock tree, mean insertion at SS (ps)
     - 270.5 (BUFx24)
     - 223.7 (BUFx12f)
   * - Hold buffers after the tree
     - 2,393
     - 2,561
   * - Setup WNS after the tree, no setup repair (ps)
     - -315.7
     - -152.7
   * - Setup WNS at global route (ps)
     - -372.4
     - -177.9
   * - Hold WNS at global route, FF (ps)
     - +10.0
     - +10.0
   * - Global route overflow
     - 0
     - 0

Placement costs this RTL about 200 ps. The worst placed path runs from the
resolution stage's probe RAM write address (``prb_waddr``) through the
forwarding compare into the check's probe entries and on into the issue
queue, about 20 cells with several placed buffers on nets of high fanout.
The stages after placement repair hold only, so setup stands where the
tree and the wires leave it.

The tree's four levels of BUFx12f reach the registers in 211.7 to 234.9 ps,
against six levels of BUFx24 and 270.5 ps before, so the sequencer's tree is
now about 4 ps over the 220 ps budget on average and 23 ps in spread.

Not run: setup repair after the tree, detailed routing, GDS and sign-off of
this RTL.
