===========================================================================
R28: the engine's ECO round 3 on R26, the load port's spare hold buffers
===========================================================================

R28 runs the engine's third ECO round (``make eco-engine-3``:
``flow/ldpc_engine/eco_3_port.tcl``) on R26's routed database, keeping its wiring and reading its
final extraction at both corners. Paths that touch the fakeram macros rest on their typical-only
views, so every timing figure below is an estimate.

Cause
=====

R26's sign-off missed setup by 33.6 ps at SS on 8 endpoints, ``ld_data`` into ``load_data_q``.
Read on R26's extraction, the 256 load-port registers keep +20 to +55 ps of hold at FF, while
their setup paths pass two to nine hold buffers each:

.. code-block:: text

   load_data_q[143]  setup -30.2 ps  hold +39.8 ps  hold22070 input514 hold22071 place19486
                                                     eco_hold_straggler_2
   load_data_q[78]   setup  -1.0 ps  hold +37.7 ps  nine BUFx2, eight of them hold buffers

Those buffers date from R20's flow, when the port's leaf was clocked 95 ps after the clock's mean
at FF. Round 2 split that leaf's trunk and brought it in to about 48 ps before the mean, so the
hold slack that the buffers were bought for became spare, and their delay now costs setup.

Fix
===

* **Spare hold buffers** (``eco_hold_unbuffer``). Each endpoint under 25 ps of setup at SS gives
  up hold buffers from its path, the one with the most setup delay first, while its hold at FF
  stays at 15 ps or more (the round's 10 ps margin and 5 ps for the merged nets' estimate). A
  buffer is taken only where a chain of single loads leads from it to that endpoint. 22 buffers
  came out at 22 endpoints, among them ``load_data_q[143]`` (-32.7 ps to about +8.4 ps),
  ``[191]`` and ``[83]``.
* **Clock slew.** The round's leaf split took ``clknet_4_10__leaf_g_lane[0].u_lane.clk_clone20``
  (75.2 ps at SS, its driver 45 um from its nine registers) and two capture leaves of
  ``u_check_memory``.
* **Stage report.** ``flow/common/report.tcl`` matched the ECO stages' name (``eco_ROUND``)
  against ``eco`` only, so every ECO round's report since R22 timed pin loads without any
  extraction: R26's read +39.5 ps where sign-off read -33.6 ps, and R27's top read +228.7 ps.
  It now extracts for every ``eco_*`` stage. R28's report, run again with the fix, reads setup
  +0.2 ps at SS and hold -8.3 ps, as sign-off does.

Edits and route
===============

From the round's log (``eco_3/logs/5_1_grt.log``), in ps on the round's estimate:

==================================  ==========================================================
Step                                Result
==================================  ==========================================================
start, on R26's extraction          setup -33.1, hold -8.0
clock nets split                    3; hold -23.7 after them
hold buffers taken out              22 at 22 endpoints; setup -10.3
``repair_design``                   5 slew violators, 10 buffers
setup repair                        +5.1 (11 buffers removed, 2 cells to a faster threshold)
hold repair                         22 buffers; setup +1.8, hold +9.2
legalisation and global route       265 cells new or changed, 233 neighbours, 1,140 nets routed
                                    globally again in 3 s; the stage took 6:00
detailed route                      6,086 violations after the first pass, then 423, 262, 17, 9,
                                    9 and 0 after seven passes; 44:59 on eight threads, peak
                                    44.9 GB (the router's report)
==================================  ==========================================================

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_3/results --record -j 5``
ran in 51 minutes, beside the top's global route. Its verdict is SIGNOFF FAIL only because two
pending rows now have nothing under them (clocks and electrical pass in full: "nothing fails
under the pending row ... remove the row"). Slack is open on hold alone.

==============  ===================================================  ===================================
Check           R28                                                  R26
==============  ===================================================  ===================================
slack, setup    +3.7 ps at SS (``ld_data[181]``)                      -33.6 ps on 8
slack, hold     -8.3 ps at FF on 4: ``u_v2c_buffer.g_plane[4]``       -8.0 ps on 20
                register-file input ``wdata_in[43]``,
                ``load_data_q[223]`` and ``[131]``, one more
                register-file input
clocks          pass: clock slew 51.2 ps at TT, port skew 47.6 ps      72.3 ps on 9 pins
electrical      pass: worst slew 0.289 ns                              3 pins up to 0.334 ns
IR              0.46% VDD, 0.50% VSS                                   0.50%
DRC, LVS,       pass; 0 router violations                              pass
routing
==============  ===================================================  ===================================

What R28 left, and why:

* ``load_data_q[223]`` and ``[131]``: the round's setup repair took a further hold buffer off
  each (setup +110 and +88 ps on the extraction) on the estimate of the merged nets, which read
  their hold as met.
* ``wdata_in[43]``: the hold repair of this round (and of round 2) mended it in its session only
  by loading the driving register's output net, whose placement estimate reads 7 fF more than
  its extraction. A trial on R28 (``repair_timing -hold`` on the extraction) reproduced it: the
  endpoint read +14.5 ps afterwards, with no cell added on its path.

Round 4 (R30, ``flow/ldpc_engine/eco_4_hold.tcl``) puts a buffer in series before each endpoint
under the hold margin on the extraction, before any repair.
