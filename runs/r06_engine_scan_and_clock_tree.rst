==================================================
R06 to R10: engine scan ports, chains and clock tree
==================================================

These runs took the engine from placement through the clock tree on the RTL of commit b2d7837
(unchanged since). Figures are at SS with OCV and 3% setup uncertainty, hold at FF, on the flow's
estimates. From R09 on, the clock wires are estimated on M5 in every session (the platform's
mean of 51 ohm/um had made the reports disagree with the tree builder's own figures).

Scan outputs
============

R05 had -120.9 ps on the scan outputs, which the stitch drove from wherever the last flop of a
chain happened to lie. The stitch now pairs each chain with the port pair nearest its band and
ends it on the flop nearest its scan_out pin. The chain ports keep 10% of the period outside in
functional mode, the same as the top's (R06). The worst scan_out path then has 505 ps of slack.
R06's own WNS of -66.2 ps is the APP write data during a load (``beat_count`` through six buffer
levels to 768 write-data gates), which the repair after the tree removes.

Clock tree
==========

The first tree (R07) came out as follows:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 99 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4023 sinks.
   [INFO RSZ-0046] Found 13757 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16004 hold buffers.

8,341 of the hold endpoints left after repair were scan inputs. The chains walked a band of rows
regardless of clock gate, so that neighbouring stages sat on different gated branches up to
200 ps apart at FF. The macro clock pins had also been hung on leaves of gated trees, because the
search for the nearest leaf buffer did not stop at clock gates.

Three changes followed. The chains now walk one clock net at a time (100 nets: the free-running
one and one behind each of the 99 gates), so only the links between nets cross branches. The
macro clock search follows the free-running tree's buffers only. Each macro clock pin finally got
a buffer of its own beside the pin, fed two levels above the nearest leaf buffer (R10): hung on a
leaf net directly (R09), the long wire to the pin on the macro's west edge left the SRAMs 100 ps
later than their registers at SS, and the hold misses at their write-data pins could not be
repaired (-176 ps after repair). A trial with the tree builder's level balancing gave the same
tree, because the setting never reached it.

Result
======

=================================  =========  =========  =========  =========
Figure                             R07        R08        R09        R10
=================================  =========  =========  =========  =========
Chains                             bands      by net     by net     by net
Macro clock                        any leaf   free tree  free leaf  own buffer
Cells after the tree               101,554    104,819    104,819    95,898
Hold buffers                       16,004     19,388     19,388     10,446
Setup WNS after repair (ps)        -16.3      -76.8      -45.6      -73.3
Setup TNS after repair (ns)        -0.55      -3.12      -0.49      -3.07
Hold WNS after repair (ps)         -133.5     -182.0     -175.6     -2.5
Utilization                        54.9%      55.3%      55.3%      54.2%
=================================  =========  =========  =========  =========

R08 and R09 are the same tree; R09 only reads it with the clock wires on M5. R07's setup figure is
not comparable, since its macros were clocked from gated trees.

In R10 all 126 setup misses left are the load inputs ``ld_data`` to ``load_data_q``. Their
registers sit on the free-running tree, which the builder delayed by six buffers to meet the
gated branches, so at FF they are clocked 61 ps after the mean arrival that the port budgets
count from. Hold repair then put up to eight buffers on each input (about 300 ps at SS), and the
setup repair that ran before it did not revisit them. The placement for these runs (chains by
clock net) had a WNS of -38.7 ps and a TNS of -1.79 ns.

What was not checked
====================

The skew between the free-running and gated branches is left as the builder made it (registers
from 397 to 631 ps at SS). The hold buffers are counted, not yet traced by endpoint class. No
routing or extraction is in these figures.
