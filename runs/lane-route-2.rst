lane-route-2
============

The routed lane of ``lane-route-1`` missed setup at SS by 10.3 ps on 26 input
paths, each a port buffer and four or five hold buffers in RVT. The ECO stage
(``make lane-eco``) repairs them on the routed database. It extracts the
routed wires, reads them back for each corner, and lets ``repair_timing``
swap Vt alone on the setup side, with a 5 ps margin, before it repairs hold.
A Vt twin has the same footprint and pins, so no wire has to move. It swapped
73 cells from RVT to LVT and found no hold miss after them. Because the
incremental router drops the wires of every net on a swapped cell, the swaps
are written to a list and applied to the routed stage in a session of their
own (``eco_swaps.tcl``), where the wiring stays as routed.

.. code-block:: text

   ECO: before the repair
   worst slack max -10.9
   worst slack min 5.6
   [INFO RSZ-0051] Resized 73 instances: 0 up, 0 up match, 0 down, 73 VT
   [INFO RSZ-0033] No hold violations found.
   ECO: 73 Vt swaps, 0 nets on new or moved cells
   SIGNOFF OPEN ftc_lane (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Earlier tries did not stand. Timed on the wires straight from extraction,
the fast corner read hold 18 ps worse than sign-off, so the full repair took on
707 hold endpoints, the legalizer moved cells around the new buffers, and
incremental global routing stopped on congestion, once with 3,652 nets to
route again and once with 1,779. Vt swaps made before incremental routing was
opened crashed in the router's callbacks. Made inside it, they left 142 port
nets (``win_data``, ``cfg_data``) without wires, which sign-off found as
opens in ``lvs`` and as nets without parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-1
     - lane-route-2
   * - Setup slack, SS (ps)
     - -10.3
     - 5.7
   * - Setup TNS, SS (ps)
     - -99.6
     - 0
   * - Hold slack, FF (ps)
     - 6.9
     - 6.9
   * - Shift setup slack, SS (ns)
     - not read
     - 2.74
   * - Clock latency, SS mean (ps)
     - not read
     - 200.7
   * - Clock skew, port skew (ps)
     - not read
     - 31.5, 21.7
   * - Clock slew, TT (ps)
     - not read
     - 28.4
   * - Router violations, drc
     - 0, pass
     - 0, pass
   * - Cell area (um2), utilization
     - 2,288, 53.7%
     - 2,288, 53.7%
   * - SLVT share
     - 0%
     - 0%
   * - Scan chains (flops)
     - 787, 787
     - 787, 787

The wire length is 117.5 mm (M2 28.3, M3 43.8, M4 33.0, M5 7.2, M6 5.2) with
no signal above M6. The four SRAM clock pins arrive at 206 to 210 ps at SS,
within the registers' 179 to 211 ps. Sign-off passes ``slack``, ``clocks``,
``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``placement``, ``macros``, ``grid``,
``routing``, ``lvs`` and ``drc``. The window bytes 43 to 47 that the lane
never compares are listed as unread inputs in its sign-off configuration.
``antenna`` is not applicable, since the kit has no antenna rules. The
routed lane is shown in ``lane-route-2.png``.

The views for the top (``ftc_lane.lef``, ``ftc_lane_slow.lib``,
``ftc_lane_fast.lib``) were written from this database with ``make
lane-final-views``, one corner a session, from the extracted wires with the
clock propagated and without the driving cells. The hit outputs leave 344 ps
after the clock pin at SS and 202 ps at FF.

Open after this run, each with a row in ``signoff/pending``: the top bench's
workload test fails on its beat rate (76.1% against 99%), so ``coverage``,
``mutants``, ``power`` and ``ir`` have no figure. Every gate-level run stops at
0 ns on an assertion of the sequencer, before the lane's netlist does
anything. ``runs/signoff.csv`` has no lane row yet. The typical-corner view
that the top reads (``ftc_lane_typ.lib``) was not written. The chains were
traced through their buffers by a script, and no shift simulation has run.
Note that the floorplan check's chain trace follows only the first buffer on
a net, so on the routed database it stops early (170 and 24 flops). It is
correct on the placed database, which is what CI checks.

Rebuilt on a new machine
------------------------

On 2026-12-28 the build folder was lost with the machine that held it, and
the lane was laid out again from the checkout at ``c626885`` (RTL of
``d339448``) with ``make lane-place lane-cts lane-grt lane-route lane-eco
lane-final lane-final-views NUM_CORES=4`` (36 min). The routed repair read
the same -10.9 ps and made the same 73 Vt swaps. Its ``signoff run
signoff/ftc_lane.toml -j 3`` (not recorded) ends OPEN with 22 checks passed,
``record`` among them, and the figures of ``runs/signoff.csv`` unchanged:
setup +5.717 ps at SS, hold +6.915 ps at FF, 13,392 cells from synthesis,
2,288.45 um2 of cells and 117,532 um of wire.
