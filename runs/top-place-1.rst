top-place-1
===========

The top was floorplanned from the placed partitions' views, with exclusive
fences for the segment region (an L under and beside the sequencer), the APB
band and the strip. Global placement stopped at once.

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:        86668.915 um^2
   [INFO GPL-0019] Utilization:                inf        %
   [ERROR GPL-0301] Utilization inf % exceeds 100%.

With the three fences exclusive, every row that a partition or a channel
blockage did not cover belonged to a fence, so the 516 cells outside the
fences (resets, status and glue in ``ftc_top`` itself) had nowhere to go. The
strip fence was removed in ``top-place-2``, which leaves the strip open to
them.
