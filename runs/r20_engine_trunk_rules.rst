===========================================================================
R20: the engine's clock rules on the trunk only, routed
===========================================================================

R20 ran the engine again from R18's placement with the tree's double-spacing rule kept on the
trunk only, to settle the global route that R18 could not finish. Paths that touch the fakeram
macros rest on their typical-only views, so every timing and IR figure below is an estimate.

Cause
=====

The tree builder gives the root nets of every tree a double-spacing rule. Each of the 352 gates
that R18 cloned by location starts a tree of its own, so R18's tree carried the rule on 730 nets
against R13's 229:

.. code-block:: text

   rule nets   R13 229 of 1,893 clock nets     R18 730 of 3,371 clock nets
   largest groups in R18: rotation_clk 69+69, building_clk clones 63+63, final_clk clones 59+59

R18's global routes ended with 3 to 5 overflows after 30 and 60 iterations, and the router had
to take the rule off a gated net to converge (GRT-0273).

Fix
===

``flow/common/clock_gates.tcl`` gains ``trunk_only_ndr``, called by ``post_cts.tcl`` after the
macro clocks are hung. It walks from each clock port through buffers and inverters, never
through a clock gate, and takes the rule off every other net:

.. code-block:: text

   [INFO FLW-0913] Clock rules: 26 trunk nets keep the double-spacing rule, 704 gated nets lose it.

The tree itself is unchanged: R20's figures after the tree equal R18b's (setup -73.6 ps, TNS
-2.79 ns, hold -22.3 ps, 99,102 cells).

Results
=======

Global route
------------

With the rule on the trunk alone, the route converged after 19 extra iterations (12 minutes)
with no overflow, where R18's took 30 to 60 and left 3 to 5:

.. code-block:: text

   M3  702,998 of 1,463,129 (48.05%)   M5  420,623 of 1,254,715 (33.52%)   Total overflow 0
   [INFO GRT-0018] Total wirelength: 1406661 um
   [INFO GRT-0303] Global routing runtime = 00:12:19

The repair on the global-route estimate (``grt_repair.tcl``) found 472 slew and 60 capacitance
violators on long load-port nets, whose placement estimate had read them short. After
``repair_design`` the estimate read -591.5 ps on the load data into the APP SRAMs, and after
the setup repair -38.5 ps with one endpoint failing. The hold repair then found 8,347 endpoints
at up to -179.3 ps, mostly on the load port's registers, and made no step in 15 minutes, so the
stage was stopped there. The saved route was repaired again without the hold step
(``tools/grt_resume.tcl``, 35 minutes), and the engine now leaves hold to the ECO round
(``LDPC_GRT_REPAIR_HOLD = 0``).

Hold on the global-route estimate (-175.0 ps) is far worse than after the tree (-22.3 ps). At
the global route the clock reaches the registers between 520 and 800 ps at SS, with the load
port's registers at 600 to 799 ps against a mean of about 600 ps. The tree's wires are estimated
on M5's RC after the tree, but the global route put most of them on M4, whose fitted resistance
is 37% higher (guides on clock nets: 26,000 um on M4 against 12,000 um on M5). The estimate of
the clock wires therefore does not hold for the routed tree.

Detailed route
--------------

The detailed route took 1:23:57 at eight threads and 44.1 GB, and ended clean:

.. code-block:: text

   violations by pass   58,185  10,933  8,884  476  29  19  14  14  0
   Total number of vias = 1237807.

The stage report on the extraction reads setup -8.0 ps (TNS -8.0 ps) at SS, +87.7 ps at FF, and
hold -131.2 ps, on 100,380 cells at 55.8% utilization. The worst setup path runs from the load
port's ``load_data_q[49]`` into ``wd_in`` of APP SRAM 1.

Layer RC against the extraction
-------------------------------

``tools/rc_fit.tcl`` timed R20's 500 worst setup paths of the extraction again on its global
route (three threads, 25 minutes), with the layer RC in use and with a new fit:

.. code-block:: text

   estimate                        within 5%  mean bias  worst error
   global route, RC in use             95.6%      0.04%      -16.69%
   global route, fitted                95.4%      0.85%       20.79%
   placement, RC in use                84.6%      0.78%      -19.90%
   placement, fitted                   85.2%      0.15%      -20.94%

The RC in use, fitted on R13 and written before R18, meets requirement 4 on R20 (95.6% within
5%, bias 0.04%). A new fit on R20 does no better, so the committed RC stands.

Final and sign-off
------------------

The final stage had kept R13's ``6_final.odb`` at first: with the routed database marked old,
ORFS's ``finish`` found its results up to date and wrote only a new GDS, and the first views of
the engine came from R13. Both levels' final stages now run ``clean_finish`` first, and the
stage was run again (5 minutes for its report, 4.2 GB).

``make result.signoff-engine`` ran ``signoff run signoff/ldpc_engine.toml --record -j 5`` on
the final database in 57 minutes, beside the top's flow:

.. code-block:: text

   PASS  lock design size placement structure crossings grid equiv bench lvs coverage
         parasitics corners macros exceptions constrained sdc power routing rtl drc mutants goals
   FAIL  ir, gatesim, record   nothing fails under their pending rows: the rows go
   OPEN  slack       setup -7.96 ps at SS (3 of 47,574 endpoints), hold -126.9 ps at FF
                     (1,315 endpoints), ld_data[171] to load_data_q[171]
   OPEN  clocks      port skew 143.9 ps at SS, load_data_q[171] at 622.7 ps against a mean of
                     478.8 ps; clock slew 75.3 ps at TT on 50 gated edge_bits registers
   OPEN  electrical  slew up to 0.431 ns on 43 pins (clock-gate enables in u_check_memory and
                     clock leaf-buffer inputs), 24 scan ports without a port buffer
   IR    0.47% on VDD and 0.60% on VSS (limit 0.8%)

Against R15 (R13's database): setup from -170.9 to -8.0 ps, hold from -94.9 to -126.9 ps, IR
from 1.68% to 0.60%, scan-input slew from 0.996 ns on 1,660 pins to none. The hold misses are
the load port's registers, clocked about 144 ps after the mean from which the input budget
counts. The step that brings port registers to the mean after the tree (``port_skew.tcl``) was
written during R20 and has not yet run on the engine.

ECO round
---------

The ECO round (``make eco-engine``) read R20's final database and extraction, repaired on the
extraction and routed the touched nets globally:

.. code-block:: text

   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0046] Found 3199 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2924 hold buffers.
   [INFO FLW-0906] ECO round: 5748 nets touched, wires of 2791 taken off.
   [INFO FLW-0907] ECO round: incremental global route in 57 s.

The incremental global route kept every other net's wiring and took 57 seconds (R17's whole
new global route lost 530 ps). Its detailed route was run three times and ended in none:

.. code-block:: text

   1  stopped by the kernel for memory after 15 minutes, 34.1 GB, beside the top's global route
   2  [ERROR DRT-1231] Pin u_v2c_buffer.g_plane\[2\].u_rf.read_data\[2\]$_DFF_P_/SE does not
      have access point   (after 9:32, 41.3 GB)
   3  [ERROR DRT-1231] Pin g_lane\[29\].u_lane.u_row_state.final_bank\[0\]\[27\]$_DFF_P_/SE
      does not have access point   (after 13:35, 43.0 GB; 15,045 violations at 50% of the first
      pass)

Before the third attempt the wire of the first pin's net (the scan enable's) was taken off and
routed globally again. Each stop named a scan enable pin of a flop that the round had not
touched, beside a hold buffer that it had placed. The round must therefore also take off the
wires of the nets on every cell that abuts a new or moved cell, not only of the cells that
changed. That change to ``flow/common/eco.tcl`` is not yet written, so the round's slack is not
measured. The router's memory follows the whole block even with few nets open (C8).

Stage margins
-------------

``tools/stage_margins.py --level ldpc_engine`` compared each stage's worst slack less its margin
(specification, section 12.2) with R20's sign-off slack:

.. code-block:: text

   stage                WNS   margin  WNS-margin  sign-off  verdict
   synthesis          183.1    360.0      -176.9      -8.0  ok
   placement          -45.1    140.0      -185.1      -8.0  ok
   clock tree         -73.6    100.0      -173.6      -8.0  ok
   global route       -48.1    100.0      -148.1      -8.0  ok
   STAGE MARGINS PASS

No stage is optimistic against the extracted sign-off slack, so requirement 5 holds on R20. The
margins were set from R13 and now leave 140 to 180 ps, more than R20 needs.

Project checks
--------------

``make result.scan-shift-engine`` flushed a pattern through all 64 chains of R20's final netlist
(64 passed, 78 s). ``make result.check-engine-final`` held the final database to the floorplan
and scan targets: every target passes but utilization, 55.8% against 52% plus or minus 2 (cells,
taps and macros over the core, with 9,480 hold buffers and 2,915 clock buffers). This is a miss
of the final database, listed as such; the outline stays as fixed at RTL freeze.

Not run
=======

The ECO round is not routed. The flat timing across the levels waits for the top's routed
database.
