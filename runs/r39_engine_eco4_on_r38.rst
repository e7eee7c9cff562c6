===========================================================================
R39: the engine's fourth ECO round on R38, first version
===========================================================================

R39 is round 4 (``flow/ldpc_engine/eco_4_hold.tcl``) of commit eba0622 on R38, at eight threads.
The round was written again for R38's misses (setup -21.4 ps, hold -8.9 ps, ten late port
registers, 4 markers): it routes again the nets of R38's markers, takes the clock misses at their
cause, connects late port registers higher up their own gate's subtree, upsizes weak drivers of
long wires on paths short of setup, puts series buffers before every endpoint under the hold
margin, and repairs slew, setup (aimed 15 ps over zero, every move allowed) and hold on the
extraction.

================  ==========================================================================
Step              R39 (round 4 on R38)
================  ==========================================================================
edits             the 3 nets of R38's markers routed again; 3 clock nets split; 8 of 8 late
                  port registers connected higher up their gate's subtree (estimated at -4.2
                  to +23.0 ps from the mean); 2 drivers upsized (``hold21938`` to BUFx4f:
                  ``load_data_q[135]`` from -45.8 to +2.1 ps on the estimate); 72 series hold
                  buffers at 54 endpoints; the setup repair took 64 buffers out and resized
                  116 cells; hold repair (RSZ-0064: not every check within the margin);
                  470 cells added or changed, 508 abutting cells, 2,098 nets touched and
                  1,720 wires taken off; 13:44 for the stage
estimate          setup +2.9 ps and hold +3.9 ps after the edits
detailed route    ended at the 18-pass limit with 57 markers after 1:25:51 of routing, 44.7 GB
                  peak (20,062 violations after the first pass, 85 after the 15th)
final report      107,865 cells, 16,305 hold buffers, 56.8% utilization; setup -101.0 ps at
                  SS (TNS -6.62 ns), hold -26.9 ps at FF on the extraction; the flow's own
                  drop 0.53%
================  ==========================================================================

The worst setup path runs from ``u_load_unload.loading`` through a broadcast tree of placement
buffers into ``u_app_memory.g_plane[1]``'s write data (``wd_in[77]``, -101.0 ps): ``place17661``,
a BUFx3, takes 268 ps into 27.5 fF. The estimate after the edits had read that path as met. The
setup repair's buffer removal and the route of the edits in a crowded area are the suspects; which
of the two made the loss was not read further.

54 of the 57 markers lie at x = 185 to 196 um and y = 119 to 137 um, where R37's and R38's
markers were, and 3 at the east edge (x = 293 um, y = 170 to 175 um), where R35's were: 36
spacing, 13 shorts and 7 end-of-line and cut-spacing markers, all on M3 but one on V3, many of
them against ``VDD`` or ``VSS``. That area lies against the pin edge of
``u_app_memory.g_plane[5]``'s SRAM (x = 198.0 um). Counted with a script of this run (not
committed), the 20 by 25 um west of that edge held 1,864 cells at 59.1% density on R34's routed
database and 2,305 at 65.8% after R39's edits, of them 405 and 804 hold buffers: each round's hold
repair on the SRAM inputs adds buffers there.

R39 is not kept: round 4 was changed to take no buffer out in its setup repair and run again on
R38 (see R41).

Not run
=======

No sign-off check was run on R39.
