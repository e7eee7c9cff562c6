===========================================================================
T24: the top with a bounded port-register step
===========================================================================

T24 runs the top again from its clock tree on T23's placement (R22's engine views, the 25.92 um
decoded-data channel, the soft density stripes and the clock range from M5). The only change is
in the port-register step of the clock tree (``flow/common/port_skew.tcl``). Paths that touch
the fakeram macros rest on their typical-only views, so every timing figure below is an estimate.

Cause
=====

T23's global-route repair was run to its end this session (``make grt-resume-top``, 1.5 minutes
from the saved route). It left setup at -26.4 ps and hold at -73.1 ps on the global-route
estimate, and its slew report listed leaf clock buffers of ``clk_ds`` at up to 430 ps at their
inputs:

.. code-block:: text

   clkbuf_leaf_21_clk_ds/A               320.00  430.04 -110.04 (VIOLATED)
   clkbuf_leaf_22_clk_ds/A               320.00  429.20 -109.20 (VIOLATED)

A scratch listing of every clock net on T23's tree (placement estimate after the tree, and the
global-route estimate) put the slowest nets first:

.. code-block:: text

   slew 485.6 clknet_2_2_0_clk_ds    terms 20  w  89.3 h 156.1  drv clkbuf_2_2_0_clk_ds BUFx16f
   slew 354.8 clknet_2_3_0_clk_ds    terms 15  w  34.1 h 115.6  drv clkbuf_2_3_0_clk_ds BUFx16f
   slew 318.7 clknet_3_2_0_clk_core  terms 10  w  53.4 h 115.6  drv clkbuf_3_2_0_clk_core BUFx16f
   slew 235.3 clknet_leaf_37_clk_ds  terms  6  w  82.8 h  81.0  (four registers)

``clknet_2_2_0_clk_ds`` is a second-level net of the tree. It drove its two third-level
buffers and 17 leaf buffers. The port-register step had hung those leaves on it, one level up,
because their registers were late against the clock's mean. The longer net then made them later:
``clk_ds`` went from -39.6 to +59.9 ps before the step to -18.8 to +72.4 ps after it. The step
also moved single registers onto leaves up to 100 um away, which left leaf nets of four
registers 83 um across.

Fix
===

* A raised leaf joins a net of the tree only if its buffer lies within 30 um of one of that
  net's pins (``LDPC_PORT_SKEW_REACH``), and a net takes at most two raised leaves
  (``LDPC_PORT_SKEW_RAISED``).
* A single register moves to a leaf at most 30 um away.
* The step reports the worst slew at a pin of the tree that it leaves (FLW-0920).

Results
=======

=================  ========  ==========  ==========  =========  ===============================
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Note
=================  ========  ==========  ==========  =========  ===============================
clock tree         41,193    -44.2       -1.74       +8.4       2,789 hold buffers (T23: -87.7,
                                                                3,868)
global route       41,953    -13.2       -0.19       -30.0      0 overflow after 14 iterations,
                                                                584 s; repair 805 s (T23: -26.4,
                                                                -73.1)
=================  ========  ==========  ==========  =========  ===============================

The clock-tree row is the stage report on the placement estimate; the global-route row is the
repair's last report on the global-route estimate. Hold is not repaired on that estimate at the
top (R21); the top's ECO round repairs it on the extraction.

.. code-block:: text

   [INFO FLW-0920] Port skew: worst clock slew 240.5 ps at clkbuf_leaf_234_clk_core/A on the
   placement estimate.
   [INFO FLW-0915] Port skew: 474 of 1292 port registers moved, 56 buffers; offset from the mean
   at slow in ps: clk_core -34.0 to +74.3 -> -18.4 to +74.2, clk_ds -39.6 to +59.9 -> -19.5 to
   +32.6, clk_cfg -1.4 to +5.3 -> -1.4 to +5.3.

``clk_ds`` now lies within -19.5 to +32.6 ps of its mean. ``clk_core`` keeps late port
registers at up to +74.2 ps that the bounded step can no longer reach. The worst slew in the
tree is 240.5 ps, at a leaf buffer's input on ``clknet_3_2_0_clk_core``, within the 320 ps
limit on signal pins but not analysed further.
