============================================
R12: routing the engine, a trial at the top
============================================

The engine of run R10 was routed globally and in detail. The figures after the clock tree are
those of R10; the global route adds no cells.

Global route
============

The first global route (R12a) reached no overflow after 13 extra iterations, then spent over an
hour in the hold repair that the flow runs on the global-route estimate:

.. code-block:: text

   [INFO RSZ-0094] Found 525 endpoints with setup violations.
   [INFO RSZ-0046] Found 3145 endpoints with hold violations.
        1380 |   0 |   6 |   0 |  +0.8% | -63.088 | -9302.016 | u_app_memory.low_word[363]$_DFF_P_/D

The setup misses were the load inputs of R10 (-72.4 ps). The hold misses were mostly the APP read
data into the ``low_word`` register, which is clocked behind the ``low_gate`` clock gate while the
SRAM is now clocked ahead of its registers (-93.7 ps before repair). The run was stopped, and the
global route was run again with no timing repair (R12b); hold is left to an ECO on the routed
database. R12b, in 7 minutes of routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1070080        367590           34.35%             0 /  0 /  0
   M3             1496705        699473           46.73%             0 /  0 /  0
   M4             1151640        362722           31.50%             0 /  0 /  0
   M5             1269997        397933           31.33%             0 /  0 /  0
   M6              953907        216190           22.66%             0 /  0 /  0
   Total          5942329       2043908           34.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1371446 um

Detailed route
==============

The detailed route of R12b ran on eight threads at up to 42.8 GB. It was stopped after its second
pass, when the session's time for runs was up, with no routed database written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45047.     first pass, 26.6 minutes
   [INFO DRT-0199]   Number of violations = 6843.      second pass, 31.2 minutes

   after the second pass:
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    152      0     47      0      6      0
   EOL                  0    447      0    159      0     66      0      5      0      2
   Metal Spacing       65    124      0   1159      0     97      0      4      0      2
   Recheck             24    554      0    362      0     41      0      0      0      0
   Short                0    309      6    261      0     78      0      8      0      0
   eolKeepOut           0   2022      0    495      0    315      0     27      0      6

The count fell by a factor of 6.6 in the second pass, mostly end-of-line keep-outs on M2 and
spacing on M3. Where the violations lie was not read.

Top trial
=========

The top's detailed route was tried beside the engine's on a global route made with views of the
engine after its clock tree (not its routed views). It reached 60% of the first iteration with
6,261 violations in 17 minutes and 29 GB, and was stopped when the machine ran short of memory
with the engine's detailed route (also about 29 GB) beside it. The top has no routed result yet.

What was not checked
====================

Timing at the global-route estimate after R12b was not reported: the stage's saved guides allow
no estimate in a later session, and the flow's own metrics are switched off. The hold misses on
the SRAM read data call for the macro clocks to be set against the registers that capture the
read data as well as those that drive the macro.
