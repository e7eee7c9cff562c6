===========================================================================
R48: the chain again from the placed databases of both levels
===========================================================================

R48 builds the chain of the current flow again in a build folder that held only the synthesised,
floorplanned and placed databases of both levels (those of R47). Their inputs' digests equal the
current flow's, so no stage before the engine's clock tree ran again. The Makefile's stages run
one by one, one detailed route at a time (a file lock around each route stage):

* the engine at eight threads: clock tree to its own 6_final (round 0), the round-0 views, then
  ECO round 1;
* the top at seven threads, beside the engine's round 1 and under the highest OOM score: its
  placement on the round-0 views to its global route. Its synthesis and floorplan kept their
  databases, as the round-0 abstract is the same file as the one that they were made with.

The question is whether the build gives back R46's round 0 and the top's R36 and R40 stages, on
the way to the top's round 5 on the views of the engine's round 6 and the sign-off of both
levels with the current testbench.

Engine, round 0
===============

Every stage report equals R46's (and so R34's) row in the run table, figure for figure:

================  ====================================  ====================================
Stage             R48                                   R46
================  ====================================  ====================================
clock tree        98,962 cells, 9,311 hold buffers;     the same (8:43)
                  setup -63.0 ps, TNS -1.33 ns, hold
                  -20.8 ps (18:03, beside CI)
global route      100,266 cells, 0 overflow; setup      the same (about 44 minutes)
                  -83.9 ps (TNS -0.08 ns), hold
                  -91.9 ps after repair (about 62
                  minutes with the repair, beside CI
                  for its first half)
detailed route    0 violations after 8 passes (49,150   0 violations after 8 passes (49,150
                  after the first, 7,886 after the      after the first); 1:21:27 for the
                  second, 1 after the sixth and         stage at 42.5 GB peak
                  seventh); 2:29:41 of routing at
                  42.7 GB peak, 2:46:19 for the stage
final report      setup -70.9 ps at SS (TNS -0.09 ns),  the same (7:07)
                  hold -51.6 ps at FF on the
                  extraction (10:35)
================  ====================================  ====================================

The detailed route took 1.8 times R46's time on the same passes, alone on the machine at eight
threads (7.5 cores busy on average), so this machine routes more slowly than R46's. At that pace
the rest of the chain takes longer than the 17 hours of R46's estimate.

The round-0 views were written in 7:12, one corner a session.

Gate simulation on the routed engine
=====================================

``signoff run signoff/ldpc_engine.toml --only gatesim -j 4`` on round 0's 6_final (the
configuration's default ``final``), with the current testbench, beside the top's steps and the
engine's round-1 global route: PASS, 24 of 24 items in 2,475 s. In all 48 runs of the routed
netlist every engine's 64 chains are stitched (322 to 355 stages) and the top's 16 tied low;
in the 48 runs of the synthesised netlist all 272 read tied low. This is a trial on round 0,
not the sign-off of round 6.

Top, to its global route
========================

The top's stages on the round-0 views equal R46's, R36's and R40's rows:

================  ====================================  ====================================
Stage             R48                                   R46, R36 and R40
================  ====================================  ====================================
placement         38,280 cells, setup -115.6 ps, TNS    the same
                  -25.5 ns, hold -4.3 ps (9:05)
clock tree        39,995 cells, setup -58.5 ps, TNS     the same
                  -2.56 ns, hold +7.1 ps (10:36)
global route      40,365 cells, setup +21.6 ps, hold    R46 and R40: the same
                  -12.4 ps after repair (about 25
                  minutes, beside round 1's stage)
================  ====================================  ====================================

CI on a clean clone of commit abf6fd1 (empty HOME) ran beside the clock tree and the first half
of the global route: 22 of 22 in 2,534 s.

Not finished
============

When this record was last committed, the stages after those above had not finished; the
Makefile's stamps in the build folder tell which have. The engine's rounds 1 to 6, the last
round's views, the engine's sign-off with the current testbench, the top's detailed route,
final stage and round 5 and its sign-off have not run in R48. Round 1's global route and edits
were running when the session ended its runs; that stage left no stamp and runs again.
