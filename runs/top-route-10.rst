top-route-10
============

This run takes the reset synchronizers' flops off the top's scan chains on
the routed top of ``top-route-9`` (trial 6 with its last swaps), as a new
stage of ``make top-eco`` after the last swaps (design review F9). On
``top-route-9`` the twelve flops of the four synchronizers were scan flops
on the chains, and the trace now fails there:

.. code-block:: text

   FAIL  reset synchronizers: 12 flops in 4 synchronizers, 12 on chains (u_apb_reset/stage_q[0]$_DFF_P_,
         u_apb_reset/stage_q[1]$_SDFF_PN0_, u_apb_reset/stage_q[2]$_SDFF_PN0_, u_apb_reset_core/stage_q[0]$_DFF_P_)

The stage (``eco_reset_scan.tcl``) ties each flop's ``SE`` and ``SI`` to a
new tie cell beside it, moves the chain element behind the flop onto the
net that fed its ``SI``, legalizes the tie cells with every other cell
locked, and routes the touched nets again. ``eco_reroute.tcl`` then looks
for nets beside the clock trunk once more (none were found in either
trial).

Trial 1: the first chain load moved
-----------------------------------

The first form moved the first load on each flop's output that leads to
the chain. On three flops that load was a hold buffer that also drives the
synchronizer's next stage: hold repair had put buffers on
``stage_q[0]`` to ``stage_q[1]`` of ``u_core_reset``, and the stitching had
hung the chain on them. Moving the buffer cut the synchronizer. The
detailed route of 37 nets took 1 h 23 min at four threads (54 violations
after the first pass, none after the fourth), since each pass still walks
the whole level. Sign-off found the cut and was stopped after 21 minutes:

.. code-block:: text

   FAIL  crossings    rst_n to u_core_reset.stage_q[0]: stage 1 of 2 (u_core_reset.stage_q[0]) must feed
                      one flip-flop of its own clock and nothing else, and feeds nothing
   FAIL  equiv        2 of 6612 registers' next states differ from the synthesised netlist:
                      u_core_reset.stage_q[1], u_core_reset.stage_q[2]
   FAIL  slack        hold/func/FF: -0.004315 ns, u_core_reset/stage_q[2]$_SDFF_PN0_/QN to
                      u_cfg/open_count_q[7]$_SDFFE_PN0P_/D; 2 of 15771 endpoints miss
   OPEN  gatesim      every test on the routed netlist fails on the bench's APB assertion

The hold miss has another cause: ``u_core_reset/stage_q[2]`` lost the wire
buffer of its chain branch, 67 um away, so its output is faster into the
core reset's own paths.

Trial 2: the chain's own branch moved
-------------------------------------

The stage now walks on from the flop's output past every repeater whose
output has other loads, and moves only a branch that serves the chain
alone, which is either the next scan pin or a buffer that drives nothing
else. On ``u_core_reset`` that is the last hold buffer of the chain's
branch behind ``stage_q[0]``, and the history flop's ``SI`` behind
``stage_q[1]``. It also swaps the twelve flops to RVT, so that the core
reset's paths from ``stage_q[2]`` keep their hold. The detailed route of 39 nets took
28 minutes at twelve threads, which the stage pins (64 violations after the
first pass, none after the fourth).

.. code-block:: text

   Reset scan: 12 synchronizer scan flops
   Reset scan: u_core_reset/stage_q\[0\]$_DFF_P_ taken off its chain, hold14327/A now on net17448, 2.5 um from its driver
   Reset scan: u_core_reset/stage_q\[1\]$_SDFF_PN0_ taken off its chain,
               u_history/g_slot\[8\].g_byte\[26\].byte_q\[5\]$_DFF_P_/SI now on net14326, 6.5 um from its driver
   Reset scan: u_core_reset/stage_q\[2\]$_SDFF_PN0_ taken off its chain, wire12327/A now on u_history/_1222_, 66.9 um from its driver
   Reset scan: 12 flops off the chains, 39 nets to route again

In the stage's own timing on the extracted wires (both corners in one
session, so an estimate beside sign-off), the new chain links hold by 15.2
ps or more, the core reset's path from ``stage_q[2]`` into
``u_cfg/open_count_q[7]`` by 3.0 ps, and its slowest setup path from there
has 69.3 ps.

Sign-off of the final stage
---------------------------

The whole recorded ``signoff run`` of trial 2 (69 minutes at twelve cores,
68 of them in the DRC deck) ends OPEN, as ``top-route-9`` did, and
``equiv``, ``crossings`` and ``slack`` pass again:

.. code-block:: text

   PASS  lock, size, placement, design, structure, grid, equiv, rtl, crossings, macros,
         parasitics, electrical, slack, corners, exceptions, clocks, constrained, sdc,
         routing, lvs, drc (245 of 1,225 windows)
   OPEN  bench, coverage, mutants, power, ir, goals   the workload rate (84.1%)
   OPEN  gatesim      22 of 24: only workload, on both netlists
   OPEN  levels       the lane's and the sequencer's recorded runs end OPEN
   figures: setup_slack_ns=0.006447 hold_slack_ns=7.5e-05 cell_area_um2=6311.7
            wire_length_um=6.0917e+05 timed_endpoints=47992 exceptions=14
   SIGNOFF OPEN ftc_top (not signed off): 21 passed

The gate-level ``reset_core`` run of the routed netlist now passes from
every random start, with the bench's ``scan_en`` pulse inside the power-up
reset. The own checks (``make top-flat-timing top-clock-tree top-cells
top-scan-chains top-scan-shift``) pass:

.. code-block:: text

   PASS  setup/func/slow: WNS 3.0 ps, TNS 0.0 ps
   PASS  hold/func/fast: WNS 0.1 ps, TNS 0.0 ps
   PASS  hold/shift/fast: WNS 0.5 ps, TNS 0.0 ps
   PASS  insertion: 546.3 ps at most, mean 507.3 ps, from clk, limit 595.0 ps
   PASS  skew: 97.8 ps over 22838 registers, limit 100.0 ps
   PASS  slvt: 1413 of 40115 cells, 3.5% (L 15455, R 23247, SL 1413), limit 32.0%
   PASS  reset synchronizers: 12 flops in 4 synchronizers, all off the chains with SE and SI tied low
   PASS  coverage: 22956 of 22956 scan flops on chains, 0 flops without scan
   PASS  balance: lengths 1428 to 1438, 0.7% apart
   scan_shift: ftc_top PASS, 16 chains flushed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-9``, trial 6, last swaps
     - ``top-route-10``, trial 2
   * - Setup, SS (sign-off)
     - +6.4 ps
     - +6.4 ps
   * - Hold, FF (sign-off)
     - +0.07 ps
     - +0.08 ps
   * - Flat setup, SS / hold, FF
     - +3.0 / +0.1 ps
     - +3.0 / +0.1 ps
   * - Reset synchronizer flops on chains
     - 12
     - 0 (12 tie cells added)
   * - Chain lengths
     - 1,434 to 1,438
     - 1,428 to 1,438
   * - Gate-level ``reset_core``, routed
     - passed (trial 4's netlist failed from starts 1 and 3)
     - passes from every start
   * - Wire length (sign-off)
     - 609,210 um
     - 609,168 um

What was not checked
--------------------

The bench-dependent checks fail on the workload rate at every level (design
review S8), so no run of the top can end better than OPEN. The DRC deck runs
on 245 sampled windows of 1,225. No test pattern was generated, so the
claim that the synchronized resets follow their pins during shift and
capture rests on the netlist's connections, not on a simulation with
``scan_en`` held high.
