top-place-3
===========

With ``scan_en`` held, global placement ran through its first timing pass and
then diverged.

.. code-block:: text

   [INFO GPL-0014] Region name: apb.
   [INFO GPL-0015] Region area:                  1747.138 um^2
   [INFO GPL-0019] Utilization:                    -3.695 %
   [INFO GPL-0110] Timing-driven: new target density: -0.029999997
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The APB band is 10.8 um tall, and the placer counted more fixed area in it
than the band holds, which gave it a negative target density after the
timing pass. The APB fence was removed in ``top-place-4``. The APB logic has
its pins on the north edge above the band and no other fence to enter, so it
is left to find the band by its connections.
