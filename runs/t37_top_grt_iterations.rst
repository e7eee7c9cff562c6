===========================================================================
T37: the top's global route with fewer congestion iterations
===========================================================================

T37 asks why R36's global route detoured the load port's nets over M2 and M3 in the centre column
(setup -456.3 ps before repair). It ran the top's global-route stage again on R36's clock-tree
database (the flow of commit 1fe0b9d, the views of R34's routed engine), with the stage's hooks
and without its repair, in seven trials (A to G) of a script kept outside the repository, at three
or four threads. Each trial reports the route's overflow and setup at SS on the global-route
estimate before any repair. Paths that touch the fakeram macros rest on their typical-only
views, so the timing figures are estimates.

=====  ==============================================  ========  =========  ===========  =========
Trial  ``global_route`` arguments beyond the flow's    Overflow  Setup WNS  Setup TNS    Route
       ``-verbose -allow_congestion``                                                    time
=====  ==============================================  ========  =========  ===========  =========
R36    ``-congestion_iterations 30`` (the flow's)      62        -456.3 ps  n/a          33:34
A      ``-congestion_iterations 2``                    556       -42.8 ps   -2.00 ns     2:22
B      A with ``-resistance_aware``                    557       -41.6 ps   -0.98 ns     3:03
C      A with ``-critical_nets_percentage 5``          556       -42.8 ps   -2.00 ns     2:30
E      B, with a congestion report                     557       -41.6 ps   -0.98 ns     2:55
F      B with ``-congestion_iterations 4``             279       -92.8 ps   -2.18 ns     4:24
D      B with ``-congestion_iterations 10``            158       -233.8 ps  -5.80 ns     9:47
G      D with ``-critical_nets_percentage 10``         n/a       n/a        n/a          n/a
=====  ==============================================  ========  =========  ===========  =========

G was stopped by the kernel for memory beside the engine's detailed route (R39), and gave no
figures.

The detour is made by the congestion iterations: each of them routes again the nets that cross
an overflowing gcell, by cost and not by delay, and the load port's nets cross the column. With
two iterations the worst path before repair is an internal one (``u_retirement.select_2`` into
the output streamer's FIFO, -42.8 ps), and the load port's worst is ``u_engine_1/ld_data[197]`` at
-32.9 ps. ``-resistance_aware`` halves the total negative slack at the same worst slack.
``-critical_nets_percentage`` changes nothing with two iterations.

The overflow that the iterations leave lies in four places of the centre column (trial E's
congestion report, 415 gcells):

* 226 gcells between x = 351.7 and 384.2 um and y = 16.5 and 58.7 um, with a horizontal capacity
  of 6 or less, among the nets of ``u_channel_buffer``'s SRAM read data;
* 85 between x = 421.2 and 426.9 um and y = 192.1 and 217.2 um;
* 62 between x = 351.7 and 384.2 um and y = 344.9 and 363.1 um;
* 24 between x = 391.6 and 399.6 um and y = 160.7 and 164.7 um, upright, among
  ``u_retirement``'s SRAM read data and the load port.

R36's single gcell of no capacity at (351.7, 39.3) um lies in the first of these.

The top's global-route stage now runs four iterations with ``-resistance_aware``
(``flow/ldpc_dec/global_route.tcl``): the overflow left is for the detailed router, which has
not yet been run on such a route.
