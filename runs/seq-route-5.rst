seq-route-5
===========

The placed sequencer of ``seq-place-9`` (commit ``d6c5e51``, -33.5 ps) was
taken through the clock tree and global routing with ``make seq-cts
seq-grt`` (eight threads), detailed routing with ``make seq-route`` (twelve
threads), and the routed repair, fill, GDS and views with ``make seq-eco
seq-final seq-final-views`` (twelve threads), as ``seq-route-4`` was from
``seq-place-8``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS (ps)
     - Hold (ps)
     - Notes
   * - Placement
     - -33.5
     -
     - TNS -7,800 ps (``seq-place-9``)
   * - Clock tree and hold repair
     - -74.1
     - +9.7
     - 77,137 cells after the repair (``seq-route-4``: -70.6 ps)
   * - Global route and repair
     - -112.7
     - +10.0
     - no overflow, 644,216 um of wire, M3 at 53.0% (``seq-route-4``: -99.8 ps)

   * - Detailed route
     - -107.2 (extracted)
     - +3.8
     - 25,824 violations after the first pass, 0 after the last, 27 min on
       twelve threads, 27.0 GB (``seq-route-4``: -104.0 ps, 1 h 30 min on
       eight)
   * - SLVT swaps
     - +0.8
     -
     - 23,184 of 77,280 logic cells (30.0%), in one round, TNS 0

Setup and hold up to the global route are the flow's own figures after each
stage's repair, and the routed ones come from ``make seq-eco`` on the
extracted wires. The stages come out within 4, 13 and 4 ps of
``seq-route-4``. The routed repair swapped its whole 30% budget, as on
``seq-route-4``. ``make seq-final`` and ``make seq-final-views`` then wrote
the GDS and the three corners' views.

The first whole ``signoff run`` failed only ``slack``: output setup -4.2 ps
at SS at ``wr_slot[3]``, and hold -0.9 ps at FF on the scan link from
``u_obj_state.rec_entry[12]`` to ``rec_entry[10]`` and -0.3 ps from port
``beat_obj[3]`` to ``u_track.beat_low_hot[4]``. Five Vt swaps, listed with
their reasons in ``flow/seq/eco_last_swaps.txt`` and applied by ``make
seq-eco`` on the routed stage, mend them without moving a wire. The paths
through the two hold buffers keep 132.8 and 53.1 ps of setup.

.. code-block:: text

   _067962_     INVx1  R -> SL    output setup at wr_slot[3]
   place21589   BUFx6f R -> SL
   output661    BUFx2  R -> SL
   hold27562    BUFx2  SL -> R    hold on the scan link into rec_entry[10]
   hold27372    BUFx2  SL -> R    hold from beat_obj[3]

The recorded ``signoff run`` after the swaps (twelve jobs, about 20
minutes) ends OPEN with 21 checks passed, among them ``slack`` (+3.6 ps
setup, +1.6 ps hold), ``electrical``, ``equiv``, ``rtl``, ``lvs``, ``drc``
(50 of 247 windows) and ``routing``. Only the checks that run the top
testbench stay open on the workload rate, and ``gatesim`` passes 22 of 24
(``workload`` fails from every start, on its rate as in RTL).

.. code-block:: text

   SIGNOFF OPEN ftc_seq (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir

The project's own checks ran on this layout after the swaps
(``make -k seq-flat-timing seq-clock-tree seq-cells seq-scan-chains
seq-scan-shift``, two threads, 9 min 30 s). Every item passes but the clock
tree, which misses its insertion and skew limits by 9.6 ps and 3.3 ps, as
``seq-route-4`` did (231.0 ps and 42.9 ps):

.. code-block:: text

   PASS  setup/func/slow: WNS 3.7 ps, TNS 0.0 ps
   PASS  hold/func/fast: WNS 1.6 ps, TNS 0.0 ps
   PASS  hold/shift/fast: WNS 1.6 ps, TNS 0.0 ps
   FAIL  insertion: 229.6 ps at most, mean 201.4 ps, from clk, above 220.0 ps
   FAIL  skew: 43.3 ps over 10278 registers, above 40.0 ps
   PASS  slvt: 23185 of 77280 cells, 30.0% (L 11434, R 42661, SL 23185), limit 32.0%
   PASS  utilization: 55.9% of a 122.7 x 184.1 um core, target 54.0% within 5.0 points
   PASS  balance: lengths 1468 to 1469, 0.1% apart
   PASS  scan_in[6]: scan_in[6] -> scan_out[6] after 1469 cycles, inverted, as traced

The bist mode reads as func (+3.7 ps setup, +1.6 ps hold), shift holds by
1.6 ps at FF, and all seven chains of 1,468 to 1,469 flops (10,278 scan
flops, none off a chain) are flushed.

.. image:: seq-route-5.png
