top-route-2
===========

This run takes the top from placement into detailed routing with the present RTL, the
routed lane (``lane-route-2``) and the placed sequencer of this commit, whose
clock pin stands at the middle of its south edge. It fixes the channel, the
clock trunk and the register trees, and the hold and global-route troubles of
``top-route-1``. A first pass on the sequencer views of ``seq-place-4``
served to develop the clock scripts and is quoted where it shows a cause.

The sequencer views come from its placement and carry no clock tree, so the
copies that the top reads carry the routed lane's clock pin capacitance
(7.7 fF at SS, 8.7 fF at FF) in place of the whole placed clock net (4.65 pF
at SS). The trunk gives the sequencer's pin the planned 200 ps as a delay
branch, as in ``top-route-1``. The copies were edited by hand in the build
folder for this run; ``make`` does not make them, and the routed sequencer
views will replace them.

Channel
-------

``place_macro`` snaps a macro's origin west onto its pin tracks, so the
sequencer, placed one channel from the east end of its slice, stood 0.03 um
farther from lanes 0 and 2. The floorplan now places it from the west edge
of the lanes as placed, and steps it east by whole M5 pitches (0.048 um)
until the channel is no wider than 12 um. It stops if the channel is still
wider. The sequencer outline of this commit needed no step.

.. code-block:: text

   Channel: sequencer 12.000 um from lanes 0 and 2 (limit 12.0)

Clock trunk and register trees
------------------------------

In ``top-route-1`` one tree served all of the top's registers from the
corner pin, across 500 um of die. Its leaves arrived 519 to 635 ps after the
pin, so the trunk had to hold the lane pins back to about 420 ps, and 1,729
delay buffers evened out the leaves. The top's registers are now split into
regions before the tree builder runs. Square tiles of 60 um with at least 8
clock loads (registers and clock gates) seed the regions, six passes move
each load to its nearest centre, and a region buffer stands at the middle of
each region. The tree builder then builds a small tree below each of the 11
region buffers, 92 to 335 ps deep. Every clock gate is an LVT ICGx2 from
the start of the stage, because the synthesized RVT ICGx1 took 73 ps with a
128 ps slew into the tree below it.

The trunk is now a spine of three BUFx24 along the south edge, one every
137 um, in place of nine BUFx12f every 70 um. Each partition pin and region
buffer hangs on the spine net that passes its column. A branch that starts
less than half a span north of the spine has no tap buffer of its own. In
this run the riser below a south lane drove the north lane's pin directly,
which global routing showed to be a mistake (see below). Leaves are evened out only inside a region and only where no clock gate
stands above them, so a gate's clock pin stays with its registers.

The trees are timed with their wires estimated as M5, as they are built,
and the trunk as M7, where it is routed. The balance keeps each register's
offset from its region buffer at the M5 estimate and times the trunk up to
that buffer at M7. With one estimate for both, the lane pins moved 75 to 90
ps against the registers between M5 and M7.

.. code-block:: text

   Clock trunk: region trees (ps) 5 180.8, 0 284.1, 7 235.4, 6 335.4, 9 245.9, ...
   Clock trunk: pins 320.3 to 324.4 ps, spread 4.0 ps (limit 20), trunk 324.4 ps (limit 330)
   Clock trunk: top registers 484.7 to 535.1 ps, mean 511.9 ps against 517.0 ps (pin mean plus 194.7)
   Clock trunk: insertion to the latest register 539.0 ps (limit 595), 140 delay buffers

Hold
----

A count of the endpoints under the 10 ps margin before repair, on the tree
of the first pass, shows where the hold buffers went.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Under 10 ps
     - Negative
   * - Top flop ``SI`` (scan links)
     - 3,767
     - 846
   * - Top flop ``D``
     - 717
     - 316
   * - Sequencer inputs
     - 388
     - 382
   * - Lane inputs
     - 6
     - 5

Of 4,878 endpoints, 1,549 failed hold and 3,329 met it with less than the
10 ps margin. A scan link runs from ``QN`` straight into ``SI``, and with 8
ps of hold uncertainty and up to 9 ps of hold time at a slow leaf clock edge,
a link within one leaf has only a few picoseconds to spare. The repair gave
such a link a buffer, so most of the 7,286 hold buffers of the first pass
(8,245 in ``top-route-1``) sat on scan links that already met hold. The top
now repairs hold to 4 ps over the uncertainty, which left 2,751 endpoints
and 4,694 buffers.

The partitions add a second cause. The top balances its registers at SS to
the pin arrival plus the insertion in the partitions' slow views. At FF the
top's trees scale to about half their SS delay, and the lanes' trees and
the trunk to about two thirds, so the lane registers arrive about 65 ps
after the top's at FF. The sequencer's delay branch of BUFx2 cells behaves
in the same way, and its window inputs made up the 388 sequencer endpoints.

.. code-block:: text

   SS: lane pins 320.8 to 324.8 ps, sequencer 556.8 ps, top registers mean 483.4 ps
   FF: lane pins 191.2 to 217.1 ps, sequencer 287.4 ps, top registers mean 256.6 ps

Global route
------------

The first pass overflowed as ``top-route-1`` did. After 30 iterations the
router dropped the double spacing from ``clk_trunk_0`` and from the tree
builder's root nets (``GRT-0273``), and 292 gcells were still over after 55
iterations, all in the segment region west of x = 160 um. The tree builder
puts its double spacing on the root net of every tree, and with one tree
behind each of the 384 history byte gates that came to 872 nets in the
densest part of the die. The hook before global routing now takes the rule
off every net but the trunk. With that and the smaller hold repair, global
routing ended without overflow after 16 iterations. The stage also accepts
overflow now and leaves it to the detailed router, so that a few gcells over
no longer stop the flow without guides.

.. code-block:: text

   Clock layers: 2185 clock nets routed as signals, the trunk on M6 and M7
   Clock layers: double spacing taken off 870 tree nets
   Total          7803836       1109743           14.22%             0 /  0 /  0

Timing at global route is far worse than after the tree. The guides show
why: the net from the riser below lane 1 to the clock pin of lane 3 is a leaf
net, which the router does not keep on M6 and M7, and it runs west round
lane 1 through the channel on M2 to M4. With the routed parasitics the pins
of lanes 2 and 3 arrive at 438 ps against 291 ps for lanes 0 and 1, so every
path into the north lanes loses 145 ps of hold and every path out of them
as much setup. The worst path runs from ``u_lane3/hit_align[2]`` into
``u_merge/mhit_rule[6]`` (-435.6 ps), with 536 ps on the hit wire, which also
goes round lane 1 on the lower layers. The trunk script now ends each
branch to a north lane in a driver beside its pin again, so that the net
across the south lane is not a leaf. On the tree of the first pass that
gives 326.1 to 335.9 ps at the pins (6 ps over the budget) and 546.2 ps of
insertion. It has not been through global routing.

.. code-block:: text

   global route: u_lane0 293.3, u_lane1 290.7, u_lane2 437.9, u_lane3 438.2, u_seq 563.9, top registers mean 488.0 (SS)
   wns max -435.57
   tns max -9722.51
   hold violation count 4

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-route-1``
     - First pass
     - ``top-route-2``
   * - Sequencer to lanes 0 and 2 (um)
     - 12.03
     - 12.000
     - 12.000
   * - Trunk to the lane pins, SS (ps)
     - 418.8 to 427.1
     - 324.2 to 328.4
     - 320.3 to 324.4
   * - Top registers, SS (ps)
     - 604.9 to 630.5
     - 491.1 to 543.7
     - 484.7 to 535.1
   * - Insertion to the latest register (ps)
     - 630.5
     - 543.7
     - 539.0
   * - Delay buffers on the clock
     - 1,729
     - 114
     - 140
   * - Hold endpoints and buffers after the tree
     - 5,563 and 8,245
     - 4,879 and 7,286
     - 2,751 and 4,694
   * - Setup WNS after the tree (ps)
     - -183.9
     - -87.3
     - -63.9
   * - Clock-gate ``ENA`` in ``u_report_buf`` (ps)
     - -183.1
     - not read
     - -18.0 to -49.7
   * - Global route overflow
     - overflow, stopped
     - 292 gcells after 55 iterations, stopped
     - 0 after 16 iterations
   * - Setup WNS and TNS at global route (ps)
     - not reached
     - not reached
     - -435.6 and -9,722.5
   * - Hold buffers at global route
     - not reached
     - not reached
     - 1,219 (4 endpoints left)

.. list-table::
   :header-rows: 1

   * - Stage of ``top-route-2``
     - Run time
   * - Placement
     - 19 min 10 s
   * - Clock tree and repair
     - 9 min
   * - Global route and repair
     - 76 min 39 s (55 min of it hold repair)
   * - Detailed route
     - first pass 56 min (20,499 violations), stopped in the second

The worst setup after the tree is the scan enable into ``u_lane3``. It was
17.2 ps short at placement with ideal clocks. Sign-off holds ``scan_en`` by
case analysis, but the flow times it against the mean clock arrival. Into the
``apb_clk`` flops it was 87 ps short in the first pass under the bound meant
for the APB handshake, which the flow constraints now leave out with their
reason. The clock gates of the report buffer lose their ``ENA`` margin
because ``rep_ready`` counts from the mean clock arrival and the gate's own
clock pin stands one gate and one buffer level ahead of it.

Routing, fill and GDS
---------------------

Detailed routing of this database started at 18:20 UTC with four threads.
Its first pass ended at 19:16 with 20,499 violations, and it stopped in
the second pass (10% done), because the north lanes' clock branches found
below make this database's timing not worth finishing.
Fill, the final report, the GDS merge and the router's DRC count are not
reached here. A copy of global routing without its timing repair (WNS
-602.3 ps, 473 hold endpoints) went into detailed routing first and was
stopped in favour of this one. Sign-off and the own checks were not run.

Open
----

* The north lanes' clock branches are fixed in the trunk script but not yet
  through global routing, and the trunk then measures 335.9 ps against 330.
* Signals between lane 3 and the strip go round lane 1 on the lower layers
  at global route, which costs the hit paths into ``u_merge`` about 400 ps.
  The router needs to be held to M7 over the lanes for them.
* At FF the lane and sequencer registers arrive about 60 ps after the top's,
  because the trunk balances at SS only. The hold repair covers it with
  buffers on the partition inputs.
* The ``ENA`` checks of the report buffer's gates and the scan enable into
  ``u_lane3`` miss after the tree.
* The sequencer view has no tree and a copied clock pin capacitance, so every
  figure at its interface waits for its routed views.
* Hold is repaired to 4 ps over the uncertainty instead of 10 ps. Whether
  that holds at sign-off is not checked.
