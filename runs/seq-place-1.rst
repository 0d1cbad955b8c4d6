seq-place-1
===========

The sequencer was synthesized and placed at full size (66,021 cells, 8,632
scan flops, seven SRAMs) with the flow constraints and the setup repair after
``repair_design``. Timing was read at the slow corner with 5% OCV and 25 ps of
setup uncertainty, ideal clocks.

.. code-block:: text

   [INFO RSZ-0099] Repairing 4957 out of 4957 (100.00%) violating endpoints...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Timing: setup WNS -717.4 ps, TNS -2629653 ps, hold WNS -9.4 ps, over both corners
   Cells: 74801 placed, 8632 flops, 0.0% SLVT, 9437 um2 cells, 2047 um2 macros
   Utilization: 52.3% of 21957 um2 core
   Total          2679699        725895           27.09%             0 /  0 /  0

The misses are in the RTL, not the floorplan. The worst path runs from
``u_probe_q.tail[2]`` to ``u_probe_q.slot_state[573]`` through 26 levels of
logic (36 cells, 10 of them buffers) and arrives at 1,550 ps against 833 ps
required. The tracker has two more of the same depth at global placement:
``u_track.alloc_obj[1]`` to ``u_track.closed[51]`` (26 levels, -941 ps) and
``u_track.alloc_line[0]`` to ``u_track.mir_bottom[63]`` (25 levels, -754 ps).
Of the 400 worst endpoints at global placement, 320 are ``slot_state`` bits,
60 are ``closed`` bits, 15 ``u_report.sent`` and 4 ``u_report.credits``. The
limit for 888.9 ps at the slow corner is about 18 levels, so each of these
paths needs a pipeline stage or a narrower decode in the RTL. SLVT was not
tried, because it cannot recover 717 ps.

The global router reports no overflow (M3 at 49% of its tracks), and the
placement fills the core evenly under the register files
(``seq-place-1.png``, cell density). The floorplan's own sizing pass took
6.5 minutes, because one NAND2 drives the 160 write-mask pins of the probe
RAMs before ``repair_design`` buffers it.

Not checked: hold with a clock tree (the -9.4 ps is with ideal clocks), the
power grid's drop and the router's DRC. The sequencer's views for the top
were written from this placement, so its port arcs are usable while its
internal paths are not closed.
