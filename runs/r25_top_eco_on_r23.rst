===========================================================================
R25: the top's ECO round 1 on R23
===========================================================================

R25 is the top's first ECO round (``flow/ldpc_dec/eco_1_timing.tcl`` with the procedures of
``flow/common/eco_clock.tcl``). It starts from R23's routed database, keeps the wiring of every
net that it does not touch, and reads R23's final extraction at both corners. Paths that touch
the fakeram macros rest on their typical-only views, so every timing figure below is an
estimate.

First tries
===========

* The first try stopped on ODB-0372 when the round took the wires off its touched nets: ``Attempt
  to disconnect iterm west_tail_84/A of dont_touch net west_rep_84_3_net``. The west channel's
  repeater chains are dont_touch. ``renew_net`` (now ``flow/common/eco_nets.tcl``) lifts the mark
  of such a net and of its cells while the net is made anew, and then puts it back.
* The second try ran to its global route, but without the don't-use list (see R24): its
  repairs left setup at +4.7 ps and hold at +3.3 ps on the estimate. It was run again once
  ``eco.tcl`` set the list.

Edits
=====

==================================  ===============================================================
Step                                Result (round's log)
==================================  ===============================================================
start, on R23's extraction          setup -17.8 ps at SS, hold -21.4 ps
clock nets split with a twin        5 nets of the tree over 100 ps at SS (3 of ``clk_core``, 2 of
                                    ``clk_ds``)
early port registers                74 registers of ``clk_ds`` on 6 leaves behind 6 clock buffers
late port registers                 0 of 10 moved (the output skid's ``dec_data`` and
                                    ``dec_status`` at +48 ps): no leaf of their gate within 30 um
``repair_design``                   136 slew violators, 139 buffers
setup repair                        -22.4 ps to -16.2 ps (RSZ-0062)
hold repair                         587 buffers, -60.5 ps to +3.3 ps
legalisation and global route       745 cells new or changed, 592 neighbours; 2,512 nets routed
                                    globally again in 2,921 s (one thread)
==================================  ===============================================================

As in R24, the nets made by the edits have no extracted parasitics in the round's session.

Detailed route
==============

The detailed route kept the wiring of untouched nets and ran on ten threads with at most 24
passes. It met no pin without an access point. Its violations by pass:

.. code-block:: text

   violations by pass   40,974  5,794  3,805  2,721  2,177  1,874

R23's full route had 14,814 after its first pass and 3 after its fifth. The router's report
after the fifth pass (``5_route_drc.rpt-5.rpt``) puts 1,860 of the 1,874 violations in two
40 um squares, x 320 to 400 um and y 120 to 160 um, on M2 to M4 (end-of-line keep-out 792,
shorts 527, spacing 461). That is a spot that the round's new cells crowd, not the whole top.
The route was stopped after the sixth pass (about an hour), since it could not have ended and
been finished within the session. R25 has no routed database, final report or sign-off.

Next
====

* Read which new cells stand in that spot (the round's hold buffers, its 6 clock buffers for
  the early ``clk_ds`` port registers, or the repair's 139 buffers) and spread them, or keep
  them out of it, before the round is routed again.
* The round's incremental global route took 49 minutes on one thread for 2,512 nets.
