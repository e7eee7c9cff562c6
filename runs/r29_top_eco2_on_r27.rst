===========================================================================
R29: the top's ECO round 2 on R27, the engine's abstract and R27's misses
===========================================================================

R29 runs the top's second ECO round (``make eco-top-2``: ``flow/ldpc_dec/eco_2_timing.tcl``) on
R27's routed database, keeping its wiring and reading its final extraction at both corners. Paths
that touch the fakeram macros rest on their typical-only views, so every timing figure below is
an estimate.

Causes and fixes
================

* **The engine's abstract.** R27's layout held the abstract of R22 while the engine had moved on,
  and sign-off's macros check compared the two (12 obstruction differences). A master read into
  a database cannot have its obstructions edited (``dbBox_destroy`` on a master's box does
  nothing), so the round reads the engine's current abstract as a library of its own, gives every
  engine instance its master (``swapMaster``) and deletes the old master. The abstract now comes
  from ``flow/common/views.tcl`` with each obstruction widened to the die, so it stays the same
  from one engine round to the next (R28's and the engine round 4's are equal to R26's, line for
  line).
* **``dec_ready``.** Its path crosses the west channel in four BUFx12f stages of about 100 um and
  25 fF each (246 ps at SS), and the skid registers that capture it already sit at the port skew
  limit. The round routes those four nets again at twice the width and spacing of the stock rule
  (``eco_channel_wires``), which halves their resistance. The session's estimate does not read
  the rule, so it shows no gain; only the extraction does.
* **Slew and hold** are repaired on R27's extraction at the flow's margins.
* **Clock tree.** R27's tree passed sign-off and the round leaves it alone.

Tries
=====

The round took three tries to its global route; only the third was routed in full.

=====  =====================================================  ==========================================
Try    What it did                                            Outcome
=====  =====================================================  ==========================================
1      round 1's clock step as well: four trunk nets over      stopped after its edits: the splits moved
       the step's 100 ps at SS on buffer inputs split          the clock's mean so that 30 dec_data
                                                               registers ended 50 to 55 ps after it;
                                                               setup -76.4 ps, hold -54.4 ps on the
                                                               estimate
2      no clock step; dec_ready's stages upsized to BUFx16f    upsizing cost 18 ps on the estimate (their
       as well as widened; slew repaired 20% under the         input capacitance); 326 slew buffers and
       limit, for new nets that the estimate reads with        63 hold buffers, 1,377 nets routed again;
       half their extracted capacitance; round 1's serial-     the detailed route stood at 28,705, 4,327,
       buffer step                                             2,997, 2,060, 1,904 and 1,745 violations
                                                               after six passes, 1,658 of them in one 40
                                                               by 20 um spot of the column at (360, 140)
                                                               um, and was stopped
3      widened wires only, slew at the flow's 10% margin, no   49 slew violators (22 buffers, one cell
       serial-buffer step                                      resized), 63 hold buffers, 100 cells new or
                                                               changed, 441 nets routed again globally in
                                                               215 s; setup -17.1 ps and hold +10.1 ps on
                                                               the estimate
=====  =====================================================  ==========================================

Route and sign-off
==================

A detailed route of the third try was started at the end of the session before, after the
engine's sign-off. Its first pass took about 35 minutes and left 10,841 violations (try 2: 28,705;
R27: 14,920), and it was stopped there for the CI run on the landed commit.

The next session routed the third try's global route again from the start (``make eco-top-2``,
the same database): the first pass again ended at 10,841, and the route was clean after 14
passes (10,841, 1,623, 1,062, 564, 313, 223, 181, 165, 107, 92, 27, 14, 14, 0) in 1:09:22 at a
peak of 41.0 GB, alone on the machine apart from the engine's round-5 global route for its first
minutes. With fill the stage took 4,360 s, and the final stage 739 s. The final stage was run once
more after the engine's round 5 (R31), so that the top's GDS merges R31's engine.

The final stage's report, on the flow's extraction at both corners:

======================  ==========================================================
Figure                  R29
======================  ==========================================================
setup, SS               +9.2 ps, at ``u_engine_2/ld_data[99]``; ``dec_data[33]`` of
                        the output skid +31.8 ps
setup, FF               +157.6 ps
hold                    +3.6 ps
static IR (the flow's)  1.32%
======================  ==========================================================

The widened channel wires of ``dec_ready`` are seen only on the extraction: the round's
estimate read -17.1 ps on that path, the extraction +31.8 ps.

