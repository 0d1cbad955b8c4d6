top-place-5
===========

The segment fence was made a compact band under the sequencer, 217.9 x 41.3
um (9,002.8 um2 of rows), for 3,847 um2 of cells. Global placement refused it.

.. code-block:: text

   [INFO GPL-0014] Region name: segment.
   [INFO GPL-0015] Region area:                  9002.771 um^2
   [INFO GPL-0017] Fixed instances area:         7293.703 um^2
   [INFO GPL-0018] Movable instances area:       3846.969 um^2
   [ERROR GPL-0301] Utilization 225.092 % exceeds 100%.

The placer charges every fence with the same 7,293.7 um2 of fixed area
(``top-place-3`` showed the same figure for the APB band), although only
216 um2 of tap cells are fixed in the whole top and none of the partitions
overlaps the band. A fence therefore needs over 14,000 um2 of rows before it
holds this logic at the placement density, which would grow the die by
another 25 um of height. The fence was dropped instead. The outline still
reserves the band beside the segment pins, and the segment logic is left to
reach it by its connections, which the picture of the next run checks.
