===========================================================================
R32: the top's ECO round 3 on R29, slew pins and port skew
===========================================================================

R32 runs the top's third ECO round (``make eco-top-3``: ``flow/ldpc_dec/eco_3_slew.tcl``, try 5
of the tries in R29's record) on R29's routed database, keeping its wiring and reading its final
extraction at both corners. The engine inside is R31's. Paths that touch the fakeram macros rest
on their typical-only views, so every timing figure below is an estimate.

Edits
=====

From the round's log (``eco_3/logs/5_1_grt.log``):

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
start, on R29's extraction          setup +9.0 ps, hold +3.6 ps; 15 slew pins
port skew stages                    ``port_skew_buf_top1_skew_0`` and ``_1`` (17 registers
                                    each) from BUFx4 to BUFx8; ``dec_data[0]`` taken out of
                                    ``port_skew_buf_top1_skew_2``
slew pins                           12 nets split by a BUFx6f at their midpoint, ``_16007_``
                                    (INVx1 into the dont_touch repeater ``east_rep_48_3``) to
                                    INVx4, ``place30987`` to BUFx6f; 0 pins left
``repair_design``, hold repair      5 slew buffers on 26 nets (estimate), 10 hold buffers;
                                    setup +9.0 ps, hold +10.1 ps on the estimate
legalisation and global route       31 cells new or changed, 31 neighbours, 150 nets touched,
                                    203 routed globally again (37 s; the stage 173 s)
detailed route                      3,219, 453, 257, 151, 131, 119, 71, 70, 29, 6, 4, 4, 4, 4,
                                    4, 7 and 3 violations: the pass limit (18) was reached with
                                    3 left (57:12, peak 41.2 GB; 3,480 s with fill)
stage report (extraction)           setup +7.7 ps at SS, hold +3.6 ps
==================================  ==========================================================

The three route violations are "Rect Only" markers on M2 at (194.75, 202.10) um, all on
``west_rep_84_1_net``: one of the four ``dec_ready`` channel nets that round 2 gave a rule of
twice the width and spacing on M2 to M7. R29 routed them clean; this round routed the net again
because a new or moved cell abuts its repeater, and the double width on M2 at the pin gave a
shape that is not a rectangle. The next round should give those nets the rule on M3 to M7 only,
or leave their wires alone.

Sign-off
========

``signoff run signoff/ldpc_dec.toml -D final=build/flow/ldpc_dec/eco_3/results -D engine=build/flow/ldpc_engine/eco_5/results --out build/signoff_r32/ldpc_dec -j 8 --only lock,design,size,structure,crossings,equiv,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels``
ran alone in 37 minutes (2,207 s). It leaves out DRC and the RTL-only checks (bench, coverage,
mutants, gatesim, rtl), and was not recorded. ``signoff/pending`` still held R29's clocks and
electrical rows, which now fail because nothing fails under them. It gives SIGNOFF FAIL, with 18
checks passing:

==============  ======================================================  ================================
Check           R32                                                     R29
==============  ======================================================  ================================
slack           pass: setup +7.7 ps at SS (``load_data[99]`` into        +9.0 ps, +3.6 ps
                ``u_engine_2/ld_data[99]``), hold +3.6 ps at FF
clocks          pass but for the stale pending row: port skew 43.6 ps    **fail**: port skew 51.9 ps on 14
                (``dec_data[39]``), 0 of 174 over; clock slew 45.3 ps
electrical      pass but for the stale pending row: 0 pins over,         open: 15 pins up to 0.547 ns
                worst slew 0.318 ns at ``wire43975/A`` (limit 0.32)
routing         **fail**: 3 Rect Only markers on M2, all on              pass
                ``west_rep_84_1_net``
IR              open: 1.85% on VSS at ``u_engine_2``                    1.85%
LVS, grid,      pass                                                    pass
macros, levels
DRC             not run                                                 pass
==============  ======================================================  ================================

The round did what it was for: port skew and slew now pass, and slack holds. Its route left the
three M2 markers on the widened ``dec_ready`` net. The worst slew, 0.318 ns against 0.32, is a
thin margin: ``wire43975/A`` was one of the pins that ``repair_design`` took at the round's
global route (26 nets on the estimate, 5 buffers).

After the run, ``ECO_ROUNDS_ldpc_dec`` takes round 3, so that the top's chain ends on R32, and
``signoff/pending`` loses the clocks and electrical rows. The fourth round
(``flow/ldpc_dec/eco_4_ndr.tcl``) gives the four ``dec_ready`` channel nets their wide rule on M3
to M7 only and routes them again; at its global route it touched those 4 nets alone (1 s), with
slack as R32's. Its detailed route was started at the end of the session. A whole sign-off with
DRC and ``--record`` is to follow it.
