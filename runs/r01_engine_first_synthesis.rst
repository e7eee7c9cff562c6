=======================================================
R01: first synthesis and placement of the engine
=======================================================

The engine RTL was synthesised at full size with ``LANES`` = 64 by ``make synth-engine`` and
placed by ``make place-engine`` (eight threads), on the floorplan of ``flow/ldpc_engine``.

Cell count
==========

The flow's synthesis report gives these figures:

.. code-block:: text

   stage              synth
   cells              86599
   flops              22189 (scan 0)
   clock gates        101
   buffers            19326
   SLVT cells         15889 (18.3%)
   cell area          12345 um2
   macro area         15449 um2

Without buffers the engine has 67,273 cells, which the size check allows (1.5 times the locked
52,000, buffers and ties aside). It is 2.6 times the plan's 26,000 and twice the corrected
estimate of 30,000 to 35,000. The flops are as the architecture sets them: 11,776 in the three
row-state banks of the 64 lanes, 2,304 in the block and staging registers, 2,176 in the check
memory's sign buffers, about 1,850 in the lane pipelines and 552 in the rotation table. The
64 lanes hold about 43,500 cells between them and the funnel about 7,700 (from a flat Yosys
mapping of the same RTL). The corrected planned size is therefore about 87,000 cells an engine
at synthesis and 82,000 to 90,000 placed, and about 370,000 placed cells for the decoder,
against the 117,000 of the plan.

Lane count
==========

The plan's rule sets ``LANES`` to the value nearest 26,000 cells among those that meet the
throughput. Only 64 meets it (specification, section 6.3), so ``LANES`` stays at 64. The size is
recorded here and in the README rather than cut.

Placement
=========

The first placement at 1:1.5 and 50.9% utilization (core 297.5 x 198.5 um) gave a setup WNS of
-174.3 ps and a TNS of -114.3 ns at SS. The worst paths ran from the sequencer's token registers
through a decode and buffer trees into the check memory's write data and into the row-state
banks of all 64 lanes:

.. code-block:: text

   Startpoint: u_sequencer.v2c_token[3]$_DFF_P_
   Endpoint: u_check_memory.g_macro[0].u_sram.u_macro
     3   29.40   46.28   70.83  182.95 v place17946/Y (BUFx6f_ASAP7_75t_R)
     3    3.94   47.17  146.99  329.94 v _077789_/Y (OR4x1_ASAP7_75t_SL)
    31   27.13   61.08   52.11  744.87 v place15820/Y (BUFx6f_ASAP7_75t_R)
                               1094.31   data arrival time
                                -174.31   slack (VIOLATED)

The fix is in the RTL: registered macro inputs and registered controls for the lanes (run R05).

What was not checked
====================

No clock tree, routing or extraction was run, so the slack rests on the platform's placement
RC estimate.
