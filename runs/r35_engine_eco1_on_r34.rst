===========================================================================
R35: the engine's first ECO round on R34
===========================================================================

R35 is round 1 (``flow/ldpc_engine/eco_1_repair.tcl``) on R34, the engine built from a clean
checkout, run by the Makefile's round stages with the flow of commit c39b8ec at eight threads
(four for the final stage). The round routes the block globally again in its session, splits
long clock leaves, buffers the scan ports, repairs slew, setup and hold on the global-route
estimate, and routes every net again in detail.

================  ====================================  ====================================
Step              R35 (round 1 on R34)                  R22 (round 1 on R20)
================  ====================================  ====================================
edits             16 leaf clock nets split with a       leaf twins, scan-port buffers and
                  twin, 27 scan ports buffered, 12      repair
                  cells resized and 4 buffers for
                  slew, 5,152 hold buffers;
                  10,682 cells added or changed
estimate          setup -746.7 ps on the new global     setup +43.2 ps at SS, hold -63.0 ps
                  route before repair, -7.0 ps after;   at FF (stage report)
                  hold -85.8 ps before, -64.4 ps after
                  (RSZ-0064: not every hold check
                  within the margin)
global route      23:27 route, 5:46 edits and repair    26:02 route, 6:10 edits and repair
detailed route    3 markers after the round's limit of  0 violations, 1:35, 44.8 GB
                  18 passes, 1:32:30 of routing, 1:39
                  in all, 44.1 GB peak
final report      105,855 cells, 14,460 hold buffers,
                  56.5% utilization; setup -25.4 ps at
                  SS (TNS -0.24 ns), hold -57.4 ps at
                  FF on the extraction
================  ====================================  ====================================

The three markers stand within 4 um of each other on M3 at the east edge, at x 289.4 to 293.1 um
and y 171.2 to 173.3 um, beside the load port's pins: two spacing markers between signal nets
(``net27378``, ``net621``) and ``VSS``, and one short between ``net18850`` and ``VDD``. Round 2
(``eco_2_extract.tcl``) now routes the nets that the route's DRC report names again.

The detailed route was started three times. The first start was stopped during its pin access,
to start again with glibc's ``MALLOC_ARENA_MAX=2`` and find whether the router's memory (about
40 GB from its first pass on) was heap held by its threads. It was not: memory rose as before
(14.1 GB at 10% of the first pass, against 13.5 GB in R34's route), and the pass ran at half the
speed, so that start was stopped after 18 minutes. The third start, without the setting, is the
one reported.

While the route ran, the top's global route (R36) was started beside it and was killed by the
kernel for memory at 4.2 GB, with the router at 44.4 GB.

Not run
=======

No sign-off check was run on R35. Rounds 2 to 5 have not run on it.
