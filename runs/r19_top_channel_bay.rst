===========================================================================
R19: the top's channels with a repeater bay, to the clock tree
===========================================================================

R19 brought the top up again from its floorplan with rows in both side channels, on the engine
views of R13 and in a work folder of its own, to judge the fix of the channel ports before
routing. Eleven trials were made; the last reached its global route. Paths that touch the
fakeram macros rest on their typical-only views, so every timing figure below is an estimate.

Cause
=====

R16 missed setup by 176.1 ps on ``dec_data`` outputs and 105.8 ps on ``sb_data`` inputs at SS,
with slews up to 1.36 ns where the channel wires meet the column. The floorplan took every row
out of the 8.04 um channels between the engines, so each port crossed 300 um of wire with its
port buffer as its only driver. A prototype on R16's clock-tree database, with three BUFx12f
repeaters on each port wire, moved the worst setup at SS from -181.2 to -35.9 ps (TNS from
-14.4 ns to -0.29 ns) on the placement estimate.

Changes
=======

========================  ==================================================================
File                      Change
========================  ==================================================================
ldpc_dec/tapcell.tcl      12 rows (201.96 to 205.20 um) along the middle of both channels,
                          2.40 um clear of each engine, with taps
ldpc_dec/port_registers   the port buffer at the pin (BUFx12f for inputs, BUFx4 for
                          outputs), BUFx12f repeaters fixed at a third, two thirds and the
                          mouth of each of the 225 port wires, the registers at the mouth,
                          stray cells moved to the column, and the bay's free sites blocked
                          afterwards, so that nothing else is legalised into it
ldpc_dec/place_repair     counts what stands in the bay (900 chain cells, 204 taps, 0
                          others)
ldpc_dec/clock.tcl        60 ps slew target; the SRAM and engine clock buffers legalised as
                          soon as they are added
ldpc_dec/config.mk        hold margin 25 ps, legaliser reach 60 x 30 um
========================  ==================================================================

The ``clk_cfg`` reset synchroniser now stands beside the register port. By its reset pin its
leaf wire was 157 um long, which gave R16's 152 ps of clock slew.

Trials
======

=====  ======================  ==========================================================
Trial  Reached                 Result
=====  ======================  ==========================================================
1, 2   clock tree, failed      placement met setup (+7.8 and +9.6 ps); cells legalised into
                               the open bay spread ``clk_core``'s sinks, the tree grew to 10
                               or 11 levels and hold repair ran out of buffers (-152 ps)
3-7    placement, failed       bay blocked: no row at the east mouth, then the legaliser
                               and the placement check refused cells in blocked rows
8      placement, failed       RSZ-3006 on a fixed repeater as a load
9, 10  clock tree, failed      DPL-0036 on the engines' clock buffers over the middle SRAM;
                               placement -36.7 ps (TNS -1.63 ns), ``sb_*`` +190 ps, ``dec_*``
                               outputs -0.1 ps, ``dec_ready`` -35.6 ps
11     global route, failed    figures below
=====  ======================  ==========================================================

Trial 11 after its clock tree, on the placement estimate:

=====================  ====================================  ===================================
Figure                 Trial 11                              R16
=====================  ====================================  ===================================
Setup at SS            -55.8 ps, TNS -0.93 ns                -148.0 ps, TNS -10.2 ns (clock
                                                             tree); sign-off -176.1 ps
``sb_*`` inputs        +98 ps                                sign-off -105.8 ps
``dec_*`` outputs      +5 ps                                 sign-off -176.1 ps
``dec_ready``          -60.7 ps on 88 of 99 registers        +10.4 ps routed
Hold at FF             +22.2 ps, 5,922 hold buffers          +8.3 ps, 2,001; sign-off -12.1 ps
Clock slew at SS       ``clk_cfg`` 22.5, ``clk_core`` 52.4,  152.1 ps at TT
                       ``clk_ds`` 36.9 ps
Worst slew             426 ps on 92 pins                     1.36 ns
Cells                  41,260                                32,644
=====================  ====================================  ===================================

The 92 slew violators are pass-through nets in the column (BUFx3 cells driving about 195 um to
the south edge), not channel nets. ``dec_ready`` takes about 235 ps in its chain and 250 ps of
logic, and its registers are clocked 93 ps before the port registers' mean arrival, from which
its budget is measured.

The global route took 33 minutes and ended with 101 overflows (58 on M6, 24 on M4), all between
the two retirement SRAMs, in their shared pin channel, and then stopped in the flow's own
incremental route (GRT-0116), as the engine's had (R18), so no database was written. The top's
route stage now runs the project's script as the engine's does. The overflow is not yet
explained; the nets there are mostly those made after the tree, and the hold buffers nearly
tripled against R16 with the 25 ps margin.

Not run
=======

No global-route figure, repair, detailed route or sign-off exists for R19. The fix is judged
only at placement and after the clock tree. The blocked free sites of the bay will also keep
filler cells out before the detailed route, which is still to be handled.
