===========================================================================
R26: the engine's ECO round 2 on R22 again, with the edits estimated
===========================================================================

R26 runs the engine's second ECO round (``make eco-engine-2``: ``flow/ldpc_engine/eco_2_extract.tcl``
with ``flow/common/eco_clock.tcl``) again from R22's routed database, with the faults that R24's
sign-off showed fixed at their causes (see R24). Paths that touch the fakeram macros rest on their
typical-only views, so every timing figure below is an estimate.

Changes since R24
=================

* **Don't-use list.** ``eco.tcl`` sets it (commit eaa51ad). R24's repair had put an
  ``HB1xp67_ASAP7_75t_SL`` delay cell on a broadcast net.
* **Parasitics of the edited nets.** In R24's session every net that the edits made had no
  parasitics (the resizer fell back to wire load models, EST-0027), and a split net kept the
  whole extracted tree of its old wire. ``eco_parasitics_after_edits`` now estimates the whole
  block from placement (which makes the placement the resizer's source, so that each repair
  estimates the nets that it changes), reads the extraction again, and estimates each edited and
  new net on its own (``est::estimate_parasitic_net``). Trials on R22 showed that ``read_spef``
  drops the estimate of every net that it does not name, so the order matters, and that an
  estimate made before the edits leaves their nets marked stale: ``repair_design`` then stopped
  on EST-0104 ("inconsistent parasitics state") in the first try.
* **The port budgets' reference.** The SDC is read again after the edits, so the clock's mean
  that the port budgets count from is measured on the edited tree. R24 had repaired against the
  mean before its splits had moved it, and sign-off read ``load_data_q`` 76 ps after the new mean
  at FF (hold -24.7 ps).
* **Leaves of two registers.** A leaf is split from two registers up, and the tree's dummy loads
  (``clkload*``) stay on it; before, a dummy load or fewer than four loads kept a net whole. In
  the engine this adds three nets.
* **Hold endpoints that the repair leaves.** ``eco_hold_stragglers`` puts buffers in series
  before each endpoint still under zero after ``repair_timing``, while its setup slack allows.
* **Route passes.** The ECO route stops after 18 passes (``ECO_ROUTE_PASSES``).

The second try of the round ran on commit 2641545 less one change: its hold step read the path
ends inside its loop, which the commit changed after the top's round crashed on freed path
ends (``sta::Properties::getProperty``, signal 11).

Edits and repair
================

From the round's log (``eco_2/logs/5_1_grt.log``), in ps on the round's estimate:

==================================  ==================================================================
Step                                Result
==================================  ==================================================================
start, on R22's extraction          setup -4.7, hold -54.7
clock nets split with a twin        21 (R24: 18): 7 trunk nets of ``clk_core_regs`` over 100 ps,
                                    ``clknet_leaf_113_clk_core_regs`` (55.2 ps, 18 loads), 12 capture
                                    leaves of ``u_check_memory``, ``clknet_3_7_0_clk_core``,
                                    ``delaynet_38_clk_core``
early port registers                11 registers behind 5 clock buffers, as in R24
late port registers                 0 of 4 moved: no leaf of their gate within 30 um
after the edits, new nets at no     setup -60.1, hold -45.1 (R24 repaired from these)
wire
after the estimate of 46 edited     setup -21.0, hold -17.0
and 26 new nets and the SDC again
``repair_design``                   29 slew violators, 47 buffers
setup repair                        +5.3 (14 buffers removed, 2 cells to a faster threshold voltage)
hold repair                         908 endpoints under the 10 ps margin; 70 buffers (R24: 1,057),
                                    hold -9.6 on four ``load_data_q`` registers (RSZ-0064)
hold stragglers                     one buffer each before those four: hold +24.8 to +28.8, setup
                                    down to -8.4 at ``load_data_q[143]`` on this estimate
legalisation and global route       1,111 cells new or changed, 1,102 neighbours; 4,150 nets routed
                                    globally again in 263 s, 0 overflow
==================================  ==================================================================

So the edited nets' estimate moved the picture from -60.1 / -45.1 ps to -21.0 / -17.0 ps, and the
round put in 70 hold buffers where R24 put in 1,057. The four ``load_data_q`` registers are the ones
that R24's sign-off gave +63 ps of setup at SS and -7 to -13 ps of hold at FF; one buffer moved them
by 37 ps on this estimate, which reads their long input nets from placement. Their setup is left to
the sign-off's extraction.

Detailed route
==============

As in R24, the first try stopped on DRT-1231 at
``u_v2c_buffer.g_plane[2].u_rf.read_data[2]/SE`` (about 10 minutes in); the stage routed that
cell's five nets globally again (``tools/eco_release_pins.tcl``) and the second try passed it.

.. code-block:: text

   violations by pass   23,817  2,717  1,904  736  513  234  200  165  128  95  9  3  3  0
   elapsed              57:15 for the stage, both tries (detailed_route of the second 40:56),
                        ten threads; peak 44.7 GB (the router's own report)

R24's route had stopped at two violations against supply shapes on M3 in a spot crowded with
its 1,057 hold buffers; with 74 hold buffers this round's route is clean after 14 passes.

Final and sign-off
==================

The final stage took 6:44 and its report on the extraction (``ldpc_eco_2_extract.txt``) gives
setup +39.5 ps at SS (its hold figure, -65.8 ps, is the worst of every mode and corner, as in
R24). ``signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_2/results
--record -j 5`` ran on R26's final database in 49 minutes, beside the top's final stage, the
top's first sign-off try and CI. It gives SIGNOFF OPEN: 25 checks pass, and slack, clocks and
electrical are open on their pending rows.

==============  ====================================================  ======================================
Check           R26                                                   R22 (R24)
==============  ====================================================  ======================================
slack, setup    -33.6 ps at SS on 8 endpoints: ``load_data_q[143]``,  -6.6 ps on 1 (R24: -73.8 ps on 40)
                [191], [83], [78], [199], [131], [36] from their
                ``ld_data`` pins, and one ``u_check_memory`` register
                at -1.6 ps
slack, hold     -8.0 ps at FF on 20 endpoints: register-file and      -54.7 ps on 391 (R24: -24.7 ps on 91)
                SRAM data inputs and the scan inputs of SRAM
                read-data registers
clocks          port skew passes (47.6 ps); clock slew 72.3 ps at TT  port skew 57.6 ps, clock slew 70.4 ps
                on 9 pins, ``g_lane[50].u_lane.app_new[5]`` first     on 31 pins (R24: both pass)
electrical      slew up to 0.334 ns at SS on 3 scan inputs            7 pins up to 0.453 ns (R24: 18 pins)
routing, lvs,   pass; 0 router violations                             pass (R24: 2 violations, an LVS short)
drc
IR              0.50% (limit 0.8%)                                    0.47% / 0.58%
other checks    pass                                                  pass
==============  ====================================================  ======================================

So the round fixed R22's hold, port skew and most of its electrical misses at their causes, and
its route is clean. What it left:

* The load port. ``load_data_q`` sits in a window between setup at SS and hold at FF: its
  registers' ``ld_data`` paths run over long input nets, and R24's sign-off already gave them
  +56 to +120 ps of setup against -7 to -25 ps of hold. The round's placement estimate of the
  four nets that its hold step buffered read them 25 ps kinder than the extraction
  (``load_data_q[143]``: -8.4 ps on the estimate, -33.6 ps at sign-off). ``[191]`` and ``[83]``,
  which that step did not touch, read -26.7 and -20.1 ps, where R24's sign-off gave ``[83]``
  +56 ps; why they moved was not read.
* Nine clock pins at 72.3 ps at TT behind a leaf that the round did not split; its slew before
  the round was not read.
* Hold of 20 endpoints by up to 8 ps, inside the round's 10 ps margin on its estimate.

The figures are in ``runs/signoff.csv`` (``--record``). The engine's chain now ends on R26, and
its views and GDS are the top's (R27).

Next
====

* The load port: R26's extraction covers every net, so a third round on it reads the window as
  sign-off does. Take out the hold step's buffers where setup now fails, and repair the port on
  the extraction. If the window stays under the two corners' spread, the cause is the length of
  the ``ld_data`` nets: put ``load_data_q`` beside its pins at placement.
* Split the leaf of the 72.3 ps clock pins, reading its slew at TT as sign-off does.
* Flat timing shows the same port failing by up to 110 ps across the boundary, since the top
  drives the engines' inputs with up to 0.54 ns of slew, where each engine was signed off with a
  BUFx4 driving them. The port budgets and the engines' input driver need to agree with the top
  as built.
