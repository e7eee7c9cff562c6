=================================================
R05: RTL changes for the engine's long paths
=================================================

Run R01 left the placed engine 174 ps short of the 1.0 GHz period at SS, with a TNS of -114 ns
over several thousand endpoints. The paths were grouped by start and end register in OpenSTA in
functional mode (SS Liberty, placement parasitics), one worst path per endpoint.

Cause
=====

The classes and their worst slack before the change were:

======================================================================  ==========  =========
Class                                                                   Slack (ps)  Endpoints
======================================================================  ==========  =========
Sequencer tokens to check-memory write data, through lane store mux     -174.3      512
Edge-sign select to the lanes' V2C and magnitude registers              -142.9      381
Token decode to the row-state banks of all 64 lanes                     -82.5       687
Funnel group and distance to the funnel window                          -69.0       255
Offset to the lanes' new magnitude                                      -61.8       128
Unload data register to the port                                        -63.2       12
======================================================================  ==========  =========

Each class had a control register fanning out through five to eight buffer levels, then a mux.
After a first run the unregistered ``rst_core_n`` port also showed, with 650 ps of the budget
outside the engine.

Fix
===

Every input of the check-memory macros now comes from a port register, and each fixed access is
decoded one stage early so that it reaches the macro in the same cycle as before. The lanes get
registered one-hot controls, compute both V2C candidates before the late sign select and pick
each row group's minimum before the group mux. The funnel registers its one-hot shift selects, the
reset port and the unload data are registered, and the assertions are guarded until reset has
acted. A codeword at four iterations takes 4,045.5 cycles, within two cycles of before, and every
job's status is unchanged.

Result
======

.. code-block:: text

   cells              82629
   flops              22687 (scan 22687)
   buffers            18916
   SLVT cells         10932 (13.2%)
   core               294.30 x 196.29 um
   utilization        51.6%
   setup WNS slow     -120.9 ps
   setup TNS slow     -1621.8 ps
   hold WNS           -12.6 ps

=================================  ==========  ==========
Figure                             R01         R05
=================================  ==========  ==========
Setup WNS, all endpoints (ps)      -174.3      -120.9
Setup WNS, without scan ports      -174.3      -33.7
Setup TNS (ns)                     -114.3      -1.6
Cells                              89,399      82,629
Buffers                            21,738      18,916
=================================  ==========  ==========

The worst paths left are the scan outputs (-120.9 ps, 23 endpoints), which the flow's chain
stitching drives straight from the last flop of each chain against the functional output budget,
the APP write-data select during load (-33.7 ps, 45 endpoints), the check-memory write-data
register (-23.2 ps) and two lane magnitude registers (-7.4 ps). The bench (15 of 15 items) and
``tests/run_hazard.sh`` passed on this RTL.

What was not checked
====================

No clock tree, routing or extraction was run. The scan-output paths are not yet constrained by a
shift-mode budget of their own.
