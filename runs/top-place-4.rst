top-place-4
===========

Global placement and ``repair_design`` passed with only the segment fence,
the L of 7,020 um2 under the sequencer (13.2 um tall) and along its west
side (26.6 um wide). Setup repair then stalled on the cutter, and detailed
placement could not legalize the fence.

.. code-block:: text

   1080* |  116 |  369 |  137 |  37 |  19 |  +0.0% | -920.361 | -25459.0 | -1528731.8 | 5033 | u_cutter/line0_q\[126\]$_DFF_P_/D
   [ERROR DPL-0017] cannot place instance u_seg_in/delay_data_q\[158\]$_DFF_P_.

The worst path runs from ``u_seq/probe_slot0[3]`` through the cutter's slot
decode to ``u_cutter/line0_q[126]``. Only four of its 25 cells are logic, and
the rest are buffers on about 300 um of wire, ending in a 496 ps slew at the
flop. The history's twelve slots were spread along the 183 um of the thin west
side, so every bit of the three 12:1 selects gathered its inputs from both
arms of the L. The fence was also too full to legalize, at 3,847 um2 of cells
before repair.

The fix is a compact fence: the band under the sequencer alone, across the
whole west column, sized for 9,000 um2. The outline script then grows the die
to 475.7 x 237.9 um. The failing endpoints at the stall were cutter inputs
(``win_data``, ``line0_q`` to ``line2_q``, 298 in all), APB read data (27) and
the APB table staging (10).
