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

Sign-off
--------

``signoff run signoff/ldpc_dec.toml -D final=build/flow/ldpc_dec/eco_2/results -D engine=build/flow/ldpc_engine/eco_5/results --record -j 6``
ran after the engine's R31 sign-off, in 81 minutes (its DRC beside the top's round-3 global
route and the CI run), and gives SIGNOFF FAIL: 26 checks pass, clocks fails, ir and electrical
are open. ``signoff/pending`` had lost its slack, macros and levels rows before the run.

==============  ======================================================  ================================
Check           R29                                                     R27
==============  ======================================================  ================================
slack           pass: setup +9.0 ps at SS (``load_data[99]`` into        setup -15.1 ps, hold -8.1 ps
                ``u_engine_2/ld_data[99]``), hold +3.6 ps at FF
clocks          **fail**: port skew 51.9 ps at SS on 14 of 174 port       pass
                registers (limit 50), the worst the skid's
                ``dec_data[0]``; clock slew 47.8 ps at TT
electrical      open: 15 pins up to 0.547 ns at SS                      20 pins up to 0.558 ns
IR              open: 1.85% on VSS at ``u_engine_2``                    1.85%
macros          pass: the swapped abstract matches the engine's views   open
levels          pass: the engine's R31 passes                           open (engine OPEN)
DRC, LVS,       pass                                                    pass
routing, grid
==============  ======================================================  ================================

The 14 late port registers are the output skid's ``dec_data`` registers that round 1 put behind
BUFx4 clock delay stages (``port_skew_buf_top1_skew_*``) for ``dec_ready``'s setup, at 46 to
51 ps after the mean: the route of this round's edits moved them by about 2 ps. The slew pins
are the same nets as R27's: two-pin nets of about 100 um between wire buffers that no round's
``repair_design`` took up (``net38846``: ``wire38847`` to ``_19975_/A2``, 0.547 ns), and the
INVx1 ``_16007_`` that drives the dont_touch channel repeater ``east_rep_48_3``.

Project checks on R29 with R31
------------------------------

``make result.stage-margins result.stage-margins-top result.check-top-final result.scan-shift-top``
and ``make flat-timing``, after both sign-off runs:

* stage margins pass at both levels, against sign-off's +0.4 ps (engine) and +9.0 ps (top);
* the top's floorplan check meets every target; the engine's, on R31's final database, misses
  utilization (56.8% against 52% +- 2), and passes the rest;
* the scan shift passes all 272 chains of the top and all 64 of the engine;
* flat timing reads setup -93.5 ps at SS on 40 endpoints at the engines' load port (the top's
  sign-off reads the worst of them at +9.0 ps: design review C18), hold -14.4 ps at SS on 7 and
  -8.1 ps at FF on 5.

Round 3, at its global route
----------------------------

The top's third round (``flow/ldpc_dec/eco_3_slew.tcl``) takes R29's slew pins and port skew on
R29's extraction. Five tries were judged at its global route, the last port-skew figures read
from a session on the round's global route with the global-route estimate
(R29's own global route read 52.0 ps there, against sign-off's 51.9 ps):

=====  ======================================================  =========================================
Try    What it did                                             Outcome at global route
=====  ======================================================  =========================================
1      slew pins listed over 90% of the limit by a tighter     the design limit stayed on the engines'
       ``set_max_transition`` on the design                    pins, which have none of their own:
                                                               ``repair_design`` put 1,113 buffers on
                                                               519 nets, setup -15.5 ps; stopped
2      slew violators only: 12 nets split at their midpoint,   5 slew buffers, 10 hold buffers, 29 cells,
       2 drivers upsized                                        setup +9.0 ps and hold +10.1 ps on the
                                                               round's estimate; port skew unchanged
3      as 2, and the 35 port registers over 45 ps moved to a   all 35 went to ``clknet_leaf_10``, whose
       central leaf of their gate                              pins read 86 to 108 ps of clock slew;
                                                               the mean moved, ``dec_data[42]`` 70.8 ps
4      as 2, and the 35 registers taken back from their        eight others at 51.5 to 54.2 ps, and 68
       delay stages                                            ps of clock slew on ``clknet_leaf_10``
5      as 2, and the delay stages made faster: the two         worst port register 45.6 ps from the
       17-register stages to BUFx8, ``dec_data[0]`` taken      mean, 25 ps of clock slew on the leaf;
       out of its own stage                                    setup and hold as R29's on the estimate
=====  ======================================================  =========================================

Try 5 is the committed round (``make eco-top-3``).
