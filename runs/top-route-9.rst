top-route-9
===========

This run places the top again with the committed flow of ``top-route-8``
(risers on M7, the flow's fanout limit and extra hold margin at the cutter's
line registers, the trade that keeps gated flops off chain ends), but
without the entry flops that made the lane scan inputs differ from the RTL.
It adds a routed repair round, ``eco_slew.tcl``, ahead of the swaps of
``make top-eco``.

Placement to detailed route
---------------------------

Placement started from global placement on the databases of
``top-route-8`` and came out as that run's first placement: chains of 1,434
to 1,438 flops, chain 3 ending on ``u_cfg/cfg_lane_valid[3]`` and chain 15 on
``u_lane_cfg_pipe/stage_q[7]`` by the trade, and -45.3 ps after the
placement repair, on the flow-only ``scan_en`` path into lane 3.

.. code-block:: text

   Clock trunk: pins 331.3 to 342.3 ps, spread 11.0 ps (limit 20), trunk 342.3 ps (limit 330)
   Clock trunk: top registers 494.4 to 554.2 ps, mean 527.9 ps against 533.9 ps (pin mean plus 196.9)
   Clock trunk: insertion to the latest register 554.2 ps (limit 595), 94 delay buffers

The tree's repair put in 6,103 hold buffers (setup -96.7 ps, flow only, on
the ``scan_en`` path). Global route: no overflow, 687,649 um, setup
-48.9 ps before its repair and -37.0 ps after it, hold -14.0 ps in the flow
(which carries 22 ps of extra margin at the line registers), 566 hold
buffers. Detailed routing took 1 h 08 min at twelve threads and ended with
no violation.

Routed repair round
-------------------

On the extracted wires of the detailed route the level read setup -60.1 ps
(flow), 62 pins over the 0.32 ns slew limit at SS, six ``apb_clk`` pins at
69.4 to 70.1 ps of clock slew at SS, and the earliest port registers
(``u_seg_in/in_q``) 40.9 ps before the mean clock arrival. The round edits
the routed level, legalizes the new and resized cells with every other cell
locked, routes again only the nets that they touch, and writes the stage
before its own extraction.

Four trials, in order:

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Result
   * - 1: extraction in the repair's session
     - The stock ``repair_design`` on the extracted wires
     - The detailed router met 1,144,446 violations two fifths of the way
       through its first pass. Extraction drops the router's patches from
       the database, so every net lost its minimum-area and via patches.
       Stopped; the source is now extracted in a session of its own.
   * - 2: ``repair_design``, extraction apart
     - 178 buffers and 6 resized cells for slew, a buffer beside the six
       ``apb_clk`` pins, one delay buffer ahead of each of four segment-input
       leaves (every port register 40 ps or more before the mean), and a
       buffer at each of 33 sequencer outputs over 1 kohm inside
     - First pass 6,303 violations, none at the end. After the SLVT round
       (1,509 swaps, setup -172.2 to -1.5 ps in the flow) and 246 listed
       hold swaps, sign-off of its final stage: ``equiv``, ``rtl`` and
       ``clocks`` pass; 30 pins over the slew limit, worst ``wire12113/A``
       at 0.91 ns behind a BUFx2 that ``repair_design`` had put ahead of a
       130 um wire (it sizes new nets on wire-load estimates here); setup
       -10.5 ps from ``scan_in[15]`` into the APB chain head; hold -1.9 ps
       from ``seg_len[5]`` into ``u_seg_in/in_q[263]``, whose leaf had been
       delayed; 7 M6 spacing markers between a new net and the clock
       trunk's 0.16 um wire
   * - 3: targeted slew edits, nets on M2 to M5
     - Load pins over 256 ps (20% under the limit) get buffers on the
       straight line from their driver, splitting the wire into equal parts
       (179 BUFx6f), drivers over it are sized up within their function
       (33), no port-register leaf is delayed (none lies beyond 43.4 ps),
       the same clock and partition-output buffers; the nets routed again
       kept on M2 to M5, below the trunk
     - The detailed router did not converge: 14,731 violations after its
       first pass, 3,565, 1,830, 1,451, 1,174, 1,058 and 1,010 after the
       next six, most of them M6 shorts. Stopped after 50 minutes.
   * - 4: as 3, on the full layer range
     - The same edits (33 larger drivers, the clock and partition-output
       buffers, no leaf delay), nets on every layer
     - Detailed route 7,530, 258, 114, 10 and 0 violations in five passes.
       On the round's own extraction: 10 pins over the slew limit (62
       before), worst 0.77 ns, and setup -74.5 ps in the flow before any
       SLVT swap (-172.2 ps in trial 2). Carried through 1,503 SLVT and
       238 listed hold swaps to a final stage and a whole ``signoff run``
       (below)
   * - 5: buffers around the partitions
     - As 4, but a net whose straight line crosses a partition gets its
       buffers along the shortest way around it, at most 80 um apart. The
       10 pins of trial 4 lie on nets from the west column to the channel
       east of the sequencer: no top wire can cross the sequencer from west
       to east (the partitions take M1 to M6, and M7 runs north to south),
       so each went 310 um around it on M2 and M3, and its buffer, placed
       on the straight line inside the sequencer, was legalized at the far
       edge
     - 219 buffers asked for, at most 8.4 um of legalization. Detailed
       route 7,349 to none in five passes; 6 pins over the slew limit on
       the round's extraction, worst 0.47 ns. These showed the round's
       naming fault: ``insert_buffer`` appends a number to the given name,
       so the lookup of each new buffer by its name found nothing, and
       every net that needed more than one buffer got only the one nearest
       its loads, in trials 3 to 5 alike (235 um of wire ahead of it
       here). Stopped in its reroute stage
   * - 6: as 5, with the chain fixed
     - Each new buffer is found as the new driver of the loads, and the
       next one is placed ahead of it: 219 wire buffers on the nets of 273
       load pins over 256 ps (72 nets around a partition), 33 larger
       drivers, one local clock buffer, 33 partition-output buffers
     - Detailed route 7,447, 262, 142, 15 and 0 violations in five passes.
       On the round's own extraction no pin over the slew limit (62
       before) and setup -57.5 ps in the flow before the SLVT swaps

Trials 2 to 4 were judged under a false path from ``scan_in`` into
``apb_clk``, which sign-off's ``constrained`` check rejects, since it leaves
a crossing unbounded. Those inputs now have a bound of two core periods
(see the Constraints document, Exceptions).

Sign-off of trial 2
-------------------

``signoff run`` with the partial list of earlier runs (no DRC deck, no
bench-dependent checks), on the final stage of trial 2:

.. code-block:: text

   PASS  lock, size, placement, structure, grid, crossings, macros, parasitics, corners,
         lvs, exceptions, constrained, sdc
   PASS  equiv, rtl, clocks   but for the pending rows of top-route-8 (now removed)
   FAIL  slack        setup -10.5 ps (scan_in[15] to u_apb/tbl_data[1]/SI, SS; 2 endpoints),
                      hold -1.9 ps (seg_len[5] to u_seg_in/in_q[263], FF; 4 endpoints)
   OPEN  electrical   30 pins over the slew limit at SS (19 at TT, 13 at FF), worst wire12113/A 0.91 ns
   FAIL  routing      7 M6 spacing markers, clk_trunk_u_lane3_0_net beside net19383

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-route-8``
     - ``top-route-9``, trial 2
   * - Setup, SS
     - +10.1 ps
     - -10.5 ps, 2 endpoints (scan input into the APB chain head)
   * - Hold, FF
     - +0.03 ps
     - -1.9 ps, 4 endpoints (segment inputs)
   * - Pins over the slew limit, SS
     - 59 (worst 0.72 ns)
     - 30 (worst 0.91 ns)
   * - Port registers and clock slew
     - 0.9 ps over; one pin at 62.9 ps at TT
     - pass
   * - Routing
     - clean
     - 7 M6 spacing markers
   * - ``equiv``, ``rtl``
     - fail (entry flops)
     - pass
   * - SLVT share
     - 2.9%
     - 3.8% (1,509 of 40,066 logic cells)

Own checks of trial 2
---------------------

``make top-flat-timing top-clock-tree top-cells top-scan-chains
top-scan-shift`` on the final stage of trial 2:

.. code-block:: text

   FAIL  setup/func/slow: WNS -3.6 ps, TNS -3.6 ps     (u_report_data_pipe/stage_q[28], behind a BUFx2 of trial 2)
   FAIL  hold/func/fast: WNS -0.3 ps, TNS -0.3 ps      (bist alike)
   PASS  setup/shift/slow: WNS 685.9 ps     PASS  hold/shift/fast: WNS 0.5 ps
   PASS  insertion: 547.2 ps at most, mean 508.4 ps, from clk, limit 595.0 ps
   PASS  skew: 98.7 ps over 22838 registers, limit 100.0 ps
   PASS  slvt: 1509 of 40066 cells, 3.8% (L 15350, R 23207, SL 1509), limit 32.0%
   PASS  utilization: 61.4% of a 477.9 x 237.9 um core
   PASS  channels: 6 channels of at most 12.0 um
   PASS  coverage: 22968 of 22968 scan flops on chains, 0 flops without scan
   PASS  balance: lengths 1434 to 1438, 0.3% apart
   PASS  synchronizers: no chain ends on a first stage
   scan_shift: ftc_top PASS, 16 chains flushed

The history's clock-gate enables, -49.0 ps in flat timing on
``top-route-8``, no longer miss: each of the 33 sequencer outputs with more
than 1 kohm of wire inside the partition now drives one buffer beside its
pin (design review F8). Skew across levels is 98.7 ps, 1.3 ps under the
limit.

Sign-off of trial 4
-------------------

A whole ``signoff run`` of trial 4's final stage (with ``--record``) was
stopped during the DRC deck, after 87 of its 245 windows, to free memory
for the next trial, so ``drc``, ``levels`` and ``record`` have no verdict
from it:

.. code-block:: text

   PASS  lock, size, placement, design, structure, equiv, grid, crossings, parasitics,
         corners, macros, rtl, exceptions, clocks, sdc, lvs
   FAIL  slack        setup +2.6 ps at SS, hold +0.1 ps at FF (func); fails only on its pending row
   FAIL  constrained  crossings/func and crossings/bist: clk to apb_clk, no bound on the
                      paths to u_apb/tbl_data[1]/SI (the false path from scan_in)
   OPEN  electrical   10 pins over the slew limit at SS (8 at TT and FF), worst
                      wire_slew_16919440/A 0.754 ns
   OPEN  routing      2 M6 spacing markers, clk_trunk_1_net beside
                      u_lane_status_pipe/wire_slew_112_net19382, clk_trunk_u_seq_0_net beside net12110
   OPEN  bench, coverage, mutants, power, ir   the workload rate (84.1%)
   OPEN  gatesim      21 of 24: workload on both netlists, and reset_core on the routed
                      netlist from random initial states 1 and 3

The ``reset_core`` miss is new, since no earlier top run had the gate-level
check. The sequencer's assertion that a window arrives three edges after its
probe's issue fails at 4.0 ns, while the bench raises ``scan_en`` inside the
power-up reset. The flops of ``u_core_reset`` are scan flops on the top
chains, so the shift releases ``core_rst_n`` for a cycle while ``rst_n`` is
low, and the sequencer, simulated as RTL, leaves reset for that cycle
(design review F9). The synthesized netlist has no chains and passes.

The own checks on trial 4 read setup -0.4 ps in flat timing at SS (``func``
and ``bist``), hold +0.1 ps at FF, insertion 547.7 ps, skew 98.8 ps, SLVT
3.8% (1,503 of 40,063 cells), and all 16 chains flushed.

The two routing markers are signal wires at 0.032 um beside the trunk's via
landings on M6, where the kit asks for 0.072 um beside a wire wider than
0.033 um (design review F10). ``trunk_spacing.py``, run on the DEF of the
final stage, lists exactly those two nets, and on trial 2's DEF the one net
of its 7 markers. ``make top-eco`` now ends with ``eco_reroute.tcl``, which
gives such nets a rule with the wide spacing on M6 and M7 and routes them
again.

Trial 6
-------

After the round, 1,405 SLVT swaps took the flow's setup from -57.5 to
+5.8 ps, and 243 listed LVT-to-RVT swaps mended hold. The reroute stage
found one net beside the trunk (``wire_slew_1_net19271``, on M7 beside
``clk_trunk_clk_region_5_tap_net``); routed again with the wide spacing, the
detailed router went from 28 violations to none in four passes, and the
second look found no net within 0.072 um of a trunk shape.

The recorded ``signoff run`` of trial 6 (whole, ``--record``, 61 minutes at
ten cores) ended FAIL on slack alone:

.. code-block:: text

   PASS  lock, size, placement, design, structure, equiv, grid, crossings, parasitics,
         electrical, corners, macros, rtl, exceptions, clocks, constrained, sdc,
         routing, lvs, drc (245 of 1,225 windows)
   FAIL  slack        setup -17.4 ps at SS (func, bist), u_seq/probe_slot2[3] to
                      u_cutter/line2_q[32]; 1 of 15,874 endpoints; hold +0.07 ps at FF
   OPEN  bench, coverage, mutants, power, ir, goals   the workload rate (84.1%)
   OPEN  gatesim      22 of 24: only workload, on both netlists
   OPEN  levels       the lane's and the sequencer's recorded runs end OPEN

The miss runs from the sequencer's ``probe_slot2[3]`` through its pin
buffer into the cutter's select decode (a NOR2x2 and an AND3x1 of LVT
driving 15 and 11 loads, then a buffer tree) to the line registers, which
sit behind the cutter's own clock gate. The flow's own timing had read
+5.8 ps after the SLVT round. Flat timing read -20.6 ps on the same
endpoint. ``reset_core`` passed at gate level on this netlist, so the hazard
of design review F9 shows only from some initial states.

Trial 6 with the last swaps
---------------------------

Eight listed swaps to SLVT on that decode and its buffers
(``flow/top/eco_last_swaps.txt``, the last step of ``make top-eco``) need no
new wire. On that stage sign-off reads setup +6.4 ps at SS and hold
+0.07 ps at FF in every mode, and flat timing +3.0 ps and +0.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 4
     - Trial 6
     - Trial 6, last swaps
   * - Setup, SS (sign-off)
     - +2.6 ps
     - -17.4 ps, 1 endpoint
     - +6.4 ps
   * - Hold, FF (sign-off)
     - +0.1 ps
     - +0.07 ps
     - +0.07 ps
   * - Pins over the slew limit, SS
     - 10 (worst 0.754 ns)
     - 0
     - 0
   * - Routing markers
     - 2 (M6, beside the trunk)
     - 0
     - 0
   * - Flat setup, SS / hold, FF
     - -0.4 / +0.1 ps
     - -20.6 / +0.1 ps
     - +3.0 / +0.1 ps
   * - Insertion, skew across levels
     - 547.7 ps, 98.8 ps
     - 546.3 ps, 97.8 ps
     - as trial 6
   * - SLVT share
     - 3.8% (1,503)
     - 3.5% (1,405 of 40,103)
     - 3.5% (1,413)

Sign-off of the final stage
---------------------------

The whole recorded ``signoff run`` of trial 6 with its last swaps (63
minutes at ten cores) ends OPEN:

.. code-block:: text

   PASS  lock, size, placement, design, structure, equiv, grid, crossings, parasitics,
         electrical, slack, corners, macros, rtl, exceptions, clocks, constrained, sdc,
         routing, lvs, drc (245 of 1,225 windows)
   OPEN  bench, coverage, mutants, power, ir, goals   the workload rate (84.1%)
   OPEN  gatesim      22 of 24: only workload, on both netlists
   OPEN  levels       the lane's and the sequencer's recorded runs end OPEN
   figures: setup_slack_ns=0.006448 hold_slack_ns=6.9e-05 cell_area_um2=6311.2
            wire_length_um=6.0921e+05 timed_endpoints=48028 exceptions=14
   SIGNOFF OPEN ftc_top (not signed off): 21 passed

What was not checked
--------------------

The bench-dependent checks fail on the workload rate at every level (design
review S8), so no run of the top can end better than OPEN. The DRC deck runs
on 245 sampled windows of 1,225. Trials 2 and 4 were not checked by the DRC
deck in full, and trial 5 was stopped.
