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

The routed top level (run R23) without its power mesh: the four engine partitions (blue), the
nine 256x256 SRAMs of the centre column (yellow), the pass-through bus wiring from the north and
south edges of the column (magenta), and the port wires in the west and east channels between
the engines (green), with other signal wiring in grey. `runs/img/engine_route.png` shows the
routed engine of run R22 the same way: ten 256x128 SRAMs along the north edge (yellow) and six
64x64 register files along the south edge (magenta). Both are drawn by `make images`.

## Status

The design is not signed off. The RTL, testbench, model and constraints are complete. The RTL
was frozen at commit b2d7837 and has changed once since, for closure: the decoded output now
passes a two-entry skid stage (`rtl/ldpc_dec_output_skid.sv`, commit d2d0350, design review C13,
reviewed against the requirements), with every bench run ending on the same cycle as before.

The engine's best routed database is now run R22: the ECO round on R20, made by the flow of commit e145a9e, with its port-net names fixed by `tools/port_net_names.tcl` (commit e5e054d). The
cause of R20's hold, port-skew and clock-slew misses was in its clock wires. The kit lets clock
nets down to M4, whose fitted resistance is 3.5 times M5's, and one 73 um clock net reached its
leaf buffers with 416 ps of slew. So the set-up now starts the clock range at M5.

Three tries of an ECO round that kept R20's wiring could not be routed: the detailed router stopped on a
pin without an access point (DRT-1231) at untouched scan-enable pins, and the incremental global
route of a database read from disk reroutes only new nets. The round therefore routes the engine
globally again from R20's placement, with no overflow. It then splits 16 wide clock leaves,
buffers 29 scan ports, and repairs slew, setup and hold (4,319 hold buffers). All nets were then
routed in detail, with 0 violations in 1:35 at 44.8 GB. R22's sign-off run with `--record`
(23 minutes at 12 jobs, on the sign-off configuration of commit e145a9e) gives SIGNOFF OPEN:

* setup -6.6 ps at SS on 1 endpoint; hold -54.7 ps at FF on 391 endpoints, half of them in
  `u_app_memory.block`, whose capture clock passes a leaf buffer fed over M6 (R20: -8.0 ps and
  -126.9 ps on 1,315);
* clocks: port skew 57.6 ps on 13 of 472 port registers (limit 50 ps), clock slew 70.4 ps at
  TT on 31 pins (limit 60 ps) (R20: 143.9 ps and 75.3 ps on 50);
* electrical: slew up to 0.453 ns on 7 pins; every port now has its buffer (R20: 43 pins and
  24 scan ports without one);
* IR 0.47% on VDD and 0.58% on VSS; DRC, LVS, routing, power, equivalence, RTL, gatesim,
  bench, coverage and mutants pass;
* the scan shift passes through all 64 chains of R22's final netlist, and the floorplan check
  misses only utilization (56.6% against 52% plus or minus 2);
* requirement 5 holds against R22's sign-off; requirement 4's figure is R20's, since the layer RC
  was not fitted again on R22's global route.

The record is `runs/r22_engine_eco_on_r20.rst`.

A second ECO round on R22 (run R24, `runs/r24_engine_eco_on_r22.rst`) kept R22's wiring and
repaired on its extraction. R22's hold and clock misses came from slow nets of the tree above the
leaves (162 and 153 ps of slew at SS), not from M6 as R22's record said. The round split those
nets and the slow capture leaves, and put a clock buffer ahead of early port registers. The
detailed route passed the DRT-1231 stop after the stage routed that cell's nets again. Its
sign-off (SIGNOFF FAIL) passes both clock classes (port skew 48.5 ps, clock slew 59.7 ps at TT)
and cuts hold to -24.7 ps on 91 endpoints. But setup falls to -73.8 ps on 40 endpoints and slew to
18 pins, through an `HB1xp67` delay cell that the round's repair chose because `eco.tcl` did not
set the don't-use list (now fixed). Two route violations against supply shapes remain, one of
them a short. So the engine still ends on R22, and round 2 is to be run again
(`make eco-engine-2`).

R20 (commit e421c9a) was the previous best, signed off with `--record`:

* setup -7.96 ps at SS on 3 of 47,574 endpoints, and hold -126.9 ps at FF on 1,315 endpoints
  of the load port;
* static IR drop 0.47% on VDD and 0.60% on VSS, against 0.8%;
* requirements 4 and 5 hold on R20: 95.6% of the 500 worst setup paths within 5% (bias 0.04%),
  and no stage optimistic against sign-off.

The top is routed again, for the first time since R16: run R23 (`runs/r23_top_routed_on_r22.rst`)
on R22's engine views, with the 25.92 um decoded-data channel, soft density stripes beside it,
the clock range from M5 and a port-register step that may no longer hang many leaves on one net
of the tree (T24, `runs/t24_top_bounded_port_skew.rst`; T23's step had made a 485 ps clock net).
After the tree it read -44.2 ps, at global route -13.2 ps with no overflow, and the detailed
route was clean after 7 passes in 46 minutes (R21: 8,183 violations after six). On its
extraction the stage report gives setup -17.8 ps at SS and hold -21.4 ps (R16: -176.8 ps and
-12.1 ps). The top's hold is left to its ECO round (run R25, `runs/r25_top_eco_on_r23.rst`),
which keeps R23's wiring: on R23's extraction it split 5 slow clock nets, buffered 74 early
`clk_ds` port registers and repaired hold with 587 buffers (estimate: setup -16.2 ps, hold
+3.3 ps). Its detailed route was stopped after six passes: 40,974 violations after the first
and 1,874 after the sixth, nearly all in two 40 um squares that the round's new cells crowd. The top's last whole sign-off is still R16's. The
open items are listed in `signoff/pending` and in the table below.

The testbench figures come from `signoff run --only lock,design,bench,coverage,mutants` on
commit b2d7837 (the RTL has not changed since); the layout figures name their run in `runs/`.
Figures that rest on the fakeram macros' typical-only Liberty are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, steady state, mean about 4 iterations | at least 12.5 Gb/s | 13.26 Gb/s (3.82 iterations) | testbench workload, `signoff --only bench` |
| Bit-exact decoding | equal to the model | 10 of 10 runs pass | `signoff --only bench`, both levels |
| Mutants | 85% of 30, 70% of 20 control | passed | `signoff --only mutants` |
| Engine cells | 26,000 planned (lock 52,000) | 86,599 at synthesis (67,273 without buffers, run R01), 82,551 placed (run R08), 95,898 after the clock tree with 10,446 hold buffers (run R10) | runs R01, R08, R10 |
| Placed cells, whole decoder | about 117,000 planned | 416,236 routed (4 x 95,898 engine cells of R13 and 32,644 top cells of R16, as the stage reports count them) | runs R13, R16 |
| Top cells of its own at synthesis | 13,000 planned (lock 26,000) | 16,774 (13,123 without buffers) | run R03 |
| Engine outline | 1:1.5 at 52% | 294.3 x 196.3 um, 51.5% placed, 54.2% after the clock tree | runs R08, R10 |
| Top outline | 2:1, channels at most 10 um | 810 x 405 um, channels 8.04 to 8.05 um | run R11, `make check-top` |
| Engine setup WNS at placement, SS, OCV | at least -50 ps this round, 0 at sign-off | -38.7 ps, scan ports included (TNS -1.8 ns) | run R08 |
| Top setup WNS at placement, SS, OCV | at least -50 ps this round, 0 at sign-off | -43.9 ps, all on `dec_ready` (TNS -2.6 ns) | run R11 |
| Engine after the clock tree, SS and FF | 0 | setup -73.3 ps on the `ld_data` inputs, hold -2.5 ps | run R10 |
| SLVT share | at most 35% a level | engine 11.4% (R10), top 4.6% (R11) | runs R10, R11 |
| Scan chains | at most 400 flops | engine 64 chains, longest 355; top 16 own chains, longest 366; every engine chain shifts in simulation | `make check-engine`, `make check-top`, `tests/scan_shift.sh` |
| Engine global route | no overflow | 0 overflow, M3 at 46.7% of its tracks, 1.37 m of wire | run R12 |
| Engine detailed route | no violations | 0 violations, 0 antenna violations, after 7 passes; setup -170.9 ps at SS, hold -94.9 ps at FF on its extraction (the stage report as corrected in R16, equal to sign-off's; R13's own report gave +67.7 ps on pin loads only) | runs R13, R16 |
| Top after its clock tree | 0 | setup -148.0 ps (TNS -10.2 ns) into the output streamer, hold +8.3 ps, on the placement estimate and the routed engine's views; global route 0 overflow | run R16 |
| Top detailed route | no violations | 0 violations after 26 passes, 0 antenna violations; setup -176.8 ps at SS and -55.7 ps at FF on the west outputs, hold -12.1 ps at FF on its extraction (stage report) | run R16 |
| Engine ECO round | sign-off | R22 on R20: the engine routed again globally (0 overflow) and in detail (0 violations, 1:35, 44.8 GB) after leaf twins, scan-port buffers and repair; stage report setup +43.2 ps at SS, hold -63.0 ps at FF. Three rounds that kept R20's wiring stopped on DRT-1231 (R17 from a whole new global route of an overflowing placement: -703.8 ps) | runs R22, R20, R17 |
| Engine sign-off, whole run | SIGNOFF PASS | OPEN (R22): slack (setup -6.6 ps at SS on 1 endpoint, hold -54.7 ps at FF on 391), clocks (port skew 57.6 ps, clock slew 70.4 ps at TT on 31 pins), electrical (7 pins up to 0.453 ns); 24 other checks pass, IR 0.47% / 0.58%. R20: setup -7.96 ps, hold -126.9 ps, port skew 143.9 ps ; R24 (round 2 on R22): FAIL, setup -73.8 ps on 40, hold -24.7 ps on 91, clocks pass, 18 slew pins, 2 route violations (one short) | runs R22, R24, R20, `runs/signoff.csv` |
| Top scan shift | every chain shifts | 272 of 272 chains (16 own, 256 through the engines) on R16's final netlists | `make signoff-checks` (`scan-shift-top`) |
| Top sign-off, whole run | SIGNOFF PASS | FAIL: slack, electrical, clocks, IR (5.35%), levels; 21 checks pass, and DRC, LVS and routing pass on their own items | run R16, `runs/signoff.csv` |
| Layer RC fit (requirement 4) | 95% of the 500 worst paths within 5%, bias under 2%, on the final run | 95.6% within 5%, bias 0.04%, RC in use on R20's global route against its extraction (R13: 93.8%) | `tools/rc_fit.tcl`, run R20 |
| Stage margins (requirement 5) | no stage optimistic against sign-off | engine: every stage's slack less its margin at or below R22's sign-off -6.6 ps (R20's stage reports, whose placement and tree R22 keeps); top not yet compared | `tools/stage_margins.py`, runs R20, R22 |
| Engine on fitted RC | 0 at sign-off | R20: clock tree -73.6 ps, global route 0 overflow and -38.5 ps after repair, detailed route 0 violations in 1:24 at 44.1 GB, sign-off -7.96 ps | runs R18, R20 |
| Static IR drop | engine 0.8%, top 1.7% per rail | engine 0.47% VDD, 0.58% VSS (R22 sign-off; R20 0.47%, 0.60%); top 1.31% VDD, 2.49% VSS with its new grid laid on R16's database (estimate) | runs R22, R20, `signoff --only ir` |
| Top with the channel bay | 0 at sign-off | R21 on R20's views: clock tree -48.7 ps (TNS -1.2 ns), hold +8.3 ps; global route 0 overflow, -21.6 ps after repair; detailed route stopped after six passes at 8,183 violations (R19: 101 overflows); T22 with that channel at 12.96 um: 679 congested gcells at global route; T23 on R22's views at 25.92 um with the clock from M5: clock tree -87.7 ps, global route 0 overflow in 9:55; R23 (T24 routed): clock tree -44.2 ps, global route -13.2 ps, detailed route 0 violations in 45:53 at 41.6 GB, extraction -17.8 ps setup and -21.4 ps hold | runs R19, R21, T22, T23, T24, R23 |
| Flat timing across the levels | 0 | setup -207.9 ps at SS, hold -94.9 ps at FF (R13 and R16 final netlists) | `make flat-slack` |
| Hand-off views | reproduce sign-off | every mode and corner within 5 ps of sign-off's slack, both levels (R13, R16) | `make handoff-views` |
| CI time | 20 minutes aimed at | 21 of 21 in 22 minutes on a clean clone of f3699c0, beside the top's placement and clock tree (991dd2a: 37 minutes beside the top's detailed route) | `.ci/run` |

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
| `make views-engine place-top` | the engine's views (from 6_final, or `ENGINE_VIEW_STAGE=3_place`, `4_cts` or `5_1_grt` before the engine is routed; give the same setting to every later make call of the top), then the top through placement |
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
every engine chain and its bad case, the flat-slack bad case, `signoff --early` on both levels,
and the checks of the second plan review with their bad cases: `tests/model_rules.py`
(saturation, stop rule, syndrome pass and flush states in the model), `tests/reset_edges.sh` (an
edge checker on every synchroniser and engine reset register) and `tests/reset_structure.py` (no
asynchronous clear or set in either synthesised netlist). In a clean clone of commit 28ca9f3 it
passed 21 of 21 in 1,587 s (26.5 minutes), with the engine's global route running beside it; the
engine's placement alone takes about 20 minutes of that, so the 20 minutes aimed at are not
reached. A check that runs without being on the summary's list fails the run.
