===========================================================================
R42: the engine's fourth ECO round on R38, new scan-link cells kept out
===========================================================================

R42 is round 4 (``flow/ldpc_engine/eco_4_hold.tcl``) of commit bbc2594 on R38, at eight threads,
run by ``make build/flow/stamps/ldpc_engine.eco_4_hold_final``. Its steps are R41's, with two
changes: the upsizing step leaves buffers of more than four loads alone and keeps a size only for
5 ps of setup or more, and the round ends with ``eco_scan_cells_out_of``, which legalises the
round's new cells on scan-chain links outside x = 180 to 198 um, y = 112 to 140 um, beside the pin
edge of ``u_app_memory.g_plane[5]``'s SRAM, where rounds 2 to 4 left all their markers. A first
start stopped in the upsizing step on a register's QN pin (a cell without a Y pin); the step now
checks that a cell is a listed buffer first, and the round ran from the start again.

================  ==========================================================================
Step              R42 (round 4 on R38)
================  ==========================================================================
edits             R38's 3 marker nets routed again; 3 clock nets split, 0 of 10 late port
                  registers moved by the clock step; 8 of 8 connected higher up their gate's
                  subtree (estimates -4.2 to +23.0 ps from the mean); 1 driver upsized
                  (``hold21938``, BUFx2 to BUFx4f, ``load_data_q[135]`` -45.8 to +2.1 ps);
                  72 series hold buffers at 54 endpoints; repair: 2 buffers for 5 slew
                  misses, 49 cells resized for setup (23 up, 26 Vt), hold buffers at 331
                  endpoints (RSZ-0064 left some under the 10 ps margin); 51 new scan-link
                  cells legalised outside the box; 377 cells added or changed, 367 abutting
                  cells, 1,511 nets touched and 1,161 wires taken off; incremental global
                  route in 410 s; 18:01 for the stage
estimate          setup +5.8 ps, hold +6.5 ps after the repair; hold +0.4 ps once the moved
                  cells' nets were estimated again
detailed route    ended at the 18-pass limit with 2 markers (13,037 violations after the
                  first pass, 11 after the 11th, 2 from the 15th on); 1:03:07 of routing,
                  44.2 GB peak; 1:12:22 for the stage with the fill
final report      107,901 cells, 16,323 hold buffers, 56.8% utilization; setup -54.7 ps at
                  SS (TNS -0.08 ns), hold -30.9 ps at FF on the extraction (6:35)
================  ==========================================================================

The 2 markers lie on M3 against ``VDD`` at (188.82, 130.93) um on ``net38729`` (``hold38773``
to ``_101025_``) and at (188.73, 115.81) um on ``net38488`` (``hold38532`` to the SI pin of
``u_app_memory.block[257]``), both inside the box, on nets of earlier rounds. R41 left 34 there.

Misses on the extraction, read in a timing session on the round's final database and SPEF:

* Setup at SS, three endpoints: ``load_data_q[199]`` -54.7 ps, ``[83]`` -17.1 ps, ``[191]``
  -4.1 ps. On ``[199]`` the hold buffer ``hold21951`` (BUFx3, at x = 288.8 um beside the port)
  drives 34.2 fF, the 95 um wire to ``eco_hold_straggler_14`` at the register (x = 193.5 um), in
  183.4 ps. On ``[83]`` a BUFx2 drives 26.5 fF at 178.5 ps of slew.
* Hold at FF, four endpoints: the SI pins of ``g_lane[6].u_lane.app_new[5]`` (-30.9 ps),
  ``g_lane[60]...app_new[4]`` (-22.5 ps) and ``g_lane[10]...app_new[5]`` (-19.7 ps), and
  ``load_data_q[131]`` (-2.5 ps). The three registers are on the clock leaf that the round split
  (``eco4_leaf_twin_2``): at FF the capture clock arrives at 359.6 ps, the launching register's at
  273.9 ps, on a scan link with no buffer. The routed leaf came out later than its estimate.
  At SS two endpoints miss hold (-13.9 and -1.3 ps).
* Hold at FF under 3, 5 and 10 ps: 19, 41 and 175 endpoints. Setup at SS under 5, 10 and 15 ps:
  7, 17 and 69 endpoints.

Round 5 (``flow/ldpc_engine/eco_5_hold.tcl``) was written again on these misses as a round of few
edits.

Partial sign-off
================

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_4/results --only
clocks,electrical,slack -j 4`` (not recorded) gives SIGNOFF FAIL:

* slack: setup -55.2 ps at SS (``ld_data[199]`` into ``load_data_q[199]``, 3 endpoints); hold
  -30.9 ps at FF, -25.2 ps at TT and -13.9 ps at SS, all at the SI pin of
  ``g_lane[6].u_lane.app_new[5]``, in both modes (4, 3 and 2 endpoints);
* clocks: port skew 65.2 ps at SS (limit 50 ps) at ``u_app_memory.low_word[40]``, 2 of 472 port
  registers over; clock slew 127.6 ps at TT (limit 60 ps) at ``u_app_memory.low_word[424]``, 8 of
  22,687 register pins over. Round 4 had connected ``low_word[424]`` and ``[509]`` straight to
  the output of their clock gate ``u_app_memory.u_low_gate_clone9``, an ICGx1 that also drives
  three BUFx16f; ``low_word[40]`` sits on a leaf of the same gate;
* electrical: 50 pins over the 0.32 ns slew limit at SS, the worst 1.352 ns at
  ``u_app_memory.block[1450]``'s D pin behind ``_100863_`` (60.9 fF, capacitance limit
  46.08 fF); 20 at TT and 16 at FF.

The three other clocks items, the 29 other slack items and 1 electrical item pass. The run took
15:24.
