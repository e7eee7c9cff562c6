===========================================================================
R22: the engine's ECO round on R20, with the clock range from M5
===========================================================================

R22 is the engine's ECO round on R20's routed database. It takes R20's sign-off misses at their
cause: the clock wires. Paths that touch the fakeram macros rest on their typical-only views, so
every timing figure below is an estimate.

Cause
=====

R20's sign-off missed hold by 126.9 ps at FF on 1,315 endpoints, port skew by 143.9 ps, clock
slew at TT on 50 gated registers, and slew on 19 to 43 pins. All of these lead back to the same
wires. The slowest register clock was the load port's ``load_data_q[171]``. Read from the
sign-off run's hold report at FF, the leaf buffer that drives it took 175 ps:

.. code-block:: text

   11   73.0601    0.0098    0.0236    0.2994 ^ clkbuf_5_25__f_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)
   16   12.1704    0.0214    0.1751    0.4745 ^ clkbuf_leaf_159_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)

The net between them reaches its eleven leaf buffers with 416 ps of slew at SS, although the
whole net spans only 73 um. Its extraction holds single resistors of 707, 562 and 405 ohm:
runs of about 20 um on M2 to M4. The slowest clock nets listed from the extraction
(``scratch clknets.tcl``, SS) were:

.. code-block:: text

   416.5 ps  clknet_5_25__leaf_clk_core_regs   12 pins, 73 um across   (clkbuf_leaf_85, 159, 162)
   231.9 ps  clknet_5_24__leaf_clk_core_regs   12 pins, 71 um
   182.5 ps  clknet_5_8__leaf_clk_core_regs    13 pins, 83 um
   178.0 ps  clknet_3_3_0_clk_core              4 pins, 77 um
    78.0 ps  clknet_3_0_0_u_check_memory.edge_capture_clk[3]   13 registers, 66 um

The kit lets clock nets down to M4 (``MIN_CLK_ROUTING_LAYER``), and the layer RC in use
estimates them on M5 (``set_wire_rc -clock -layer M5``). The fitted resistance of M4 is 3.5
times M5's (34.2 against 9.65 ohm/um), so the estimate before routing did not see this.

Fix
===

* ``tools/setup_tech.tcl`` starts the clock range at M5 for both levels, which is tighter than
  the kit's M4. ``flow/common/cells/layers.txt`` shows it (engine M5-M6, top M5-M7).
* ``flow/ldpc_engine/eco_1_repair.tcl``, the engine's ECO round, does three things. It splits
  each leaf clock net whose slowest register sees more than 50 ps at SS with a twin buffer,
  which takes the farther half of the registers. It buffers every scan port that meets a flop
  directly (24 in R20's sign-off). It then repairs slew, setup and hold as the global-route
  stage does, with that stage's margins.

ECO rounds that keep the wiring
===============================

Three tries kept R20's detailed wiring of untouched nets. None of them could be routed:

* R20's own round (last session) stopped twice on DRT-1231: a pin without an access point at
  ``u_v2c_buffer.g_plane[2].u_rf.read_data[2]/SE`` and at
  ``g_lane[29].u_lane.u_row_state.final_bank[0][27]/SE``. Neither net had been touched.
* Round 1 of this session took the wires off 447 clock nets over 40 ps and 32 neighbours of
  new cells. The incremental global route ended in 0 s, and the nets kept their old guides
  (``clknet_5_25__leaf_clk_core_regs``: 76 guides on M4 before and after). Trials on R20's
  database gave the same result each time: ``[INFO GRT-0009] rerouting 0 nets``. The trials
  were a wire taken off, a pin taken off and put back, a driver moved, and
  ``grt::add_net_to_route``. Only a newly created net was routed. The round therefore remakes
  each net to be routed under its own name, and then ``rerouting 639 nets`` followed. So R20's
  first round had also routed the changed nets of its hold buffers on their old guides.
* With the nets remade, the detailed route stopped again on DRT-1231. It met
  ``u_v2c_buffer.g_plane[2].u_rf.read_data[2]/SE``, the same pin as before, and
  ``g_lane[6].u_lane.u_row_state.final_bank[0][4]/SE``, both at the start of the first pass.
* A try that read R20's guides to estimate timing (``read_guides``) is not supported for
  estimation (GRT-0008), and the estimate then broke repair (EST-0104).

The round therefore routes the block globally again in its session, from R20's routed
placement, and then routes every net in detail (``ECO_GLOBAL_ROUTE``). In the session, the
router tracks edits only inside its incremental mode. A pin taken off outside that mode crashed
it (``addDirtyNet``, signal 11), and a remade net left the estimate inconsistent (EST-0104).
Each of those tries cost the 25 minutes of the global route.

Results
=======

The round ran from R20's final database (commit e145a9e). Its steps, with the figures of each
log (SS setup, FF hold, on the global-route estimate until the detailed route):

=======================  =========  =========  ======================================================
Step                     WNS (ps)   Hold (ps)  Note
=======================  =========  =========  ======================================================
global route             -1,373.5   -88.9      0 overflow after 30 iterations, 26:02, 100,558 nets
twins and port buffers   -1,373.5   -88.9      16 leaf clock nets over 55 um split; 29 scan ports buffered
``repair_design``        -110.3     -88.9      171 slew and 1 capacitance violators, 323 buffers
setup repair             +1.8       -88.9      521 cells resized, 15 buffers removed
hold repair              -27.6      -85.7      4,319 buffers on the placement estimate (-32.3 to -25.8)
detailed route           n/a        n/a        0 violations after 10 passes, 1:35:21, 44.8 GB
final report             +43.2      -63.0      the flow's extraction at SS and FF (stage report)
=======================  =========  =========  ======================================================

Hold repair ran on the placement estimate. On the global-route estimate it made no step in six
minutes on 6,351 endpoints, as in R20's global-route stage. The placement estimate put the worst
hold at -32.3 ps. The global-route estimate after the repair still showed -85.7 ps, on 574
endpoints below zero and 399 below -5 ps. The worst of them capture in ``u_app_memory.block``
behind ``clkbuf_leaf_25_clk_core``, which took 106 ps at FF: its input net
(``delaynet_38_clk_core``, 48 fF) runs horizontally, and in the clock range the only horizontal
layer is M6, whose fitted resistance is 2.5 times M5's. The estimate after the tree
(``set_wire_rc -clock -layer M5``) therefore still reads horizontal clock wires too fast.

By prefix, the endpoints below -20 ps on the global-route estimate were: ``u_app_memory.block``
109, ``u_app_memory.g_plane`` 24, ``g_lane`` 20, ``load_data_q`` 17, ``cap_q`` 5,
``u_check_memory.g_macro`` 4, and single control registers.

Port net names
==============

The first scan shift of R22's final netlist failed on chains 4, 15, 25, 30 and 36: each stayed
unknown 128 cycles past its 355 stages. These are the five ``scan_out`` ports whose nets carried
the ports' own names. The round had moved each such port onto its new buffer's net and left the
old name on the flops' side, so ``write_verilog`` wrote the buffer's input on the port itself
(``.A(scan_out[30])``). The database's connections and wires were right. To avoid a new detailed
route, ``tools/port_net_names.tcl`` gave the five nets their names back on R22's final database
and wrote 6_final.odb, .def and .v again (``[INFO FLW-0919] Port net names: 5 ports given back
the net of their name``). ``eco_1_repair.tcl`` now keeps each port on its own net. After the
fix, the scan shift of the final netlist passed on all 64 chains (``make scan-shift-engine``).
The floorplan check on the final database misses only utilization: 56.6% against 52% plus or
minus 2% (R20: 55.8%).

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_1/results --record
-j 12`` ran on R22's final database after the port-name fix, in 23 minutes (17:24 to 17:46). It
gives SIGNOFF OPEN: every failing item lies under a row of ``signoff/pending``. The run wrote
its figures to ``runs/signoff.csv``.

==============  =====================================================  =====================================
Check           R22                                                    R20
==============  =====================================================  =====================================
slack, setup    -6.6 ps at SS, 1 endpoint (``ld_data[83]``)            -8.0 ps, 3 endpoints
slack, hold     -54.7 ps at FF, 391 endpoints                          -126.9 ps, 1,315 endpoints
clocks          port skew 57.6 ps (13 of 472 over), slew 70.4 ps       143.9 ps (55 over), 75.3 ps at TT
                at TT on 31 pins                                       on 50 pins
electrical      slew up to 0.453 ns at SS on 7 pins; every port        43 pins up to 0.431 ns; 24 scan
                buffered                                               ports without a buffer
IR              0.47% VDD, 0.58% VSS (limit 0.8%)                      0.47%, 0.60%
other checks    drc, lvs, routing, power, equiv, rtl, gatesim, bench,  pass
                coverage and mutants pass
==============  =====================================================  =====================================

The worst hold path at FF runs from ``u_app_memory.g_plane[0].u_sram.rdata[107]`` into
``u_app_memory.block[1410]``. Its capture clock passes ``clkbuf_leaf_25_clk_core``, which takes
78.9 ps at FF. Of the 391 hold endpoints at FF, 199 are ``u_app_memory.block``, 43
``load_data_q``, 28 the check SRAMs' read-data registers and 27 the APP planes'. The seven slew
pins at SS are the ``u_check_memory.g_capture`` clock-gate enables and the inputs of two repair
buffers, ``wire31649`` and ``wire31426``.

Requirement 5 holds against R22's sign-off slack (``python3 tools/stage_margins.py``), on R20's
stage reports, since R22 keeps R20's placement and tree:

.. code-block:: text

   stage                WNS   margin  WNS-margin  sign-off  verdict
   synthesis          183.1    360.0      -176.9      -6.6  ok
   placement          -45.1    140.0      -185.1      -6.6  ok
   clock tree         -73.6    100.0      -173.6      -6.6  ok
   global route       -48.1    100.0      -148.1      -6.6  ok

The layer RC was not fitted again on R22's own global route, so requirement 4's figure is still
R20's. The engine's views were written again from R22's final database, one corner a session.

Next
====

* Hold: the remaining endpoints sit behind horizontal clock wires on M6. The estimate after the
  tree reads all clock wires as M5 (``set_wire_rc -clock -layer M5``). It should read M6 for the
  horizontal ones (separate horizontal and vertical values) and M5 for the vertical ones, so that
  the tree is balanced for the wires that it gets. Until then, a round that keeps R22's wiring can
  repair hold on the extraction, once that round can be routed.
* The keeping round's DRT-1231 at untouched scan-enable pins is not understood. Taking the nets of
  the pins named in each stop off, as a loop in the round's route stage, is the next try.
* Slew: the seven pins need a buffer each on the extraction.

Correction
==========

The cause given above for the remaining hold misses is wrong. The fitted M5 and M6 values that it
compares are not in use: ``flow/common/layer_rc.tcl`` replaces them with the extraction rules'
values times 1.32 (25.1 ohm/um on M5, 15.7 on M6), and M6 has the lower resistance in the rules
too. A listing of R22's clock nets on its own extraction at SS (scratch, next session) shows the
cause a level above the leaves: ``delaynet_38_clk_core``, which feeds ``clkbuf_leaf_25_clk_core``
and three more leaf buffers, reaches them with 162 ps of slew, and
``clknet_5_24__leaf_clk_core_regs`` (eleven leaf buffers, 50.5 fF) reaches the load port's leaf
buffers with 153 ps of slew and 51 ps of wire delay, so ``load_data_q`` is clocked 95 ps after
the mean at FF. Ten nets of the tree exceed 100 ps at SS. The engine's ECO round 2 takes them on.
