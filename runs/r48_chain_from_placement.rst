===========================================================================
R48: the chain again from the placed databases of both levels
===========================================================================

R48 builds the chain of the current flow again in a build folder that held only the synthesised,
floorplanned and placed databases of both levels (those of R47, whose inputs' digests equal the
current flow's, so that no stage before the clock tree ran again). It runs the Makefile's stages
one by one at eight threads, one detailed route at a time (a file lock around each route stage):

* the engine: clock tree to its own 6_final (round 0), the round-0 views, then ECO rounds 1 to 6
  and the last round's views;
* the top: from its placement on the round-0 views to its global route, at seven threads, beside
  the engine's round 1, under the highest OOM score.

The question is whether the build gives back R46's round 0 and round 1 and the top's R36 stages,
on the way to the top's round 5 on the views of the engine's round 6 and the sign-off of both
levels with the current testbench.

Not finished
============

When this record was last committed, the chain was running; the stages that had finished are
listed above.
