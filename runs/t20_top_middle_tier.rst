===========================================================================
T20, T21: the top's middle tier, judged at global route
===========================================================================

T20 and T21 were trials of the top on R13's engine views, each in a work folder of its own, to
find why R19's global route overflowed between the decoded-data SRAMs. Both were judged at the
global route's congestion reports and stopped there. Paths that touch the fakeram macros rest on
their typical-only views, so every timing figure below is an estimate.

Cause
=====

R19 ended its global route with 101 overflows (58 on M6, 24 on M4) around the middle tier: the
decoded-data pair (``u_retirement``, x 335 to 415 um, y 161 to 245 um) and the channel buffer's
seventh SRAM. T20 widened the pair's channel from 12.96 to 25.92 um and brought the hold margin
back to 10 ps. Its overflow after five iterations grew instead:

.. code-block:: text

   T20 iteration 5    4,262 horizontal, 186 vertical  (x 340-420, y 160-240)
   T20 iteration 10   2,785 horizontal, 204 vertical

The cells of T20's clock-tree database, counted by region, show why. The pair's channel held
7,437 cells, 48% of its area: 576 on the decoded-data SRAMs' write data, 498 on their read data,
339 on the load bus (239 of its 256 registers stood in the middle tier) and the tail of the
channel buffer's read multiplexer. Each bit of that multiplexer takes three SRAMs of the north
tier, three of the south tier and the middle one, so its centre of gravity falls on the middle
tier, and the channel was the nearest free space. The router then pushed the channel's own
traffic onto M6 over the SRAMs beside it (6 tracks a gcell there). The nets that must cross
each SRAM of the pair, about 350 to 390, fit M6's 880 tracks over 84 um.

Fix
===

``flow/ldpc_dec/tapcell.tcl`` takes the rows out of the decoded-data channel and puts a
placement blockage over it, as the engine channels are treated. The channel keeps T20's 25.92
um, so that both SRAMs' 1,024 bus wires leave through its two mouths.

Results
=======

The table gives the trials' figures on the placement estimate, at the slow corner for setup.

=============================  =====================  =====================
Figure                         T20                    T21
=============================  =====================  =====================
Overflow, iteration 5          4,262 H, 186 V         89 H, 1 V
Overflow, iteration 10         2,785 H, 204 V         5 H, 0 V
Setup after placement          -80.7 ps, -4.08 ns     -85.9 ps, -5.31 ns
Setup after the tree           -145.3 ps, -10.04 ns   -74.5 ps, -2.27 ns
Hold after the tree            +8.3 ps                +8.7 ps
Hold buffers                   1,836                  1,368
Repair buffers                 6,758                  8,443
=============================  =====================  =====================

The retirement read registers moved to the gap south of the middle tier, the write-data cells to
the gap north of it, and the load-bus registers to about (376, 164) um. T20's worst path after
the tree ran from ``dec_ready`` into ``u_output_streamer.beats_sent``: 259 ps through the bay's
chain, 292 ps of logic, and a capture register clocked 136 ps before the mean arrival from which
the port budget counts.

Not checked
===========

T21 was stopped 11.5 minutes into its global route with 5 overflows left (three on the address
net of a channel-buffer SRAM at the north edge), so it has no final overflow or global-route
timing. The blockage and the wider channel were not tried apart. The decoded-data read registers
now stand 40 um or more from the SRAM pins, at the channel's ends, which the floorplan section of
the specification must state.
