=====================================================
R13 and R14: the engine routed, the top brought up
=====================================================

R13 routed the engine of run R10 in detail from the global route of R12b, on eight threads.
R14 took the top through its clock tree and global route on views of the engine written from
that global route, one corner a session, while the engine was routed.

R13: engine detailed route
==========================

The router needed seven passes and 97 minutes of routing, at up to 43.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45047.     pass 0
   [INFO DRT-0199]   Number of violations = 6843.      pass 1
   [INFO DRT-0199]   Number of violations = 5406.      pass 2
   [INFO DRT-0199]   Number of violations = 205.       pass 3
   [INFO DRT-0199]   Number of violations = 36.        pass 4
   [INFO DRT-0199]   Number of violations = 19.        passes 5 and 6
   [INFO DRT-0199]   Number of violations = 0.         pass 7
   [INFO ANT-0002] Found 0 net violations.

R12 had been stopped after pass 1, which is where most of the time goes; the count fell by a
factor of 26 in pass 3. The stage report on the routed database with extracted parasitics
(``build/flow/ldpc_engine/reports/ldpc_route.txt``):

.. code-block:: text

   cells              95898
   hold buffers       10446
   utilization        54.2%
   parasitics         extracted
   setup WNS slow     67.7 ps
   setup WNS fast     202.3 ps
   hold WNS           -85.1 ps

Setup is met with 67.7 ps to spare at SS, against -73.3 ps on the estimate after the clock tree
(R10), so the estimate of R10 was pessimistic for the load inputs. Hold misses by 85.1 ps at FF.

Correction (R16): this report timed the extraction without reading it back, so each net carried
only its pin loads. With the extraction read back, the same database gives setup -170.9 ps at SS
and hold -94.9 ps at FF, as sign-off did in R15; the reading above of the R10 estimate is wrong.
The flow repairs no hold after the clock tree (global-route repair is off, see R12), so the
routed hold misses are left to the ECO round, which has not run yet.

The same route had first finished at 11:06 with the same counts, and was lost. A bench
description changed while it ran, and since the flow's input digests then covered the whole
design description, a later make call reran the engine from synthesis, whose global-route step
deletes every routing result. The synthesis, floorplan, placement, tree and global route came
out identical (same cell count and slack, identical engine views), and the route was run again.
Synthesis now reads only the file lists of the design descriptions into its digest
(``design_files.txt``), so a change of a bench list no longer reruns the flow.

R14: the top on the engine's global-route views
===============================================

The engine's abstract blocks M1 to M6 whole from placement on, so its LEF from the global route
equals the one from placement byte for byte; only the Liberty differs. The top's placement now
takes the engine's Liberty as an input, and ``ENGINE_VIEW_STAGE=5_1_grt`` selects these views.

.. code-block:: text

   stage              cts                  grt
   cells              30230                30230
   hold buffers       1077                 1077
   clock buffers      383                  383
   utilization        81.0%                81.0%
   setup WNS slow     -127.2 ps            (placement estimate, as at cts)
   setup TNS slow     -8816.5 ps
   hold WNS           10.0 ps
   overflow                                0 (M3 37.8%, M5 34.2%), 1.80 m of wire

Every setup miss of the top is on ``dec_ready`` into the output streamer. The port's net
carries 56 fF, so the input alone takes 280 ps, and the streamer's registers are clocked 105 ps
before the mean arrival that the port budgets follow. The engine clocks were set at 11 delay
stages from the root, which leaves the engine's inputs -15.6 ps and outputs -40.6 ps on the
estimate. These views are of the engine before routing, so the top must be checked again on the
views from the routed engine.

Not checked
===========

The routed engine's timing was read only from the stage report, not from ``signoff``. Hold was
not repaired. The top's timing after global route was not read on the global-route estimate.
