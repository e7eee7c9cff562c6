===========================================================================
R46: both levels built again from an empty build folder
===========================================================================

R46 is the build of commit 44ad3fd from an empty build folder, at eight threads for every step,
on a machine of the same kind with no earlier database at hand. It runs the Makefile's stages
one by one, in two chains side by side, with one detailed route at a time (a file lock around
each route stage, since each route takes 39 to 46 GB of the machine's 47):

* the engine: synthesis to its own 6_final (round 0), the round-0 views, then ECO rounds 1 to 6
  and the last round's views;
* the top: from synthesis on the round-0 views to its own 6_final, its steps beside the engine's
  routes run under the highest OOM score, so that a shortage of memory would stop them and not
  the engine's router.

The question was whether the committed flow gives back R34's line (R34, R35, R37, R38, R42,
R43 and R45) and the top's R36 and R40, so that the top's round 5 and its sign-off can follow
on the signed engine without new rounds.

Engine, round 0
===============

Every stage report equals R34's row in the run table, figure for figure:

================  ====================================  ====================================
Stage             R46                                   R34
================  ====================================  ====================================
synthesis         81,217 cells, setup +183.1 ps,        the same
                  hold -18.9 ps (2:20)
placement         84,442 cells, setup -45.1 ps, TNS     the same
                  -0.82 ns, hold -12.6 ps (10:46)
clock tree        98,962 cells, 9,311 hold buffers;     the same
                  setup -63.0 ps, TNS -1.33 ns, hold
                  -20.8 ps (8:43)
global route      100,266 cells, 0 overflow; setup      the same
                  -83.9 ps (TNS -0.08 ns), hold
                  -91.9 ps after repair (about 44
                  minutes with the repair)
detailed route    0 violations after 8 passes (49,150   0 violations; 1:07 of routing at
                  after the first, 1 after the sixth    42.5 GB peak (its record gives 5
                  and seventh), 1:21:27 for the stage   passes)
                  at 42.5 GB peak
final report      setup -70.9 ps at SS (TNS -0.09 ns),  the same
                  hold -51.6 ps at FF on the
                  extraction (7:07)
================  ====================================  ====================================

R34's own route log is not on this machine, so the count of passes in its record was not
checked against a log; the peak memory and every timing figure agree.

Engine, round 1
===============

Round 1 equals R35 (its record and its run-table row):

================  ====================================  ====================================
Step              R46                                   R35
================  ====================================  ====================================
global route and  27:53 for the route, 7:23 for the     23:27 route, 5:46 edits and repair;
edits             edits and repair; 10,682 cells        10,682 cells added or changed
                  added or changed
detailed route    3 markers at the round's limit of     3 markers after 18 passes, 1:32:30
                  18 passes, the same three at the      of routing, 44.1 GB peak
                  east edge (M3, x 289.4 to 293.1 um,
                  y 171.2 to 173.3 um); 1:28:51 of
                  routing, 43.9 GB peak (1:37:37 for
                  the stage)
final report      105,855 cells, 14,460 hold buffers,   the same
                  56.5% utilization; setup -25.4 ps
                  at SS (TNS -0.24 ns), hold -57.4 ps
                  at FF on the extraction (8:27)
================  ====================================  ====================================

The engine's chain stopped once, at the start of round 1's final stage, when the top's route
stage started in the same second: both calls of make rewrote the design file list's digest at
once (``mv: cannot stat .../design_files.txt.new``). Nothing had been changed, and the stage ran
again 13 minutes later.

Top, to its global route
========================

The round-0 views were written in 3:48. The top's stages on them equal R36's and R40's rows:

================  ====================================  ====================================
Stage             R46                                   R36 and R40
================  ====================================  ====================================
synthesis         17,139 cells, setup +325.7 ps, hold   R36: the same
                  -59.1 ps (2:11)
placement         38,280 cells, setup -115.6 ps, TNS    R36: the same
                  -25.5 ns, hold -4.3 ps (5:09)
clock tree        39,995 cells, setup -58.5 ps, TNS     R36: the same
                  -2.56 ns, hold +7.1 ps (7:22)
global route      40,365 cells, setup +21.6 ps, hold    R40 (at six threads): the same
                  -12.4 ps after repair (about 15
                  minutes)
================  ====================================  ====================================

The top's steps to its global route ran beside the engine's round-1 edits and its route without
a stop for memory.

The top's detailed route (at eight threads, alone but for round 2's edits) and its final stage
also equal R40's:

================  ====================================  ====================================
Step              R46                                   R40
================  ====================================  ====================================
detailed route    6 "Rect Only" markers on M5 of        the same six markers after 51
                  ``west_rep_84_1_net`` at x 95.6 and   passes; 1:09:43, 38.9 GB
                  191.2 um, y 202.1 um, after 51
                  passes; 1:26:44, 40.1 GB peak
final report      40,365 cells; setup -26.2 ps at SS    the same
                  (TNS -0.65 ns), hold -13.6 ps at FF
                  on the extraction (estimates)
================  ====================================  ====================================

Its final stage was stopped twice by the kernel for memory, as the OOM score set it to be, while
round 2's route ran beside it at 41 to 43 GB, and ran through on its third start.

Not finished
============

When this record was last committed, round 2's detailed route was running (its first try had
stopped on DRT-1231 at an untouched scan-enable pin, as R37's did); the engine's rounds 2 to 6,
the last round's views, the engine's sign-off, the top's round 5 and its sign-off had not run. Run one after the
other, one detailed route at a time, the chain from an empty build folder to the top's sign-off
takes about 17 hours: 2:44 for the engine's round 0 here, about 8:15 for the routes of rounds 1
to 6 as their records give them (R35 to R45) and about 2 hours for the rounds' other stages,
about 1:20 for the top's route and final stage (R40), about 1:30 for its round 5, and 40 and 75
minutes for the two sign-off runs. That is more than one session.
