top-route-7
===========

This run places the top again from the floorplan of ``top-route-5`` (same
netlist, same partition views, the lane input buffer pairs of
``top-route-6``) with two fixes from ``top-route-6``, and is carried to
GDS with the routed repair in its new order.

.. image:: top-route-7.png

The routed top of the swap branch.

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
partition chain did not fire here. It was then seen to fail on a bad input:
``make top-scan-bad-case`` disconnects ``u_lane3/scan_in[0]`` on this
run's placed database and runs the stitching again, which stops before it
changes anything:

.. code-block:: text

   FAIL  top scan stitching stopped: top scan: u_lane3/scan_in[0] lies on no top chain
   caught: top scan stitching with lane 3 cut off its port

Placement ended at -51.7 ps of setup after its repair, worst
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

Global route again
------------------

The detailed route of the first global route was cut short, so global
routing was run again with one change: the global router was given no M6
capacity over the partitions up to their outlines. The abstracts' M6
obstruction stops 1.08 um inside the east and north edges (and the lane's
west edge), and in ``top-route-6`` the gcell column on the sequencer's east
edge kept M6 capacity. The guides of ``win_data[279]`` dropped from M7 to M6
in the gcell at x = 209.76 to 210.33 um, of which only 66 nm lie outside
the obstruction, and that is where both shorts stood.

.. code-block:: text

   Total wirelength: 733654 um, overflow 0 on every layer
   repair: setup -64.1 ps before, -45.7 ps after the setup round, -94.6 ps after 707 hold buffers
   worst: u_cutter/win_data[151] to u_lane3/win_data[151] through lane_riser_607 (213.3 ps on 31.1 fF)

Detailed route
--------------

Detailed routing took 1 h 28 min at twelve threads (25.1 GB peak), with
20,142 violations after the first pass and 654,345 um of wire. Two shorts
were left, again between a top net and a partition's M6 obstruction at an
edge strip: ``net9239`` at the sequencer's east edge and
``lane_riser_259_net`` at lane 0's east edge (each also against the
partition's M6 supply strap in that strip). The detailed router does not
read the global router's adjustment, and it dropped M7 wires over the strip
to M6 outside the guides. The fix for the routed repair puts a box on M6 of
each partition master, up to its outline, so that both routers see it.

Timed on the extracted wires in the flow, the routed level read setup
-53.7 ps (TNS -1,049.5 ps) and hold -17.7 ps at FF.

Routed repair
-------------

The repair ran in the new order, with the flow's banned cells kept out of
it (the buffer round of ``top-route-6`` had used HB1xp67 as a wire
buffer, which drove 27 fF at 520 ps of slew into ``u_cfg``).

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup, SS
     - Hold, FF
     - Routing
   * - Routed level
     - 
     - -53.7 ps
     - -17.7 ps
     - 2 shorts
   * - Buffer round, level routed again (1 h 29 min, 27.0 GB)
     - 121 slew buffers on 366 nets, 39 resized, 863 hold buffers
     - -172.6 ps
     - -18.9 ps
     - 3 shorts
   * - SLVT round
     - 228 swaps (0.6% of 40,065 logic cells)
     - -11.7 ps
     - -18.9 ps
     - 3 shorts
   * - Listed hold swaps
     - 10 LVT to RVT
     - -11.7 ps
     - -7.7 ps
     - 3 shorts

The order served: the SLVT round now works on the final wires, and took
setup from -172.6 to -11.7 ps. Two things did not:

- The buffer round repairs on the extracted wires of the old route, and the
  nets of its new cells have no parasitics there (EST-0027, wire load
  models). Three BUFx2 wire buffers on the scan link from ``scan_in[2]``
  to ``u_lane1/scan_in[0]`` looked fine and drove 20 to 28 fF at up to
  239 ps of slew once routed (-172.6 ps, mended by the SLVT round).
  Routing every net again also moves the clock tree's wires, and the hold
  miss ``u_cfg/cfg_lane_valid[0]`` to ``u_cutter/line1_q[241]/SI`` (a scan
  link, 59 ps of clock skew) came out at -18.9 ps after the round had
  repaired it.
- With M6 closed, the router left three shorts on ``net9239`` on M4, M5
  and M6 at the sequencer's east edge (x = 209.8 to 210.26 um), where the
  other layers' obstructions also stop 1.08 um inside the outline. The
  obstruction script now closes every obstructed layer up to the outline,
  after checking that no signal pin lies in the strip (the partitions'
  pins are on the south edge, and the sequencer's on its west edge too,
  all inside the abstract's obstruction). That has not been routed yet.

Sign-off of the buffer-round branch
-----------------------------------

``signoff run`` with the partial list of earlier runs (no DRC deck, no
bench-dependent checks), on the final stage after the listed hold swaps:

.. code-block:: text

   PASS  lock, size, placement, structure, equiv, crossings, grid, rtl, parasitics, corners,
         exceptions, constrained, sdc
   OPEN  slack        setup -31.5 ps (scan_in[2] to u_lane1/scan_in[0]), hold -7.7 ps at FF (one scan link)
   OPEN  electrical   193 pins over the slew limit at SS, worst wire9357/A 0.71 ns
   OPEN  clocks       port registers 48.7 ps from the mean at SS (2 of 405), limit 44.4 ps
   OPEN  routing      6,568 corner-spacing and 33,689 minimum-area markers, 3 shorts
   FAIL  macros       the partitions' masters carry the M6 box, which their LEF does not
   FAIL  lvs          8 M2 wires or vias of the database missing from the GDS

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-route-6`` (SLVT round)
     - ``top-route-7`` (buffer round, SLVT, hold list)
   * - Setup, SS
     - -9.6 ps (output ``rep_data[11]``)
     - -31.5 ps, one endpoint
   * - Hold, FF
     - -29.3 ps, 484 endpoints
     - -7.7 ps, one endpoint
   * - Pins over the slew limit, SS
     - 435 (worst 0.72 ns)
     - 193 (worst 0.71 ns)
   * - Port registers from the mean, SS
     - 55.5 ps, 46 registers
     - 48.7 ps, 2 registers
   * - Routing markers
     - 2 shorts
     - over 40,000
   * - SLVT share
     - 1.1%
     - 0.6%

The clock figures answer the trunk's new estimate, and the repair rounds
took most of the timing and slew misses. The routing does not: the
detailed router of the buffer round reported three shorts on one net, but
sign-off's checker finds corner-spacing and minimum-area markers on almost
every layer, mostly in the segment region and the strip, and 8 M2 shapes
are missing from the GDS. The detailed route of this run before the round
was not checked by sign-off, but the same flow gave 2 shorts on
``top-route-6``. The final DEF shows the difference: it holds 198,273
wire segments and 513 patches, against 1,077,379 and 80,882 on
``top-route-6``, and a net such as ``ack_toggle`` runs up M3 and jogs
between M3 tracks every few microns through a pair of VIA23 with an M2
piece of 36 to 180 nm, where ``top-route-6`` has plain M2 and M3 segments:

.. code-block:: text

   top-route-7:  + ROUTED M1 ( 78525 56655 ) VIA12 VIA23 ( * 55539 ) VIA23 ( 78543 * ) VIA12
                 NEW M3 ( 78525 56655 ) ( * 66735 ) VIA23 ( 78597 * ) VIA23 ( * 71235 ) VIA23 ...
   top-route-6:  + ROUTED M2 ( 78201 88065 ) ( 78489 * )
                 NEW M2 ( 78201 61245 ) ( 78381 * )
                 NEW M3 ( 78525 56655 ) ( * 56745 ) ...

Such jogs leave M2 pieces below the minimum area and corners closer than
the corner spacing, which matches the markers. Why the round's router wrote them, and why its own
check passed them, was not found in this run. Routing every net of
the top again from the updated guides is therefore not used as the routed
repair until it is understood; the SLVT round and listed swaps on the
detailed route itself are the other branch below.

The register over the port limit, ``u_history/g_slot[6].g_byte[7].byte_q[4]``,
is the last flop of scan chain 3, so ``scan_out[3]`` makes it a port
register, and the history's flops sit behind per-byte clock gates, later
than the rest. Six of the sixteen chains end on such flops. The stitching
now ends no chain on a gated flop (583 of the top's 6,612 flops remain
candidates); that takes effect at the next placement.

Own checks on the same stage (``make top-flat-timing top-clock-tree
top-cells top-scan-chains``):

.. code-block:: text

   FAIL  setup/func/slow: WNS -107.3 ps, TNS -5391.1 ps    (scan_in[2] into lane 1, history clock-gate enables)
   FAIL  hold/func/fast: WNS -7.7 ps, TNS -7.7 ps
   PASS  setup/shift/slow: WNS 715.9 ps     PASS  hold/shift/fast: WNS 0.5 ps
   PASS  insertion: 531.2 ps at most, mean 489.6 ps, from clk, limit 595.0 ps
   FAIL  skew: 101.0 ps over 22838 registers, above 100.0 ps
   PASS  slvt: 228 of 40065 cells, 0.6%
   PASS  channels: 6 channels of at most 12.0 um
   PASS  coverage: 22968 of 22968 scan flops on chains
   PASS  balance: lengths 1434 to 1438, 0.3% apart

Extracted, the partitions' registers lie at 457.9 to 525.3 ps and the
top's at 430.3 to 531.2 ps (mean 479.0 ps), so skew across levels is
140.4 ps on ``top-route-6`` and 101.0 ps here. In flat timing the
``scan_in[2]`` link misses by 107.3 ps (31.5 ps in sign-off, which times
the lane by its view) and the history's clock-gate enables by up to
85.5 ps, which sign-off's run at the top does not show. Those enable paths
were not analysed in this run.

Sign-off of the swap branch
---------------------------

The second branch repairs the detailed route itself, without the buffer
round: 477 SLVT swaps (1.2% of 39,081 logic cells) took setup from -53.7 to
+5.5 ps in the flow, and 364 listed LVT-to-RVT swaps took hold from -17.7
to -15.4 ps (two paths had no cell to swap). This is what ``make top-eco``
now does. The same partial ``signoff run``:

.. code-block:: text

   PASS  lock, size, placement, structure, crossings, grid, equiv, rtl, parasitics, corners,
         exceptions, constrained, sdc, and macros and lvs but for their stale pending rows
   OPEN  slack        setup -3.0 ps (rep_ready into u_report_buf, 2 endpoints), hold -15.4 ps at FF (151)
   OPEN  electrical   428 pins over the slew limit at SS, worst u_lane1/scan_in[0] 0.77 ns
   OPEN  clocks       1 of 405 port registers over, 48.7 ps from the mean at SS
   OPEN  routing      2 M6 shorts (net9239 at the sequencer, lane_riser_259_net at lane 0)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Buffer-round branch
     - Swap branch
   * - Setup, SS
     - -31.5 ps, 1 endpoint
     - -3.0 ps, 2 endpoints
   * - Hold, FF
     - -7.7 ps, 1 endpoint
     - -15.4 ps, 151 endpoints
   * - Pins over the slew limit, SS
     - 193
     - 428
   * - Routing
     - over 40,000 markers
     - 2 shorts
   * - ``macros``, ``lvs``
     - fail
     - pass

The swap branch is the clean layout, and its misses are the ones that the
buffer round would mend if its routing were sound: hold in the history's
paths into the cutter and slew on the long channel nets. The two shorts are
the edge-strip fault of design review F7, which the rebuilt views address.

Not checked
-----------

Flat timing of the swap branch (``make top-flat-timing``):

.. code-block:: text

   FAIL  setup/func/slow: WNS -89.4 ps, TNS -1027.3 ps   (scan_in[2] link into lane 1 -89.4,
                                                          lane 2 window -56.7, history clock-gate enables -46.1)
   FAIL  hold/func/fast: WNS -15.4 ps, TNS -570.7 ps
   PASS  setup/shift/slow: WNS 715.7 ps     PASS  hold/shift/fast: WNS 0.5 ps

The DRC deck was not run on either branch; on ``top-route-6`` it found
nothing. The other own checks of the swap branch (bist mode, clock tree,
cells, chains, scan shift) were still running when this record was
written. The scan
shift run flushed all 16 chains of the buffer-round branch's netlist
(``scan_shift: ftc_top PASS, 16 chains flushed``); the swap branch has the
same scan connections, but the run was not repeated on it. Placement took 15 minutes at four
threads and the tree with global routing 48 minutes at six, both beside the
buffer round of ``top-route-6``.
