===========================================================================
R31: the engine's ECO round 5 on R30, hold under the margin
===========================================================================

R31 runs the engine's fifth ECO round (``make eco-engine-5``: ``flow/ldpc_engine/eco_5_hold.tcl``)
on R30's routed database, keeping its wiring and reading its final extraction at both corners.
Paths that touch the fakeram macros rest on their typical-only views, so every timing figure below
is an estimate.

Cause
=====

R30's sign-off missed hold at FF by 0.29 ps on one register-file input,
``u_v2c_buffer.g_plane[2].u_rf.u_macro/wdata_in[3]``. Round 4 had brought every endpoint to
+9.7 ps on its estimate, so this one lost 10 ps between the round's estimate and the extraction
of its route, where the detailed router moved neighbouring wires. A session on R30's database and
extraction (both corners, the flow's SDC) counted the endpoints under each hold slack:

=========  ======================
Under      Endpoints
=========  ======================
0 ps       1
2 ps       4
5 ps       6
10 ps      50
15 ps      1,715
=========  ======================

Every endpoint under the 10 ps margin is as exposed to the next route as this one was.

Fix
===

* ``eco_hold_stragglers`` takes a selection threshold. Round 5 takes every endpoint under the
  margin, not only those under zero, and puts a BUFx2 in series at its pin until it reaches the
  margin on the estimate.
* The first try of the round also buffered the load port's ``load_valid_q``, whose setup then
  read -12.0 ps at SS, and ``load_data_q[189]`` (+2.4 ps). It was stopped before its repair.
  An endpoint taken for its margin alone, with hold already at zero or above, now keeps no buffer
  that takes its setup under the setup floor (5 ps): the buffer is taken out again and the net
  joined as before, so that its extraction stands.
* Slew and hold are repaired after, on the extraction with the edited nets estimated; no setup
  repair is run, since R30's setup passes by 0.09 ps.

From the round's log (``eco_5/logs/5_1_grt.log``), in ps on the round's estimate:

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
start, on R30's extraction          setup -0.2 (+0.04 after the SDC is read again), hold -0.29
series buffers                      33 at 35 endpoints; 2 taken out again for setup
                                    (``load_data_q[189]``, ``load_valid_q``); hold +8.6
``repair_design``                   nothing to repair
hold repair                         no buffer (RSZ-0064 on 3 endpoints within the margin);
                                    hold +9.9
legalisation and global route       33 cells new, 32 neighbours, 103 nets routed globally
                                    again (356 s for the stage)
detailed route                      364, 40, 30, 1, 1 and 0 violations after six passes, first
                                    try (29:25, peak 44.0 GB; 2,285 s with fill)
stage report (extraction)           setup -0.0 ps at SS, hold +6.2 ps
==================================  ==========================================================

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_5/results --record -j 5``
ran in 46 minutes (2,761 s), beside the top's final stage and the top's round-3 global route,
and gives **SIGNOFF PASS ldpc_engine**: 28 checks pass; frozen, antenna, rebuilt, levels, faults
and record are not applicable. The engine's ``ldpc_engine:slack`` row was taken out of
``signoff/pending`` before the run.

==============  ====================================================  ===================================
Check           R31                                                   R30
==============  ====================================================  ===================================
slack, setup    +0.45 ps at SS, ``ld_data[181]`` into                 +0.09 ps
                ``load_data_q[181]``
slack, hold     +6.2 ps at FF, ``g_lane[6].u_lane.v2c[3]`` into        -0.29 ps on 1
                ``u_v2c_buffer.g_plane[3]`` ``wdata_in[6]``; +13.7 ps
                at SS
clocks          pass: clock slew 51.2 ps at TT, port skew 47.6 ps      pass
electrical      pass: worst slew 0.288 ns at SS                        pass
IR              0.50%                                                  0.50%
DRC, LVS,       pass                                                   pass
routing, grid
==============  ====================================================  ===================================

``wdata_in[6]`` of ``g_plane[3]`` was one of the 35 endpoints that the round buffered (+10.4 ps
on its estimate), and ends at +6.2 ps at sign-off, so the route of the round again took about
4 ps from an endpoint it had placed at the margin. The stage report on the flow's extraction
read setup -0.0 ps and hold +6.2 ps, and sign-off +0.45 ps and +6.2 ps.

The engine's views were written again from this database, one corner a session, before the top's
sign-off: the abstract is equal to R26's, R28's and R30's line for line. The top's final stage
was run again to merge this GDS.
