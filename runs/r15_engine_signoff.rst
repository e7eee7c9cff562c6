=====================================
R15: first whole sign-off of the engine
=====================================

``signoff run signoff/ldpc_engine.toml -j 6`` ran on the routed engine of run R13 (its
``6_final`` database and GDS after fill), signoff 1.6d. The working tree held, besides the
commit, bench runs still being written for the second review's cases, which is why one bench
run's case files were missing part-way (see gatesim and mutants below). The RTL and the layout
are those of R13. Paths that touch the fakeram macros rest on their typical-only views, so the
timing, power and IR figures are estimates.

Results
=======

The verdict line:

.. code-block:: text

   SIGNOFF FAIL ldpc_engine (not signed off): 7 passed; failed: mutants, size, equiv, rtl,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics;
   open: gatesim, structure, ir, slack, clocks, electrical, record
   figures: ... synth_cells=81217 die_area_um2=58841 cell_area_um2=15625
   wire_length_um=1.1791e+06 power_mw=177 setup_slack_ns=-0.17087 hold_slack_ns=-0.094927

Checks that passed outright: lock, design, coverage, bench, exceptions, constrained and sdc.
Checks whose only failing item was a pending row with nothing left under it, so they pass on
their own items and their rows were removed: antenna, size, placement, crossings, grid, equiv,
lvs, parasitics, corners, macros, power, routing, rtl and drc. DRC ran on 120 of the die's 600
windows, as the command chooses; 52,794 markers in 15 rules that stock blocks also break were
not judged by it. The misses are in this table.

============  ====================================================================================
Check         Miss
============  ====================================================================================
structure     six constant outputs, ``job_status[15:10]``, which the interface specification
              defines as 0; they are now listed under ``[[allow]]``
slack         setup -170.9 ps at SS (849 of 47,321 endpoints, ``write_edge`` into the check-node
              write data); hold -94.9 ps at FF (1,406 endpoints, the APP read data into
              ``low_word``), -87.6 ps at SS
electrical    slew up to 0.996 ns on scan inputs at SS (1,660 pins over 0.32 ns), capacitance up
              to 60.4 fF on 12 register outputs (limit 46.08 fF)
clocks        port skew 57.6 ps at SS on ``low_word[23]`` (limit 50 ps, 4 of 473 port
              registers), clock slew 93.0 ps at TT on gated ``edge_bits`` registers (limit 60 ps,
              103 pins)
ir            static drop 1.68% on VDD and 1.54% on VSS at a V2C register file (limit 0.8%)
gatesim       every run passes on the synthesised and final netlists except ``flush_sweep``,
              whose case files were being rewritten while the check ran
mutants       error: the same run, ``flush_sweep``, did not repeat
record        no row for the engine in ``runs/signoff.csv`` yet
============  ====================================================================================

The flow's own report on the same database gave setup +67.7 ps at SS, where sign-off gives
-170.9 ps. The flow extracts with the platform's rules and one RC corner; the gap was not
traced further.

ECO round
=========

``make eco-engine`` read the sign-off parasitics of each corner and ran ``repair_design``,
setup repair and hold repair with a 10 ps margin on the routed database:

.. code-block:: text

   [INFO RSZ-0034] Found 405 slew violations.
   [INFO RSZ-0038] Inserted 385 buffers in 405 nets.
   [INFO RSZ-0094] Found 637 endpoints with setup violations.
       final |  0 |  683 |  0 |  0 |  0 | +0.0% |  0.118 | ...            setup, ps
   [INFO RSZ-0046] Found 3014 endpoints with hold violations.
       final | 1391 |  0 | +1.0% | 10.002 | 0.000 | ...                  hold, ps
   [INFO RSZ-0032] Inserted 1391 hold buffers.

The hold repair at FF on the sign-off parasitics started from -94.9 ps, which equals
sign-off's figure, so the round works on the same timing as the sign-off command.

The round then legalised the 4,139 new and resized cells (largest move 18.8 um) and entered the
incremental global route of the touched nets, which was still in maze routing after 50 minutes
on eight threads and was stopped there, so no ECO database was written and the sign-off figures
above stand. The global route of the whole engine took 13 minutes (R12b), so the next round
should destroy every wire, keep the placement, and route the engine again from a fresh global
route rather than incrementally.

Not checked
===========

The routed ECO, its GDS and a second sign-off run. The RC fit (``make rc-fit``) read the
routed engine's extraction and had found first layer scales (for example R 0.89 and C 1.18 on
M2, R 1.69 and C 0.98 on M4) when its 20-minute limit stopped it; no fitted file was written, so
the flow still uses the platform's layer RC.
