===========================================================================
R33: the top's ECO round 4 on R32, dec_ready's channel rule without M2
===========================================================================

R33 runs the top's fourth ECO round (``make eco-top-4``: ``flow/ldpc_dec/eco_4_ndr.tcl``) on R32's
routed database, keeping its wiring and reading its final extraction at both corners. The engine
inside is R31's. Paths that touch the fakeram macros rest on their typical-only views, so every
timing figure below is an estimate.

Cause and edit
==============

R32's route reached its pass limit with 3 "Rect Only" markers on M2 at (194.75, 202.10) um, all
on ``west_rep_84_1_net``, one of the four ``dec_ready`` channel nets that round 2 gave a rule of
twice the width and spacing on M2 to M7 (``top2_channel``). Round 3 had routed that net again
because a new cell abuts its repeater, and the double width on M2 at the pin made a shape that is
not a rectangle. The round moves every net of that rule to a rule of the same width and spacing
on M3 to M7 only (``top4_channel``); M2 keeps the default rule, where the nets only reach their
pins. No cell is added or changed and no repair is run.

From the round's logs (``eco_4/logs``):

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
edits                               4 nets from ``top2_channel`` to ``top4_channel``:
                                    ``west_rep_84_1_net``, ``_2_net``, ``_3_net``, ``net10968``;
                                    0 cells added or changed, 0 neighbours
global route                        4 nets touched, routed again in 1 s (the stage 96 s)
detailed route                      36, 22, 21, 8, 8 and 0 violations: clean after 6 passes
                                    (43:45, peak 40.3 GB; 2,843 s with fill)
stage report (extraction)           setup +7.8 ps at SS, hold +3.6 ps; 42,631 cells, 81.5%
==================================  ==========================================================

The first start of this route, at the end of the previous session, was ended by that session's
stop during its second pass; the route above is a whole new run of the stage.

Sign-off
========

``signoff run signoff/ldpc_dec.toml -D final=build/flow/ldpc_dec/eco_4/results -D engine=build/flow/ldpc_engine/eco_5/results --record -j 8``
ran in 75 minutes (4,505 s), beside the flat timing, the C18 trial (T34) and, for its last
quarter hour, the CI run. It gives **SIGNOFF OPEN**: 28 checks pass and IR is open, listed in
``signoff/pending``; frozen, antenna, rebuilt, faults and record do not apply.

==============  =====================================================  ================================
Check           R33                                                    R32 (no DRC, not recorded)
==============  =====================================================  ================================
slack           pass: setup +7.8 ps at SS (``load_data[99]`` into       +7.7 ps, +3.6 ps
                ``u_engine_2/ld_data[99]``), hold +3.6 ps at FF
clocks          pass: port skew 43.7 ps (limit 50), clock slew          43.6 ps, 45.3 ps
                45.3 ps at TT (limit 60)
electrical      pass: worst slew 0.3177 ns at ``wire43975/A``           0.318 ns
                (limit 0.32)
routing         pass: no marker                                        **fail**: 3 markers
DRC             pass (75 minutes of the run)                            not run
LVS, grid,      pass                                                   pass
macros, levels
IR              open: 1.85% on VSS at ``u_engine_2``, VDD passes        1.85%
==============  =====================================================  ================================

The round did what it was for: the three markers are gone, and every other figure is R32's.
The top's only open sign-off item is its static drop on VSS, 1.85% against 1.7%; with the
engine's 0.50% (R31) the levels add up to 2.35%, within the 2.5% of the requirements but not in
the locked split, so both figures stay in ``signoff/pending``. The slew margin (0.3177 ns against
0.32) and the setup margin (+7.8 ps) stay thin.

Project checks on R33
=====================

* The stage margins (requirement 5) pass on the top's stage reports against R33's sign-off
  (``make result.stage-margins-top``), the floorplan check on R33's final database meets every
  target (``make result.check-top-final``), and the scan shift runs on R33's final netlist
  (``make result.scan-shift-top``: 272 of 272 chains shift).
* Flat timing (``make flat-timing``, R31's and R33's final netlists with their sign-off
  extraction) now reads the top's ports with the top's own budgets: the top's SDC read on the
  flat design had counted the engines' registers in its mean clock arrival, which moved the
  budgets' reference about 135 ps earlier at SS and failed hold at the top's input ports that
  the top's sign-off passes (-12.1 ps at ``scan_in[10]`` into the channel buffer, probe on R32).
  The run reads the top's SDC as the hand-off writes it, on the top's own final database. It
  reads:

  ==========  =============================================  ======================================
  Corner      Setup                                          Hold
  ==========  =============================================  ======================================
  SS          -109.4 ps, TNS -857.0 ps, 42 endpoints, all    +12.5 ps
              at the engines' load port from
              ``u_channel_buffer.load_data``
  FF          +156.8 ps                                      -1.1 ps on 1 endpoint:
                                                             ``u_engine_0``'s ``u_sequencer.flushed``
                                                             into ``u_retirement.status_delayed``
  ==========  =============================================  ======================================

  The load port's gap is design review C18: the top's sign-off reads the same worst path at
  +7.8 ps, and the flat run adds the cost of the up to 0.85 ns of slew that the top's nets
  deliver at the engines' pins. The views now carry that cost and limit (commit fbbd7df); the
  top needs a run from placement on them, which trial T34 judges.

Hand-off views
==============

``make handoff-views`` (28.5 minutes, 1,711 s) wrote the hand-off views of R31 and R33 with the
current views script, and checked each level's hand-off SDC, netlist, SPEF and Liberty in a fresh
``sta`` session a mode and corner against that level's sign-off (``build/handoff/LEVEL/timing_check.txt``):

* the engine (R31): all 12 sessions within 0.8 ps of sign-off's slack; its functional setup at
  slow reads -0.0 ps against sign-off's +0.45 ps, within the 5 ps tolerance;
* the top (R33): 9 of 12 sessions within 2.5 ps; setup at slow fails in both modes (func
  -30.9 ps against +7.8 ps, at ``u_engine_2/ld_data[80]``; shift -50.5 ps apart, at
  ``u_engine_3/scan_in[15]``) and at typical in shift mode (-52.1 ps apart). The hand-off's engine
  views carry the 150 ps input transition of design review C18, and R33 was signed with the
  previous views, so the hand-off reads the engines' inputs up to about 50 ps dearer. The check
  fails as it should until the top is run on the new views.
