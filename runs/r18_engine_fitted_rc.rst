===========================================================================
R18: the engine on fitted layer RC, with gates cloned and repair at global route
===========================================================================

R18 ran the engine again from its floorplan with the layer RC of the estimates fitted to the
routed engine's extraction, clock gates cloned by location, a 60 ps slew target for the tree,
the denser power grid, and a repair step on the global-route estimate. Paths that touch the
fakeram macros rest on their typical-only views, so every timing and IR figure below is an
estimate.

RC fit
======

``make rc-fit`` (``tools/rc_fit.tcl``, four threads, 54 minutes) timed the 500 worst setup
paths of R13's extraction again, pin for pin, on R13's global route and on its placement
estimate, and fitted a scale for the resistance and capacitance of each layer by least squares
on the stage delays:

.. code-block:: text

   estimate                        within 5%  mean bias  worst error
   global route, RC in use             74.2%     -3.20%      -10.03%
   global route, fitted                93.8%     -0.26%        8.45%
   placement, RC in use                14.0%     -9.90%      -50.25%
   placement, fitted                   89.8%     -1.02%      -43.09%

   layer   R scale  C scale
   M2        0.893    1.181
   M3        1.134    1.124
   M4        1.686    0.979
   M5        0.500    1.127
   M6        2.000    0.739
   wire      0.974    1.324

The fitted file is ``flow/common/layer_rc_fitted.tcl``. The fit left the resistance of M5 and M6
at its bounds, because few of the 500 paths run there: 9.7 ohm/um on M5 against the extraction
rules' 19.0, and 23.7 ohm/um on M6 against 11.9. The clock tree is routed on M5, so the first
attempt (R18a) estimated the clock wires on the rules' M5 resistance; its global route then read
-971.6 ps where the placement estimate read -89.7 ps. ``flow/common/layer_rc.tcl`` now gives M5
and M6 the rules' resistance times 1.32, the least factor that the fit found over the rules on
the lower layers (M3), and the clock wires the same M5 values. Requirement 4 asks for 95% within
5% on the final routed partition; the fit reaches 93.8% on R13's, and has not been repeated on a
routed R18.

Changes to the engine's flow
============================

=========================  ===================================================================
File                       Change
=========================  ===================================================================
layer_rc_fitted.tcl        fitted layer RC, with M5 and M6 resistance as above
clock_gates.tcl            every gate over 64 registers is cloned, its registers split by
                           k-means on their locations and each clone placed at its cluster's
                           centre: 99 gates became 352
ldpc_engine/clock.tcl      ``configure_cts_characterization -max_slew 60`` and the cloning
grt_repair.tcl             slew and capacitance, setup (20 ps margin, half of TNS), then hold
                           (15 ps margin, at most 10% more buffers) on the global-route
                           parasitics, each followed by an incremental route
ldpc_engine/pdn.tcl        M5 straps every 3.6 um, every 1.08 um over the register files, M6
                           pins 0.544 um wide
route.mk                   the global route leaves its last overflows to the detailed router
=========================  ===================================================================

Attempts
========

=======  ==================  ===========================================================
Run      Stage               Result
=======  ==================  ===========================================================
R18a     placement, 12 min   setup -45.1 ps (TNS -0.82 ns), hold -12.6 ps, 84,442 cells,
                             51.9%; R08 read -38.7 ps on the platform's RC
R18a     clock tree, 9 min   setup -89.7 ps (TNS -4.80 ns), hold -13.5 ps, 8,161 hold
                             buffers, 2,915 clock buffers, 352 gates
R18a     global route, 50    0 overflow after 25 extra iterations (23 min; R13 took 6 min
         min                 and 13), -971.6 ps on the estimate; ``repair_design`` added
                             1,085 cells, then the incremental route stopped on GRT-0232
                             (congestion) and the stage wrote nothing
R18b     clock tree, 9 min   clock wires on the corrected M5: setup -73.6 ps (TNS -2.79 ns),
                             hold -22.3 ps, 9,482 hold buffers, 99,102 cells, 55.4%
R18b     global route, 33    5 overflows on M5 after 30 iterations, stopped on GRT-0116; its
         min                 database holds no route, so it could not be resumed
R18c     global route, 50    M5 adjustment 18% (``flow/ldpc_engine/global_route.tcl``): 3
         min                 overflows (2 on M3, 1 on M5) after 30 iterations and a second
                             round of 30, which began when the router took the double-
                             spacing rule off a clock net of a cloned ``block_clk`` gate
                             (GRT-0273); stopped in the flow's incremental route (GRT-0116)
R18d     global route, 48    the project's stage script (``flow/common/global_route.tcl``):
         min                 3 overflows as R18c, and the route was written; -1,123 ps on
                             the estimate before repair; the repair step was running when
                             this record was written
=======  ==================  ===========================================================

The global route needs far more iterations than R13's (13, in 6 minutes). M5 lost 4% of its
tracks to the denser straps and M6 11% to the wider pins, and the tree has 2,915 buffers against
1,733, whose nets carry the tree's double-spacing rule; the router had to take that rule off a
gated clock net to converge. The remaining overflows sit on M3 and M5. The flow's own global
route stage then runs an incremental route for power recovery without ``-allow_congestion``, so
each route with overflows stopped there, after the route itself, and its database held no route
(``tools/grt_resume.tcl`` found none in R18b's). Three routes of 33 to 50 minutes were lost so.

The worst paths of R18d's global route before repair all run from the load port's registers
(``load_data_q``) through two placement buffers into the load logic and the APP macros:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        2   15.4  200.6  141.2  780.5 ^ load_data_q[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   10.2   63.1  103.6  884.1 ^ place18421/Y (BUFx3_ASAP7_75t_R)
        1  118.5  338.6  101.9  986.1 ^ place18420/Y (BUFx3_ASAP7_75t_R)
        2    1.4  496.1 1421.6 2407.7 v _076323_/Y (INVx1_ASAP7_75t_R)
                               -1123.0   slack (VIOLATED)

One BUFx3 drives a single load through 118.5 fF of wire, about 600 um on a block 296 um wide,
and the wire takes 1.4 ns. The placement estimate of the same netlist read -73.6 ps, so the
route, not the placement, made the net long: the congestion iterations detoured it. R18a's
-971.6 ps was the same effect. The fitted RC is not its cause.

Cause and next fixes
====================

* The stage script ``flow/common/global_route.tcl`` now writes the route whatever overflow it
  leaves, and ``grt_repair.tcl`` saves the unrepaired route before it repairs.
* The congestion comes from the grid and the tree together. The tree's double-spacing rule is
  needed only on its trunk; the leaf nets of 352 gates and 2,915 buffers need not carry it. The
  register files' own M5 straps (every 1.08 um) could stop short of their pin edge by more.
* The fit's resistance of M4 (1.69 times the platform's) is larger than the rules' by 1.90; a fit
  that holds each layer's resistance to the rules times one length factor would be physically
  tighter and is to be tried on the next routed engine.

Not run
=======

R18 has not been routed in detail, so its extraction, the stage margins (requirement 5), the
RC fit on the final run (requirement 4), the clock slew and port skew at sign-off, the IR drop
of the new grid on a routed database, and the ECO round with the incremental global route
(``flow/common/eco.tcl``) are all still to be measured.
