=========================================
Fuqing-LDPC decoder: integration notes
=========================================

1. Block
========

The unit handed to chip integration is ``ldpc_dec``, the upstream LDPC decoder of one 50G-PON port.
The OLT chip carries eight copies. Each copy contains four hardened ``ldpc_engine`` partitions and
nine 256x256 SRAM macros of its own, 73 macros in all, and routes to M7. M8 and M9 carry power only.
The decoder uses a stand-in base matrix of the standard's shape, and conformance to the standard's
table is open (specification, section 2.1).

The ports are listed in the interface specification, section 2, and their transfer rules in its
sections 3 to 6.

2. Clocks
=========

The decoder takes three clocks, which are asynchronous to one another. Each must run while its
reset is asserted. The clocks are listed in this table.

============  ==================  ======  ===============================================
Clock         Frequency           Edge    Source expected
============  ==================  ======  ===============================================
``clk_core``  1.0 GHz             west    core clock of the port logic
``clk_ds``    777.6 MHz           north   clock of the line card's downstream bus
``clk_cfg``   100 MHz             east    clock of the register master
============  ==================  ======  ===============================================

In scan shift every clock runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1. In functional
operation both are 0. No port is on a divided or forwarded clock.

3. Resets
=========

Each clock has its own active-low reset, which may be asserted and released at any time, also
asynchronously. Each is synchronised inside the decoder, so the chip needs no reset synchroniser of
its own for them. The minimum lengths are given in this table and, in every clock, in the
specification, section 8.2.

==============  =========================  =======================================
Reset           Minimum length             Clears
==============  =========================  =======================================
``rst_core_n``  16 ``clk_core`` cycles     all decoding state, registers, counters
``rst_ds_n``    8 ``clk_ds`` cycles        valid bit of the pass-through stages
``rst_cfg_n``   8 ``clk_cfg`` cycles       register port
==============  =========================  =======================================

The resets may be released in any order. A core reset discards every codeword in the decoder, so
the soft-bit source should treat a burst in progress as lost. A configuration reset can lose a
register write in progress, which the master then repeats.

4. Pins and neighbours
======================

The top expects its neighbours to meet the port budgets of the specification, section 12.1, which
count from the mean clock arrival at the decoder's port registers. Every port is registered right
at the pin. The neighbours and what the decoder expects of them are listed in this table.

===============================  ======  ===================================================
Neighbour                        Edge    Expected
===============================  ======  ===================================================
Soft-bit source (PON receiver)   west    450 ps of external delay on ``sb_*`` each way; holds
                                         a beat until ``sb_ready`` takes it and ends a burst
                                         with a flush marker
Decoded-data sink                west    400 ps of external delay on ``dec_*`` each way; may
                                         hold ``dec_ready`` low for as long as it needs
Register master                  east    four-phase handshake on ``clk_cfg`` with 3.5 ns each
                                         way (interface specification, section 4)
Line card bus, upstream stage    north   drives ``ds_in_*`` at most 600 ps after ``clk_ds``
Line card bus, downstream stage  south   samples ``ds_out_*`` with 600 ps of output delay
===============================  ======  ===================================================

The budgets assume a driver no stronger than ``BUFx4_ASAP7_75t_R`` on each input and a load of 5 fF
on each output. The pass-through bus crosses the decoder in exactly two register stages on
``clk_ds``, so the line card counts the decoder as two of its own stages. The decoder does not check
the parity. A buffer-pressure stop trades decoding effort for input, so a soft-bit source that
cannot wait should expect pressure-stopped codewords when the sink stalls.

The pins on the west and east edges are on M4 and M6, those on the north and south edges on M5 and
M7 (specification, section 10.2). The scan pins stand on the north and south edges beside the
channels of the engines whose chains they carry.

5. Power
========

The supply nets are ``VDD`` and ``VSS``. The decoder is fed from bumps, each a pad-sized patch of
points on its M9 straps, at a pitch of 40 um or less for each rail. Its static IR budget is 2.5% of
the supply, 0.8% inside a partition and 1.7% in the top, and the chip's drop above the bumps is not
included. The macro powers used are 5 mW for each 256x128, 2 mW for each 64x64 and 8 mW for each
256x256, 320 mW in all. The power density with logic is about 2.3 W/mm2 (estimate).

6. Hand-off views
=================

The views handed over for each level are listed in this table. The Makefile builds them from the
routed database. Timing views rest on the typical-only SRAM views derated by 10%, so their figures
are estimates.

==============  ======================================================================
View            Contents
==============  ======================================================================
GDS             layout of ``ldpc_dec`` with the four engines and the macros merged
LEF             abstract of ``ldpc_dec``, pins on their edges and layers
Liberty         one file per corner (slow and fast), each written in a session with that
                corner alone
Netlist         final Verilog netlist, with the scan chains stitched
SPEF            extracted parasitics per corner
SDC             constraints per mode (``func`` and ``shift``)
==============  ======================================================================

The decoder is not signed off until a full sign-off run passes at both levels. Open items are listed
in ``signoff/pending`` with their figures.
