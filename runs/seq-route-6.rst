seq-route-6
===========

The sequencer of commit ``d339448`` was laid out from synthesis to views
with ``make seq-synth seq-place seq-cts seq-grt seq-route seq-eco seq-final
seq-final-views`` (twelve threads), in a build folder of its own beside the
layouts of ``d6c5e51``. Synthesis gave 70,556 cells, 62,989 as the size
check counts them (limit 63,000).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - -48.8
     -
     - TNS -24,721 ps after the placement repair (``seq-route-5``: -33.5 ps)
   * - Clock tree and hold repair
     - -101.5
     - +9.8
     - the worst paths inside ``u_probe_q`` start 58 to 64 ps later on the
       tree than they end (``seq-route-5``: -74.1 ps)
   * - Global route and repair
     - -124.9
     - +9.7
     - 656,151 um of wire (``seq-route-5``: -112.7 ps)
   * - Detailed route
     - -127.7 (extracted)
     - +1.8
     - 25 min, 26.7 GB (``seq-route-5``: -107.2 ps)
   * - SLVT swaps
     - -7.7
     -
     - 23,450 of 78,169 logic cells (30.0%), the whole budget, TNS -17.0 ps

Setup and hold up to the global route are the flow's own figures after each
stage's repair, and the routed ones come from ``make seq-eco`` on the
extracted wires. The bulk round used its whole 30% and left -7.7 ps.

The first whole ``signoff run`` of this layout failed ``slack`` and
``electrical``: setup at SS -7.7 ps into ``u_report.fetch_room`` and six
more endpoints down to -0.07 ps (one of them the output
``probe_offset[3]``, -0.3 ps), hold at FF -0.7 ps from
``u_mbist.bist_addr[2]`` into the probe RAM's read address, and four pins
over the slew limit (up to 0.364 ns) behind one AO21 gate. It passed
``routing``, ``lvs``, ``equiv``, ``rtl``, ``crossings``, ``size`` and the
rest that ran before it was stopped. 61 Vt swaps, listed in
``flow/seq/eco_last_swaps.txt`` (59 of them by
``flow/scripts/last_swaps_list.tcl``, every R and L logic cell on the setup
paths within 3 ps of a miss on sign-off's wires), mend them without moving a
wire: in a timing session with sign-off's wires the swaps gave +3.7 ps of
setup at SS, +2.5 ps of hold at FF and no slew pin over the limit.

The recorded ``signoff run`` after the swaps ends OPEN with 21 checks
passed, among them ``slack`` (+3.7 ps setup at SS, +2.5 ps hold at FF),
``electrical``, ``size``, ``equiv``, ``rtl``, ``lvs``, ``drc`` and
``routing``. Only the checks that run the top testbench stay open on the
workload rate, and ``gatesim`` passes 22 of 24 (``workload`` fails from
every start, on its rate as in RTL).

.. code-block:: text

   SIGNOFF OPEN ftc_seq (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

The project's own checks ran on this layout after the swaps (``make -k
seq-flat-timing seq-clock-tree seq-cells seq-scan-chains seq-scan-shift``,
two threads). Every item passes but the clock tree, which misses its
insertion and skew limits by 5.8 ps and 0.9 ps:

.. code-block:: text

   PASS  setup/func/slow: WNS 3.7 ps, TNS 0.0 ps
   PASS  hold/func/fast: WNS 2.5 ps, TNS 0.0 ps
   PASS  hold/shift/fast: WNS 2.5 ps, TNS 0.0 ps
   FAIL  insertion: 225.8 ps at most, mean 203.6 ps, from clk, above 220.0 ps
   FAIL  skew: 40.9 ps over 10282 registers, above 40.0 ps
   PASS  slvt: 23510 of 78169 cells, 30.1% (L 11505, R 43154, SL 23510), limit 32.0%
   PASS  utilization: 56.2% of a 122.7 x 184.1 um core, target 54.0% within 5.0 points
   PASS  balance: lengths 1468 to 1469, 0.1% apart
   PASS  scan_in[6]: scan_in[6] -> scan_out[6] after 1469 cycles, inverted, as traced

The sequencer's abstract differs from that of ``seq-route-5`` only in its
Vt-implant obstructions, which reach 0.27 um higher; its pins and outline
are the same, so the top keeps its routing to them (run record
``top-route-11``).

Rebuilt on a new machine
------------------------

On 2026-12-28 the build folder was lost with the machine that held it, and
the sequencer was laid out again from the checkout at ``c626885`` with the
same ``make`` targets at twelve threads (95 min). Each stage read as above:
-127.7 ps and +1.8 ps on the extracted route, 23,450 SLVT swaps to
-7.7 ps, then the 61 listed swaps. Its ``signoff run signoff/ftc_seq.toml
-D root=build/seq -j 3`` (not recorded; 81 min beside the top's flow) ends
OPEN with 22 checks passed, ``record`` among them, and the figures of
``runs/signoff.csv`` unchanged: setup +3.719 ps at SS, hold +2.518 ps at FF,
70,549 cells from synthesis, 10,569.7 um2 of cells and 519,477 um of wire.
So the list ``flow/seq/eco_last_swaps.txt`` applies to a rebuild from this
checkout as it stands.
