============================================================================
R21: the top on R20's engine, with the middle tier, port skew and skid fixes
============================================================================

R21 ran the top from synthesis on the views of R20's routed engine, with the fixes that the
trials T20 and T21 and the closure findings led to. Paths that touch the fakeram macros rest on
their typical-only views, so every timing and IR figure below is an estimate.

Changes since R19
=================

==================================  ==============================================================
File                                Change
==================================  ==============================================================
``ldpc_dec/tapcell.tcl``            the decoded-data SRAMs' channel without rows and blocked (T21)
``ldpc_dec/floorplan.tcl``          that channel 25.92 um wide, the others 12.96 um
``ldpc_dec/config.mk``              hold margin 10 ps after the tree (R19: 25 ps), no hold repair
                                    on the global-route estimate, the bay opened to fillers
``common/port_skew.tcl``            port registers brought to within 20 ps of their clock's mean
                                    arrival after the tree
``rtl/ldpc_dec_output_skid.sv``     the decoded output behind a two-entry skid stage, so that
                                    ``dec_ready`` reaches only the output registers (C13)
``common/grt_repair.tcl``           legalisation with the level's own reach (60 x 30 um)
==================================  ==============================================================

Results before routing
======================

The table gives the stage reports at the slow corner for setup and the fast corner for hold.

=================  ========  ==========  ==========  =========  ===============================
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Note
=================  ========  ==========  ==========  =========  ===============================
synthesis          17,097    +325.8      0.0         -69.8
placement          38,155    -65.8       -8.77       -9.4       225 port chains, 675 repeaters
clock tree         42,630    -48.7       -1.17       +8.3       3,631 hold buffers
global route       43,480    -21.6       -0.18       -79.8      estimate after setup repair
=================  ========  ==========  ==========  =========  ===============================

After the tree, the port-register step moved 600 of 1,292 port registers and added 57 buffers:

.. code-block:: text

   [INFO FLW-0915] Port skew: 600 of 1292 port registers moved, 57 buffers; offset from the mean
   at slow in ps: clk_core -26.6 to +81.9 -> -19.4 to +49.7, clk_ds -37.0 to +29.2 -> -19.7 to +16.3

``dec_ready`` went from -145.3 ps (T20) to -48.7 ps after the tree: 273 ps in the channel's
chain and 215 ps of logic into the skid stage's ``dec_data``. The global route had no overflow
(13:44), and the decoded-data channel held no cell. Its repair found 546 slew violators; the
legaliser could not place 42 of the 848 new buffers within its default reach (DPL-0036), so the
repair now legalises with the top's own reach, and the saved route was repaired again. Its hold
repair stalled as the engine's had (1,813 endpoints), and the top leaves hold to the routed
database.

Detailed route
==============

The detailed route started on ten threads and converged far more slowly than R16's (11,971,
1,769 and 1,482 violations after its first three passes). It was stopped after six passes and
1:43, to give the machine to the engine's ECO round, since it could not have ended in time for a
sign-off run:

.. code-block:: text

   violations by pass   46,561  25,137  22,001  12,837  9,826  8,183
   memory               35.1 GB during the first pass

The router's report after the fifth pass (``5_route_drc.rpt-5.rpt``) places the violations by
40 um square:

.. code-block:: text

   x 400-440, y 200-240   3,076   logic band east of the decoded-data pair, at the west mouth's
   x 320-360, y 160-200   1,512   height, and the port band west of the pair
   x 440-480, y 160-240   1,741
   x 320-360, y 120-160     605
   types: shorts on M3 1,463, M5 630, M2 434; end-of-line keep-out on M2 to M5 2,839

Cause and next fix
==================

The global route saw no overflow, but the cells that T21 moved out of the decoded-data channel
went to the two bands beside the pair. Widening that channel to 25.92 um took 13 um from the
logic band east of it (45 um left), and the port band west of it holds the 225 port registers.
The detailed router then met local congestion in M2 to M5 there, which the global route's
0.57 um gcells at a 25% adjustment did not show. The next run keeps the blocked channel at
12.96 um, so that the east band gets its 58 um back, and limits the density of both bands
(a partial blockage at the placement density's level), judged at the detailed router's first
pass on a trial.

Not run
=======

R21 has no routed database, so no sign-off, flat timing, scan shift or stage-margin comparison
of the top was made in this round. The top's latest whole sign-off is still R16's.
