=========================================
Fuqing-LDPC decoder: design review
=========================================

1. Review
=========

The plan of the decoder (the specification) was reviewed before design work by reviewers who had no
part in it and had only the requirements and the plan. Each reviewer worked concrete cases through
the plan and reported only faults that a failing case shows. The plan was then fixed. Findings R1
to R11 come from the review of the first plan, and S1 to S5 from a second review of the fixed plan.

Each finding is listed in this table with its failing case, its severity, the fix now in the
specification (or the reason for none) and the testbench run, assertion or sign-off run that covers
it. Where the covering sign-off run has not been made yet, the entry says so, and the check is
listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Layer l+1 reads a block that layer l-1 wrote last and layer l does not use, four cycles
       before layer l-1 writes it back. With row weights 16 then 15, layer l+2 can also overtake
       layer l. Stale LLRs and a wrong stored rotation follow.
     - high
     - A 69-bit pending-write scoreboard, set at a block's phase-1 read and cleared when its second
       word is written back, stalls every read of a pending block (specification, section 5.5).
     - RTL assertion (no read of a pending block) in every bench run, and the workload run
       bit-exact against the model. The stand-in table's schedule never reaches the stall
       (smallest margin 18 cycles), so ``tests/run_hazard.sh`` runs the workload and rotation
       runs with the in-layer order reversed, which stalls on the scoreboard, and requires them
       to pass bit-exact and to take longer.
   * - R2
     - In one cycle phase 2 of layer l needs layer l's final minima while phase 1 of layer l+1
       builds new minima and needs layer l+1's old state. A single state per row group is
       overwritten.
     - high
     - Three 15-bit row-state banks per row group, with edge signs streamed from the check-node
       and V2C memories. The engine estimate rises to 30,000 to 35,000 cells (section 5.2).
     - Workload run bit-exact at full rate. Cell count of the first synthesis in ``runs/``.
   * - R3
     - The stored rotation follows the schedule position, not the block. In the first iteration a
       block first read by layer 3 still holds the load alignment. A cap-0 or aborted codeword
       unloads blocks with the wrong rotation.
     - high
     - A 69-entry rotation table, cleared at load and updated at write-back. The read shift is the
       layer's shift less the recorded rotation, and unload uses the recorded rotation
       (section 5.4).
     - Runs rotation (first iteration, cap-0 unload) and flush (mid-iteration), checked against
       the model.
   * - R4
     - One codeword in 17 at 20 iterations and the rest at 3 (mean 4.0): in-order retirement with
       eight slots idles three engines, 11.7 Gb/s. One in 60 at a cap of 63 gives 9.6 to
       10.6 Gb/s.
     - high
     - The cap is limited to 1 to 16. Buffer pressure stops the oldest codeword when the channel
       buffer is full and input waits. Throughput is measured on a spread of iterations with a
       mean of four that includes codewords that never converge (sections 6.2 and 7.4).
     - Workload run, ``FIGURE throughput_gbps`` against the goal of 12.5 Gb/s. Pressure run.
   * - R5
     - Codeword 8 has stopped with a zero syndrome and waits for codeword 7. A flush reports 8 as
       failed, and with ``dec_ready`` low all eight good codewords would be failed.
     - high
     - Only codewords that have not stopped are failed. Stopped ones keep their status, a running
       load finishes before the unload, and a second marker flushes only what came after the
       first (section 7.5).
     - Flush run in each state: partly received, waiting, loading, iterating, stopped but not
       retired, output stalled, two markers in a row.
   * - R6
     - APP = -32 with C2V = +1 gives V2C = -33, stored in 6 bits as +31. C2V = 0 and APP = -32
       give a magnitude of 32 in a 5-bit minimum field, stored as 0.
     - high
     - V2C and APP are saturated to -31 to +31 before storage and before the minimum update. Since
       S1 neither saturation can act (section 3.3).
     - Saturation run. Model self-test (all -7 word against a plain decoder).
   * - R7
     - ``rst_ds_n`` asserted alone for 8 cycles with ``ds_in_valid`` high: both stages keep
       passing beats, and the unused synchroniser is swept, leaving an unread input.
     - medium
     - The valid bit of both stages is cleared by the synchronised ``rst_ds_n``. Data and parity
       have no reset. The minimum length covers the synchroniser and both stages (sections 7.8
       and 8.2).
     - Run reset_ds. Sign-off structure and crossings checks of the top's netlist.
   * - R8
     - Without macro powers in the engine's limits, its IR run takes about 0.13 mW a macro from
       the Liberty, 2 mW an engine instead of 62 mW.
     - high
     - The engine's limits carry 5.0 mW for each 256x128 and 2.0 mW for each 64x64, and the top's
       8.0 mW for each 256x256 (section 11).
     - Power and IR checks of the engine and top sign-off runs. Open: no level has had a whole
       sign-off run yet.
   * - R9
     - 320 mW of macros on 0.21 mm2 is 1.5 W/mm2. With one source point a bump at 50 um the top
       drops about 2.5% before logic.
     - high
     - Bumps as pad-sized patches of points on wide M9 straps, at 40 um or less per rail, about
       1.2% expected in the top. The split stays 0.8% in the engine and 1.7% in the top
       (section 11).
     - IR check of the top sign-off run with the bump map, which ``make bumps`` writes from the
       floorplan into ``signoff/ldpc_dec.bumps.toml`` (200 VDD and 180 VSS bumps, 40 um pitch a
       rail). Open: the top has had no whole sign-off run yet.
   * - R10
     - Macro inputs need 50 ps of hold at every corner. About five buffers an input over 2,232
       inputs adds some 11,000 cells to an engine.
     - medium
     - Macros are clocked a few tens of picoseconds ahead of their driving registers, delay cells
       do the rest, and hold cells count in the cell budget (section 10.3).
     - Hold at the fast corner with the hold-buffer count after the engine's clock tree: 10,446
       buffers, -2.5 ps (run R10, ``runs/r06_engine_scan_and_clock_tree.rst``). Routed hold is
       open.
   * - R11
     - The locked cell limits are twice the planned sizes, so the size check allows 78,000 cells
       an engine and 39,000 at the top.
     - medium
     - No change. The planned sizes are estimates that synthesis settings alone move by half, and
       R2 already raises the engine's. The lock is a ceiling. The placed total is tracked against
       117,000 cells, and the planned size is corrected, never padded or cut.
     - Cell counts at first synthesis (runs R01, R03) and at placement (runs R08, R11).
   * - S1
     - An APP value clipped to +31 has lost the excess, so subtracting the C2V that was added to it
       leaves a V2C below the true one. Over later iterations this erodes reliable bits until a
       correct bit can flip.
     - high
     - C2V magnitudes are clipped to 8, column degree is at most 3 and channel LLRs at most 7, so
       every APP value stays within 31 and is never clipped. The table generator refuses a table
       that breaks the bound (section 3.3).
     - Saturation run. Model self-test (all -7 word with offset 0). The table generator's
       sizing check. ``tests/model_rules.py`` finds the model equal to one with unsaturated APP
       values on 63 noisy codewords and on this case, which a C2V limit of 31 breaks.
   * - S2
     - The early-stop rule needs each APP sign as read in phase 1, but by phase 2 the value read
       and its old row state are gone, so a sign change cannot be seen.
     - high
     - The old APP signs of phase 1 are written to words 192 to 207 of the check-node memory, in
       two sets for alternate layers, and read back in phase 2 (sections 4.1 and 5.3).
     - Workload run (early stops and iteration counts against the model). Rotation run
       (first-iteration stops). Termination run: a codeword that stops early at iteration 2 but
       would run to the cap of 2 under the V2C-sign rule.
   * - S3
     - After a cap or pressure stop the checks seen during the last iteration were read before
       later layers changed the APP values, so they do not tell whether the output word is a
       codeword.
     - high
     - A read-only syndrome pass of 4E = 768 cycles after a cap or pressure stop gives the
       decoded bit (section 4.2).
     - Workload run (capped codewords). Pressure run. Termination run: at a cap of 2, a codeword
       whose second iteration still fails 43 checks and changes 28 signs but ends as a codeword,
       which a status without the syndrome pass reports failed. ``tests/model_rules.py`` has a
       pressure stop after 118 layers that the latest checks would report decoded, which the
       bench cannot place on that layer.
   * - S4
     - A reset input asserted asynchronously reaches synchronous-reset flops at any point of the
       cycle, so some flops reset a cycle later than others or go metastable, and a pipeline or
       handshake is left half reset.
     - high
     - Reset synchronisers with no asynchronous clear, so both edges of the internal reset are
       synchronous and timed, with a minimum length for each reset in every clock (section 8.2).
     - Runs reset_core (asserted at a random point of the cycle, the next beat offered
       throughout), reset_ds, reset_cfg and reset_all, and ``tests/four_state.sh``.
       ``tests/reset_edges.sh`` repeats the four runs with a checker on every synchroniser and
       engine reset register, and ``tests/reset_structure.py`` finds no asynchronous clear or set
       in either synthesised netlist. A synchroniser with an asynchronous clear fails both, but
       passes the port checks of the bench. The sign-off crossings check passed on the routed
       engine (run R15); the top's has not run yet.
   * - S5
     - A flush that stops the engine at once can cut phase 2 between the two words of a block, so
       the block holds two rotations and unloads wrongly.
     - high
     - A stop or flush starts no new phase-1 read. Every layer whose reads have all started is
       written back completely, and a phase 1 cut short is discarded with its pending-write bits
       (section 4.2).
     - Flush run (iterating state) and pressure run, checked against the model's outcome for every
       number of complete layers. Termination run: the marker moved one cycle a step over every
       cycle of layer 0's write-back. ``tests/model_rules.py`` shows that no state with a block
       half written is an admissible outcome.

2. Closure findings
===================

The routed results of both levels (engine run R15, top run R16) were read against the
requirements after the first sign-off runs, and the findings C1 to C11 below were raised. Each
row gives the failing case, the fix taken and the run that covers it. A finding whose mechanism
turned out different in the reports says so. C12 was found while the interface was checked
against the frozen RTL, C13 in the top's clock-tree trials T20 and T21, C14 in R23's sign-off
and C15 in the ECO rounds R24 and R25.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The west and east channels hold no row, so the 300 um port wires have no repeater. R16:
       setup -176.1 ps on ``dec_data`` outputs and -105.8 ps on ``sb_data`` inputs at SS, slew up
       to 1.36 ns where the channel wires meet the column, ``cfg_rdata`` outputs at 99.1 fF.
     - high
     - A bay of 12 rows along the middle of both channels, 2.4 um clear of each engine, with a
       chain of BUFx12f repeaters at a third, two thirds and the mouth of each of the 225 port
       wires and the port registers at the mouth, the bay's free sites blocked after the chains
       are placed.
     - Run R19 after its clock tree, on the placement estimate: setup -55.8 ps (R16 -148.0 ps),
       ``sb_*`` +98 ps, ``dec_*`` outputs +5 ps, ``dec_ready`` -60.7 ps, worst slew 426 ps, no
       capacitance violator. Its global route left 101 overflows between the retirement SRAMs,
       which came from the placer filling their pin channel (trials T20, T21); that channel now
       holds no rows. Run R21 on R20's engine, with the port-register step and the skid stage
       (C13): after the tree -48.7 ps, all on ``dec_ready`` (T20: -145.3 ps); global route 0
       overflow and -21.6 ps after repair on its estimate. Its detailed route was stopped after six
       passes with 8,183 violations in the bands beside the decoded-data pair, where the channel's
       cells had gone, so port slack and slew at sign-off are not measured. Trial T22 narrowed
       that channel to 12.96 um and did not converge at global route (679 congested gcells after
       25 iterations). Trial T23, on R22's views at 25.92 um with soft density stripes in both
       bands, routed globally without overflow in 9:55 and was stopped during its repair.
   * - C2
     - The placement and global-route estimates used the platform's layer RC, which read the
       engine 130 to 210 ps kinder than its extraction (R08, R10, R15), so every repair before
       routing aimed at the wrong target.
     - high
     - Layer RC fitted to the routed engine's extraction (``make rc-fit`` on R13): 93.8% of the
       500 worst setup paths within 5% on the global-route estimate with a bias of -0.26%
       (platform RC 74.2%, -3.20%). The fit left the resistance of M5 and M6 at its bounds; they
       take the extraction rules' values times the fit's least factor on the lower layers (1.32).
       Requirement 4 asks for 95% on the final run, so the fit is not yet sufficient.
     - The RC fit on R20's global route and extraction (``tools/rc_fit.tcl``): with the RC in
       use, 95.6% of the 500 worst setup paths within 5%, bias 0.04%, so requirement 4 is met on
       R20. A fit on R20 itself gave 95.4%, and the committed RC stands.
   * - C3
     - Hold -94.9 ps at FF on 1,406 endpoints into ``low_word`` (R15). The finding put it on the
       macros clocked a tree level ahead. The reports show otherwise: the launch is the SRAM
       wrapper's read-data register on the free-running tree (clock at 271 ps at FF) and the
       capture is ``low_word`` behind ``low_gate`` (399 ps), whose one gate drove 768 registers
       across the APP planes from one point. On R13's global route at SS the APP macros are clocked
       at 521 to 536 ps, their read-data registers at 532 to 578 ps (mean) and the registers after
       them at up to 700 ps (``tools/clock_table.tcl``).
     - high
     - Clock gates over 64 registers are cloned by location ahead of the tree (99 gates became 352),
       so that each gated branch starts beside its registers. Hold is repaired on the global-route
       estimate, within a buffer budget, before the detailed route.
     - Sign-off of R20 (R18's placement and tree, routed): no ``low_word`` endpoint among the hold
       misses. Hold now misses by up to 126.9 ps at FF on 1,315 endpoints of a different class,
       the load port's registers, which the tree clocks up to 144 ps after the mean (C5). The
       global route put most clock wires on M4, whose resistance is 37% above the M5 values that
       the estimate after the tree uses, so hold read -22.3 ps after the tree and -175.0 ps on the
       global-route estimate. R22, the ECO round with the clock range from M5 and 4,319 hold
       buffers: hold -54.7 ps at FF on 391 endpoints at sign-off (R20: -126.9 ps on 1,315). Half
       of them capture in ``u_app_memory.block`` behind ``clkbuf_leaf_25_clk_core`` (78.9 ps at
       FF). R22's record put that on its input wire running on M6 with 2.5 times M5's fitted
       resistance. That was wrong: the fit's M5 and M6 values are not in use (``layer_rc.tcl``
       takes the rules' values times 1.32, 25.1 ohm/um on M5 and 15.7 on M6), and M6 has the
       lower resistance in the extraction rules too. Read from R22's extraction at SS, that input
       net (``delaynet_38_clk_core``, four leaf buffers) reaches them with 162 ps of slew, and the
       load port's registers sit behind ``clknet_5_24__leaf_clk_core_regs`` (eleven leaf buffers,
       50.5 fF, 153 ps of slew, 51 ps of wire delay), 95 ps after the mean at FF. Round 2 of the
       engine's ECO (``flow/common/eco_clock.tcl``) splits the nets of the tree above 100 ps at
       SS, and leaves above 55 ps, with a twin buffer.
   * - C4
     - Slew up to 0.996 ns on 1,660 scan inputs at SS (R15). The links of 83 to 109 um run between
       groups of one clock net and to the chain ends, straight from a register's QN beside its
       functional loads. They were repaired only on the placement estimate, since no stage
       repaired on the global-route estimate (``SKIP_INCREMENTAL_REPAIR``).
     - medium
     - ``flow/common/grt_repair.tcl`` repairs slew and capacitance, then setup, then hold, on the
       global-route parasitics, each step followed by an incremental route.
     - Sign-off of R20: no scan input over the slew limit (R15: 1,660). The electrical class stays
       open for 43 other pins up to 0.431 ns (enables of the ``u_check_memory`` capture clock
       gates and inputs of two clock leaf buffers) and 24 scan ports without a port buffer. R22's
       ECO round buffered 29 scan ports and repaired 171 slew violators on its global-route
       estimate. Sign-off of R22: every port buffered, slew up to 0.453 ns on 7 pins (the capture
       clock-gate enables and two repair buffers' inputs), scan shift through all 64 chains of
       the final netlist. Scan stitching still joins a port straight to its chain's end flop, so a fresh
       run of the engine leaves the buffering to that round.
   * - C5
     - Clock slew 93.0 ps at TT on 103 gated ``edge_bits`` clock pins and port skew 57.6 ps at
       ``low_word[23]`` (R15); clock slew 152.1 ps on the top's ``clk_cfg`` reset synchroniser
       (R16).
     - medium
     - The engine's tree is characterised for 60 ps of slew at the slow corner, and its gates are
       cloned by location (C3). At the top, the ``clk_cfg`` reset synchroniser stood by its reset
       pin with a 157 um leaf wire; it now stands beside the register port (R19: 22.5 ps at SS
       after the tree).
     - Sign-off of R20: clock slew 75.3 ps at TT on 50 gated ``edge_bits`` pins (R15: 93.0 ps on
       103), port skew 143.9 ps on the load port's registers. ``flow/common/port_skew.tcl`` now
       brings every port register to within 20 ps of its clock's mean after the tree (top trial
       on T20's placement: ``clk_core`` port registers from -47.7..+70.4 to -19.1..+31.7 ps); it
       came after R20's tree and has run on the top only. The cause of R20's lateness was the
       clock wires on M4 (one 73 um net reached its leaf buffers with 416 ps of slew at SS): the
       set-up now starts the clock range at M5, and R22's ECO round routed the engine again in
       it and split the 16 clock leaves wider than 55 um with a twin buffer. Sign-off of R22: port
       skew 57.6 ps on 13 of 472 port registers, clock slew 70.4 ps at TT on 31 pins. Run R24,
       round 2 on R22's extraction, split the capture leaves over 55 ps and the tree's nets over
       100 ps at SS with twin buffers and put a clock buffer ahead of 11 early port registers:
       its sign-off passes both (port skew 48.5 ps, clock slew 59.7 ps at TT), with little margin.
       At the top, the port-register step had hung 17 leaves on one ``clk_ds`` net (485 ps of
       slew, T23); it is now bounded (T24: ``clk_ds`` within -19.5 to +32.6 ps of its mean).
   * - C6
     - Static IR drop: engine 1.68% on VDD at a register file (R15, limit 0.8%), top 5.35% on VDD
       and 5.51% on VSS inside ``u_engine_0`` (R16, limit 1.7%).
     - high
     - Engine: a register file's current entered through one M5 strap and one 2-cut V4 via on each
       M4 stripe (about 5.3 mV each way); the files get their own M5 straps every 1.08 um and the
       core straps stand every 3.6 um. Top: most of the drop sat in the engine's M6 pin between
       M7 straps; M8 and M9 straps are 1.8 um wide every 5.6 um (32% of each layer) and M7
       straps run every 1.35 um over the engines.
     - ``signoff --only ir`` on the routed databases with the new grids laid over them (an estimate,
       since the grids overlap the routed wires): engine 0.60% on VDD and 0.37% on VSS (R13's
       database), top 1.31% on VDD and 2.49% on VSS (R16's). The top's VSS still misses: pdngen
       drops the dense M7 strap beside each core strap over ``u_engine_2`` and ``u_engine_3``.
       Routed with its grid, the engine passes: 0.47% on VDD and 0.60% on VSS (R20's sign-off).
       The top stays at 1.85% on VSS at ``u_engine_2`` (R27 to R33). Counted on R33's database,
       the M7 straps over the engines stand every 1.35 um but for 27 gaps of 2.70 um on each
       rail, one every 10.8 um, the core straps' pitch, so that VSS has about 190 straps over every
       engine against 218 for VDD over ``u_engine_0`` and ``u_engine_2`` (VDD over
       ``u_engine_1`` and ``u_engine_3`` also has 27 gaps). Trial T35 traced them on the current
       flow's floorplan (191 to 193 straps of each rail where 219 fit): the second pass of
       ``pdn.tcl`` leaves out the strap of each rail next to the core grid's pair, because pdngen
       keeps a new grid clear of existing shapes by more than the spacing it uses inside one
       grid. Laying the engines' M7 straps in one pass with the core's pairs, or keeping the core
       grid's M7 off the engines, is the next grid change; it needs the top's next run from its
       floorplan.
   * - C7
     - The ECO round of R17 took every signal wire off and routed the engine globally again: it
       lost 530 ps of setup to detoured nets (-703.8 ps).
     - high
     - ``flow/common/eco.tcl`` first kept the detailed wiring of every net that the edits did not
       touch. Three such rounds on R20 could not be routed. Twice the detailed route stopped on
       DRT-1231 at the scan-enable pin of an untouched flop beside a new hold buffer. The
       incremental global route of a database read from disk routes only nets created in the
       session ("rerouting 0 nets" for a wire taken off, a pin taken off and put back, or a moved
       driver), so the changed nets had kept their old guides. With the nets remade under their
       own names (639 rerouted), the detailed route stopped a third time on DRT-1231, at
       ``u_v2c_buffer.g_plane[2].u_rf.read_data[2]/SE`` again. The engine's round now takes every
       signal wire off and routes the block globally again from R20's routed placement
       (``flow/common/eco_groute.tcl``). It then makes its edits and repairs on that route's
       estimate (``flow/ldpc_engine/eco_1_repair.tcl``), and the detailed router routes every net.
       The top's round keeps the wiring and reads the extraction.
     - Run R22 (``runs/r22_engine_eco_on_r20.rst``): the global route of the whole engine ended
       with no overflow after 30 iterations in 26 minutes. Repair on its estimate went from
       -1,373 ps before to -110.3 ps after ``repair_design`` and +1.8 ps after setup repair. The
       detailed route was clean in 1:35. Sign-off: setup -6.6 ps, hold -54.7 ps (R20: -8.0 and
       -126.9 ps). Run R24, round 2 on R22, keeps the wiring and reads R22's extraction
       (``flow/ldpc_engine/eco_2_extract.tcl``). Its detailed route stopped on DRT-1231 at the same
       pin as R20's rounds; the route stage then routed that cell's five nets globally again
       (``tools/eco_release_pins.tcl``) and the second try passed it (26,073 violations after the
       first pass, 2 after the thirteenth). Those two, signal wires against supply shapes on M3 in
       a spot crowded with the round's hold buffers, stayed through thirty more passes of several
       minutes each, so that try was stopped and the route is run to 18 passes.
   * - C8
     - The engine's detailed route needed 43.2 GB (R13), so the top's route could not run beside
       the engine's sign-off.
     - medium
     - Not fixed. A trial route of R13's global route with ``MALLOC_ARENA_MAX=2`` reached 12.96 GB
       at 10% of the first pass against R13's 13.4 GB, so the growth is not the allocator's
       per-thread arenas; it follows the routed area through the first pass. A second trial with
       jemalloc preloaded reached 12.1 GB at 10% and 21.9 GB at 20% (glibc: 13.0 and 23.9 GB),
       so fragmentation is not the cause either. The same trial without the flow's
       ``-output_maze`` argument grew as fast. R20's route peaked at 44.1 GB in 1:24, and its ECO
       round's detailed route, with only 2,791 nets open, had reached 31.8 GB after 5 minutes of
       its first pass, so the memory follows the block and not the nets to be routed. The
       engine's routes and the top's flow still have to run one after the other. R22's route of
       every net took 44.8 GB (first pass: 14.1 GB at 10%, 24.9 GB at 20%, 38.5 GB at 80%). Read
       from the router's region query, R20's engine holds 4.35 million V1 shapes and 2.48 million
       M1 shapes, far more than any other layer (M2: 0.21 million). The grid's M1 and M2 rails and
       the V1 vias between them are the likely source. That has not been checked, and no trial
       has tested it. The router's own memory figure is the process's: R23's top route grew
       from 8.2 GB at 10% of its first pass to 30.3 GB at 20% on ten threads, and peaked at 41.6
       GB; R24's round (with 4,635 nets to route) reached 33.8 GB at 20% of its first pass and
       45.0 GB in all, so the growth comes with the first pass's workers over the whole block,
       whatever the number of open nets.
     - The trial's log figures above; the peak memory of each stage is listed in the run table.
   * - C9
     - ``make signoff`` ran the command at both levels without ``--record`` and without the
       project's checks, about eight hours end to end.
     - medium
     - ``make -j2 signoff`` records both levels, runs the engine's sign-off beside the top's flow,
       then the project's checks on the final results, each with a summary line (about six hours
       planned). ``make signoff-checks`` runs the checks alone.
     - The checks were run on R13 and R16 (``make signoff-checks``), and on R20 the engine's
       sign-off with ``--record``, its scan shift, floorplan check, RC fit and stage margins one
       by one. A whole ``make signoff`` has not been run: the engine's detailed route alone takes
       1:24 and 44 GB, and the top's about as long, one after the other.
   * - C10
     - The routed top was drawn as a wash of the M8 and M9 mesh.
     - low
     - The routed pictures hide the supply nets and draw blocks, SRAMs, bus and channel wires
       (``make images``).
     - ``runs/img/top_route.png`` (R27) and ``runs/img/engine_route.png`` (R26).
   * - C11
     - CI took about 35 minutes against the 20 aimed at.
     - low
     - Four lanes side by side within 15 threads (flow, scan, top function checks, RTL checks).
       The engine's flow through placement alone takes about 19.5 minutes, so 20 minutes cannot
       be reached.
     - A clean-clone run of commit 28ca9f3: 21 of 21 checks passed in 1,587 s.
   * - C12
     - A core reset while a register access is being served can serve it a second time when
       ``cfg_req`` is still high at the end of the reset, and ``cfg_ack`` can fall and rise again
       (a stand-alone simulation of ``ldpc_dec_config_port`` made 3 accesses for 2 requests).
     - medium
     - None in the frozen RTL. The interface states the behaviour, and the integration notes
       require ``rst_cfg_n`` to be asserted with ``rst_core_n``, which gave a clean first access
       after the reset in the same simulation.
     - Not covered by a bench run; listed as a weakness.
   * - C13
     - ``dec_ready`` reached the output registers and, in the same cycle, the beat FIFO's pointers
       and count, the beat counter, the last-beat compare and the retirement flags. After the clock
       tree of T20 and T21 it missed setup by 138 to 145 ps at SS on the placement estimate, about
       259 ps in the channel's repeater chain and about 300 ps of logic into ``beats_sent`` and
       ``dec_last``.
     - high
     - A two-entry output stage (the output registers and one skid entry) stands between the beat
       FIFO and the port. The FIFO pops whenever the skid entry is free, and retirement follows
       the emptied stage, so ``dec_ready`` reaches only the load enables of ``dec_data``,
       ``dec_valid`` and ``dec_last`` and the skid entry's valid bit, at most three gates deep.
       Every bench run ends on the same cycle as before.
     - Every bench run. The pressure run holds each last beat for 40 cycles, which fails when a
       codeword retires, or the next one enters the stage, before its last beat is taken. Setup
       after the clock tree has not been measured yet.
   * - C14
     - R23's sign-off (grid) found 1,800 supply pins on no net: the top's 900 channel repeaters
       and port-chain buffers, marked dont_touch by ``port_registers.tcl`` as it places them.
       ``global_connect`` skips dont_touch instances (ODB-0383), so every stage's connection had
       passed them over since R19, and the IR check could not count their current.
     - high
     - ``flow/common/supplies.tcl`` lifts the marks for the connection, puts them back, and stops
       the stage if any supply pin is left on no net; ``post_cts.tcl`` and ``eco.tcl`` run it.
     - R27's sign-off: grid passes and IR is measured (1.85% on VSS); the engine's placement has
       no such pin (0 of its supply pins on no net at 3_place).
   * - C15
     - The ECO rounds that keep the wiring repaired on a picture in which every net that their
       edits made had no wire (R24: setup -60.1 ps and hold -45.1 ps after the edits, where the
       same database with those nets estimated reads -21.0 ps and -17.0 ps), and with the port
       budgets' reference register as measured before the clock edits. R24's repair then put
       1,057 hold buffers in, one of them a delay cell on a net it read as unloaded, and its
       route stopped at two violations in a spot they crowded; R25's 587 hold buffers crowded
       one spot of the top's column into 1,874 route violations.
     - high
     - ``eco_parasitics_after_edits`` estimates the edited and new nets from placement on top of
       the extraction and reads the SDC again (runs R26, R27). Port registers move at the top
       only beyond the limit itself, which sign-off checks.
     - R26: 74 hold buffers and a clean route after 14 passes; R27: 33 hold buffers and an
       incremental global route of 223 s (R25: 2,921 s).
   * - C16
     - The ECO rounds' hold repair mends some endpoints only by loading a net that it has edited,
       whose placement estimate is heavier than its extraction. R26 and R28 left the register-file
       input ``u_v2c_buffer.g_plane[4].u_rf.u_macro/wdata_in[43]`` at -8.0 and -8.3 ps at FF
       after rounds that read it as met; a trial on R28 read it at +14.5 ps after
       ``repair_timing -hold`` with no cell added on its path, its driver's output net estimated
       at 16.2 fF against 9.0 fF extracted. Round 3's setup repair likewise took hold buffers off
       two load-port registers on the estimate of the merged nets.
     - medium
     - Round 4 puts a buffer in series before each endpoint under zero on the extraction, at the
       pin, before any repair, and runs no setup repair (``eco_hold_stragglers``,
       ``flow/ldpc_engine/eco_4_hold.tcl``). Not fixed for endpoints that the repair itself
       pushes under the margin: R30 still misses by 0.3 ps on one register-file input.
     - R30: the 4 endpoints of R28 pass; hold -0.3 ps on ``g_plane[2]`` ``wdata_in[3]``.
   * - C17
     - The stage report of an ECO round extracted nothing: ``report.tcl`` matched the stage name
       ``eco_ROUND`` against ``eco`` only and timed pin loads. R26's report read +39.5 ps where
       sign-off read -33.6 ps, and R27's top read +228.7 ps.
     - medium
     - It extracts for every ``eco_*`` stage (R28).
     - R28's report: setup +0.2 ps and hold -8.3 ps, sign-off +3.7 and -8.3 ps; R30's: -0.2 and
       -0.3 ps.
   * - C18
     - The engine's timing views give each input pin its setup and hold as one number, written
       at an ideal input transition: ``write_timing_model`` writes the inputs' constraints as
       ``scalar`` tables (1,348 of them in the slow view), and the views' session sets no
       driver (``LDPC_SDC_VIEWS``), while the engine is signed off with a BUFx4 at every input.
       The top's sign-off therefore reads no cost for the slew that its nets deliver at the
       engines' pins, up to 0.54 ns at SS. Failing case: flat timing on R30 and R27, setup
       -111.5 ps at SS from ``u_channel_buffer.load_data[93]`` into ``u_engine_1``'s load port,
       where the top's own sign-off reads the same path at -11.3 ps.
     - high
     - Fixed in the views, not yet in a top run. ``flow/common/views.tcl`` times every data
       input of the slow and typical views at 150 ps (``VIEW_INPUT_SLEW`` in the Makefile,
       ``set_input_transition`` on ``all_inputs -no_clocks``; the clock port keeps none, as the
       views must not carry its driver into the arcs), and writes that figure into all three
       views as each data pin's ``max_transition`` (``flow/common/view_limits.tcl``, tested by
       ``tests/cases/view_limits_bad.sh``), so that the top's repair buffers its nets to it and
       its sign-off checks it: an SDC ``set_max_transition`` takes ports, clocks and designs,
       not a macro's pins. The fast view keeps the ideal slew, the pessimistic side for hold.
       On R31's database the slow view's ``ld_data`` setup rises by 36.5 ps on average (23.5 to
       40.2 ps) and its hold falls by 34.7 ps. R32's top delivers 287 to 427 ps on average at
       the four engines' load pins, and 847 ps at worst, with 967 of 1,028 pins over 150 ps:
       for most ``load_data`` bits the last buffer stands in the centre column and drives the
       facing pins of two engines, up to 200 um apart (``place30941``, a BUFx5 on 77 fF, 173 ps
       of wire into ``u_engine_2``). The top therefore needs a run from placement on the new
       views. The load port also launches late: ``u_channel_buffer.load_data``'s registers are
       clocked 763 to 810 ps after the clock port at SS, about 150 ps after the engines' port
       registers that capture them (637 ps), while the paths into them keep at least 68.6 ps
       of setup slack on the top's sign-off extraction; useful skew there is the second part of
       the top's next run. Trial T34 ran the top from synthesis on the new views: after the
       tree it read setup -25.7 ps (the previous flow -44.2 ps), but its global route detoured
       the load port's new nets in the centre column (before repair -485.6 ps and slews up to
       1.37 ns, against -197.2 ps and 0.92 ns), and its repair took 84 minutes to reach
       -90.0 ps (the previous flow -13.2 ps). Flat timing on that estimate fails on 10
       load-port endpoints instead of 42. The next run must repair those nets at placement
       with margin against the global route.
       Flat timing on R33 (the old views) still reads -109.4 ps at SS on 42 load-port
       endpoints.
     - Flat timing at SS on the next top run from placement (``make flat-timing``); T34,
       R33.

The change of C13 was reviewed against the requirements, the specification (sections 6 and 7.6)
and the interface specification (sections 1 and 3.3) by reading ``ldpc_dec_output_skid``, the
output streamer and the testbench. A stand-alone simulation ran the new streamer beside the previous
one on the same random ``dec_ready``, read gaps and core resets for 200,000 cycles a case. Both kept
every beat once and in order, held ``dec_data``, ``dec_status`` and ``dec_last`` while not ready,
and raised ``stream_retire`` once per codeword, in the cycle after its last beat was taken. Without
read gaps the two were identical at the ports in every cycle, and with them the new stage delivered
a few more beats. Two faults put into the new logic (retirement without the empty stage, a skid
entry that drops its beat) were caught. The eleven bench runs under Verilator passed and ended on
the same nanosecond as the previous RTL (throughput 13.257 Gb/s), except the pressure run, which
ends 160 ns later because of its 40-cycle hold. A generic synthesis of the streamer shows
``dec_ready`` reaching 67 registers through 4 gates (``dec_data``, ``dec_valid``, ``dec_last`` and
the skid valid bit) against 99 registers through 19 gates before, ``dec_status`` and the beat counter
included. No requirement, slot count or buffer depth changes, and the 13 codewords behind the
oldest stand.

Three conditions remain. The deep logic behind ``dec_ready`` is gone, but its 259 ps chain in the
channel and the enable tree of 66 output registers remain, so the setup margin must be shown after
the next clock tree. ``dec_status`` loads with every beat that enters the stage, even under a held
beat, and holds only because a codeword is not started before the one ahead has retired.
``stream_retire`` is now a gate after the output registers and reaches the slot logic and the
counters in the same cycle. The interface specification (section 1) and the integration notes
(section 4.2) should also name the skid valid bit among the registers that ``dec_ready`` drives.
