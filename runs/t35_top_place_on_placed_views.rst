===========================================================================
T35: the top placed on the engine's placed views, with the pressure mend
===========================================================================

T35 is a trial of the top's flow from synthesis to placement with the RTL of commit a5f2cef (the
buffer-pressure mend) and the flow of commit 64cb9ca, on engine views written from the engine's
placed database (``ENGINE_VIEW_STAGE=3_place``), since no routed engine was at hand. It ran in a
worktree with its own build folder at four threads, beside the engine's build. It asked three
things: whether the top's flow still places, what the west and east channels hold, and how the
top's M7 straps cover the engines. Paths that touch the fakeram macros rest on their typical-only
views, so the timing figures are estimates.

Placement
=========

Timing-driven global placement stopped in its first timing-driven iteration, in the rebuffering
pass after ``repair_design``, with an error of OpenROAD's own logger. It stopped in the same place
when run again, and with ``GPL_KEEP_OVERFLOW=0.3``, whose iteration was virtual::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 202, overflow: 0.631, keep resizer changes at: 1, HPWL: 1302282080
   [WARNING RSZ-2007] buffering pin wire11829/Y: wire step options empty at round 0, falling back to last valid options
   [*** LOG ERROR #0001 ***] [2026-12-27 10:24:25] [logger] argument not found

With every message from RSZ-2000 to RSZ-2099 suppressed, the warning was gone but the step still
exited with status 1 at the same point. Under gdb, with a catchpoint on the formatting library's
``format_error``, the throw comes from ``utl::Logger::log`` called with no arguments inside
``rsz::Rebuffer::bufferForTiming``, under ``Rebuffer::fullyRebuffer``,
``Resizer::findResizeSlacks`` and ``gpl::TimingBase::executeTimingDriven``. The rebuffering that
timing-driven placement runs over every driver thus reaches a message whose template has
placeholders but no arguments, right after it found no wire-step option at round 0 and had no
earlier option to fall back on. The fault lies in the tool.
T34 placed on the final views of R31 without it. Trial T36 then placed the top on views written
from R34's global-route database, whose clocks are propagated:

==================================================  ==========================================
T36 variant                                         Timing-driven global placement
==================================================  ==========================================
current RTL, pin limit 150 ps                       stopped at ``wire11878/Y``
RTL before the buffer-pressure mend, limit 150 ps   stopped at ``wire11704/Y``
RTL before the mend, limit 1000 ps                  finished: 37,735 cells, setup -108.2 ps
                                                    (``u_channel_buffer.load_data`` inputs),
                                                    TNS -8.3 ns, hold -9.8 ps
RTL before the mend, limit 1000 ps in global        finished: 39,085 cells, setup -57.7 ps
placement alone and 150 ps in the rest of the       (``u_channel_buffer.load_data`` and the
stage (the flow of this record's fix)               output skid), TNS -7.8 ns, hold -7.0 ps;
                                                    the resize step repaired 3,435 slew nets
                                                    with 11,143 buffers
==================================================  ==========================================

Neither the mend nor the placed views cause the stop. The engines' 150 ps ``max_transition`` on
their data pins (design review C18) does: with the views' limit raised to 1000 ps
(``VIEW_INPUT_SLEW=1000``), both timing-driven iterations ran and RSZ-2007 did not appear. Why
T34 placed with the same limit on R31's views is not known. With ``GPL_TIMING_DRIVEN=0`` the placement finished. These figures are from the stage report
on that placement.

=========================  ======================================  ==============================
Stage                      T35 (placed views, no timing drive)     T34 (final views, timing drive)
=========================  ======================================  ==============================
synthesis                  17,139 cells, setup +325.7 ps           not recorded
placement                  37,991 cells, 24,621 buffers; setup     41,887 cells, 28,526 buffers;
                           -134.7 ps, TNS -6.8 ns; hold -7.9 ps    setup -62.8 ps, TNS -4.0 ns
worst endpoints            ``u_channel_buffer`` ``macro_ce[4]``,   load port
                           ``load_valid[1]``, ``macro_addr``
=========================  ======================================  ==============================

Placement without the timing drive loses about 70 ps at the channel buffer's read registers,
whose nets reach all seven channel SRAMs. It is no substitute. An error in the logger is a fault
of the tool, and the flow cannot mend it, but it can keep the rebuffering away from the pin
limit that triggers it. The top's placement stage now runs global placement on its own, on copies
of the engine views whose data-pin limit is raised to 1000 ps (``views_placement``, made by sed
from the views and checked), and the flow's resize and detailed placement then go on with the
views that carry the 150 ps limit. The last row of the table below is that flow. Its clock tree
stage then ran without a stop: 42,394 cells, setup -59.6 ps at SS (TNS -2.3 ns) into the output
skid's ``dec_data`` registers, hold +8.2 ps, on the placement estimate.

Channels
========

A count of what stands in the channels of T35's placed database (``CHANNEL`` lines of a scratch
script):

==============================  =========  =====  ================================================
Region                          Rows       Taps   Cells
==============================  =========  =====  ================================================
west channel, 296.46 x 8.04 um  12         89     516 buffers of the port chains
east channel, 296.46 x 8.04 um  12         96     228 buffers of the port chains
west strip to the column        bay rows   7      84 buffers of the port chains
east strip to the column        bay rows   12     72 buffers of the port chains
==============================  =========  =====  ================================================

That is 204 taps and 900 chain cells (225 pin buffers and 675 BUFx12f repeaters), as R19 counted
them. The strips between the engines and the column hold rows only where the bay's rows cross
them. The channels are therefore not plain.

M7 straps over the engines
==========================

Over each engine the flow adds M7 straps every 1.35 um in a second pass, on top of the core
grid's pairs every 10.8 um. A count across the middle of each engine on T35's floorplan gives 191
to 193 straps of each net where 219 fit. In every 10.8 um the second pass leaves out the ``VSS``
strap just after the core grid's ``VDD`` strap and the ``VDD`` strap just before its ``VSS``
strap, although both are on the same phase and at the same 0.131 um spacing as every other strap.
These are the gaps of 2.70 um every 10.8 um that design review C6 counted on R33's database, and
the ``VSS`` gaps stand at the same places (x = 101.358 and 112.158 um over ``u_engine_0``). pdngen
keeps the second pass clear of the core grid's existing shapes by more than the spacing that it
uses inside one grid. Shifting the second pass by 0.403 um filled ``VDD`` to 219 and left ``VSS``
at 191. A single pass, in which each engine's macro grid carried its own M7 straps and an M8 and
M9 mesh on the core's phase, grew past 20 GB in pdngen and was stopped. Cutting the core grid's
M7 pieces and their V6 and V7 vias out over the engines before the second pass (commit f74691c)
gave 219 straps of each rail over every engine with no gap, and 8,066 M6-M7 vias of each rail
over ``u_engine_0`` and ``u_engine_2`` where the flow had 7,030 to 7,094.

Not run
=======

The global route and later stages were not run, and no sign-off check was run on T35 or T36.
T36's placement and clock tree ran on the RTL before the mend, which its stop did not depend on.
