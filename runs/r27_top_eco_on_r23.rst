===========================================================================
R27: the top's ECO round 1 on R23 again
===========================================================================

R27 runs the top's first ECO round (``flow/ldpc_dec/eco_1_timing.tcl`` with
``flow/common/eco_clock.tcl``) again on R23's routed database, after R25's detailed route could
not clear the spot that its hold buffers crowded, and with R23's sign-off misses (see R23) as
its targets. It keeps the wiring of every net that it does not touch and reads R23's final
extraction at both corners. Paths that touch the fakeram macros rest on their typical-only
views, and the engines are timed by R22's views, so every timing figure below is an estimate.

Changes since R25
=================

* The edited nets are estimated from placement and the SDC read again after the edits
  (``eco_parasitics_after_edits``, as in R26).
* Port registers move only beyond the 50 ps limit. R25 had taken 74 ``clk_ds`` registers in from
  45 ps, which sign-off does not count as misses, and then repaired hold from -60.5 ps with 587
  buffers, 321 of them in one 80 by 40 um spot of the column (x 320 to 400, y 120 to 160 um,
  202 hold buffers there in R23), where its route stood at 1,874 violations after six passes.
* Leaves are split from two registers, past the tree's dummy loads (R23's clock slew of 95.8 ps
  at TT sat on a leaf of two registers and a dummy load).
* Scan ports without a buffer get one (``eco_port_buffers``; R23: 6 ``scan_out`` ports).
* ``eco_serial_buffers``: a buffer on a failing setup path that drives another buffer alone is
  taken out.
* ``eco_setup_skew``, twice: a register failing setup whose own outputs keep 25 ps plus the setup
  margin puts its clock pin behind one clock buffer, if it is not a port register within 25 ps of
  the port skew limit.
* ``eco.tcl`` connects the supplies through ``supplies.tcl``, which reaches the dont_touch channel
  repeaters.

Tries
=====

The first three tries of this session each showed one step's effect at the round's global
route, on commit c55c7ec and later:

=====  ======================================  ===========================================
Try    Change                                  Round's estimate after its repairs
=====  ======================================  ===========================================
1      the changes above without the serial    setup -31.3 ps (dec_data of the skid),
       buffers and the skew                    hold +10.0 ps with 34 buffers
2      serial buffers out (4:                  setup -32.7 ps: the three buffers in a row
       rebuffer48097, 48084, 48049, 51682)     gave 4 ps, which the repair then lost
3      the skew step, one pass                 crashed in ``getProperty`` of a path end that a
                                               later query had freed; fixed
4      the skew step, one pass                 37 registers behind 4 buffers: setup -11.4 ps
5      the skew step, two passes               8 more registers behind 2 buffers; setup
                                               -10.6 ps on 12 endpoints
=====  ======================================  ===========================================

The last try's round, from its log (``eco_1/logs/5_1_grt.log``), in ps:

==================================  ==================================================================
Step                                Result
==================================  ==================================================================
start, on R23's extraction          setup -17.8, hold -21.4
scan ports                          8 buffered (6 ``scan_out`` ports that sign-off named, and two
                                    more that the round's rule finds)
clock nets split with a twin        15: 5 leaves (among them ``clknet_leaf_2_clk_ds``, the 95.8 ps
                                    pin's), 10 nets of the tree over 100 ps at SS
port registers                      none beyond 50 ps on the round's measure
after the estimate of 34 edited     setup -37.4, hold -22.7
and 23 new nets and the SDC again
serial buffers                      4 removed, setup -33.7
setup skew                          45 registers of the output skid behind 6 clock buffers, setup
                                    -11.6; 3 left: ``dec_data[33]`` is at +44.4 ps of port skew, so
                                    another buffer would take it past the limit
``repair_design``                   136 slew violators, 150 buffers
setup repair                        -10.6 on 12 endpoints (RSZ-0062)
hold repair                         330 endpoints under the 10 ps margin; 33 buffers (R25: 587),
                                    hold +10.0
legalisation and global route       564 cells new or changed, 340 neighbours; 1,749 nets routed
                                    globally again in 223 s (R25: 2,921 s), 0 overflow
==================================  ==================================================================

The skid's ``dec_data`` registers are late against the port registers' mean and early against
the register that the port budgets count from: ``dec_ready``'s 0.40 ns budget starts at that
register, 48 ps after the port registers' mean on R23 at SS. So the skew that setup wants is
bounded by the port skew limit, and -10.6 ps are left in the data path: the west channel's four
dont_touch repeaters (230 ps at SS) and the enable tree of the skid's registers.

Detailed route and final
========================

The detailed route kept the wiring of the untouched nets and ran on ten threads:

.. code-block:: text

   violations by pass   14,920  1,133  605  75  4  4  0
   elapsed              44:07 for the stage (detailed_route 41:01); peak 40.9 GB

R25's route of the same database stood at 40,974 violations after its first pass and 1,874 after
its sixth. The route stage's filler step then stopped on ``fill.tcl: no blockage found in the
repeater bay``: the round starts from R23's final database, whose own fill stage had already
taken the bay's blockages and the density stripes out. ``fill.tcl`` now says so for an ECO round
and goes on, and the filler step and the final stage were run from the routed database (the
route was not run again). The final stage merged R26's engine GDS, and its report reads the
extraction (``ldpc_eco_1_timing.txt``; its hold figure is the worst of every mode and corner).
Its setup figure of +228.7 ps disagrees with the round's own estimate (-10.6 ps) and with R23's
report (-17.8 ps) by far more than the extraction could; why was not read, and sign-off's figure
below is the one that counts:

=================  ========  ==========  ==========  =========  ==========
Stage              Cells     WNS (ps)    TNS (ns)    Hold (ps)  Elapsed
=================  ========  ==========  ==========  =========  ==========
final              42,507    +228.7      0.0         -45.2      11:20
=================  ========  ==========  ==========  =========  ==========

Long nets: a trial that failed
==============================

R27's 20 slew pins are mostly the far ends of two-pin nets of about 100 um between wire
buffers, whose extracted wire carries about twice the capacitance that placement estimates for
that length (``net38846``: 48 fF, 0.558 ns at ``_19975_/A2``; ``net43056``: 55 fF, 0.515 ns at
``wire43059/A``). The round's ``repair_design`` judges buffering on its own estimate and left
them. A scratch session on R27's database tried a step that puts a buffer at the middle of each
two-pin net whose load sees more than 288 ps at SS. It found 104 such nets, most of them driving
the engines' input pins, which the top's sign-off does not limit (only 20 pins are over at
sign-off), and on the placement estimate the new buffers' inputs read up to 1.18 ns: the middle
of such a net often lies over an engine or in a channel, where no buffer can stand. The step was
not kept. Two weaknesses follow from the trial:

* The engines' input pins see up to 0.54 ns of slew at SS from the top's nets, while each engine
  was signed off with a BUFx4 driving its inputs. Only the flat timing across the levels would
  read what that costs inside the engines, and it has not been run on R26 and R27.
* Slew on long nets needs a repair that knows where a buffer can stand (the channel bay's rows,
  the column), or routes that keep such nets off the resistive layers.

Flat timing across the levels
=============================

``make flat-slack`` on R27's and R26's final netlists with both sign-off runs' extractions
(467,172 leaf instances, every driver annotated), run beside R27's second sign-off run under a
20 GB memory cap, in 11:29:

=========  ===============================  ==================================
Corner     Setup                            Hold
=========  ===============================  ==================================
SS         -110.4 ps on 44 ``clk_core``     -23.2 ps on 6 ``clk_core`` endpoints
           endpoints                        
FF         met                              -15.6 ps on 89 ``clk_core`` endpoints,
                                            -2.5 ps on 1 of ``clk_ds``
=========  ===============================  ==================================

R13 and R16 gave setup -207.9 ps and hold -94.9 ps. The worst setup paths cross into the
engines' load port: ``u_channel_buffer.load_data[93]`` into ``u_engine_1/load_data_q[93]`` at
-110.4 ps, and the other bits of ``load_data`` into ``load_data_q`` from -37.8 ps. That is the
window that R26's sign-off shows from the engine's side (-33.6 ps at ``load_data_q[143]`` on the
port budget), read flat: the top's wires into the engines and the engines' input slews (up to
0.54 ns, see above) cost more than the budget that each level was signed against. At FF the
worst hold across a boundary is -0.5 ps, a status path out of ``u_engine_0`` into
``u_retirement.status_delayed``; the report lists boundary paths only, so the -15.6 ps path lies
inside one level, and which one was not read.

Sign-off
========

The first try (``-j 10``) was killed by the machine after 15 minutes when memory ran out: it ran
beside the engine's sign-off, CI and the top's scan-shift simulation. Its checks up to then match
the second run's. The second run, ``signoff run signoff/ldpc_dec.toml -D
final=build/flow/ldpc_dec/eco_1/results -D engine=build/flow/ldpc_engine/eco_2/results --record
-j 14``, ran after R26's sign-off had ended, beside the flat timing and CI, in 54:17 (its DRC ended
at 3,248 s). It gives SIGNOFF OPEN: 24 checks pass, and macros, ir, slack, electrical and levels are
open on their pending rows.

=============  ========================================================  ==================================
Check          R27                                                       R23 (stopped) / R16
=============  ========================================================  ==================================
slack          setup -15.1 ps at SS on 12 endpoints, ``dec_ready`` into  -22.0 ps on 49, -21.4 ps on 89 /
               the skid's ``dec_data`` registers; hold -8.1 ps at FF on  -176.1 ps, -12.1 ps
               5 scan inputs of ``u_retirement``'s read-data registers
clocks         pass (port skew 49.7 ps, clock slew 47.8 ps)              54.4 ps, 95.8 ps / 152.1 ps
electrical     slew up to 0.558 ns at SS on 20 pins (two-pin nets of     52 pins, 6 scan ports / 1,224
               about 100 um); every port has its buffer                  pins up to 1.36 ns
grid           pass                                                      1,800 pins on no net
ir             VSS 1.85% at ``u_engine_2`` (limit 1.7%), VDD passes      not measured / 5.35%, 5.51%
macros         the engine's abstract differs from R22's, which the       pass
               layout holds, on 12 obstructions
levels         the engine's run (R26) is OPEN                            fail
drc, lvs,      pass                                                      lvs pass, drc not run / pass
routing
others         pass                                                      pass
=============  ========================================================  ==================================

The figures are in ``runs/signoff.csv`` (``--record``). The scan shift passes through all 272
chains of R27's and R26's final netlists, the floorplan check meets every target, and
``tools/stage_margins.py --level ldpc_dec`` passes against -15.1 ps: requirement 5 holds on the
top's stage reports in its flow folder (placement -79.8 ps, clock tree -44.2 ps, global route
-92.4 ps).

Next
====

* Build the top again from its floorplan on R26's views, with the abstract that ``views.tcl``
  now writes, so that the layout and the engine's GDS and abstract agree (macros), then run its
  ECO round on that.
* ``dec_ready``: the skew that its setup wants is bounded by the port skew limit, so the path
  itself must get shorter: a faster channel chain, or ``dec_ready`` registered at the channel's
  mouth (a change of the architecture, which needs a review against the requirements).
* Slew on long nets needs a buffer step that places buffers only where they can stand.
* IR: VSS reads 1.85% over ``u_engine_2``, where the dense M7 straps are dropped.
