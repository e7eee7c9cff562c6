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

The routed top level (run R16) without its power mesh: the four engine partitions (blue), the
nine 256x256 SRAMs of the centre column (yellow), the pass-through bus wiring from the north and
south edges of the column (magenta), and the port wires in the west and east channels between
the engines (green), with other signal wiring in grey. `runs/img/engine_route.png` shows the
routed engine (run R13) the same way: ten 256x128 SRAMs along the north edge (yellow) and six
64x64 register files along the south edge (magenta). Both are drawn by `make images`.

## Status

The design is not signed off. The RTL, testbench, model and constraints are complete, and the RTL
is frozen (specification, section 15): it has not changed since commit b2d7837. Both levels are
routed in detail with no violations of the router and no antenna violations, have a GDS, and
have had a whole `signoff` run: the engine in run R15, the top in run R16 on views of the routed
engine. The top's run (R16) passes DRC, LVS, equivalence, routing,
crossings, power, gatesim, bench, coverage and mutants, and its figures are in
`runs/signoff.csv`.

The best routed databases are still the engine's of run R13 (sign-off R15) and the top's of
run R16. The engine's misses (R15) are setup -170.9 ps at SS, hold -94.9 ps at FF, slew on scan
links, port skew and clock slew, and IR drop (1.68% against 0.8%). The top's misses (R16) are
setup on the west port paths (-176.1 ps on `dec_data` outputs and -105.8 ps on `sb_data` inputs
at SS), slew where both channels' inputs meet the column, hold by up to 12.1 ps on four scan
paths, clock slew on the register port's clock, and IR drop of 5.3% inside an engine against
1.7%. The open items are listed in `signoff/pending` and in the table below.

Work towards closure since then (issue of the closure findings C1 to C12, listed with their
fixes in the design review, section 2):

* The layer RC of the placement and global-route estimates is fitted to the routed engine's
  extraction: on the global-route estimate 93.8% of the 500 worst setup paths come within 5%,
  with a bias of -0.26% (platform RC: 74.2%, -3.20%). Requirement 4 asks for 95% on the final
  run, so it is not met yet.
* The engine was run again from its floorplan on the fitted RC (R18), with clock gates cloned
  by location (99 gates became 352), a 60 ps clock slew target, the denser power grid and a
  repair step on the global-route estimate. Placement reads -45.1 ps and the clock tree -73.6 ps
  on the fitted estimate. Its global route left 3 to 5 overflows after up to 60 iterations, and
  three routes stopped in the flow's own incremental route, which lacks `-allow_congestion`; the
  engine's route stage is now a project script (see run R18). With it the route was written
  (R18d), but the congestion iterations had detoured single-load nets to about 600 um, and the
  estimate read -1,123 ps before repair. R18 has not been routed in detail.
* The power grids of both levels were rebuilt against their drop: laid on the routed databases
  (an estimate), the engine reads 0.60% on VDD and 0.37% on VSS (limit 0.8%), the top 1.31% and
  2.49% (limit 1.7%).
* The top's channels now hold a repeater bay of rows along their middle, with a chain of
  BUFx12f repeaters on each port wire (R19, on R13's engine views). After the clock tree the top
  reads -55.8 ps of setup (R16: -148.0 ps), `sb_*` +98 ps, `dec_*` outputs +5 ps, `dec_ready`
  -60.7 ps, and clock slew 22.5 ps on `clk_cfg`. Its global route left 101 overflows between
  the retirement SRAMs, so it has not been routed.
* `make handoff` writes every hand-off view of both levels, and its stand-alone SDC comes within
  5 ps of sign-off's slack at every mode and corner in a fresh `sta` session (R13, R16).
  `make -j2 signoff` now records both levels and runs the project's checks after the command;
  it has not been run whole. The scan shift through all 272 of the top's chains passes on R16's
  final netlists, and the flat timing of R13 and R16 reads -207.9 ps of setup at SS.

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
| Engine ECO round | sign-off | routed without violations from a whole new global route, but setup -703.8 ps at SS and hold -42.0 ps: not adopted | run R17 |
| Engine sign-off, whole run | SIGNOFF PASS | FAIL: slack, electrical, clocks, IR (1.68%), structure (now allowed), and a bench run rewritten during the run; 7 checks pass and 13 more pass on their own items | run R15 |
| Top scan shift | every chain shifts | 272 of 272 chains (16 own, 256 through the engines) on R16's final netlists | `make signoff-checks` (`scan-shift-top`) |
| Top sign-off, whole run | SIGNOFF PASS | FAIL: slack, electrical, clocks, IR (5.35%), levels; 21 checks pass, and DRC, LVS and routing pass on their own items | run R16, `runs/signoff.csv` |
| Layer RC fit (requirement 4) | 95% of the 500 worst paths within 5%, bias under 2%, on the final run | 93.8% within 5%, bias -0.26%, on the global-route estimate of R13 against its extraction (platform RC: 74.2%, -3.20%); not yet repeated on a final run | `make rc-fit`, run R18 |
| Stage margins (requirement 5) | no stage optimistic against sign-off | not met on R13 (all four engine stages optimistic against -170.9 ps); not compared on R18, which is not routed | `make stage-margins` |
| Engine on fitted RC | 0 at sign-off | placement -45.1 ps, clock tree -73.6 ps (TNS -2.8 ns), hold -22.3 ps, 352 clock gates; global route 3 overflows and nets detoured to about 600 um (-1,123 ps before repair, R18d), not routed in detail | run R18 |
| Static IR drop, new grids | engine 0.8%, top 1.7% per rail | engine 0.60% VDD, 0.37% VSS; top 1.31% VDD, 2.49% VSS (grids laid on R13's and R16's databases, estimate) | `signoff --only ir` |
| Top with the channel bay | 0 at sign-off | clock tree -55.8 ps (TNS -0.93 ns), hold +22.2 ps, worst slew 426 ps; global route 101 overflows, not routed | run R19 |
| Flat timing across the levels | 0 | setup -207.9 ps at SS, hold -94.9 ps at FF (R13 and R16 final netlists) | `make flat-slack` |
| Hand-off views | reproduce sign-off | every mode and corner within 5 ps of sign-off's slack, both levels (R13, R16) | `make handoff-views` |
| CI time | 20 minutes aimed at | 21 of 21 in 26.5 minutes, clean clone of 28ca9f3 | `.ci/run` |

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
