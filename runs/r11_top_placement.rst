===========================================
R11: the top's floorplan and placement
===========================================

The top was placed on the engine's views from its placed database (run R08), with its own
16,774 synthesised cells, the nine 256x256 SRAMs and the four engine partitions. The core is
810 x 405 um (2:1) with 8.04 um channels. Figures are at SS with OCV on the placement estimate.

Cause
=====

The first placement on the first floorplan missed by 677.5 ps (TNS -911 ns). Two faults made
most of it. The ``scan_en`` and ``test_mode`` inputs were timed at 1 ns in the flow mode, and
the engine's own enable tree (about 820 ps) left the top 180 ps to cross the die. The middle SRAM
tier stood in the mouth of the west channel, so the soft-bit and decoded-output registers were
placed up to 150 um behind it, with repeaters on the channel wire that legalisation could only
put at the mouth.

Fix
===

In the flow mode only, ``scan_en`` and ``test_mode`` are bounded by the shift period, since they
change only in test; the sign-off modes hold them by case analysis as before. The middle tier now
holds the two decoded-data SRAMs and the seventh channel-buffer SRAM, 30 um back from the
column's west edge, and the other six channel-buffer SRAMs fill the north and south tiers. After
global placement the west port registers and port buffers are placed at the channel mouth in line
with their pins and the 311 repeaters behind them are removed (``port_registers.tcl``). A setup
repair then runs on the legal placement (``place_repair.tcl``).

Result
======

.. code-block:: text

   cells              30257
   flops              5512 (scan 5502)
   SLVT cells         1378 (4.6%)
   core               810.00 x 405.00 um
   utilization        80.9%
   setup WNS slow     -43.9 ps
   setup TNS slow     -2586.8 ps
   setup WNS fast     97.9 ps
   hold WNS           -10.1 ps

================================  ============  ==============  ==========
Figure                            First         Floorplan, SDC  R11
================================  ============  ==============  ==========
Setup WNS (ps)                    -677.5        -362.8          -43.9
Setup TNS (ns)                    -910.9        -42.7           -2.59
================================  ============  ==============  ==========

Utilization counts the engines and SRAMs as macros, so 80.9% is mostly their area (260,503 um2
of macros against 4,751 um2 of cells). ``make check-top`` passed every target: aspect 2.000,
SRAMs R0 or MY, keep-outs free, pins on their edges and inside the channels, six channels of
8.04 to 8.05 um, routing M2 to M7, 16 chains with the longest at 366 flops and all 5,502 scan
flops on a chain. ``signoff --early`` on this database passed lock, placement, constrained,
exceptions and sdc. Synthesis took 127 s, the floorplan 222 s and placement 624 s on four threads.

Every failing path starts at ``dec_ready``: its 400 ps budget, 281 ps of unbuffered channel wire
and a first buffer that sees a 700 ps slew leave about 160 ps for the logic into 92 output
registers.

What was not checked
====================

The 150 west channel nets are kept from repair, and their slew at the placement estimate (about
700 ps at the first cell in the column) is over the Liberty limit; they need M6 and M7 at routing.
The engine abstract's M4 obstruction covers its pin shapes, which may block pin access in detailed
routing. A global route on an earlier placement showed no overflow (M3 41%, M5 36%); it was not
repeated on this one.
