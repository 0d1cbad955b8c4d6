top-route-11
============

This run lays out the top again on the RTL of ``d6c5e51`` (the mend of
the sequencer and of the top's input stage), with the views of the routed
sequencer of ``seq-route-5`` and of the lane of ``lane-route-2``, the power
grid of the Specification, section Power grid (M8 straps over every second
partition M6 strap, M9 across them, stacks along the overlaps, no supply
strap on M7), and the lane rows moved onto the sequencer's strap grid
(Specification, section Sizes and margins). Every stage ran from the
committed flow at twelve threads (``make top-place top-cts top-grt
top-route top-eco top-final NUM_CORES=12``), except as noted below.

Placement to detailed route
---------------------------

.. code-block:: text

   Straps: north lanes moved -1.614 um, south lanes 0.666 um, 9.720 um between the rows
   PDN: M6 and M8 straps 4.569 um above the core edge, modulo 5.4 um
   PDN: 204 stacks from M6 to M8 replaced by 9822, one every 2.048 um along each overlap

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - -30.2
     - -6.7
     - ``make top-report`` on the placed level, both corners, TNS -44 ps;
       60% utilization, 7 min for synthesis to placement
   * - Clock tree and hold repair
     - -92.1
     - -0.04
     - 8,068 hold buffers; 3 min 28 s (``top-route-9``: -96.7 ps, 6,103)
   * - Global route and repair
     - -47.3
     - +1.8
     - no overflow, 700,037 um (``top-route-9``: -37.0 ps, 687,649 um),
       625 hold buffers, 16 min 29 s
   * - Detailed route
     - -61.2 (extracted)
     - -44.7
     - 20,490 violations after the first pass, one M6 short between
       ``win_data[302]`` and the sequencer's edge after the last; 36 min 48 s,
       25.6 GB

Setup and hold up to the global route are the flow's own figures after each
stage's repair, with both corners in one session. The clock trunk's
estimate after the tree:

.. code-block:: text

   Clock trunk: pins 373.6 to 386.2 ps, spread 12.5 ps (limit 20), trunk 386.2 ps (limit 330)
   Clock trunk: top registers 527.3 to 620.4 ps, mean 568.2 ps against 577.6 ps (pin mean plus 196.9)
   Clock trunk: insertion to the latest register 620.4 ps (limit 595), 92 delay buffers

This estimate runs slow by design (M7's own RC on the trunk), and it reads
44 ps later at the pins than ``top-route-9``'s (342.3 ps). The measured
figures are in the own checks below.

The routed hold figure of -44.7 ps is the flow's, and it is not a miss of
the layout. It lies on ``rep_ready`` into ``u_report_buf``, whose input
delay counts from the reference pin that the constraints chose at the
mean clock arrival after the tree (``u_seg_in/in_q[8]``). Once routed, that
register is 25 ps early against the mean (492.9 ps mean in its region
against 517.9 ps over all 6,540 top registers at SS, without derates),
and the report buffer's registers stand at 512.0 to 540.9 ps, within the
44.4 ps that sign-off allows the port registers. Sign-off sets the
reference again at each corner.

Routed repair (``make top-eco``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Result (flow)
   * - ``5_3_slew``
     - 75 drivers sized up, 259 wire buffers, 36 partition outputs
       buffered at their pins (over 1 kohm inside the partition); no port
       register beyond the limit and no clock pin over 64 ps of slew at
       SS; 741 nets routed again
     - 98 slew misses before, 14 after (flow limit, both corners); the
       router's M6 short gone, 0 violations
   * - ``5_4_eco``
     - 1,652 SLVT swaps (3.9% of 42,622 logic cells), one round
     - setup -69.1 to +6.1 ps
   * - ``5_5_hold``
     - 360 LVT-to-RVT swaps from the hold list (5,000 paths below 3 ps,
       40 with no cell to swap)
     - setup +6.1 ps
   * - ``5_6_reroute``
     - 14 nets beside the clock trunk routed again with its spacing, then
       one more; one net (``u_cfg/wire_slew_22_net21529``) still beside it
     -
   * - ``5_7_last``
     - no listed swaps (the list is empty for this layout)
     -
   * - ``5_8_reset_scan``
     - the 12 reset synchronizer flops off the chains, tied low and swapped
       to RVT, 38 nets routed again (15 min 41 s, 26.1 GB peak)
     - 0 violations
   * - ``5_9_reroute``
     - the same net routed again twice and still beside the trunk, left to
       sign-off
     - 

The first ``5_6_reroute`` stopped on a net of the tree builder whose name
holds a module's slash (``clknet_leaf_9_u_cutter/select_gclk``), which the
database keeps escaped; the script now looks for both forms, and the
stages from ``5_6_reroute`` on were run again by hand with the arguments
of ``make top-eco``, from the same databases.

``make top-final`` then wrote the GDS with both partitions merged. The
flow's own static analysis in its final report reads 0.68% on VDD and
0.70% on VSS at SS, with 13.5 mW of the top's own cells and sources over
every M9 strap. It loads no partition power and no bump plan, so it does
not show whether the grid meets the 3% budget, and sign-off's ``ir`` check
waits for a passing workload run.

Sign-off
--------

The recorded ``signoff run`` (``signoff run signoff/ftc_top.toml -D
root=build -j 12 --record``, 28 minutes beside the own checks) FAILS on
five checks of the layout itself, besides the bench-dependent checks that
fail at every level on the workload rate:

.. code-block:: text

   FAIL  electrical   slew at SS: 14 pins over; worst u_cutter/_16369_/A 0.3856 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.003636 ns, u_seq/probe_slot0[2] to u_cutter/line0_q[142]; 4 of 15978 endpoints
                      hold/func/FF: -0.025907 ns, rep_ready to u_report_buf/credit; 31 of 15887 endpoints, 0.1395 ns in all
   FAIL  clocks       port_skew/func/FF/clk: 0.050543 ns (at most 0.044445), u_report_buf/credit at 0.3682, mean 0.3176;
                      43 of 405 port registers over
                      port_skew/func/SS/clk: 0.044692 ns, u_cutter/select_valid_q at 0.5531, mean 0.5084; 1 of 405
   FAIL  routing      rules/Metal_Spacing/M6: 1, clk_trunk_0_net and u_cfg/wire_slew_22_net21529 at 108.936 10.224 um
   FAIL  drc          rule/V7.M7.EN.1: 248 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
                      at (83.86, 32.88), (80.66, 32.79), (386.26, 54.48) and 245 more (245 of 1,225 windows)
   PASS  lock, size, placement, structure, grid, design, parasitics, corners, equiv, crossings, macros, rtl,
         constrained, exceptions, sdc, lvs
   OPEN  bench, coverage, mutants, power, ir, goals   the workload rate (83.3%)
   OPEN  gatesim      22 of 24: only workload, on both netlists
   OPEN  levels       the lane's and the sequencer's recorded runs end OPEN
   figures: setup_slack_ns=-0.003636 hold_slack_ns=-0.025907 cell_area_um2=6580.7 wire_length_um=6.1801e+05
            timed_endpoints=48340 exceptions=14
   SIGNOFF FAIL ftc_top (not signed off): 16 passed; failed: routing, drc, slack, clocks, electrical

The failures have these causes, as far as they were traced:

- DRC: the three markers named lie where the grid joins an M6 strap that no
  M8 strap covers to M9 (the ``add_pdn_connect -layers {M6 M9}`` step of
  ``pdn_top.tcl``, in the top's own regions). In the final DEF that stack
  is ``via6_7_1600_288_3_1_114_114`` under ``via7_8_1600_288_3_1_114_114``
  (803 of each), 27 nm apart in y, and the V7 array's own M7 enclosure is
  0 (``ENCLOSURE 0 0 11 0``), so their M7 shapes together do not enclose
  the V7 cuts by 11 nm on two opposite sides. The other 245 markers were
  not looked at one by one. The stacks along the partitions' straps
  (``via6_7_stack`` and ``via7_8_stack``, 9,823) carry no marker among
  those named. The floorplan check did not look at vias.

  A trial on a copy of the final database gave every via from M7 to M8 11
  nm of M7 along the tracks (``setViaParams`` on the ten via definitions,
  then the GDS written again) and ran only sign-off's ``drc`` on it
  (``--only drc``, 26 minutes). V7.M7.EN.1 was gone, but 490 markers of
  M8.L.1 (minimum M8 feature length, 40 nm) came at the same joins, for
  example at (80.68, 32.81) and (83.88, 33.13). Rewriting pdngen's vias
  this way does not serve; the join needs another form. The trial is not
  part of the flow.
- Routing: the wire-buffer net that the reroute stage left beside the
  trunk (one M6 spacing marker).

- The report buffer's registers stand behind the trunk's two long spans to
  the east (``clk_trunk_node_1`` and ``_2``, 85 and 52 ps at FF) and three
  delay buffers that the tree builder put ahead of the region's register
  tree to match its clock-gated branches. Wire delay does not shrink at FF
  as cell delay does, so a tree balanced at SS leaves them 50.5 ps after the
  mean at FF (port skew, limit 44.4 ps), and the input ``rep_ready``, whose
  budget counts from the mean, misses hold into them by up to 25.9 ps. At
  SS they are within the limit (512.0 to 540.9 ps against a mean of 517.9
  ps, without derates, in the flow's reading of the routed wires).
- Slew: the line register ``u_cutter/line0_q[169]`` (SDFHx1) drives a long
  net to three loads at 386 ps; a history select inverter (``_6656_``,
  INVx2) drives 16 loads at up to 342 ps, and two more line registers reach
  325 to 329 ps. The routed slew round sized the other line registers up
  but not these, and its own repair was judged before its wires were
  routed. In a trial swap in a session of its own (not applied), SLVT
  twins of the four drivers left only ``line0_q[169]``'s net over the
  limit, at 340 ps.
- Setup: the sequencer's ``probe_slot0[2]`` into four line registers of
  ``u_cutter``, through the select decode's buffer tree, -3.6 ps at most.

None of these is mended in this run. The repair is the next step: delay
on ``rep_ready`` ahead of the report buffer and fewer delay buffers ahead
of its register tree, a larger driver for ``line0_q[169]``, and listed
SLVT swaps on the decode tree, each routed only where it touches, then
sign-off again.

The project's own checks on this layout (``make -k top-flat-timing
top-clock-tree top-cells top-scan-chains top-scan-shift``, three threads,
beside the sign-off run):

.. code-block:: text

   FAIL  setup/func/slow: WNS -19.2 ps, TNS -41.1 ps
   FAIL  hold/func/fast: WNS -4.9 ps, TNS -30.2 ps
   PASS  setup/shift/slow: WNS 773.4 ps, TNS 0.0 ps
   PASS  hold/shift/fast: WNS 1.6 ps, TNS 0.0 ps
   PASS  insertion: 585.5 ps at most, mean 537.9 ps, from clk, limit 595.0 ps
   FAIL  skew: 119.6 ps over 23114 registers, above 100.0 ps
   PASS  slvt: 1652 of 42634 cells, 3.9% (L 15581, R 25401, SL 1652), limit 32.0%
   PASS  utilization: 61.6% of a 477.9 x 237.9 um core, no target at this level
   PASS  channels: 6 channels of at most 12.0 um
   PASS  chains: 16 chains from scan_in to scan_out
   PASS  reset synchronizers: 12 flops in 4 synchronizers, all off the chains with SE and SI tied low
   PASS  coverage: 23232 of 23232 scan flops on chains, 0 flops without scan
   PASS  balance: lengths 1434 to 1469, 2.4% apart
   scan_shift: ftc_top PASS, 16 chains flushed

The bist mode reads as func. The flat setup miss is first on
``u_lane0/win_data_q[174]/SI`` (-19.2 ps), then on the cutter's line
registers of the sign-off miss (-6.0 ps there, against -3.6 ps on the
views); the flat hold misses are history scan links
(``u_history/g_slot[6].g_byte[31].byte_q[7]/SI``, -4.9 ps), which the
partitions' views do not reach.

The floorplan check on the placed top (``FTC_LEVEL=top openroad -no_init
-exit scripts/check_floorplan.tcl``) passes ``outline``, ``keepouts``,
``pins``, ``macros``, ``layers`` (supply straps on M8 and M9), ``pads``
(no supply shape on M3, M4 or M7 longer than 0.288 um), ``channels`` and
``scan``, and fails ``utilization`` (60.3% against 54%) and ``chains`` (its
trace stops at the first partition scan input, so it counts one chain of
the 16). ``make top-floorplan-bad-case`` on this floorplan fails on the
VDD strap on M7 that the case adds, as it should.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-10``
     - ``top-route-11``
   * - Setup, SS (sign-off)
     - +6.4 ps
     - -3.6 ps
   * - Hold, FF (sign-off)
     - +0.08 ps
     - -25.9 ps
   * - Flat setup, SS / hold, FF
     - +3.0 / +0.1 ps
     - -19.2 / -4.9 ps
   * - Insertion, skew across levels
     - 546.3 ps, 97.8 ps
     - 585.5 ps, 119.6 ps
   * - SLVT
     - 1,413 (3.5%)
     - 1,652 (3.9%)
   * - Chain lengths
     - 1,428 to 1,438
     - 1,434 to 1,469

Listed repair and the sequencer of seq-route-6
----------------------------------------------

The repair of this layout is a stage of ``make top-eco`` on the routed
database, ``make top-mend``: ``flow/scripts/eco_mend.tcl`` applies the list
of ``flow/top/eco_mend.txt``, each group of which gives the miss that it
mends, and gives every supply V7 array an M7 rectangle from 11 nm below its
lowest cut to 11 nm above its highest (``flow/scripts/grid_v7_enclosure.tcl``,
802 of 10,624 arrays). The list was written from the recorded sign-off above
and from timing sessions on the final database with sign-off's extracted
wires, one corner a session.

A first form of the list, judged by sign-off's ``slack``, ``clocks``,
``electrical``, ``routing`` and ``drc`` with the sequencer of
``seq-route-5``, passed ``clocks`` (port skew within 44.4 ps at both
corners once one tree-builder delay buffer ahead of the report buffer was
out and two late cutter and pipeline registers were moved up one level),
``electrical`` and ``drc`` (no V7.M7.EN.1 marker and no M8.L.1 marker on
the 245 windows). It failed ``routing``: that form cleared the guides of the
nets it routed again, and eight of them were left open. Its count-register
hold buffers also cost up to 15.8 ps of setup at SS while those paths kept
over 40 ps of hold, so the list keeps only the credit path's.

With the sequencer of ``seq-route-6`` in place of ``seq-route-5`` (its views,
abstract and GDS under ``build/seq``), sign-off's ``macros`` check found the
new abstract's Vt-implant obstructions 0.27 um taller than those that this
layout was made with, and the new views brought four misses at the top:
nine history clock-gate enables from ``u_seq/wr_slot[1]`` (-21.0 ps), two
configuration nets into the sequencer over the slew limit (0.384 ns) and
hold into ``u_seq/beat_drop`` (-11.7 ps) and ``beat_open`` (-0.5 ps). The
stage ``eco_views.tcl`` now writes the routed top as DEF and reads it back
with the current LEFs when a partition's obstructions differ, and the list
mends the four misses with larger drivers and delay buffers. A database
read from DEF has no route guides and no supply connection rules: the next
trial left 56 nets open and 309,542 supply pins of the new fillers on no
net, so the stage now hands every net without wires to the global router
and gives the grid's connection rules again.

With both fixes, the repair's detailed route ended with no violation, no
net was left without wires and the reroute stage found no net beside the
trunk. Sign-off of the final form, run for its layout checks alone, passes
all ten of them:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   figures: wire_length_um=6.1786e+05 setup_slack_ns=0.002156 hold_slack_ns=0.000218

``drc``, run alone on the final form, passes as well (245 windows, 22 min).

Recorded sign-off of the final form
-----------------------------------

The whole recorded ``signoff run`` of the final form (``signoff run
signoff/ftc_top.toml -D root=build -j 10 --record``, 31 minutes, after the
lane's recorded run was made again on the RTL of ``d339448``, whose only
change against the lane's earlier run lies in the sequencer's files) ends
OPEN. Every check of the layout passes; what is open is on the pending
list, all of it from the workload rate:

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, equiv, crossings, macros, rtl,
         parasitics, electrical, slack, corners, clocks, exceptions, constrained, sdc,
         routing, lvs, drc (245 of 1,225 windows)
   OPEN  bench        15 of 16: workload, beat rate 84.09% below 99%
   OPEN  coverage, mutants, power, ir   the workload test fails
   OPEN  gatesim      22 of 24: only workload, on the synthesized and the final netlist
   OPEN  levels       the lane's and the sequencer's recorded runs end OPEN
   OPEN  goals        no beat or probe rate figure, since the workload test fails
   figures: setup_slack_ns=0.002156 hold_slack_ns=0.000218 cell_area_um2=6581.8
            wire_length_um=6.1786e+05 timed_endpoints=48340 exceptions=14 excepted_endpoints=960
   SIGNOFF OPEN ftc_top (not signed off): 21 passed; open: bench, coverage, mutants, gatesim,
         power, ir, levels, goals

Its figures are in ``runs/signoff.csv``. The hold margin at FF is 0.2 ps.

The project's own checks on the final form (``make -k top-flat-timing
top-clock-tree top-cells top-scan-chains top-scan-shift NUM_CORES=2``,
beside the lane's sign-off run):

.. code-block:: text

   FAIL  setup/func/slow: WNS -26.8 ps, TNS -280.6 ps
   PASS  hold/func/slow: WNS 5.4 ps
   PASS  setup/func/fast: WNS 183.6 ps
   FAIL  hold/func/fast: WNS -0.9 ps, TNS -0.9 ps
   PASS  setup/shift/slow: WNS 773.4 ps    PASS  hold/shift/fast: WNS 2.5 ps
   (bist reads as func)
   PASS  insertion: 580.6 ps at most, mean 538.2 ps, from clk, limit 595.0 ps
   FAIL  skew: 114.7 ps over 23118 registers, above 100.0 ps
   PASS  slvt: 1679 of 42652 cells, 3.9%
   PASS  utilization: 61.6% of a 477.9 x 237.9 um core
   PASS  channels: 6 channels of at most 12.0 um
   PASS  chains: 16 chains; reset synchronizers off the chains; coverage 23236 of 23236 scan
         flops; balance 1434 to 1469, 2.4% apart; no chain ends on a first stage
   scan_shift: ftc_top PASS, 16 chains flushed

The flat setup misses are ``rep_ready`` into the report buffer's
``out_data`` registers (-26.8 ps at most; TNS -280.6 ps) and, as before
the repair, ``u_lane0/win_data_q[174]/SI`` (-20.1 ps). In the flat session
the input delay of ``rep_ready`` counts from the clock pin of a register
near the mean arrival of every register that the session sees, the
partitions' included (576.6 ps there, late, at SS); the repair took clock
delay out ahead of the report buffer, whose registers are now captured at
468.2 ps. Sign-off, which times the partitions by their views, sees only
the top's own registers for that mean and passes the same path. The flat
hold miss is ``u_seg_in/beat_obj[4]`` into the sequencer's
``u_track.beat_high_hot[1]`` (-0.9 ps at FF, with the 8 ps hold
uncertainty); sign-off, with the sequencer's view, finds no hold path under
+0.2 ps. The skew across levels fell from 119.6 to 114.7 ps and still
exceeds 100 ps: the top's registers arrive from 465.9 ps (the report
buffer, after the repair) and the sequencer's up to 580.6 ps. None of
these was mended.
