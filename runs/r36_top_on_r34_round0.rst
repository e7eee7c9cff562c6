===========================================================================
R36: the top from synthesis on R34's routed views, to global route
===========================================================================

R36 lays the top out again from synthesis on the current RTL, which carries the buffer-pressure
mend (commit a5f2cef), with the flow of commit c39b8ec: the global-route estimate after repair
(64cb9ca), the views with the 150 ps input transition (design review C18), the placement-views
step (4bcfe7b) and the cut M7 core grid over the engines (f74691c). It reads the views of R34's
own routed database, before its ECO rounds (``make ... ENGINE_VIEW_ROUND=0``), since the engine's
rounds take about an hour each and R35 was the first of them. It ran at four threads.

================  ==========================================================================
Stage             R36
================  ==========================================================================
synthesis         17,139 cells, setup +325.7 ps, hold -59.1 ps (2:08)
floorplan         6:24
placement         38,280 cells, setup -115.6 ps (TNS -25.5 ns), hold -4.3 ps, 81.4% of the
                  free area; worst path ``u_retirement.select_2`` into the output streamer's
                  FIFO through weak repair buffers (4:32)
clock tree        39,995 cells, 828 hold buffers; setup -58.5 ps (TNS -2.56 ns), hold +7.1 ps.
                  All 66 endpoints under zero are ``dec_ready`` into ``u_output_skid``: the
                  skid's registers are clocked 84 ps ahead of the budget's reference
                  register, behind the west channel's five-repeater chain (about 270 ps)
                  (5:47; a second run of the same inputs gave the same figures)
global route      30 extra iterations to 62 overflow on M6 (33:34); the final congestion
                  report names one gcell of no capacity at (351.7, 39.3) um, in the south of
                  the centre column. Setup -456.3 ps before repair, on the load port.
                  Repair not finished (see below)
================  ==========================================================================

The pins, read from the placed database with a script of this run (not committed), give the
table of integration notes 2.1. The west and east pins stand where R16 had them; the north and
south pins moved by up to 30 um.

Load port at global route
=========================

The five worst paths before repair all run from ``u_channel_buffer.load_data`` to an engine's
``ld_data`` pin. On the worst, ``ld_data[186]`` into ``u_engine_0``, the channel buffer's INVx4
at (393.9, 139.1) um drives two placement buffers, 134 um north and 27 um south of it, and its
guides add up to about 393 um, 47 pieces on M2 and 19 on M3: the net reaches its first load after
537.8 ps. The rest of the path (three placement buffers up the column and two long-wire buffers
across to the west engine) adds 417 ps. On the placement estimate after the tree, no load-port
path was under -58.5 ps. Trial T34 had met the same detour on R31's views, and its repair took
84 minutes.

The column's upright layers are not full where that net runs. A count of the unrepaired route's
guides that cross y = 200 um between x = 330 and 470 um, with a script of this run (not
committed), gives 1,308 on M3, 1,193 on M5 and 695 on M7, of which 167, 122 and 76 belong to the
pass-through bus, against about 3,900, 2,900 and 2,200 tracks in that width before the grid's
share. So the pass-through bus does not crowd the load port off M5 and M7 there. The column's
SRAMs lie between the channel buffer's drivers and the engines' pins. The guides of
``ld_data[186]`` (listed with a script of this run, not committed) go round two of them: from the
driver at x 394 um the net runs west on M2 to the column's west edge at x 305 um, north on M3
beside ``u_engine_1`` and ``u_engine_0`` from y 156 to 259 um, past ``u_retirement``'s two SRAMs
(y 161.5 to 245.5 um, at x 335.6 to 368.8 and 394.8 to 428.0 um), and back east on M2 at y 259 to
273 um. All its upright pieces are on M3 and all its level ones on M2, though M5 and M7 have room
in the column. Why the router keeps the net on M2 and M3 has not been found.

The repair ran ``repair_design`` and then its incremental route of the changed nets, which had run
for 15 minutes without a line of output when the stage was stopped, at 18:45, to give the
machine's memory to the engine's second round (R37). The stage's database before repair is
``5_1_grt_unrepaired.odb``.

Runs that failed
================

* The first start of the global route ran beside R35's detailed route and was killed by the
  kernel for memory (4.2 GB, with the router at 44.4 GB).
* A useful-skew step was tried in the clock-tree stage: ``eco_setup_skew`` of
  ``flow/common/eco_clock.tcl``, which round 1 of the old top (R27) used for ``dec_ready``, run
  twice ahead of the stage's timing repair. Run there, it took every endpoint that missed before
  repair, put 519 registers behind 78 clock buffers and 497 behind 73 more, left the skid's
  registers out (their port-skew offset of 25 ps is over the step's limit of 20 ps), and then the
  stage stopped on EST-0104. The step was taken out, and the stage run again from the same inputs.

Not run
=======

The detailed route, the final stage and sign-off did not run. The top's old ECO rounds were not
run. The next top run needs, ahead of routing: the load port's nets repaired against their
route rather than their placement estimate, and the skid's clock put later within its port-skew
limit.
