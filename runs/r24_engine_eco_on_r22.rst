===========================================================================
R24: the engine's ECO round 2 on R22, keeping its wiring
===========================================================================

R24 is the engine's second ECO round (``flow/ldpc_engine/eco_2_extract.tcl`` with the
procedures of ``flow/common/eco_clock.tcl``). It starts from R22's routed database, keeps the
detailed wiring of every net that it does not touch, and reads R22's final extraction at both
corners. Paths that touch the fakeram macros rest on their typical-only views, so every timing
figure below is an estimate.

Causes, from R22's extraction
=============================

A listing of R22's clock nets on its extraction at SS (scratch) and the worst hold path at FF
after a first try of the round gave the causes of R22's sign-off misses:

* **Hold, load port.** ``load_data_q[139]`` was clocked at 361.2 ps at FF against 266.6 ps
  for the register that the port budgets count from. The difference lies in one net of the
  tree above the leaves:

  .. code-block:: text

     11   50.5    7.8   15.2  283.1 ^ clkbuf_5_24__f_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)
                153.2   50.9  334.0 ^ clkbuf_leaf_93_clk_core_regs/A (BUFx16f_ASAP7_75t_L)

  Ten nets of the tree reach their leaf buffers with more than 100 ps of slew at SS, among them
  ``delaynet_38_clk_core`` (162 ps), which feeds the leaf of R22's worst hold endpoints in
  ``u_app_memory.block``. R22's record had put those on M6's resistance; that was wrong (see
  its correction).
* **Clock slew.** The ``app_bits`` and ``edge_bits`` leaves of ``u_check_memory`` reach their
  registers with up to 73.2 ps at SS (70.4 ps at TT at sign-off). The slew is the wire's: a
  BUFx16f drives ten registers over the leaf.
* **Port skew.** Eleven port registers lie 50 to 57.6 ps before their clock's mean at SS (two
  ``building`` registers of ``g_lane[32]``, nine ``old_byte`` and ``old_top`` registers of
  ``g_lane[52]`` and ``g_lane[54]``), and two of ``u_app_memory.block`` 52.7 ps after it.

Edits
=====

================================  ===============================================================
Step                              Result (round's log)
================================  ===============================================================
clock nets split with a twin      18: 7 trunk nets over 100 ps (clk_core_regs level 5 and
                                  ``clknet_3_7_0_clk_core``), ``delaynet_38_clk_core``, 10
                                  capture leaves over 55 ps
early port registers              11 registers behind 5 clock buffers
late port registers               0 of 4 moved: no leaf of their gate within 30 um
``repair_design``                 29 slew violators, 46 buffers
setup repair                      -60.1 ps (after the edits, new nets unextracted) to +5.1 ps
hold repair                       1,057 buffers; -54.7 ps to -8.3 ps (RSZ-0064: not all within
                                  the 10 ps margin)
legalisation and global route     1,158 cells new or changed, 1,004 neighbours; 4,635 nets
                                  routed globally again in 389 s
================================  ===============================================================

The nets made or changed by the edits have no extracted parasitics in the round's session, so
the figures after the edits read those nets without wires.

Detailed route
==============

The first try of the detailed route stopped after 9 minutes on DRT-1231 at
``u_v2c_buffer.g_plane[2].u_rf.read_data[2]/SE``, the pin that stopped R20's rounds. The route
stage then took the wires off that cell's five nets, routed them globally again
(``tools/eco_release_pins.tcl``) and started the detailed route again, which passed that point.

.. code-block:: text

   violations by pass   26,073  2,460  1,599  405  175  101  77  65  65  23  23  6  3  2 ...

The violations after the thirteenth pass were two, signal wires against supply shapes on M3 at
about (134.7, 115.4) um, in a spot crowded with new hold buffers. They stayed through thirty more
passes, whose last ones took over ten minutes each, so that try was stopped and the route stage
run again with the passes limited to 18 (``DETAILED_ROUTE_END_ITERATION=18`` on the command
line; the same first try, release and passes followed, as the router repeats itself at a fixed
thread count). The route ended with the two violations: 1:01:53 for the second try, 45.5 GB at
ten threads.

Final
=====

The flow's final report on R24's extraction (``ldpc_eco_2_extract.txt``) gives setup +67.3 ps
at SS and hold -65.8 ps (R22: +43.2 ps and -63.0 ps). A scratch timing of the same database
and extraction at FF alone lists 91 hold endpoints, worst -24.9 ps: 59 in ``load_data_q``, 24
in the APP planes' read-data registers, 5 in ``u_load_unload.even_slice`` and 3 in the lanes.
The worst path captures ``load_data_q[45]`` at 342.2 ps against the port budgets' reference
register at 266.6 ps: it sits behind ``clknet_5_30__f_clk_core_regs`` (42.1 fF, 55.7 ps to the
leaf buffer's output), a trunk net under the 100 ps threshold that was not split. Splitting the
slowest trunk nets made their branches earlier and so moved the clock's mean earlier, which
leaves the branches that were not split relatively later. Seven hold buffers already stand on
that path.

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_2/results --record
-j 8`` ran on R24's final database in 33 minutes, beside the top's ECO round. It gives SIGNOFF
FAIL: routing, lvs and clocks fail, slack and electrical are open.

==============  =====================================================  =====================================
Check           R24                                                    R22
==============  =====================================================  =====================================
slack, setup    -73.8 ps at SS on 40 endpoints                         -6.6 ps, 1 endpoint
slack, hold     -24.7 ps at FF on 91 endpoints (load_data_q first)     -54.7 ps, 391 endpoints
clocks          port skew 48.5 ps (0 of 472 over), clock slew 59.7 ps  57.6 ps (13 over), 70.4 ps at TT on
                at TT (0 over); fails only on the pending row that no  31 pins
                longer covers a miss
electrical      slew up to 0.552 ns at SS on 18 pins, capacitance      7 pins up to 0.453 ns
                32.7 fF on 2 pins (limit 23.04 fF)
routing, lvs    the route's two violations: VDD short to net13499 and  pass
                VSS spacing to net20047 on M3 at (134.7, 115.3) um
IR              0.46% VDD, 0.47% VSS (limit 0.8%)                      0.47%, 0.58%
other checks    drc, power, equiv, rtl, gatesim, bench, coverage,      pass
                mutants and the rest pass
==============  =====================================================  =====================================

So the round fixed both clock classes and most of the hold misses at their cause. The setup and
electrical misses are new, and come from one repair. The worst setup path runs from
``g_lane[52].u_lane.app_new[1]`` into the APP SRAM's ``wd_in[116]`` through a broadcast chain of
wire buffers, one of which is ``wire36023``, an ``HB1xp67_ASAP7_75t_SL`` delay cell that
``repair_design`` put in: 218 ps at SS into 32.7 fF. ``flow/common/eco.tcl`` did not set the
don't-use list, which each of the flow's stage scripts sets for itself and ``load_design`` does not,
so the round's repairs could use any cell. The round also repaired with the new nets unextracted,
which hid that cell's load. ``eco.tcl`` now sets the list.

The engine's views for the top stay R22's: R24 is not written into views, since its routing
and LVS fail.

Next
====

* Run round 2 again from R22 with the don't-use list in force, and with the trunk splits
  balanced: split trunk nets make their branches earlier, so the others (``load_data_q`` behind
  ``clknet_5_30__f_clk_core_regs``) need the same or a delay stage.
* Keep new hold buffers out of crowded spots, or route the two nets of R24's violations again.
* The detailed route's passes after the thirteenth cost over ten minutes each without progress;
  18 passes are the limit of such a round's route.
