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

The detailed route (``make route-top ENGINE_VIEW_ROUND=0`` at eight threads) started at once
after the engine's R41, alone on the machine. Its first pass ended with 15,347 violations after
about 25 minutes, with pin access, and its second with 1,685 after 20 more. It had not
ended when this record was written; its result, the final stage and any sign-off check on it are
not in this record.
