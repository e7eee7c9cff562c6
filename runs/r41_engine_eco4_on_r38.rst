===========================================================================
R41: the engine's fourth ECO round on R38, without buffer removal
===========================================================================

R41 is round 4 (``flow/ldpc_engine/eco_4_hold.tcl``) of commit a9c1621 on R38, at eight threads:
R39's round with the setup repair's buffer removal left out and the round's usual setup margin
(``eco_repair_keep_buffers``). The steps ahead of the repair are R39's on the same inputs. The
first part of the stage's log was overwritten when a second start of the same stage was stopped
a few seconds in; the figures of those steps are R39's, and the rest comes from the part of the
log that is left and from the screen during the run.

================  ==========================================================================
Step              R41 (round 4 on R38)
================  ==========================================================================
edits             as R39 up to the repair: R38's 3 marker nets routed again, 3 clock nets
                  split, 8 of 8 late port registers moved up their gate's subtree, 2 drivers
                  upsized, 72 series hold buffers; then repair without buffer removal;
                  378 cells added or changed, 370 abutting cells, 1,569 nets touched and
                  1,219 wires taken off; incremental global route in 268 s
estimate          setup +5.8 ps and hold +6.5 ps after the edits
detailed route    ended at the 18-pass limit with 34 markers after 1:08:20 of routing
                  (16,256 violations after the first pass, 40 after the 14th, 34 after the last)
final report      107,901 cells, 16,323 hold buffers, 56.8% utilization; setup -99.9 ps at
                  SS (TNS -5.31 ns), hold -12.9 ps at FF on the extraction
================  ==========================================================================

The worst setup path runs from ``u_load_unload.loading`` into ``u_app_memory.g_plane[2]``'s write
data (``wd_in[49]``, -99.9 ps). On it, ``place16020``, which the round's upsizing step had taken
from BUFx6f to BUFx8 for 0.6 ps on the estimate, drives 36 pins and 57.0 fF in 178.5 ps, and the
two placement buffers after it drive 35.9 and 45.8 fF in 161.4 and 141.0 ps. The resized cell's
nets and its neighbours' were routed again beside the SRAMs' pin edge. The upsizing step now
leaves buffers of more than four loads alone and keeps a size only for 5 ps of setup or more
(``flow/ldpc_engine/eco_late.tcl``); that version has not run.

All 34 markers lie at x = 184.9 to 192.4 um and y = 114.5 to 135.8 um, 33 on M3 and one on M4:
28 spacing, 4 shorts and 2 end-of-line markers, 33 of them against ``VDD`` or ``VSS``. The core
grid's M5 straps stand every 3.6 um there, and each M2 rail is joined to them by a via stack with
an M3 pad every 0.54 um (``flow/ldpc_engine/pdn.tcl``): pads of both rails at x = 184.9, 185.1,
188.5, 188.7, 192.1 and 192.3 um across the whole area, read from R41's routed database. The same
pads stand everywhere in the core; here they meet the hold buffers that the rounds crowd against
the pin edge of ``u_app_memory.g_plane[5]``'s SRAM (x = 198.0 um), where R37, R38 and R39 left
their markers too. A script of this run (not committed) followed each hold buffer between x = 180
and 198 um and y = 113 and 140 um on R41's final database down its chain of single loads: of the
866 there, 574 end at the scan input (SI) of an SDFHx1 register, 30 at a register's data input,
179 at an inverter and 83 at a net of two loads. Two thirds of the hold buffers there serve the
scan chains' links between the ``u_app_memory`` registers, not the SRAM's inputs.

Sign-off
========

No sign-off check was run on R41: its extraction misses setup and hold, and its route has
markers.
