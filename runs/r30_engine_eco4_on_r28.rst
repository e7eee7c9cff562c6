===========================================================================
R30: the engine's ECO round 4 on R28, series hold buffers on the extraction
===========================================================================

R30 runs the engine's fourth ECO round (``make eco-engine-4``: ``flow/ldpc_engine/eco_4_hold.tcl``)
on R28's routed database, keeping its wiring and reading its final extraction at both corners.
Paths that touch the fakeram macros rest on their typical-only views, so every timing figure below
is an estimate.

Cause
=====

R28 missed hold at FF by up to 8.3 ps on 4 endpoints, and its round had read each of them as met.
A trial on R28's database and extraction showed why for the register-file input
``u_v2c_buffer.g_plane[4].u_rf.u_macro/wdata_in[43]``:

.. code-block:: text

   extraction only                          hold -8.3 ps
   after estimate_parasitics -placement     hold +15.3 ps   (the INVx1's output net: 6.05 fF
                                                             of wire estimated, 4.22 extracted)
   extraction read again                    hold -8.3 ps
   after repair_design, setup repair        hold -8.3 ps
   after repair_timing -hold                hold +14.5 ps   no cell added on its path; the
                                                             driving register's output net, which
                                                             the repair had edited, now read
                                                             16.2 fF where the extraction gives 9.0

So the repair mends such an endpoint by loading a net whose placement estimate is heavier than
its extraction, and the route takes the mend away. ``load_data_q[223]`` and ``[131]`` had lost a
hold buffer each to round 3's setup repair, on an estimate of the merged nets.

Fix
===

* ``eco_hold_stragglers`` runs first, on the extraction, with the round's whole 10 ps margin as its
  target: a BUFx2 in series before each endpoint under zero, placed at the pin (a macro's origin can
  lie far from its pin). Its first try stopped on a name taken by round 2's buffers; new buffers
  now skip earlier rounds' names.
* The block is then estimated again around the extraction (the buffers' own estimates had left
  ``repair_design`` on EST-0104), and slew and hold are repaired. The round runs no setup repair,
  since R28 passes setup and round 3's setup repair had taken the hold buffers off two endpoints.
* A first try of the round with the setup repair left hold at +5.5 ps on its estimate; it was
  stopped before routing.

From the round's log (``eco_4/logs/5_1_grt.log``), in ps on the round's estimate:

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
start, on R28's extraction          setup +0.2, hold -8.3
series buffers                      4: wdata_in[43] +12.0, load_data_q[223] +31.0, [131] +31.2,
                                    g_plane[3] wdata_in[3] +34.9
``repair_design``                   2 slew violators, 4 buffers
hold repair                         1 buffer (RSZ-0064 within the margin); hold +9.7
legalisation and global route       24 cells new or changed, 23 neighbours, 94 nets routed
                                    globally again
detailed route                      first try: 573 and 48 violations, then DRT-1231 at
                                    ``u_load_unload.even_slice[135]/SI`` (37:45, 44.4 GB);
                                    that cell's nets routed globally again, second try: 568, 50,
                                    47, 2, 2 and 0 after six passes (38:57, peak 45.4 GB)
stage report (extraction)           setup -0.2 ps at SS, hold -0.3 ps
==================================  ==========================================================

A first start of the route ran beside the CI run and was stopped by the machine when memory ran
out (signal 9, at 41.4 GB, 30% into its first pass).

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_4/results --record -j 5``
ran alone in 49 minutes and gives SIGNOFF OPEN: 27 checks pass, and slack is open on one hold
endpoint.

==============  ====================================================  ===================================
Check           R30                                                   R28
==============  ====================================================  ===================================
slack, setup    +0.09 ps at SS                                         +3.7 ps
slack, hold     -0.29 ps at FF on 1: ``u_v2c_buffer.g_plane[2]``        -8.3 ps on 4
                register-file input ``wdata_in[3]``, from
                ``g_lane[3].u_lane.v2c[2]`` through an INVx1, a hold
                buffer and ``place15077``
clocks          pass: clock slew 51.2 ps at TT, port skew 47.5 ps      pass
electrical      pass: worst slew 0.288 ns                              pass
IR              0.46% VDD, 0.50% VSS                                   0.46%, 0.50%
DRC, LVS,       pass; 0 router violations                              pass
routing, grid
==============  ====================================================  ===================================

The four endpoints of R28 pass. ``wdata_in[3]`` of ``g_plane[2]`` was at about +2 ps before the
round, inside the repair's 10 ps margin, and the repair's estimate again read it as mended.
Setup at SS passes by 0.09 ps on ``ld_data[181]``, which the round did not touch. A fifth round
would put series buffers before every endpoint under the margin on the extraction, not only those
under zero, and leave the load port's setup alone.
