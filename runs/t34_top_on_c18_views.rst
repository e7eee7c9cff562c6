===========================================================================
T34: the top from synthesis on the engine views of design review C18
===========================================================================

T34 is a trial of the top's flow from synthesis to global route on the engine views that
commit fbbd7df writes: every data input of the slow and typical views timed at 150 ps, and
150 ps as each data pin's ``max_transition`` in all three. The views were written from R31's
database; only the Liberty changed (the abstract is byte for byte R31's). The trial ran in a
clone of commit fbbd7df with its own build folder, the engine's results linked read-only and
its stamps held, at six threads beside R33's sign-off and the CI run. Paths that touch the
fakeram macros rest on their typical-only views, so every timing figure below is an estimate.

The question was whether the top's own repair, once it sees the engines' pin limit, buffers the
load port to it without losing the top's timing, and so closes the flat gap of R33 (-109.4 ps)
at its cause.

Views
=====

On R31's database the slow view's ``ld_data`` setup rises by 36.5 ps on average (23.5 to
40.2 ps) and its hold falls by 34.7 ps; over all 336 constrained inputs the setup rises by
37.2 ps on average and at most 51.2 ps. The fast view equals R31's but for the 338 limits.

Stages
======

The previous figures are the top's own flow (R23/T24's placement and tree, the stage reports in
the main build), on R31's views before this change.

=========================  =================================  =================================
Stage                      T34 (new views)                    previous flow (old views)
=========================  =================================  =================================
placement                  41,887 cells, 28,526 buffers;      37,498 cells, 24,137 buffers;
                           setup -62.8 ps, TNS -4.0 ns (ideal  setup -79.8 ps, TNS -11.6 ns
                           clocks); ``repair_design`` found
                           3,942 slew pins and put in 11,914
                           buffers (previous: 3,007, 9,873)
engine clock stages        11 delay stages: at the engine      12: hold in +86.2 ps, setup in
                           pins hold in +88.3 ps, setup in     -127.6 ps, setup out -111.6 ps
                           -144.3 ps, setup out -167.5 ps
                           (placement estimate, before repair)
clock tree, after repair   45,259 cells; setup -25.7 ps, TNS   41,193 cells; setup -44.2 ps,
                           -0.52 ns; hold +7.2 ps               TNS -1.74 ns; hold +8.4 ps
global route               0 overflow, 2.19 m of wire, 32 min  0 overflow, 10 min (584 s)
                           (1,924 s) after 30 extra
                           iterations
global-route estimate,     setup -485.6 ps into              setup -197.2 ps; 746 slew pins,
before repair              ``u_engine_0/ld_data[70]``; 869     at most 0.92 ns
                           slew pins, 56 of them engine pins,
                           at most 1.37 ns
=========================  =================================  =================================

The clock tree's figures came out better than the previous flow's, with the stricter views: the
repair at placement buffered the engines' load pins, and the engine delay stages now stop at
eleven. The global route did not keep that. It needed three times as long and read the
worst path 290 ps worse than the previous flow's before repair: ``_15718_``, an INVx4 that drives
``ld_data[70]`` to two loads, carries 72.6 fF on the global route, and the next buffer
(``place36334``) takes 647 ps behind a 1.37 ns slew. The placement estimate had seen a much
lighter net, so the wires that the new buffers brought into the centre column were detoured.
The route's report after 5 extra iterations places 111 of its 142 overflowing gcells at x 400
to 500 um and y 150 to 250 um: the middle of the column, around the channel buffer, where each
``load_data`` bit fans out towards the four engines.

The global-route repair (``flow/common/grt_repair.tcl``) took 84 minutes (5,045 s; the previous
flow's 13). Its ``repair_design`` ran for about 70 minutes: a backtrace of the process showed
each new repeater calling the incremental global route (``ensureWireParasitic``,
``updateDirtyRoutes``, ``FastRouteCore::run``), one repeater at a time. It put in 1,334 buffers on
826 nets, after which the incremental route ended with congestion (GRT-0115; 2 overflows at
(473.1, 207 to 212) um in the last report) and setup read
-260.1 ps on 631 endpoints (the previous flow: -170.3 ps on 365). The setup repair ended at
-90.0 ps on 7 endpoints (TNS -91.7 ps), the worst into ``u_engine_1/ld_data[132]``, with hold
-53.8 ps (not repaired at this stage, as in the previous flow, which ended at -13.2 ps and
-30.0 ps) and 31 slew and capacitance pins left.

Flat timing at the global route
===============================

The global route's estimate was written as SPEF (``estimate_parasitics -global_routing
-spef_file``) and timed flat at SS with the engines' R31 netlist and sign-off extraction, in
a scratch session with the project SDC (whose port budgets count the engines' registers, so only
the register-to-register figures are read here). The load port reads -174.3 ps at
``u_engine_1/load_data_q[132]``, then -58.8, -48.2 and -34.7 ps, with 10 endpoints failing;
R33's routed flat timing has 42 failing there, -109.4 ps at worst. Where the top now meets the
pins' 150 ps limit, flat and the top's own timing agree; the outliers are the nets that the
repair left over the limit.

What it shows
=============

* The views' limit does what it is for at placement and through the tree: the top's repair
  buffers the load pins, and its timing after the tree improved.
* The centre column then routes the new buffers' nets with long detours, and the global-route
  repair is slow to mend them and leaves the top 90 ps short. The next top run should repair
  the load port's nets at placement with margin against the global route (a slew margin, or
  the nets' layers), and judge the global route before running its repair.
* On the global-route estimate the flat load port fails on 10 endpoints instead of 42, so the
  views' limit moves the top's timing towards flat timing; the worst endpoints are where the
  limit was not met. The trial was not routed, and its figures are estimates.
