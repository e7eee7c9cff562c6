===========================================================================
R45: the engine's sixth ECO round on R43, slew nets and hold misses
===========================================================================

R45 is round 6 (``flow/ldpc_engine/eco_6_slew.tcl``) of commit e31e122 on R43, at six threads for
its edits and eight for its route, run by ``make build/flow/stamps/ldpc_engine.eco_6_slew_final``.
It makes the edits that R43's sign-off misses ask for and no other repair.

================  ==========================================================================
Step              R45 (round 6 on R43)
================  ==========================================================================
edits             11 nets over the slew limit split by a BUFx6f at the midpoint between the
                  driver's pin and the violating pin (``net15775`` before ``_068503_/A``
                  first), no driver upsized, no pin left; 5 series hold buffers at 5
                  endpoints under 5 ps (``load_data_q[83]`` to +28.1 ps with setup +10.5 ps
                  on the estimate, ``load_data_q[211]`` to +35.3 ps with +4.5 ps); 16 cells
                  added or changed, 19 abutting cells, 69 nets touched and 53 wires taken
                  off; 4:13 for the stage
estimate          setup +1.3 ps, hold +5.0 ps
detailed route    clean in one try: 793 violations after the first pass, 0 after the eighth;
                  42:25, 46.1 GB peak; 43:04 for the stage with the fill
final report      107,998 cells, 56.8% utilization, 17,141 um2 of cells; setup +1.2 ps at SS,
                  hold +4.5 ps at FF on the extraction (6:39)
================  ==========================================================================

Sign-off
========

``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_6/results --record -j
8`` (40 minutes) gives **SIGNOFF PASS**: all 28 applicable checks pass (frozen, antenna, rebuilt,
levels, faults and record not applicable). Setup +4.3 ps at SS, hold +4.6 ps at FF; clock slew
49.6 ps at TT (limit 60 ps), port skew 44.1 ps at SS (limit 50 ps); worst slew 0.314 ns (limit
0.32 ns); IR 0.457% on VDD and 0.477% on VSS (limit 0.8%); power 186.0 mW; DRC, LVS, routing,
equivalence, rtl, gatesim, bench, coverage and mutants pass. ``runs/signoff.csv`` holds its
figures. Timing that touches the fakeram macros rests on their typical-only views and is an
estimate.
