===========================================================================
R23: the top routed on R22's engine views
===========================================================================

R23 is T24 (``runs/t24_top_bounded_port_skew.rst``) routed in detail and finished: the top on
the views of R22's routed engine, with the 25.92 um decoded-data channel, the soft density
stripes, the clock range from M5 and the bounded port-register step. It is the top's first
routed database since R16. Paths that touch the fakeram macros rest on their typical-only
views, so every timing and IR figure below is an estimate.

Detailed route
==============

The detailed route ran on ten threads, alone on the machine:

.. code-block:: text

   violations by pass   14,814  3,221  2,437  110  3  3  0
   elapsed              45:53 (detailed_route 2,702 s), 0 antenna violations
   peak memory          41.6 GB (the router's own report: 40.6 GB)

R21, without the density stripes, had 46,561 violations after its first pass and 8,183 after
six; R16 had 11,971 after its first and needed 26 passes (61 minutes). So the stripes took the
congestion beside the decoded-data pair away, and the 25.92 um channel stays.

The filler stage first stopped on a fault of ``flow/ldpc_dec/fill.tcl``, which takes the
density stripes out ahead of the filler cells: it called a method that ``dbBox`` lacks
(``dx``; the method is ``getDX``). It had not run before, since T22 and T23 were not routed. It
was fixed and the filler stage run again on the routed database.

Final
=====

The final stage merged R22's engine GDS (the engine's round 2 was not yet routed) and wrote
the extraction. Its report on that extraction (``ldpc_final.txt``):

=================  ========  ==========  ==========  =========  ===============================
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Note
=================  ========  ==========  ==========  =========  ===============================
detailed route     41,953    -17.8       -0.23       -21.4      extraction; hold at the worse corner
=================  ========  ==========  ==========  =========  ===============================

R16's routed top stood at -176.8 ps and -12.1 ps. Hold is not repaired on the top's
global-route estimate (R21), so its misses are left to the top's ECO round, which reads this
extraction.
