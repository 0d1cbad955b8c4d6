top-route-8
===========

This run places the top again from its floorplan on rebuilt partition views
and takes six fixes from ``top-route-7``. It is carried to GDS with the
swap-only routed repair of ``make top-eco``.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Miss in ``top-route-7``
     - Fix
   * - Two M6 shorts in the strips between a partition's obstruction and
       its outline (design review F7)
     - Both partition views were written again, one corner a session, with
       every M1 to M6 obstruction closed up to the outline. The Liberty
       views came out byte for byte the same.
   * - 537 of the 938 lane risers routed round the south lanes on M3 and
       M5 (over 200 um in place of 94 um, up to 0.52 ns of slew at the
       repeaters), while M7 over the south lanes carried 74 nets
     - The global router takes the risers in the clock range (M6 and M7),
       and the repair hook marks them as signals again
   * - Buffers driving 20 to 50 of the cutter's mux inputs reached 0.36 to
       0.40 ns of slew once routed
     - A fanout limit of 16 in the flow's constraints only
   * - Hold at FF -15.4 ps on 151 endpoints, all from the history into the
       cutter's line registers (7 ps met on the global routes)
     - 22 ps more hold uncertainty at the line registers' clock pins in the
       flow's constraints only
   * - One port register 48.7 ps from the mean clock arrival, the gated
       last flop of chain 3
     - No chain ends on a gated flop; a group of gated flops trades one
       with a group that can spare an ungated one
   * - The link from ``scan_in[2]`` into lane 1 missed by 89.4 ps in flat
       timing; on this run's first placement the link into lane 3 missed
       by 92 ps after the tree
     - Each partition chain enters through the ungated top flop of its
       group nearest its ``scan_in`` port

A trial global route on the tree of ``top-route-7`` judged the riser fix
before this run: all 938 risers took M7 (against 401), with no overflow and
690,688 um of wire.

Placement and scan
------------------

The first placement stopped in the stitching (``top scan: no flop of chain 3
may end it``): chain 3's group was cut from the history alone. With the trade
added, the tree then showed the port link into lane 3 at -92 ps, so the
global route was stopped and the level placed again from global placement
with the entry flops:

.. code-block:: text

   Top scan: chain 3 takes u_cfg/cfg_lane_valid\[3\]$_SDFF_PN0_ from chain 2, for u_cutter/win_data\[90\]$_DFF_P_
   Top scan: chain 6 enters u_lane3/scan_in[0] through u_lane_cfg_pipe/stage_q\[7\]$_DFF_P_
   Top scan: chain  6:  1434 flops,  787 in u_lane3/scan_in[0] and  647 top flops, ends on u_cfg/cfg_lane_valid\[2\]$_SDFF_PN0_
   Top scan: 16 chains of 1434 to 1438 flops, the longest 0.3% over the shortest (limit 15%)

The stop on an unclaimed lane chain was run again on a database stitched
this way (``make top-scan-bad-case``), and still fires on lane 3.
Placement ended at -24.5 ps after its repair (-45.3 ps with the old
stitching), worst on the flow-only ``scan_en`` path into lane 3.

Clock tree
----------

.. code-block:: text

   Clock trunk: pins 354.5 to 366.4 ps, spread 12.0 ps (limit 20), trunk 366.4 ps (limit 330)
   Clock trunk: top registers 515.5 to 587.8 ps, mean 551.2 ps against 557.4 ps (pin mean plus 196.9)
   Clock trunk: insertion to the latest register 587.8 ps (limit 595), 106 delay buffers

The pins lie about 24 ps later than on ``top-route-7``, behind the deepest
region tree (350.3 ps). On ``top-route-7`` the trunk estimate ran 23 ps
slow against extraction.

Global route
------------

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - ``top-route-7``
     - ``top-route-8``
   * - Worst setup before repair
     - -64.1 ps
     - -103.0 ps (``scan_en`` into lane 3, flow only)
   * - Worst setup after repair
     - -94.6 ps
     - -79.0 ps (``u_report_buf/count_q[1]``, and the flow-only ``scan_en``
       path into lane 3)
   * - Hold after repair
     - +6.9 ps, 707 buffers
     - +7.3 ps, 1,152 buffers
   * - Pins over the slew limit
     - 378
     - 66 (worst ``u_lane_status_pipe/_71_/A``, 780 ps)
   * - Wire length
     - 733,654 um
     - 689,719 um
   * - Overflow
     - 0
     - 0

The risers stayed on M7, and the slew misses fell from 378 to 66 pins. The
worst are two-pin nets of 110 to 150 um behind a single BUFx3 or BUFx6f
(``u_lane_status_pipe/net11759``, 149 um), which the placement repair
judged on its estimate and the global-route stage does not repair.

Detailed route
--------------

Detailed routing took 1 h 00 min at twelve threads (24.9 GB peak), with
18,795 violations after the first pass and 610,357 um of wire (654,345 um on
``top-route-7``). The router ended on one M6 short of ``net12105`` against
the sequencer, 91 nm inside its east edge at y = 108.2 um. Timed on the
extracted wires in the flow, the routed level read setup -43.7 ps and hold
-9.0 ps at FF (-53.7 and -17.7 ps on ``top-route-7``).

Routed repair
-------------

``make top-eco`` swapped 1,182 cells to SLVT (2.9% of 40,589 logic cells),
which took setup to +6.9 ps in the flow, and then 175 listed cells from LVT
to RVT for hold. The flow's hold figure after the list, -8.7 ps, includes the
22 ps of extra margin at the cutter's line registers.

Sign-off
--------

``signoff run`` with the partial list of earlier runs (no DRC deck, no
bench-dependent checks), on the final stage:

.. code-block:: text

   PASS  lock, size, placement, structure, crossings, grid, parasitics, corners, macros,
         exceptions, constrained, sdc, lvs
   PASS  slack        but for its stale pending row: setup +10.1 ps (u_cutter/shift_q[2] into
                      win_data[321], SS), hold +0.03 ps (a scan link into u_cutter/win_data[355], FF)
   PASS  routing      but for its stale pending row
   OPEN  electrical   59 pins over the slew limit at SS (20 at TT, 14 at FF), worst u_lane_status_pipe/_71_/A 0.72 ns
   OPEN  clocks       20 of 413 port registers up to 45.3 ps from the mean at SS (limit 44.4 ps),
                      one clock pin at 62.9 ps of slew at TT (limit 60 ps)
   FAIL  equiv, rtl   8 of 2437 macro inputs differ: u_lane0/scan_in[0] to u_lane3/scan_in[1]

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-route-7`` (swap branch)
     - ``top-route-8``
   * - Setup, SS
     - -3.0 ps, 2 endpoints
     - +10.1 ps
   * - Hold, FF
     - -15.4 ps, 151 endpoints
     - +0.03 ps
   * - Pins over the slew limit, SS
     - 428 (worst 0.77 ns)
     - 59 (worst 0.72 ns)
   * - Port registers from the mean, SS
     - 48.7 ps, 1 register
     - 45.3 ps, 20 registers
   * - Routing
     - 2 shorts
     - clean
   * - ``equiv``, ``rtl``
     - pass
     - fail
   * - SLVT share
     - 1.2%
     - 2.9%

Setup and hold are met in every mode and corner, and the routing is clean in
sign-off's checker: the closed obstructions cleared the edge strips, and the
detailed router's one short at the sequencer's edge is not a marker there.

The entry flops broke equivalence. With ``scan_en`` low a lane's
``scan_in`` is an input of the lane that the equivalence checks compare, and
the RTL drives it from the port, while the layout drives it from the entry
flop's output. Sign-off had timed the port links as met without the entry
flops on ``top-route-7``, so the stitching no longer adds them, and the next
placement returns to the chains of this run's first placement, which ended
every chain on an ungated flop as well. That placement was not carried past
the tree here.

The port registers now miss by 0.9 ps on the early side: the earliest,
``u_seg_in/in_q[101]``, lies 45.3 ps before the mean. On ``top-route-7`` the
one miss was a late gated flop at a chain end.

Own checks
----------

``make top-flat-timing top-clock-tree top-cells top-scan-chains
top-scan-shift`` on the final stage:

.. code-block:: text

   FAIL  setup/func/slow: WNS -49.0 ps, TNS -1105.3 ps    (the history's clock-gate enables)
   PASS  hold/func/fast: WNS 0.0 ps, TNS 0.0 ps            (-8.7 ps before the fix below)
   PASS  setup/shift/slow: WNS 746.7 ps     PASS  hold/shift/fast: WNS 0.5 ps
   PASS  insertion: 550.8 ps at most, mean 517.1 ps, from clk, limit 595.0 ps
   PASS  skew: 91.5 ps over 22838 registers, limit 100.0 ps
   PASS  slvt: 1182 of 40589 cells, 2.9% (L 15489, R 23918, SL 1182), limit 32.0%
   PASS  channels: 6 channels of at most 12.0 um
   PASS  coverage: 22968 of 22968 scan flops on chains, 0 flops without scan
   PASS  balance: lengths 1434 to 1438, 0.3% apart
   PASS  synchronizers: no chain ends on a first stage
   scan_shift: ftc_top PASS, 16 chains flushed

The first flat run read the mode constraints as the flow does, so the extra
22 ps of hold margin at the cutter's line registers was judged as well
(-8.7 ps at FF). The flat checks now name the mode as sign-off does, which
leaves the flow's own repair limits out, and the runs of ``func`` and
``bist`` at FF were repeated with that (0.0 ps). The setup miss into the
history's clock-gate enables remains: sign-off's run at the top, which
times the sequencer by its view, puts the same endpoints at +23.4 ps.

The worst of those paths, timed flat at SS, starts at the sequencer's
``u_track.wr_slot[1]`` register (clock at 554.6 ps, output at its pin at
744.6 ps through ``u_seq/place10786``, 49.0 fF), and the history's first
buffer on that net takes 287.7 ps (``u_history/place11628``, BUFx2 with 16
loads, 148.7 ps of slew), against a clock-gate clock at 415.0 ps. Where the
sign-off run gains its 72 ps on the view was not found here; ``top-route-9``
traced it to a 2.6 kohm wire inside the sequencer between that buffer and
its pin (design review F8).

DRC and what was not checked
----------------------------

The DRC deck ran on its own, on a copy of the final stage, in 88 minutes at
six threads:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5293 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others

The bench-dependent checks (bench, coverage, mutants, gate-level runs,
power, IR drop) were not run on this layout, and there is no recorded
``signoff run`` of the top. A run of the committed flow, placed again from
global placement without the entry flops, was started at the end of this
session and is not part of this record.
