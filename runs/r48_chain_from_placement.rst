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

CI on a clean clone of commit abf6fd1 (empty HOME) ran beside the clock tree and the first half
of the global route: 22 of 22 in 2,534 s.

Not finished
============

When this record was last committed, the stages after those above had not finished; the
Makefile's stamps in the build folder tell which have. The engine's rounds 1 to 6, the last
round's views, the engine's sign-off with the current testbench, the top's route, final stage
and round 5 and its sign-off have not run in R48.
