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

Sign-off
========

``signoff run signoff/ldpc_dec.toml -D final=build/flow/ldpc_dec/results -D
engine=build/flow/ldpc_engine/eco_1/results --record -j 10`` ran on R23's final database (R22's
engine views and GDS) in a later session. It was stopped after 20 minutes, in its DRC, whose 673
windows would have taken about an hour and a half more, so that the engine's detailed route
could have the machine's memory (the sign-off process held 12 to 17 GB). It therefore has no
verdict, no record in ``runs/signoff.csv`` and no DRC, routing or ``levels`` result. The checks
that had ended, from its log:

===========  =======  ============================================================================
Check        Result   Tool's line
===========  =======  ============================================================================
slack        OPEN     setup -22.0 ps at SS, ``dec_ready`` into the output skid's
                      ``dec_data[33]``, 49 of 14,868 endpoints; hold -21.4 ps at FF,
                      ``u_channel_buffer.load_data[57]/SI``, 89 of 14,865 (3 at TT)
electrical   OPEN     slew 52 pins over 0.32 ns at SS, worst 0.587 ns (``_19975_/A2``);
                      6 scan_out ports with no buffer between port and logic
clocks       OPEN     port skew 54.4 ps at SS on one of 174 ``clk_core`` port registers
                      (``u_channel_buffer.g_macro[6].u_sram.rdata[226]``, limit 50 ps); clock slew
                      95.8 ps at TT on 10 of 5,574 pins (``u_passthrough.out_data[78]``, limit 60 ps)
grid         FAIL     1,800 supply pins on no net: ``west_rep_126_3/VDD`` and the other channel
                      repeaters and port-chain buffers
ir           OPEN     not measured: the current of those 900 cells cannot be counted
lvs          PASS     7 of 7
others       PASS     lock, design, size, placement, crossings, equiv, bench, structure, rtl,
                      coverage, parasitics, corners, macros, gatesim, constrained, exceptions,
                      power, sdc
===========  =======  ============================================================================

R16's sign-off stood at setup -176.1 ps, clock slew 152.1 ps and slew up to 1.36 ns on 1,224
pins, so the channel bay, the stripes and the clock range from M5 took the top's large misses
away.

The grid's 1,800 pins are a fault of the flow since R19. ``port_registers.tcl`` marks the
channel repeaters and port-chain buffers dont_touch as it places them, and ``global_connect``
skips every dont_touch instance (ODB-0383: "is marked do not touch and will be skipped in global
connections"). A check of the databases found 23,204 unconnected supply pins after global
placement, 1,800 after ``supplies.tcl`` at 3_place, and the same 1,800 in the final database.
``flow/common/supplies.tcl`` now lifts the marks for the connection and stops the stage if a
supply pin is left on no net. ``eco.tcl`` and ``post_cts.tcl`` run it, so an ECO round on R23
connects them.

The clock slew of ``u_passthrough.out_data[78]`` comes from a leaf of two registers and one
dummy load of the tree whose far register sits 105 um from the leaf buffer. The ECO round's
leaf split had passed over it, since it took only nets of four loads or more, all of them
registers. That rule was changed (run R27).
