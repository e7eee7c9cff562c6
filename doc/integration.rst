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

The ports and their transfer rules are given in the interface specification. The decoder is not
signed off: the open items are listed in ``signoff/pending`` with their figures, and the figures
below name the run that made them, as listed in the project's run table. The top's figures come
from R33, which was laid out before the buffer-pressure correction of the RTL (specification,
section 7.4), and the top is to be laid out again.

2. Pins
=======

2.1 Top level
-------------

The die of ``ldpc_dec`` measures 812.16 x 407.16 um. The flow fixes each pin's edge and layer, and
the pin placer sets its position at placement, so positions move between runs by a few um. The
table gives the positions read from the placed database of run R36, the top laid out from
synthesis on the current RTL; pins do not move after placement. Positions are pin centres in um
from the die's lower left corner, along the edge.

=====  =================================  ======  =====  ==================  ==============================
Edge   Pins                               Layer   Count  Position (um)       Note
=====  =================================  ======  =====  ==================  ==============================
West   ``sb_data``, ``sb_valid``,         M4      67     y 203.48 to 206.65  channel between ``u_engine_0``
       ``sb_flush``, ``sb_ready``                                            and ``u_engine_1``
                                                                             (y 199.56 to 207.60)
West   ``dec_data``, ``dec_valid``,       M4      82     y 199.60 to 206.70
       ``dec_last``, ``dec_status``
West   ``dec_ready``                      M6      1      y 203.60            fixed on M6 for its wire
East   ``cfg_*``                          M6      75     y 199.57 to 204.30  channel between ``u_engine_2``
                                                                             and ``u_engine_3``
North  ``ds_in_data``, ``ds_in_parity``,  M5, M7  521    x 389.00 to 479.15  336 on M5, 185 on M7
       ``ds_in_valid``
North  ``clk_core``, ``clk_ds``,          M5, M7  6      x 422.74 to 500.41  ``rst_ds_n`` on M7 at x 422.74,
       ``clk_cfg``, ``rst_core_n``,                                          the others on M5
       ``rst_ds_n``, ``rst_cfg_n``
North  ``scan_en``, ``test_mode``         M5      2      x 499.55, 500.36
North  ``scan_in``                        M5      272    x 305.63 to 506.56  the whole centre column
                                                                             (x 305.58 to 506.58)
South  ``ds_out_data``,                   M5, M7  521    x 353.55 to 455.82  317 on M5, 204 on M7
       ``ds_out_parity``,
       ``ds_out_valid``
South  ``scan_out``                       M5, M7  272    x 305.58 to 506.58  135 on M5, 137 on M7
=====  =================================  ======  =====  ==================  ==============================

The clock, reset and test pins stand on the north edge of the centre column beside the
pass-through bus, since only M7 crosses a partition. The supply pins are the M9 straps, 101 of
``VDD`` and 102 of ``VSS`` across the die.

The top's pin regions are set in ``flow/ldpc_dec/pins.tcl`` by interface and edge, and the pin
layers by the flow's ``IO_PLACER_H`` and ``IO_PLACER_V`` (``flow/ldpc_dec/config.mk``): M4 and M6
on the west and east edges, M5 and M7 on the north and south edges. In R36 the placer put every
west pin except ``dec_ready`` on M4 and every east pin on M6.

2.2 Engine partition
--------------------

The engine is handed over for reference and for flat timing. Its die measures 296.46 x 198.48 um,
and all 486 signal pins stand on its east edge on M4. The pin placer sets them at placement, and
they do not move after it. The table was read from the routed database of run R13 and equals the
placed database of the current flow at commit a5f2cef, whose cell count and slack equal those of
R18's placement, which runs R20 to R31 keep. The abstract
(``build/flow/ldpc_engine/views/ldpc_engine.lef``) carries the same pins. The pin groups are placed as in this table,
with positions in the engine's own R0 frame. In the top the partitions are placed R0
(``u_engine_0``), MX (``u_engine_1``), MY (``u_engine_2``) and R180 (``u_engine_3``).

=========================  =====  ================  ==============================
Pins                       Count  y (um)            Note
=========================  =====  ================  ==============================
``scan_in``                64     0.78 to 10.19
``scan_out``               64     1.74 to 28.52
``scan_en``, ``clk_core``  2      8.56, 9.61
``job_status``             16     5.96 to 123.47
``ul_data``                64     64.04 to 86.41
``test_mode``              1      77.77
``job_offset``             3      80.65 to 130.09
``rst_core_n``             1      114.54
``job_cap``                5      116.27 to 119.92
job and unload handshake   9      122.80 to 127.69  ``job_start``, ``job_stop``,
                                                    ``job_abort``, ``job_busy``,
                                                    ``job_done``, ``job_stopped``,
                                                    ``ul_req``, ``ul_grant``,
                                                    ``ul_valid``
``ld_valid``               1      129.32
``ld_data``                256    132.88 to 176.56
=========================  =====  ================  ==============================

The engine's supply pins are its 37 ``VDD`` and 37 ``VSS`` straps on M6. Its abstract blocks M1 to
M6 whole, so the top routes over it on M7 only.

3. Power
========

3.1 Bumps
---------

The supply nets are ``VDD`` and ``VSS``. The decoder is fed from bumps on its M9 straps, at a pitch
of 40 um in both directions for each rail, with the ``VSS`` grid offset by 20 um in x and y from
the ``VDD`` grid. The bump map used for the drop analysis is ``signoff/ldpc_dec.bumps.toml``,
generated by ``make bumps`` (``flow/ldpc_dec/bumps.tcl``) from the top's floorplan, and is
given in this table.

======  ======  =================================  =====================
Rail    Bumps   Centres (um)                       Feed points
======  ======  =================================  =====================
VDD     200     x 21.08 + 40i, y 21.08 + 40j,      1,600
                i = 0 to 19, j = 0 to 9
VSS     180     x 41.08 + 40i, y 41.08 + 40j,      1,440
                i = 0 to 19, j = 0 to 8
======  ======  =================================  =====================

A bump is a 16 um pad, and its feed points are the M9 straps of its own rail under the pad, one
every 4 um along each strap. The chip's drop above the bumps is not included in the budget below.

3.2 Static IR drop
------------------

The static IR budget is 2.5% of the supply per rail. Because the drops of the two levels add, it is
shared out as 0.8% inside a partition (``signoff/ldpc_engine.limits.toml``) and 1.7% in the top
(``signoff/ldpc_dec.limits.toml``). The macro powers used in the analysis are the
specification's (section 11), set in the limits files, as in this table.

=====================  ========  ===============  ===========  ==========
Macro                  Power     Per partition    Top          Total
=====================  ========  ===============  ===========  ==========
``fakeram_256x128``    5 mW      10 (50 mW)                    200 mW
``fakeregfile_64x64``  2 mW      6 (12 mW)                     48 mW
``fakeram7_256x256``   8 mW                       9 (72 mW)    72 mW
Sum                              62 mW            72 mW        320 mW
=====================  ========  ===============  ===========  ==========

The engine reads 0.50% at its sign-off (run R31), within its 0.8%. The top reads 1.85% on ``VSS``
at ``u_engine_2`` and less than 1.7% on ``VDD`` (run R33), so it misses its share on ``VSS``. The
two levels add up to 2.35% on ``VSS``, within the budget of 2.5% but not in the split above, and
the top's drop is listed in ``signoff/pending``. Both figures are estimates (section 8). With logic
the power density is about 2.3 W/mm2 (estimate).

4. Clocks and port budgets
==========================

4.1 Clocks
----------

The decoder takes three clocks, which are asynchronous to one another. Each must run while its
reset is asserted. Outside its reset, ``clk_ds`` or ``clk_cfg`` may stop while its interface is
idle (for ``clk_cfg``, ``cfg_req`` and ``cfg_ack`` low). No port is on a divided or forwarded
clock. The clocks are listed in this table with the uncertainty of the constraints
(``constraints/ldpc_dec.sdc``).

============  ==========  ===========  ===============  ===========================================
Clock         Period      Setup unc.   Hold unc.        Source expected
============  ==========  ===========  ===============  ===========================================
``clk_core``  1.000 ns    30 ps        8 ps             core clock of the port logic
``clk_ds``    1.286 ns    38.6 ps      8 ps             clock of the line card's downstream bus
``clk_cfg``   10.0 ns     300 ps       8 ps             clock of the register master
============  ==========  ===========  ===============  ===========================================

In scan shift every clock runs at 10.0 ns with 300 ps of setup uncertainty (section 6).

4.2 Port budgets
----------------

The budgets are external delays that count from the mean clock arrival at the decoder's port
registers, with an early delay of 0, a ``BUFx4_ASAP7_75t_R`` driver on each input and a 5 fF load
on each output. They are given in this table.

=========================================================  =========  =========  =====  ==============
Ports                                                      Clock      Direction  Mode   External delay
=========================================================  =========  =========  =====  ==============
``sb_data``, ``sb_valid``, ``sb_flush``                    clk_core   input      func   450 ps
``sb_ready``                                               clk_core   output     func   450 ps
``dec_data``, ``dec_valid``, ``dec_last``, ``dec_status``  clk_core   output     func   400 ps
``dec_ready``                                              clk_core   input      func   400 ps
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``    clk_cfg    input      func   3.5 ns
``cfg_ack``, ``cfg_rdata``                                 clk_cfg    output     func   3.5 ns
``ds_in_*``                                                clk_ds     input      func   600 ps
``ds_out_*``                                               clk_ds     output     func   600 ps
``scan_in``, ``scan_out``                                  own chain  both       func   10% of period
``scan_in``, ``scan_out``                                  own chain  both       shift  5.0 ns
``scan_en``, ``test_mode``                                 clk_core   input      both   0 (held)
=========================================================  =========  =========  =====  ==============

Every port except the clocks, the resets, the test pins and ``dec_ready`` is registered. The
pass-through ports are registered next to their pins on the north and south edges of the centre
column. The soft-bit, decoded-output and register ports are registered at the mouths of their
channels, where the channels meet the centre column, about 300 um from their pins. A buffer at each
pin and ``BUFx12f`` repeaters at a third and two thirds of the channel and at the mouth drive each
of these 225 wires (design review C1). ``dec_ready`` runs through the same repeater chain and drives
the load enables of the output registers and the valid bit of the output stage's skid entry
directly, so its 400 ps is the tightest input of the block. The reset inputs are bounded to one
period of their own clock on their way to the synchroniser. The register-port crossings inside the
block are bounded to 1.0 ns.

Inside the hierarchy the engine keeps 35% of the core period for its pin-to-register and
register-to-pin paths, and its SDC (``constraints/ldpc_engine.sdc``) puts 650 ps outside every
engine port. That split is the project's own and is not locked.

The neighbours and what the decoder expects of them are listed in this table.

===============================  ======  ===================================================
Neighbour                        Edge    Expected
===============================  ======  ===================================================
Soft-bit source (PON receiver)   west    holds a beat until ``sb_ready`` takes it and ends a
                                         burst with a flush marker
Decoded-data sink                west    may hold ``dec_ready`` low for as long as it needs
Register master                  east    four-phase handshake on ``clk_cfg`` (interface
                                         specification, section 4), and the reset rule of
                                         section 5
Line card bus, upstream stage    north   drives ``ds_in_*`` from ``clk_ds``
Line card bus, downstream stage  south   samples ``ds_out_*`` on ``clk_ds``
===============================  ======  ===================================================

The pass-through bus crosses the decoder in exactly two register stages on ``clk_ds``, so the line
card counts the decoder as two of its own stages. The decoder does not check the parity. A
buffer-pressure stop trades decoding effort for input, so a soft-bit source that cannot wait should
expect pressure-stopped codewords when the sink stalls.

The routed top meets the budgets of this section at its sign-off (run R33), whose worst setup slack
is +7.8 ps at SS and worst hold slack +3.6 ps at FF, with a port skew of 43.7 ps against the limit
of 50 ps. These figures are estimates (section 8).

5. Resets
=========

Each clock has its own active-low reset. Each is taken into its domain by an ``ldpc_reset_sync`` of
two flops without asynchronous clear, so the chip needs no reset synchroniser of its own, and the
resets may be asserted and released at any time and in any order. The logic is reset on the third
edge of its clock after assertion. The minimum lengths, which cover the synchroniser and every
pipeline and handshake that the reset must clear (specification, section 8.2), are given in this
table.

==============  =================================  ==========================================
Reset           Minimum length                     Clears
==============  =================================  ==========================================
``rst_core_n``  16 ``clk_core`` cycles (16 ns)     all decoding state, registers, counters
``rst_ds_n``    8 ``clk_ds`` cycles (10.3 ns)      valid bit of the pass-through stages
``rst_cfg_n``   8 ``clk_cfg`` cycles (80 ns)       register port
==============  =================================  ==========================================

A core reset discards every codeword in the decoder, so the soft-bit source should treat a burst
in progress as lost. A configuration reset can lose a register write in progress, which the master
then repeats.

A core reset during a register access can serve that access a second time after the reset and
send a second acknowledge (interface specification, section 7), which a master could take for
the acknowledge of its next request. The chip must therefore assert ``rst_core_n`` only while the
register port is idle (``cfg_req`` and ``cfg_ack`` low), or assert ``rst_cfg_n`` together with it
for at least the configuration reset's own minimum length, which abandons the access. A request
raised during a core reset is safe: it waits and is served once, after the reset.

6. Scan
=======

The block has two modes, ``func`` and ``shift``, selected in the SDC by ``LDPC_MODE``. In
``shift``, ``scan_en`` and ``test_mode`` are held at 1 and every clock runs at 10.0 ns (100 MHz).
In ``func`` both are 0. ``test_mode`` holds every clock gate open.

Every chain holds the flops of one clock, so no lockup latch is needed, and runs from ``scan_in[k]``
to ``scan_out[k]``. The chains are stitched after global placement by location
(``flow/common/scan_stitch.tcl``), in the numbers that ``LDPC_CHAINS`` of each level's
``config.mk`` gives. The chains are listed in this table, with their lengths from the placement
logs of runs R10 (engine) and R16 (top). The engine of run R31 keeps R18's placement, whose
chains the placement of R34 repeats with the same counts (64 chains of at most 355 of the 22,687
flops). The top of run R33 was stitched in trial T23's placement, whose chain lengths were not
kept.

=========================================  ============  =====  ======  =======
Chains                                     Clock         Count  Flops   Longest
=========================================  ============  =====  ======  =======
0 to 11                                    ``clk_core``  12     4,384   366
12 to 14                                   ``clk_ds``    3      1,042   348
15                                         ``clk_cfg``   1      76      76
16 + 64e to 79 + 64e, in ``u_engine_<e>``  ``clk_core``  64     22,687  355
=========================================  ============  =====  ======  =======

The engine's count and flops are those of each engine.

The scan flop (``SDFH``) has only an inverted output, so every stage inverts, and a pattern comes
out of a chain inverted once per flop. ``make check-engine`` and ``make check-top`` hold the placed
levels to at most 400 flops a chain and every scan flop on a chain. The scan shift simulation
(``tests/scan_shift.sh``) shifts a pattern through all 64 chains of the engine's final netlist of
run R31, and through all 272 chains of the top's final netlist of run R33 with R31's engines, 16 of
the top's own and 256 through the engines.

7. Hand-off views
=================

``make handoff`` brings both levels to GDS and then writes the views of each level into
``build/handoff/LEVEL`` from its final database (``6_final``), the engine first, since the top's
views read the engine's (``mk/handoff.mk``). The corners are slow (SS, 0.63 V, 100 C), typical
(TT) and fast (FF), and the SRAM macros have one typical view, which serves every corner. The
views and how each is made are given in this table.

================  ====================================================================
View              Made by
================  ====================================================================
GDS               the flow's final GDS; the top's holds the engine's GDS as a cell. The
                  fakeram SRAM cells are empty (``GDS_ALLOW_EMPTY``), so the chip must
                  merge its own SRAM layouts
LEF               ``write_abstract_lef -bloat_occupied_layers`` on the final database
                  (``flow/common/views.tcl``), pins on their edges and layers, every
                  layer the level uses blocked whole
Liberty           ``write_timing_model`` (``flow/common/views.tcl``), one file per
                  corner, each written in a session with that corner alone, on the
                  flow's extraction with propagated clocks, source latency 0 and no
                  port drivers or derates. The slow and typical views time every
                  data input at a 150 ps transition, the fast view at an ideal one,
                  and all three give each data input a ``max_transition`` of
                  150 ps, which the level above must meet at the pin (design
                  review C18). The clock inputs carry no transition and no limit
Netlist           the final Verilog netlist, with the scan chains stitched
SPEF              the flow's extraction of the final database, one copy per corner
                  name: the kit has one set of extraction rules
SDC               one stand-alone file per mode (``func``, ``shift``), written by
                  ``flow/common/handoff_sdc.tcl`` from the project SDC on the final
                  database at all three corners, with every port budget resolved to a
                  plain command, since the project SDC takes its reference register from
                  the sign-off command's helper
================  ====================================================================

``make handoff-views`` writes the views of both levels without running the flow, and then runs
``make handoff-check``. The check reads each hand-off SDC into a fresh ``sta`` session with the
hand-off netlist, SPEF and Liberty, and requires its worst setup and hold slack to come within
5.0 ps of sign-off's at each mode and corner (``tools/handoff_check.tcl``). It first requires the
database to be the one that sign-off read (the sha256 of ``6_final.odb`` in the sign-off
report), so the hand-off follows the sign-off run. The tolerance allows for the reference
register: the hand-off SDC keeps one per clock for all corners, while sign-off picks the register
nearest the mean arrival at each corner. ``tools/handoff_gds.py`` checks that the engine cell in
the top's GDS equals the engine's own GDS. ``make handoff-case`` shows the check failing on an SDC
with one port budget raised by 50 ps.

On the engine of run R31 the check passed at every mode and corner, with all 12 sessions within
0.8 ps of sign-off's slack. Its functional setup at slow reads -0.0 ps against sign-off's
+0.45 ps. On the top of run R33, 9 of the 12 sessions came within 2.5 ps, and the three
sessions in this table failed on setup.

=====  =======  ===========  ====================================================================
Mode   Corner   Difference   Worst setup in the hand-off session
=====  =======  ===========  ====================================================================
func   slow     38.7 ps      -30.9 ps at ``u_engine_2/ld_data[80]``, against +7.8 ps at sign-off
shift  slow     50.5 ps      at ``u_engine_3/scan_in[15]``
shift  typical  52.1 ps      not recorded
=====  =======  ===========  ====================================================================

The hand-off's engine views time every data input at the 150 ps transition of design review C18,
while R33 was signed with the previous views, which timed them at an ideal transition. The
hand-off session therefore reads the paths into the engines' inputs up to about 50 ps slower, and
the check fails on the top. These slacks are estimates (section 8). The engine is signed off
(run R31). The top is not: R33 leaves its static IR drop open and was laid out before the
buffer-pressure correction of the RTL (specification, section 7.4), so the top's views are of its
best routed database and not a release.

8. Estimates
============

The fakeram SRAM macros have a typical-only Liberty, which the flow and sign-off use at every corner
with a derate of 10% each way. Every figure that rests on it is an estimate:

* setup and hold at SS and FF on every path that starts or ends at an SRAM pin, including the
  50 ps hold of the macro inputs and the read-data hold (specification, section 10.3);
* the engine's Liberty views, whose internal paths to and from the SRAMs set the port arcs, and so
  the top's timing on them;
* the macro sizes and pin positions, which come from the fakeram LEF, and so the outlines;
* the power and the static IR drop, since the SRAM powers are the requirements' figures and not
  those of a real macro;
* the flat timing across the hierarchy.
