top-place-2
===========

With the strip open, timing-driven global placement ran until its first
timing pass and then stopped inside the resizer's buffering estimate.

.. code-block:: text

   [WARNING RSZ-2007] buffering pin input66/Y: wire step options empty at round 0, falling back to last valid options
   [CRITICAL RSZ-2008] buffering pin input66/Y: wire step options empty

``input66`` is the port buffer of ``scan_en``, whose net reaches 7,046 pins at
the top: 6,636 scan flops, 405 clock gates and the five partitions. The lane
(1,577 pins) and the sequencer (8,640 pins inside one outline) had passed the
same step. The net is now held with ``set_dont_touch`` through global
placement (``PRE_GLOBAL_PLACE_TCL``) and released after it
(``POST_GLOBAL_PLACE_TCL``), so that ``repair_design`` still buffers it. This
keeps timing-driven placement for every other net.
