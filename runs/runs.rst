================
Fuqing-LDPC runs
================

Every run of the flow that decided something is listed below, failed ones too. Timing is at the
SS corner with 5% OCV and 3% setup uncertainty, on the placement estimate of parasitics (setRC
layer values of the platform, not yet fitted to extraction). Hold is at the FF corner before hold
repair. Figures that rest on the fakeram macros' typical-only Liberty are estimates. Overflow and
DRC counts need global and detailed routing, which no run has reached yet.

======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========
Run     Level        Stage        Cells      WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC    Cell area
======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========
R01     ldpc_engine  synthesis    86,599     +56.5       0.0         -18.4      n/a       n/a    12,345 um2
R01     ldpc_engine  placement    89,399     -174.3      -114.3      -12.6      n/a       n/a    14,377 um2
R02     ldpc_engine  placement    89,737     -206.0      -89.7       -12.6      n/a       n/a    n/a
R03     ldpc_dec     synthesis    16,774     +145.1      0.0         -17.9      n/a       n/a    2,605 um2
R04     ldpc_engine  placement    82,250     -88.6       -5.5        -12.3      n/a       n/a    n/a
R05     ldpc_engine  placement    82,629     -120.9      -1.6        -12.6      n/a       n/a    14,124 um2
======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========

Records:

* ``r01_engine_first_synthesis.rst``: first synthesis, the cell count and the lane count
* ``r05_engine_rtl_timing.rst``: RTL changes for the placed engine's long paths

R02 and R04 were placements of the same RTL as R01 with changes to the flow's synthesis and
placement settings, and are listed for their figures only. R05 was placed in a separate work
folder (``make place-engine WORK_HOME=build/timing/flow``) from commit b2d7837. Its WNS of
-120.9 ps is on the scan outputs; without the scan ports it is -33.7 ps.
