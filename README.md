# Fuqing-LDPC

Fuqing-LDPC is the upstream LDPC decoder of one 50G-PON port of an OLT chip. It decodes a
quasi-cyclic code of 17,280-bit codewords (14,592 information bits, lifting 256) by layered
offset min-sum at 1.0 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 kit. The top level
`ldpc_dec` holds the input packer, a channel buffer of six codewords, the dispatcher, the
in-order retirement buffer, the register port and the line card's 512-bit pass-through bus,
and four hardened engine partitions `ldpc_engine` with 64 check-node lanes each. It uses 73
SRAM macros. The code table is a stand-in of the standard's shape, so conformance to the
standard is open.

![Decoder top level routed](runs/img/top_route.png)

The routed top level (run R33) without its power mesh: the four engine partitions (blue), the
nine 256x256 SRAMs of the centre column (yellow), the pass-through bus wiring from the north and
south edges of the column (magenta), and the port wires in the west and east channels between
the engines (green), with other signal wiring in grey. `runs/img/engine_route.png` shows the
routed engine of run R31 the same way: ten 256x128 SRAMs along the north edge (yellow) and six
64x64 register files along the south edge (magenta). Both are drawn by `make images`.

## Status

**The engine `ldpc_engine` is signed off: SIGNOFF PASS in run R45**, its sixth ECO round
(`runs/r45_engine_eco6_on_r43.rst`): all 28 applicable checks pass, setup +4.3 ps at SS, hold
+4.6 ps at FF, clock slew 49.6 ps, port skew 44.1 ps, worst slew 0.314 ns, IR 0.48%.
**The top `ldpc_dec` on the current RTL is not signed off.** Its last finished layout is R40
(`runs/r40_top_grt_on_r36.rst`), made by the flow of commit 35f3819 on the engine's round-0
views: routed with 6 "Rect Only" markers on one widened `dec_ready` channel wire, setup -26.2 ps
at SS and hold -13.6 ps at FF on its extraction (estimates), hold not repaired, no sign-off run.
The last signed top, R33 (SIGNOFF OPEN on IR only, made by the flow of commit fc7dc81), is of
the RTL before commit a5f2cef, which changed how buffer pressure stops a codeword.

* **RTL.** The decoded output passes a two-entry skid stage (`rtl/ldpc_dec_output_skid.sv`,
  design review C13). Buffer pressure stops only a codeword whose load has ended
  (specification 7.4), and the testbench run `pressure_load` fails without that rule. Every
  testbench run ends with a scan shift (specification 13.1), in which each `scan_out` bit must
  be tied low, as in the RTL, or give back its chain's input. The testbench figures come from
  `signoff run --only lock,design,bench,coverage,mutants` in run R47
  (`runs/r47_scan_shift_bench.rst`): all 12 runs pass, coverage 99.3% of lines and 99.4% of
  branches, mutants 27 of 30 (20 of 20 in control logic).
* **Engine.** The flow's routed database (round 0, the line of R34) and six ECO rounds on it
  (R35, R37, R38, R42, R43, R45). Round 6 (R45) is what is signed off and what the top's round
  reads.
* **Top.** Its ECO round 5 (`flow/ldpc_dec/eco_5_views.tcl`) has run to its global route on
  the views of the engine's round 5 (R44: setup +6.5 ps and hold +10.0 ps on the estimate after
  its edits). It has to run on the views of round 6, then be routed, finished with round 6's GDS
  and signed off.
* **This build.** Run R48 (`runs/r48_chain_from_placement.rst`) built the engine's round 0
  and the top's placement, clock tree and global route again from placed databases; they equal
  R46's figures.
  The engine's rounds 1 to 6, the top's route and round 5, and both sign-off runs are still to
  run.
* **Across the levels.** Flat timing (`make flat-timing`, the project's own check) last ran on
  R31's and R33's final netlists: setup -109.4 ps at SS on 42 endpoints where the engines' load
  port meets `u_channel_buffer.load_data`. It has not been run on the current layouts.

### How the layouts are made

`make` builds each level through the stock flow and then ECO rounds on its routed database, each
round in `build/flow/LEVEL/eco_N` keeping the wiring of the round before and repairing on its
extraction (Makefile, "ECO rounds"):

* **Engine.** The flow's routed database (round 0), then rounds 1 to 6
  (`flow/ldpc_engine/eco_1_repair.tcl` to `eco_6_slew.tcl`). Round 1 routes the block again
  globally; rounds 2 to 6 keep the wiring and route again only the nets that they touch and those
  of abutting cells. Rounds 5 and 6 make only the edits that the round before left as misses,
  and their routes take their own markers up again (`tools/eco_release_markers.tcl`). The last
  round is what is signed off and what the top's round reads.
* **Top.** The top is laid out from synthesis to its own 6_final on the views of the engine's
  round 0 (`build/flow/ldpc_engine/views_round0`), since the rounds change the engine's interior
  and not its abstract. Its round 5 (`flow/ldpc_dec/eco_5_views.tcl`) checks that the last
  round's abstract is the same file, reads the last round's views (`build/flow/ldpc_engine/views`),
  gives `dec_ready`'s channel wires their wide rule on M4 and M6 only, and repairs slew, setup and
  hold; its final stage merges the last round's GDS. That round is what is signed off.
* **Scripts that no layout of this flow runs** stay in the tree, outside the build and CI:
  * the top's rounds 1 to 4 (`flow/ldpc_dec/eco_1_timing.tcl`, `eco_2_timing.tcl`,
    `eco_3_slew.tcl`, `eco_4_ndr.tcl`, the last of them a metal change: `dec_ready`'s channel
    wires on a wide rule of M3 to M7), which made R33 on the top laid out by the flow of commit
    fc7dc81. The Makefile of commit f3243db runs them (`make eco-top`).
  * `tools/port_net_names.tcl`, which gave five scan ports of R22's final engine database
    their nets' names back. It runs on the databases of commit e5e054d; round 1 keeps the
    names itself.
  * the engine's round 5 as it made R31 (series buffers before every endpoint under the hold
    margin): `flow/ldpc_engine/eco_5_hold.tcl` as it stands at commit 31e6321, whose Makefile
    runs it. The file of that name in the tree is round 5 of the current line.

### Open and weak points

* **The engine's margins are thin**: setup +4.3 ps and hold +4.6 ps at sign-off (R45).
* **The top on the current RTL is not signed off** (see "Status"), and `levels` needs the
  engine's PASS. The top's hold on R40 is left to its round 5.
* **The scan shift is newer than every sign-off.** The engine's R45 PASS and the top's R33 ran
  the testbench without it. It has run in gate simulation on the synthesised and placed
  netlists of both levels (R47) and on the engine's routed round 0 (R48), 24 of 24 items each
  time, not on a signed netlist.
* **The chain spans sessions.** Only one detailed route runs at a time: the router takes 39 to
  46 GB of the machine's 47 at either level, and a sign-off run 12 to 17 GB. The chain from an
  empty build folder to the top's sign-off takes about 17 hours (R46's record), and longer on a
  slower machine (R48's round-0 route took 1.8 times R46's), so it needs the build folder to be
  kept between sessions.
* **The engine's rounds crowd one place.** Every route of rounds 2 to 5 on R34's line left its
  markers beside the pin edge of `u_app_memory.g_plane[5]`'s SRAM, where the core grid's M3 via
  pads stand every 0.54 um on M5 straps 3.6 um apart and each round's hold repair put buffers
  (405 hold buffers in that 20 by 25 um on R34, 866 on R41, two thirds of them on scan-chain
  links). Rounds 4 and 5 keep their new scan-link cells out of it; the chains' order there is
  unchanged.
* **Each round disturbs the load port.** A round routes again every net of a cell that abuts a new
  or moved one (1,100 to 1,500 nets in rounds 1 to 4). The `ld_data` inputs reach their
  registers over wires of up to 95 um behind hold buffers, and those wires, routed again, gave a
  new setup miss in each round up to round 4 (R42: -54.7 ps at `load_data_q[199]`). Rounds 5
  and 6 make few edits for that reason.
* **The top's placement reads altered views.** Its timing-driven global placement stops on an
  OpenROAD fault (after warning RSZ-2007) where the engines' 150 ps pin limit leaves a net no
  buffering option (trials T35 and T36, `runs/t35_top_place_on_placed_views.rst`), so that one
  step reads copies of the views with the limit at 1000 ps; the rest of the flow reads the real
  views.
* **Static IR drop of the top** is open: R33's sign-off read 1.85% on `VSS` (limit 1.7%). The
  floorplan has complete M7 straps over the engines (design review C6); on R40 the flow's own
  analysis reads 1.14%, which is not sign-off's figure.
* **Three mutants survive** the extended bench, and no input at the ports was found that tells
  them apart from the design. `request_synced` inverted in the register port's access address
  loads the address on idle cycles, while the master holds it through the transfer (interface
  4.1) and the request is never low for a single core cycle. A latched clock-gate enable stuck at
  1 in `u_engine_1`'s final row-state bank only adds edges that shift out contents before any
  read. The layer-0 term of `u_engine_2`'s commit check is redundant, since a pending decision
  is set only with the layer at 0 and the layer cannot move while it is pending. The first was
  argued, not proved unreachable by a tool.
* **The integration notes** give the top's pin positions of R36's placement. The pin placer sets
  them in each run, so a later layout may move the north and south pins by some um.
* **Requirement 5 and the plain channels are missed**, as the table and `signoff/pending` give.
  Flat timing and the hand-off views have not been run on the current layouts.
* **CI** takes 37.5 to 42 minutes on this machine, over the 20 aimed at; the flow lane's
  engine placement and top synthesis are most of it.

The open items are listed in `signoff/pending` and in the table below. Layout figures name their
run in `runs/`; figures that rest on the fakeram macros' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, steady state, mean about 4 iterations | at least 12.5 Gb/s | 13.26 Gb/s (3.82 iterations) | testbench workload, `signoff --only bench` |
| Bit-exact decoding | equal to the model | 12 of 12 runs of the top's bench pass, each ending with the scan shift (R47); the engine's configuration runs the same bench | `signoff --only bench`, both levels |
| Mutants | 85% of 30, 70% of 20 control | passed: 27 of 30, 20 of 20 in control logic (R47); 3 survivors, listed under "Open and weak points". `scan_out` of the engine or of the top tied high fails all 12 runs (R47) | `signoff --only mutants`, R47 |
| Engine cells | 26,000 planned (lock 52,000) | 86,599 at synthesis (67,273 without buffers, run R01), 82,551 placed (run R08), 95,898 after the clock tree with 10,446 hold buffers (run R10) | runs R01, R08, R10 |
| Placed cells, whole decoder | about 117,000 planned | 416,236 routed (4 x 95,898 engine cells of R13 and 32,644 top cells of R16, as the stage reports count them) | runs R13, R16 |
| Top cells of its own at synthesis | 13,000 planned (lock 26,000) | 16,774 (13,123 without buffers) | run R03 |
| Engine outline | 1:1.5 at 52% | 294.3 x 196.3 um, 51.5% placed, 54.2% after the clock tree; 56.8% in the final database of R31, which the floorplan check on the final database lists as a miss (target 52% +- 2) | runs R08, R10, R31 (`make signoff-checks`, `check-engine-final`) |
| Top outline | "a 2:1 rectangle routing to M7, with plain channels of at most 10 um" | **missed**: 810 x 405 um and channels 8.04 to 8.05 um wide (run R11), but the channels between `u_engine_0` and `u_engine_1` and between `u_engine_2` and `u_engine_3` are not plain: each holds a bay of 12 rows, with 204 taps and 900 fixed port-chain cells (225 pin buffers, 675 BUFx12f repeaters) in the two (run R19; the current flow's floorplan gives the same rows and taps). Listed in `signoff/pending` | runs R11, R19, `make check-top` (width only) |
| Engine setup WNS at placement, SS, OCV | at least -50 ps this round, 0 at sign-off | -38.7 ps, scan ports included (TNS -1.8 ns) | run R08 |
| Top setup WNS at placement, SS, OCV | at least -50 ps this round, 0 at sign-off | -43.9 ps, all on `dec_ready` (TNS -2.6 ns) | run R11 |
| Engine after the clock tree, SS and FF | 0 | setup -73.3 ps on the `ld_data` inputs, hold -2.5 ps | run R10 |
| SLVT share | at most 35% a level | engine 11.4% (R10), top 4.6% (R11) | runs R10, R11 |
| Scan chains | at most 400 flops | engine 64 chains, longest 355; top 16 own chains, longest 366; every engine chain shifts in simulation | `make check-engine`, `make check-top`, `tests/scan_shift.sh` |
| Engine global route | no overflow | 0 overflow, M3 at 46.7% of its tracks, 1.37 m of wire | run R12 |
| Engine detailed route | no violations | 0 violations, 0 antenna violations, after 7 passes; setup -170.9 ps at SS, hold -94.9 ps at FF on its extraction (the stage report as corrected in R16, equal to sign-off's; R13's own report gave +67.7 ps on pin loads only) | runs R13, R16 |
| Top after its clock tree | 0 | R36 (current RTL, the engine's round-0 views): setup -58.5 ps (TNS -2.56 ns), all on `dec_ready` into the output skid, hold +7.1 ps. R40, R36's tree with the global route of trial T37: 279 overflows after 4 iterations, setup +21.6 ps after repair, hold -12.4 ps not repaired at that stage | runs R36, T37, R40 |
| Top detailed route | no violations | R40: the global route's 279 overflows cleared, 6 "Rect Only" markers left on M5 of one widened `dec_ready` channel wire after 51 passes (1:09:43, 38.9 GB); setup -26.2 ps at SS, hold -13.6 ps at FF on its extraction (estimates). Its round 5 (R44) gives those wires their rule on M4 and M6 only and has not been routed | runs R40, R44 |
| Engine ECO round | sign-off | **met by R45** (round 6 on R43): 11 midpoint buffers on slew nets, 5 series hold buffers, 69 nets routed again; detailed route 0 violations after 8 passes (42:25, 46.1 GB), stage report setup +1.2 ps at SS, hold +4.5 ps at FF on its extraction | run R45 |
| Engine sign-off, whole run | SIGNOFF PASS | **PASS (R45)**: 28 checks pass, setup +4.3 ps at SS, hold +4.6 ps at FF, clock slew 49.6 ps, port skew 44.1 ps, worst slew 0.314 ns, IR 0.477% | run R45, `runs/signoff.csv` |
| Top scan shift | every chain shifts | 272 of 272 chains (16 own, 256 through the engines) on R33's and R31's final netlists; not run on the current layouts | `make signoff-checks` (`scan-shift-top`) |
| Top sign-off, whole run | SIGNOFF PASS | **none on the current RTL**: its round 5 has not been routed. R33 (before the buffer-pressure mend): OPEN, 28 checks pass, IR open and pending (VSS 1.85%); setup +7.8 ps at SS, hold +3.6 ps at FF, port skew 43.7 ps, clock slew 45.3 ps | runs R33, R44 |
| Layer RC fit (requirement 4) | 95% of the 500 worst paths within 5%, bias under 2%, on the final run | 95.6% within 5%, bias 0.04%, RC in use on R20's global route against its extraction (R13: 93.8%) | `tools/rc_fit.tcl`, run R20 |
| Stage margins (requirement 5) | on the final run, no stage's slack less its margin above the extracted sign-off slack | **missed**: no final run meets it with the global-route stage on its own estimate after repair, with the margins set from the first routed run on the fitted RC (engine R20 against -8.0 ps: 200, 40, 0 and 0 ps; top R23 against -22.0 ps: 350, 60, 0 and 10 ps). The check has not run on a final run of the current layouts. Listed in `signoff/pending` | `tools/stage_margins.py`, runs R20, R23 |
| Engine on fitted RC | 0 at sign-off | R20: clock tree -73.6 ps, global route 0 overflow and -38.5 ps after repair, detailed route 0 violations in 1:24 at 44.1 GB, sign-off -7.96 ps | runs R18, R20 |
| Static IR drop | engine 0.8%, top 1.7% per rail | engine 0.457% on VDD, 0.477% on VSS (R45 sign-off); top 1.85% on VSS, VDD under 1.7% (R33 sign-off); R40 1.14% by the flow's own analysis, not sign-off's | runs R45, R33, R40 |
| Top with the channel bay | 0 at sign-off | R33 (the last signed layout, before the buffer-pressure mend): setup +7.8 ps at SS, hold +3.6 ps at FF at sign-off. R40 (the current layout): its detailed route cleared the global route's 279 overflows in the centre column | runs R33, R40 |
| Flat timing across the levels | 0 | setup -109.4 ps at SS on 42 endpoints (the engines' load port, from `u_channel_buffer.load_data`), hold +12.5 ps at SS and -1.1 ps at FF on 1, on R31's and R33's final netlists with the top's own port budgets; not run on the current layouts. Cause of the setup gap in design review C18 | `make flat-timing`, runs R31, R33 |
| Hand-off views | reproduce sign-off | engine (R31): all 12 mode and corner sessions within 0.8 ps of sign-off's slack; top (R33): 9 of 12 within 2.5 ps, 3 fail by 38.7 to 52.1 ps on setup at slow and typical, because the hand-off's engine views carry the 150 ps input transition of design review C18 and R33 was signed with the previous ones. Not run on the current layouts | `make handoff-views` |
| CI time | 20 minutes aimed at | 22 of 22 in 2,534 s (42 minutes) on a clean clone of abf6fd1 with an empty HOME, beside the engine's clock tree and global route of R48; the flow lane's first check (the engine's placement, its CI checks and the top's synthesis) took 2,416 s of it. Alone on the machine, e0003a2 took 2,248 s | `.ci/run` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `ldpc_code_pkg.sv` and `ldpc_schedule_rom.sv` are generated by `tools/gen_code.py` |
| `models/` | Behavioural models of the three SRAM macros |
| `code/` | The stand-in base matrix |
| `model/` | Bit-exact reference model in Python |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Case files and their generator, and the project's own checks |
| `constraints/` | SDC of both levels by mode |
| `flow/` | Tcl flow library, per-block settings, floorplans, power grids and clock files |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine: Yosys with `read_slang`, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, Python 3 with NumPy, and
the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS signs a level
off.

## Building and testing

`build/` holds every result and is made by the commands below.

| Command | What it does |
|---|---|
| `make place-engine` | synthesis, floorplan and global placement of the engine |
| `make cts-engine grt-engine route-engine final-engine` | the engine's clock tree, global and detailed routing, and GDS |
| `make eco-engine` | the engine's ECO rounds 1 to 6 on its routed database (`build/flow/ldpc_engine/eco_N`), the last of which is signed off with `signoff run signoff/ldpc_engine.toml -D final=build/flow/ldpc_engine/eco_6/results` |
| `make views-engine-layout place-top` | the views that the top's layout reads, from the engine's own database (6_final, or `ENGINE_VIEW_STAGE=3_place`, `4_cts` or `5_1_grt` before the engine is routed; give the same setting to every later make call of the top), then the top through placement |
| `make route-top`, `make final-top` | the top laid out on the views of the engine's own routed database, before its ECO rounds (`build/flow/ldpc_engine/views_round0`); its 6_final merges that database's GDS |
| `make eco-top` | the top's ECO round on its routed database with the views of the engine's last round (`build/flow/ldpc_engine/views`, `make views-engine`) and that round's GDS: the result that is signed off (`build/flow/ldpc_dec/eco_5/results`) |
| `bash tests/scan_shift.sh ldpc_engine` | flushes a pattern through every chain of the placed engine |
| `make check-engine` | floorplan and scan targets of the placed engine |
| `python3 tests/cases/gen_cases.py` | regenerates the case files from the model |
| `signoff run signoff/ldpc_dec.toml --only lock,design,bench` | testbench on the RTL |
| `make -j2 signoff` | both levels to GDS, `signoff run --record` at each level (the engine's beside the top's flow), then the project's checks on the final results, a summary line each |
| `make signoff-checks` | the project's checks alone on the current results: four-state, scan shift of every chain on the final netlists, floorplan targets, flat slack, RC fit, stage margins |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and stand-alone SDC per mode of both levels, checked against sign-off's slack (`make handoff-views` without the flow) |
| `make grt-resume-engine` | the global-route repair again from the route that the stage saved ahead of it (copy `5_1_grt_unrepaired.*` to `5_1_grt_saved.*` first), without a new route |
| `make rc-fit` | fits the estimates' layer RC to the routed engine's extraction (`flow/common/layer_rc_fitted.tcl`) |
| `make check-library` | the flow library's cell lists (`flow/common/cells`) against a fresh technology set-up |
| `make images` | the layout pictures in `runs/img` |

Test command: `bash tools/ci.sh`

The test command runs, in four lanes side by side within 15 threads, the model's cross-check,
the generated-file check, `signoff` function checks (lock, design, bench, coverage, mutants) of
both levels, the four-state reset check, the scoreboard hazard check, the engine flow through
global placement with its constraint, macro and supply checks, the floorplan target check and
its bad case, the flow library's cell lists and their bad case, the scan shift simulation of
every engine chain and its bad case, the flat-slack bad case, the views' input transition limit
on a good model and two bad ones (`tests/cases/view_limits_bad.sh`), `signoff --early` on both levels,
and the checks of the second plan review with their bad cases: `tests/model_rules.py`
(saturation, stop rule, syndrome pass and flush states in the model), `tests/reset_edges.sh` (an
edge checker on every synchroniser and engine reset register) and `tests/reset_structure.py` (no
asynchronous clear or set in either synthesised netlist). In a clean clone of commit abf6fd1,
with an empty HOME and beside the engine's clock tree and global route, it passed 22 of 22 in
2,534 s (42 minutes), of which the flow lane's engine placement, its CI checks and the top's
synthesis took 2,416 s; alone on the machine, e0003a2 took 2,248 s. The 20 minutes aimed at are
not reached. A check that runs without being on
the summary's list fails the run.
