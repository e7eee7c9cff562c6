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

To be filled from the run.
