===========================================================================
R43: the engine's fifth ECO round on R42, few edits
===========================================================================

R43 is round 5 (``flow/ldpc_engine/eco_5_hold.tcl`` with ``eco_last.tcl``) of commit c5be896 on
R42, at eight threads, run by ``make build/flow/stamps/ldpc_engine.eco_5_hold_final``. It makes
only the edits that R42's misses ask for. Two earlier starts of the round were stopped before or
early in their detailed routes: the first had no clock-gate step, and in both the legalisation of
the repair's buffers turned the estimate from setup +6.9 ps to -12.8 ps, which the second setup
repair of commit c5be896 now takes back.

================  ==========================================================================
Step              R43 (round 5 on R42)
================  ==========================================================================
edits             R42's 2 marker nets routed again; 4 clock gates sized up, each with two
                  port registers that round 4 had hung on its output (``u_app_memory.
                  u_low_gate_clone9`` ICGx1 to ICGx5, register clock slew at SS 197.1 to
                  47.9 ps; ``u_lane_gate_clone7`` to ICGx4, 165.5 to 48.0 ps;
                  ``u_building_gate_clone20`` and ``clone23`` to ICGx3, 143.0 and 146.1 to
                  52.7 and 53.4 ps); no port register beyond the 45 ps window left to
                  climb; 19 buffers for 36 slew misses; 6 cells resized for setup; 62 series
                  hold buffers at 55 endpoints under 5 ps; 5 scan-link cells legalised
                  outside the SRAM's pin edge; 1 more cell resized after the legalisation;
                  95 cells added or changed, 96 abutting cells, 344 nets touched and 263
                  wires taken off; 7:29 for the stage
estimate          setup +6.9 ps, hold +5.0 ps
detailed route    three tries: the first stopped in its pin access on DRT-1231 at the SE pin
                  of ``g_lane[24].u_lane.u_row_state.building[0][9]`` (14:18), the second
                  after its second pass at the D pin of ``building[0][28]`` (36:58), both
                  beside the resized gate ``u_building_gate_clone20``; their nets were routed
                  globally again (``tools/eco_release_pins.tcl``). The third routed clean:
                  2,917 violations after the first pass, 0 after the eighth, 39:50 of routing,
                  45.7 GB peak. 1:39:58 for the stage with the fill
final report      107,982 cells, 56.8% utilization; setup +1.4 ps at SS, hold -17.8 ps at FF
                  on the extraction (7:35)
================  ==========================================================================

Hold on the extraction, read in a timing session on the round's final database and SPEF: two
endpoints miss at FF, ``load_data_q[83]`` (-17.8 ps) and ``load_data_q[211]`` (-0.4 ps); the next
is +3.6 ps. At SS every endpoint meets hold. On ``[83]`` the setup repair had taken the hold
buffer ``hold21985`` from BUFx2 to BUFx3, which mended
R42's setup miss there (-17.1 ps) and cost hold: the register's clock arrives 77.8 ps after the
port's reference at FF. Setup at SS: worst +1.4 ps at ``load_data_q[131]``, then +8.2 ps.

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_5/results --record -j
6`` (51 minutes, beside CI and round 6's edits) gives SIGNOFF FAIL: 26 checks pass and 2 fail.

* slack fails on one endpoint: hold -17.4 ps at FF at ``load_data_q[83]`` in both modes. Setup
  passes at +3.9 ps at SS.
* electrical fails on 14 pins over the 0.32 ns slew limit at SS (10 at TT, 9 at FF), the worst
  ``_068503_/A`` at 0.864 ns behind ``place15776`` (BUFx3) on a two-pin net; 9 of the 14 are on
  two-pin nets from placement and wire buffers, and the QN net of ``u_app_memory.block[286]``
  reads 0.404 ns.
* clocks pass: port skew 44.0 ps at SS (limit 50 ps, 0 of 472 port registers over), clock slew
  49.6 ps at TT (limit 60 ps). Round 5's clock-gate sizing took R42's two clock misses away.
* drc, lvs, routing, ir (0.457% on VDD, 0.477% on VSS, limit 0.8%), power (186.0 mW), equiv,
  rtl, gatesim, bench, coverage, mutants and the other checks pass.

Round 6 (``flow/ldpc_engine/eco_6_slew.tcl``) was written for the two failing checks.
