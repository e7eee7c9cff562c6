===========================================================================
R16 and R17: the top routed to GDS and its sign-off run, the engine's ECO
===========================================================================

R16 took the top from placement to GDS on views of the routed engine (R13's ``6_final``), and
ran the top's sign-off. R17 is the engine's ECO round on its final extraction, routed again
from a whole global route. Paths that touch the fakeram macros rest on their typical-only
views, so every timing, power and IR figure below is an estimate.

The stage report's slack on routed data
=======================================

``flow/common/report.tcl`` called ``extract_parasitics`` and timed at once, which leaves the
timer on pin loads: the report of R13 showed one fanout's pin load (0.51 fF) as the whole load
of each net, and gave the routed engine +67.7 ps at SS. It now writes the extraction and reads
it back for each corner. On the same database (R13's ``6_final``) the report then gives:

.. code-block:: text

   parasitics         extracted
   setup WNS slow     -170.9 ps
   setup TNS slow     -31313.0 ps
   setup WNS fast     97.6 ps
   hold WNS           -94.9 ps

which are sign-off's figures of R15 (-170.9 ps and -94.9 ps). The gap that R15 left open is
closed, and R13's reading that the estimate after the clock tree was pessimistic was wrong.
The engine's extraction in ``6_final.spef`` also equals the one that sign-off writes (the files
differ only in their date line), so the ECO round reads it without a sign-off run first.

R16: the top
============

Engine views
------------

``make views-engine`` wrote the abstract and the three Liberty views from the routed engine,
each corner in an OpenROAD session of its own, with no port driver in the SDC. The abstract
differs from the placed one only in the extent of its obstructions.

``dec_ready`` on M6
-------------------

R14's setup misses were all on ``dec_ready``: its pin was on M4, and the port's driver alone
charged the 300 um channel wire (280 ps, 712 ps of slew at the buffer at the channel mouth).
``flow/ldpc_dec/pins.tcl`` now fixes that pin on M6 (12 ohm/um against 20) on the track nearest
the channel's centre line. The global route took the net on M6 for 302 um and on M4 for 5 um.
On the routed top (``6_final`` with its extraction, SS), the port takes 170 ps with a slew of
217 ps at the mouth's buffer, and the worst path from ``dec_ready`` meets with +10.4 ps, though
its register is clocked 113 ps before the mean arrival that the budget follows.

Stages
------

=================  =========  =============================================================
Stage              Time       Result
=================  =========  =============================================================
synthesis          2 min      as before
floorplan          4 min
placement          11.5 min   setup -51.3 ps, hold -7.2 ps on the placement estimate
clock tree         5.3 min    setup -148.0 ps (output streamer), hold +8.3 ps on the
                              placement estimate; engine clocks
                              at 11 delay stages: hold in +68.2 ps, setup in -27.3 ps,
                              setup out -42.2 ps
global route       8.8 min    0 overflow, 1.85 m of wire
detailed route     61 min     0 violations after 26 passes (11,971 after the first), 0
                              antenna violations, at most 35.3 GB on 8 threads
final              11.7 min   GDS of 231 MB with the engine's GDS merged; the fakeram cells
                              are empty by design (``GDS_ALLOW_EMPTY``)
=================  =========  =============================================================

The detailed route's passes: 11971, 1769, 1482, 91, 14, 10, 8, 8, 3, 3, 3, then 1 for
fourteen passes, then 0.

Stage report of the routed top (``build/flow/ldpc_dec/reports/ldpc_final.txt``):

.. code-block:: text

   cells              32644
   hold buffers       2001
   clock buffers      389
   utilization        81.0%
   parasitics         extracted
   setup WNS slow     -176.8 ps
   setup TNS slow     -4963.4 ps
   setup WNS fast     -55.7 ps
   hold WNS           -12.1 ps

The worst path is ``dec_data[46]``: its output buffer at the channel mouth is a BUFx2 that
drives 73.9 fF of channel wire (543 ps, a slew of 1.65 ns at the pin). The inputs of both
channels have the same fault: the port's own driver charges 300 um of wire, and the buffers at
the mouth see slews up to 1.36 ns.

The picture ``runs/img/top_route.png`` shows the routed top with its metal: the four engines,
the column with the nine 256x256 SRAMs, the bus pins on the north and south edges of the
column, and the west and east channels filled with their port wires on M4.

Sign-off of the top
-------------------

``signoff run signoff/ldpc_dec.toml -j 6 --record`` ran on this ``6_final`` and GDS, with the
engine's R13 GDS and its ``6_final`` views as the engine macro, signoff 1.6d. A partial run before
it (``--only project,function,logic,layout,timing``, out ``build/signoff/ldpc_dec_nodecks``)
had the same figures. Its routing check was stopped by the kernel for memory beside the
engine's detailed route, and it found 78 unlisted crossings. The top's crossings were then
listed in ``signoff/ldpc_dec.toml``, and a run of that check alone passed.

In the whole run (96 minutes, DRC 94 of them) these pass: lock, design, size, structure, placement, equiv, grid,
crossings, parasitics, corners, constrained, exceptions, sdc, coverage, power (831 mW), rtl,
bench, macros, gatesim, lvs, routing, mutants, goals and drc. The deck ran on 673 of
the die's 3,362 windows, as the command chooses, and 416,496 markers in 17 rules that stock
blocks also break were not judged by it. Antenna is not applicable, because the kit has
no antenna rules. LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck,
and did not check inside the engine. The run's verdict is SIGNOFF FAIL. Routing, lvs, drc and record failed only on pending rows
written before the run, with nothing left under them; those rows are removed. The figures are
in ``runs/signoff.csv``.

============  ====================================================================================
Check         Miss
============  ====================================================================================
slack         setup -176.1 ps at SS, ``dec_data[46]`` out (27 of 909 output endpoints), and
              -105.8 ps on ``sb_data[33]`` in (98 of 14,744); -97.8 ps and -54.4 ps on the
              outputs at TT and FF; hold -12.1 ps at FF on scan shift into
              ``u_passthrough.out_data[287]`` (4 endpoints)
electrical    slew up to 1.36 ns at ``input45`` (``cfg_wdata[27]``), 1,224 pins over 0.32 ns at SS,
              all behind the 300 um channel wires; capacitance 99.1 fF on ``output910``
              (``cfg_rdata[10]``), limit 92.16 fF
clocks        clock slew 152.1 ps at TT on ``u_cfg_reset_sync/stage_1`` and 19 more pins (limit
              60 ps)
ir            static drop 5.35% on VDD and 5.51% on VSS inside ``u_engine_0`` (limit 1.7%), at
              the bump map's sources
levels        the engine's whole run (R15) fails
============  ====================================================================================

The channel paths are the main fault. The hard blockages over the engines leave the channels
without rows, so every west and east port wire runs 300 um with no repeater. A port's own
driver charges that wire on the input side, and a BUFx2 at the mouth charges it on the output
side. Stronger buffers at the mouth, more of the port pins on M6, or a repeater bay in the
middle of each channel are what the next top run should judge, at global route.

Not checked: the top's scan shift on R16's netlists. Flat timing across the levels was not
run.

R17: the engine's ECO round
===========================

``make eco-engine`` ran its three stages on R13's ``6_final`` (the rules are in the Makefile;
the first stage is ``flow/common/eco.tcl``). The edits (``flow/ldpc_engine/eco.tcl``) on the final
extraction of both corners gave the same figures as in R15:

.. code-block:: text

   start                      setup -170.87 ps, hold -94.93 ps
   repair_design              405 slew violations, 210 cells resized, 385 buffers
   repair_timing -setup       637 endpoints, 683 cells resized, WNS +0.118 ps
   repair_timing -hold        3,014 endpoints, 1,391 buffers, WNS +10.0 ps (margin 10)
   legalisation               4,139 cells added or changed, at most 18.8 um moved

Every signal wire then went (96,799 nets) and the whole block was routed globally again. The
global route needed all 30 of its congestion iterations (the flow's own route of R12 needed 8)
and ended with 9 overflows on M3 and M5 beside the APP memory's planes 4 and 5, where the hold
buffers stand. The stage ran twice: the first run stopped there (GRT-0116); the second left the
overflows to the detailed router (``-allow_congestion``) and also freed the HB hold cells for
the hold repair. The resizer kept the buffer list that it had found for ``repair_design``, so
the same 1,391 BUFx2 went in, with the same figures, and that change was taken out again. The detailed route took 8 passes (45906, 7035,
5212, 259, 13, 1, 1, 0) and 2 h 02 min on 8 threads, at most 43.2 GB, with no antenna
violation; fill, the final report and the GDS followed.

The result is worse than the database it started from. The stage report of the round
(``build/flow/ldpc_engine/reports/ldpc_eco.txt``):

.. code-block:: text

   cells              99300
   hold buffers       13463
   utilization        54.8%
   parasitics         extracted
   setup WNS slow     -703.8 ps
   setup TNS slow     -108051.6 ps
   setup WNS fast     -226.1 ps
   hold WNS           -42.0 ps

The worst path runs from ``load_data_q[82]`` through a BUFx3 whose net carries 116 fF (a slew
of 528 ps) into the APP memory's write data: nets that the congestion iterations sent round
the crowded region. The global route's wire grew from 1.371 m (R12) to 1.418 m. The round is
not adopted: the engine stays on R13's database, which is what the top's views, the top's GDS
and every sign-off figure above rest on. The round's database is in
``build/flow/ldpc_engine/eco`` and was not signed off. The next round should keep the routed
wires of untouched nets and route only the changed ones, or place the hold buffers for the
APP read data away from the memory's pins.
