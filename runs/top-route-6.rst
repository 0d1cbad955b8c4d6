top-route-6
===========

This run takes three fixes from ``top-route-5``: a calibrated estimate of
the clock trunk, a strip and a channel buffer for every north lane input,
and a trunk width that the layers' width table allows (design review F5).
It starts from the floorplan of ``top-route-5`` (same netlist, same
partition views). The first two fixes were judged at global route in two
trials; the placement of the second trial was then taken, and the clock
tree, global and detailed routing were run again on it with the new trunk
width.

Clock trunk estimate
--------------------

On the global routes of ``top-route-5`` the report buffer's registers were
clocked 387 ps after the corner pin, against 525 ps that the trunk script had
balanced them to, and setup from ``rep_ready`` into them missed by 49 ps
before repair. The region trees agreed with their estimate within a few ps.
The difference lay in the spine: each span of 137 um took about 40 ps less on
the global routes than estimated, so the east regions and the lane pins came
out early, the more so the further east. The trunk is routed at double width
and spacing on M6 and M7, and the script estimated it at the width of M7.

The same tree of ``top-route-5`` was timed on three wire estimates and on its
global routes (pins in ps from the corner pin, slow corner):

.. list-table::
   :header-rows: 1

   * - Trunk wires
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_seq``
   * - M7 (12.5 ohm/um, 0.147 fF/um), as balanced
     - 338.7
     - 348.3
     - 345.4
     - 334.6
     - 342.1
   * - half the resistance of M7, 0.147 fF/um
     - 292.5
     - 288.7
     - 293.2
     - 266.2
     - 320.6
   * - half the resistance of M7, 0.170 fF/um (taken)
     - 304.7
     - 302.7
     - 307.4
     - 282.5
     - 327.9
   * - global routes
     - 301.9
     - 298.6
     - 304.8
     - 277.8
     - 331.9

The trunk script now estimates the trunk at 6.27 ohm and 0.170 fF a micron.
Balanced on that estimate, the tree of this run puts the five partition pins
at 282.7 to 288.4 ps (budget 330 ps, before 335.3 to 348.1 ps), the top's
registers at 450.6 to 517.1 ps (mean 477.7 ps against 481.9 ps), and the
latest register at 517.1 ps against 564.9 ps.

A second approach was tried first and dropped: measuring each branch on the
global routes and inserting delay buffers there, with incremental global
routing. Each BUFx2 read 35 to 70 ps on the routes instead of about 20 ps,
the pins overshot by up to 133 ps, and the following timing repair stopped
with EST-0104 (inconsistent parasitics state).

Repeaters at the north lanes' inputs
------------------------------------

After global placement, every input of lanes 2 and 3 except ``clk`` and
``scan_en`` gets a BUFx4f in the channel just below its pin (938 buffers).
932 of them were left after the timing repairs in the first variant.

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - ``top-route-5``
     - ``top-route-6``
   * - Worst setup before repair
     - -49.4 ps
     - -30.2 ps
   * - Worst setup after repair
     - -38.9 ps (``rep_ready`` into ``u_report_buf``)
     - -16.8 ps (``rep_ready`` into ``u_report_buf``)
   * - Hold after repair
     - +7.7 ps, 540 buffers
     - +7.5 ps, 1,061 buffers
   * - Hold buffers after the tree
     - 6,271
     - 5,571
   * - Pins over the slew limit
     - 531, of which 312 window pins of lanes 2 and 3
     - 437, of which 2 pins of lanes 2 and 3 and 265 repeater inputs
   * - Overflow
     - 0
     - 0

The north lanes' pins now get a clean edge, so a slow window bit is timed
in the top's cells, which sign-off sees, and not hidden in the lane's view.
The long wires themselves were no better. Each still ran from a BUFx3 in the
strip to a south lane's pin and up to a repeater in the row channel, on M2
to M6 through the channel between lanes 0 and 1, with no M7 (for example
98, 177, 127, 27 and 100 um of guides on M2 to M6 for the input of
``lane_repeater_205``), although M7 was 5.5% used. The worst repeater input
read 964 ps of slew. Over a lane only M7 is open, and the router's
two-dimensional stage goes round that narrow capacity.

A second variant (taken) puts a BUFx6f in the strip just below the south
lane, in line with each pin, ahead of the repeater, so that the rise over
the south lane is a net of two pins:

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - Repeater beside the pin
     - Pair of strip and channel buffers (taken)
   * - Worst setup
     - -16.8 ps
     - -5.2 ps
   * - Hold
     - +7.5 ps, 1,061 buffers
     - +6.9 ps, 814 buffers
   * - Pins over the slew limit
     - 437, 265 of them repeater inputs (worst 964 ps)
     - 278, 140 repeater inputs (worst 556 ps) and 11 lane pins
   * - Worst slew
     - ``lane_repeater_205/A``, 964 ps
     - ``u_apb/place9004/A``, 628 ps
   * - Guides of the 938 rising nets
     - not measured
     - M7 32,028 um, M2 to M6 138,318 um
   * - M7 usage
     - 5.5%
     - 5.9%

The rising nets still take the channels for most of their length, so the
slew limit is not met at this stage either. The remaining remedy inside the
top is a routing rule that keeps these nets on M7, which the global router
offers only by layer range for all signals or all clocks.

Trunk width
-----------

The DRC deck on ``top-route-5`` flagged the trunk's 0.064 um wires on M6
and M7 (M6.W.3, M7.W.3), since those layers allow widths of 0.032, 0.16,
0.288 um and up. The trunk now takes 0.16 um at 0.072 um spacing, and the
trunk script estimates it at a fifth of the resistance of M7 with the same
0.170 fF a micron. The global router scales a rule's resistance by its
width and keeps the layer's capacitance, so the estimate was expected to
follow the global routes as before. The clock tree and global routing were
run again on the placement of the second trial.

.. list-table::
   :header-rows: 1

   * - Slow corner (ps)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_seq``
   * - Pins on the trunk's estimate, as balanced
     - 238.3
     - 244.8
     - 256.4
     - 238.0
     - 237.7
   * - Pins on the global routes
     - 212.8
     - 218.9
     - 229.6
     - 213.8
     - not measured

On the trunk's estimate the pins lie 18.7 ps apart (limit 20) with the
latest at 256.4 ps (budget 330), the top's registers at 410.5 to 480.3 ps
(mean 437.5 ps against 439.9 ps), with 51 delay buffers. The global routes
put the lane pins 24 to 27 ps earlier than the estimate, so at this width
the estimate's capacitance is too high. It was not calibrated again for
this run.

.. list-table::
   :header-rows: 1

   * - After global route and its repair
     - Second trial (0.064 um trunk)
     - This run (0.16 um trunk)
   * - Worst setup
     - -5.2 ps
     - -61.9 ps (``u_lane3/win_data[257]``), 13 endpoints
   * - Hold
     - +6.9 ps, 814 buffers
     - +7.3 ps, 922 buffers
   * - Pins over the slew limit
     - 278
     - 474 (worst ``u_apb/_1186_/A1``, 1,276 ps)
   * - Wire length
     - 731,081 um
     - 747,680 um
   * - Overflow
     - 0
     - 0

The same netlist and placement came out worse at global route. The tree
differs (a faster trunk and other delay buffers), and so do the hold
buffers and the global routes. The cause of the larger slew misses was not
traced. The worst path runs from the cutter's window register through a BUFx3 that
reads 208 ps into the strip buffer of lane 3's input. It was taken to
detailed routing nonetheless, since the routed repair had closed a larger
miss in ``top-route-5``.

Detailed route and routed repair
--------------------------------

Detailed routing took 1 h 28 min at twelve threads (26.5 GB peak) and left
two violations, both M6 shorts against the sequencer's abstract at its east
edge (x = 210.26 um), as in ``top-route-5``: ``win_data[279]`` and
``net9140``. The routed wire length is 662,583 um (``top-route-5``:
647,773 um).

The routed repair starts with the SLVT round. Timed on the routed wires in
the flow, setup read -82.6 ps (TNS -1,509.0 ps) and hold -23.4 ps at FF. 413
SLVT swaps took setup to +8.3 ps in the flow's timing.

A partial ``signoff run`` (no DRC, no checks that need the bench) on the
stage after the SLVT round gave:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - ``top-route-5`` (after its hold swaps)
     - ``top-route-6`` (after its SLVT round)
   * - Setup, worst
     - met
     - -9.6 ps at SS, ``rep_data[11]`` from the report buffer
   * - Hold at FF
     - -5.1 ps, 20 endpoints
     - -29.3 ps, 484 endpoints (worst ``rep_ready`` into the report buffer)
   * - Hold at SS and TT
     - met
     - -9.6 ps and -19.5 ps
   * - Pins over the slew limit at SS
     - 755 (worst 1.161 ns at ``u_lane3/win_data[186]``)
     - 435 (worst 0.724 ns at ``u_apb/_1186_/A1``)
   * - Mean clock arrival at the registers, SS
     - 487.5 ps
     - 412.6 ps
   * - Clock skew among the top's registers
     - 78.6 ps
     - 111.1 ps
   * - Port registers' arrival from the mean (limit 44.4 ps)
     - 33.7 ps
     - 58.9 ps at FF, 46 of 407 registers over (``clocks`` fails)
   * - Routing
     - 2 M6 shorts at the sequencer's edge
     - 2 M6 shorts at the sequencer's edge

The repeater pairs took the slew misses from 755 to 435 pins and the worst
from 1.16 to 0.72 ns, but the new trunk broke two things that passed in
``top-route-5``: the top's registers now spread over 111 ps, and the port
registers (the segment stage, the history and the report buffer) lie up to
58.9 ps from the mean, against 5% of the period. The worst hold misses
follow that spread: ``rep_ready`` into the report buffer's credit register,
and the segment stage and the history into the cutter's line registers.
The trunk was balanced on an estimate that put the lane pins 24 to 27 ps
late, and the trunk script balances each region's mean, not the port
registers. The next run must calibrate the estimate at this width and hold
the port registers to the mean.

.. image:: top-route-6.png

The routed top after its SLVT round. The vertical wires over the south
lanes are the north lanes' inputs rising from the strip buffers to the
channel buffers.

DRC and own checks
------------------

The DRC deck, run on its own on the same stage, drew the same 245 of the
die's 1,225 windows as for ``top-route-5`` and found no marker outside the
rules that stock blocks break too. The 36 width markers of the 0.064 um
trunk are gone (design review F5).

The own checks ran on the same stage with the partitions' final netlists
and parasitics:

.. code-block:: text

   PASS  insertion: 499.8 ps at most, mean 437.7 ps, from clk, limit 595.0 ps
   FAIL  skew: 140.4 ps over 22838 registers, above 100.0 ps
   PASS  slvt: 413 of 38187 cells, 1.1% (L 15759, R 22015, SL 413), limit 32.0%
   PASS  channels: 6 channels of at most 12.0 um
   FAIL  chains: scan_in[6] forks after 0 flops, into u_lane3, u_seg_in/skid_q[0]$_DFF_P_; ...
   FAIL  coverage: 18876 of 22968 scan flops on chains, 0 flops without scan

Flat, the top's registers arrive at 359.4 to 470.5 ps (mean 412.6 ps), the
lanes' at 457.4 to 490.0 ps on average and the sequencer's at 428.4 ps, so
skew across levels is 140.4 ps (``top-route-5``: 78.6 ps). Taking the
lanes' own insertion (200.7 ps mean), the lane pins are reached at about
257 to 289 ps, later than both the trunk's estimate (238 to 256 ps) and
the global routes (213 to 230 ps), the more so for the east lanes. The
global router's estimate of a wide wire scales only its resistance, and
sign-off's extraction does not follow it, so the trunk must be calibrated
against extracted wires, not global routes.

The pins were timed on sign-off's extracted wires of this stage, and the
tree as built (before its repairs) on three estimates:

.. list-table::
   :header-rows: 1

   * - Slow corner (ps)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_seq``
   * - Extracted, sign-off's SS parasitics
     - 257.9
     - 286.5
     - 276.8
     - 288.9
     - 233.0
   * - A fifth of M7's resistance, 0.170 fF/um (as balanced)
     - 239.1
     - 246.0
     - 256.4
     - 238.0
     - 241.1
   * - 9.0 ohm/um, 0.170 fF/um
     - 290.8
     - 313.6
     - 315.2
     - 316.0
     - 263.0
   * - M7's own RC (12.5 ohm/um, 0.147 fF/um)
     - 303.3
     - 330.9
     - 328.8
     - 335.6
     - 267.2

Only M7's own RC keeps the pins' order and spacing: it runs 34 to 52 ps
slow at every pin, where the estimate that was used runs 8 ps slow at the
sequencer and 51 ps fast at lane 3. The trunk script now estimates the
trunk with M7's own RC again, as in ``top-route-5``, whose skew across
levels passed.

Lane 3's two scan chains are on no top chain (design review F6). The
stitching follows each scan input through at most eight buffers, and
placement had put more than that between ``scan_in[6]`` and lane 3 once the
buffer pairs were added, so the stitching took both chains as free. The
walk now goes up to 64 buffers, and the stitching stops with an error when
a partition's scan input lies on no top chain. The sign-off run does not
trace chains, and ``equiv`` compares with ``scan_en`` at 0, so only the
own check saw it.

Buffer round
------------

The buffer round after the swaps repairs slew first (115 buffers on 434
nets, 9 cells resized) and then hold (617 endpoints, 1,265 buffers with a
4 ps margin), and routes again. Its first run routed only the 3,237 nets on
new or moved cells: the detailed router counted 611,925 violations a fifth
of the way through its first pass, as it had on ``seq-route-3``, and the
run was stopped. The round now routes every net again from the updated
guides. Its second run was stopped by the kernel for memory sixteen minutes
into the detailed route, beside the sign-off run above and the DRC deck.
The third ran beside the placement of ``top-route-7`` and routed the level
again in about 85 minutes at twelve threads (27.5 GB peak). It left the
same two M6 shorts against the sequencer's abstract, on the same nets, so
routing such a net again does not clear it. The flow's timing on its
extracted wires:

.. code-block:: text

   ECO: after the repair
   worst slack max -165.3
   worst slack min -1.3
   tns max -2486.1

Hold went from -23.4 to -1.3 ps, but setup fell from +8.3 to -165.3 ps:
the new routes and buffers undo what the SLVT round chose on the old ones.
The buffer round must come before the SLVT round, or be followed by one,
and neither order has been run. This stage has lane 3's scan fault, so no
sign-off run was made on it.

Not checked
-----------

No sign-off run exists of a stage after the buffer round, and its worst
setup paths were not read. Flat timing and the scan shift run were not run
on this level. The trunk's estimate at 0.16 um was
not calibrated again. Placement of the second trial took 11 minutes; the
tree took 9 minutes and global routing with its repair 33 minutes at eight
threads.
