===========================================================================
R40: the top's global route on R36's clock tree, with the settings of T37
===========================================================================

R40 runs the top's global-route stage of commit 35f3819 (``make grt-top ENGINE_VIEW_ROUND=0``)
on R36's clock-tree database, the current RTL on the views of R34's routed engine, at six
threads. The stage's hook (``flow/ldpc_dec/global_route.tcl``) now gives ``dec_ready``'s three
channel wires twice the width and spacing on M3 to M7 and runs four congestion iterations in
the router's resistance-aware mode (trial T37). Paths that touch the fakeram macros rest on
their typical-only views, so the timing figures are estimates.

================  ==========================================================================
Step              R40
================  ==========================================================================
wide wires        ``net11100``, ``west_rep_84_1_net`` and ``west_rep_84_2_net``
global route      279 overflows after four iterations (4:57), the same as trial F
repair            ``repair_design``: 370 buffers on 232 slew nets; setup repair: 48 cells
                  swapped to a faster threshold at 9 of 19 endpoints; hold not repaired at
                  this stage (7:12 for the repair)
stage report      40,365 cells, 828 hold buffers, 81.5% of the free area; setup +21.6 ps at
                  SS (TNS 0.0), hold -12.4 ps at FF, on the global-route estimate after repair
================  ==========================================================================

R36's stage, from the same clock tree with the flow's 30 iterations, had read -456.3 ps before
its repair and was stopped after 15 minutes of it; T34's like repair took 84 minutes to -90.0 ps.

Detailed route
==============

The detailed route (``make route-top ENGINE_VIEW_ROUND=0`` at eight threads) ran alone on the
machine after the engine's R41. It cleared the global route's 279 overflows: 15,347 violations
after the first pass, 1,685 after the second, 75 after the fourth, 8 from the seventh and 6 from
the sixteenth, and it ended after 51 passes with those 6 (1:09:43, 38.9 GB peak). All 6 are
"Rect Only" markers on M5 of ``west_rep_84_1_net``, one of ``dec_ready``'s widened channel wires,
at its two ends (x = 95.2 and 191.0 um, y = 202.1 um), where the wire leaves the channel's
repeaters: the same kind of marker that R32 met on M2 with the old wide rule. The channel's runs
are horizontal, on M4 and M6; a rule on those two layers only would leave the upright jogs at the
default width, and has not been tried.

Final stage
===========

The final stage (``make final-top ENGINE_VIEW_ROUND=0``) merged R34's round-0 engine GDS and read,
on its own extraction: 40,365 cells, 81.5% of the free area, setup -26.2 ps at SS (TNS -0.65 ns),
the worst into ``u_output_streamer.fifo[3][46]``, setup +218.3 ps at FF, and hold -13.6 ps at FF;
the flow's own drop analysis read 1.14%. No sign-off check has run on R40: its hold is not
repaired, its route has the 6 markers, and it rests on the views of an engine that is not signed
off.
