===========================================================================
T22: the top with the decoded-data channel at the common width
===========================================================================

T22 is a trial of the top on R20's engine views. It tests the next fix that R21's record named:
the decoded-data pair's blocked channel back at 12.96 um, and the density of the bands beside the
pair limited. The trial also ran with the clock range from M5, which the technology set-up now
gives both levels (R22). It ran to the global route. Paths that touch the fakeram macros rest on
their typical-only views, so every timing figure below is an estimate.

Changes against R21
===================

==================================  ==============================================================
File                                Change
==================================  ==============================================================
``ldpc_dec/floorplan.tcl``          the decoded-data channel 12.96 um wide (R21: 25.92 um)
``ldpc_dec/tapcell.tcl``            soft blockage stripes, 1.08 um every 4.32 um, over the port
                                    band west of the pair and the band east of it (20 stripes)
``ldpc_dec/fill.tcl``               the stripes taken out ahead of the filler cells
``tools/setup_tech.tcl``            clock nets from M5 (R21: M4)
==================================  ==============================================================

A first try used hard stripes, and the legaliser then failed its row check on 468 taps and end
caps under them (DPL-0004, DPL-0033). The stripes are now soft.

Results
=======

=================  ========  ==========  ==========  =========  ===============================
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Note
=================  ========  ==========  ==========  =========  ===============================
placement          39,603    -115.6      -10.9       -3.9       R21: -65.8 ps
clock tree         41,847    -62.5       -2.48       +9.6       1,352 hold buffers (R21: 3,631)
global route       n/a       n/a         n/a         n/a        stopped at iteration 27 of 30
=================  ========  ==========  ==========  =========  ===============================

After the tree the worst path ended in the skid stage's data registers
(``u_output_streamer.u_output_skid``), as in R21. The port-register step moved 360 of 1,292
registers:

.. code-block:: text

   [INFO FLW-0915] Port skew: 360 of 1292 port registers moved, 15 buffers; offset from the mean
   at slow in ps: clk_core -26.6 to +42.0 -> -19.9 to +18.7, clk_ds -23.9 to +22.8 -> -19.0 to +21.3

The global route did not converge. R21's took 13:44 with no overflow. This one was still in its
congestion iterations after 1:45, when it was stopped at iteration 27 of 30. Its report after
iteration 25 (``congestion-25.rpt``) lists 679 overflowing gcells, with a total overflow of 783:
474 horizontal and 205 vertical. They lie in the band east of the pair, by 20 um square:

.. code-block:: text

   x 460-480, y 180-200   116      x 400-420, y 160-180   103
   x 460-480, y 200-220   115      x 460-480, y 160-180    97
   nets: east-channel repeater chains (east_rep_*), pass-through stages, ld_data

Verdict
=======

At the common width the pair's buses and the east channel's chains cannot share the band east
of the pair. The channel returns to 25.92 um (``floorplan.tcl``). The stripes stay in the flow
for the next top run. They are untested, since the stripes act on the placement and this trial
did not reach the detailed route, where R21 met its congestion. The clock range from M5 may
also have added to the demand on M5 to M7. This trial cannot separate the two causes.
