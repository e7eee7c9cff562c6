===========================================================================
T23: the top on R22's engine views, to its global route
===========================================================================

T23 is a trial of the top on the views of R22's routed engine. The decoded-data channel is back
at 25.92 um, and it keeps the soft density stripes of T22 and the clock range from M5. It ran
from synthesis to the global route. Its repair on the global-route estimate was stopped, to land
within the session. Paths that touch the fakeram macros rest on their typical-only views, so
every timing figure below is an estimate.

=================  ========  ==========  ==========  =========  ===============================
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Note
=================  ========  ==========  ==========  =========  ===============================
placement          37,498    -79.8       -11.6       -8.8       17 density stripes (R21: -65.8)
clock tree         42,418    -87.7       -3.79       +9.5       3,868 hold buffers (R21: -48.7)
global route       n/a       n/a         n/a         n/a        0 overflow in 9:55 (R21: 13:44)
=================  ========  ==========  ==========  =========  ===============================

The global route had 102 congested gcells after 5 of its iterations and 8 after 10, and ended
without overflow after 12. T22, with the channel at 12.96 um, had 2,306 after 5 and did not
converge. So the wide channel, not the clock range from M5, is what the band east of the pair
needs.

After the tree, the port-register step moved 1,185 of 1,292 port registers. It left ``clk_core``
at -19.1 to +51.4 ps and ``clk_ds`` at -18.8 to +72.4 ps from their means (limit 20 ps):

.. code-block:: text

   [INFO FLW-0915] Port skew: 1185 of 1292 port registers moved, 196 buffers; offset from the mean
   at slow in ps: clk_core -34.0 to +74.3 -> -19.1 to +51.4, clk_ds -39.6 to +59.9 -> -18.8 to +72.4

Setup after the tree is 39 ps worse than R21's. That is not analysed: the worst paths were not
read in this trial.
