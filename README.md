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

**The engine `ldpc_engine` is signed off: SIGNOFF PASS** (run R31, made by the engine's five ECO
rounds on R20's placement and clock tree and recorded in commit 31e6321). **The top `ldpc_dec` has
no sign-off of the current RTL.** Its last signed layout, R33, passes every sign-off check but
static IR drop (SIGNOFF OPEN, 28 checks passing), but it was laid out before the RTL's
buffer-pressure correction (commit a5f2cef, specification 7.4). The top's new layout from
synthesis on the current RTL reached global route in R36 with the engines' load-port nets detoured
round the centre column's SRAMs (setup -456.3 ps before repair). Trial T37
(`runs/t37_top_grt_iterations.rst`) found the cause in the global router's congestion iterations,
and the top's global route now runs four of them in the router's resistance-aware mode and gives
`dec_ready`'s channel wires the wide rule before routing: on R36's clock tree that stage, R40
(`runs/r40_top_grt_on_r36.rst`), reads setup +21.6 ps after its repair, with hold -12.4 ps left
to the routed database and 279 overflows left to the detailed router. R40's detailed route
cleared the overflows and ended after 51 passes (1:09:43, 38.9 GB) with 6 "Rect Only" markers on
M5 at the two ends of one widened `dec_ready` channel wire. Its final stage reads setup -26.2 ps
at SS (TNS -0.65 ns, into the output streamer's FIFO) and hold -13.6 ps at FF on its extraction,
estimates on R34's round-0 views; no sign-off check ran on it. Two
targets are listed as missed in `signoff/pending`: the top's channels are not plain, and
requirement 5 is not yet met on a final run with its margins set from the fitted RC. Flat timing
across the levels, the project's own check, still fails setup at the engines' load port by
109.4 ps on R31 and R33.

The RTL was frozen at commit b2d7837 and has changed twice since. The decoded output passes a
two-entry skid stage (`rtl/ldpc_dec_output_skid.sv`, commit d2d0350, design review C13) for
closure. Buffer pressure no longer stops a codeword during its own load (commit a5f2cef): a
codeword counts as decoding from the end of its load, and the testbench run `pressure_load`
fails without the change. The flush, pressure and reset_core runs were then extended for three
mutants that had survived (commit 8eec2cb). The testbench figures come from `signoff run --only
lock,design,bench,coverage` and `--only mutants` on the tree of commit 8eec2cb: all 12 runs
pass, with coverage of 99.3% of lines and 99.4% of branches, and the mutants pass at 27 of 30
(20 of 20 in control logic). The surviving mutants are listed under "Open and weak points"
below.

Neither level's database is kept. A build of the current commit from a clean checkout does not
reproduce R31. The clock tree's port-register step was bounded after R20 (commit dc75ccd, for the
top), and the common scripts of the ECO rounds changed after the first rounds had run, so the
build makes another engine through the same five rounds, which needs its own sign-off. Such a
build from commit 64cb9ca (R34, `runs/r34_engine_clean_build.rst`) placed the engine exactly as
R18 did (84,442 cells, setup -45.1 ps); its clock tree read -63.0 ps where R20's read -73.6 ps,
its global-route estimate after repair -83.9 ps where R20's read -38.5 ps, and its detailed
route came out clean at setup -70.9 ps and hold -51.6 ps on its extraction. Its first ECO round,
R35 (`runs/r35_engine_eco1_on_r34.rst`), reads setup -25.4 ps and hold -57.4 ps on its
extraction, and its detailed route stopped at the round's limit of 18 passes with three M3
markers against the rails beside the load port; round 2 now routes such nets again. Round 2,
R37 (`runs/r37_engine_eco2_on_r35.rst`), reads setup -51.7 ps and hold -28.7 ps on its
extraction and ended at the pass limit with 9 markers of the same kind inside the block; its
clock step left 10 port registers up to 83.6 ps late, beyond the port-skew limit of 50 ps. A
partial sign-off run on R37 (slack, clocks, electrical, routing and parasitics) fails: setup
-50.0 ps at SS, hold -28.7 ps at FF on 93 endpoints, port skew 80.8 ps, clock slew 78.0 ps at
TT, 17 slew pins up to 0.958 ns and the 9 markers. Round 3, R38
(`runs/r38_engine_eco3_on_r37.rst`), reads setup -21.4 ps and hold -8.9 ps on its extraction,
with 4 markers of the same kind at its pass limit and the late port registers not moved; no
sign-off check ran on it. Round 4 was written again for R38's misses (commits eba0622 to
bcbf2f0): it routes the marker nets again, connects late port registers higher up their own
clock gate's subtree, upsizes weak drivers of long wires and repairs on the extraction. Its first
version, R39 (`runs/r39_engine_eco4_on_r38.rst`), took 64 buffers out in its setup repair and
read setup -101.0 ps, hold -26.9 ps and 57 markers; the second, R41
(`runs/r41_engine_eco4_on_r38.rst`), without buffer removal, reads setup -99.9 ps (an upsized
broadcast buffer whose net was routed again, now excluded from the step), hold -12.9 ps and 34
markers. Rounds 2 to 4 all leave their markers in one place: beside the pin edge of
`u_app_memory.g_plane[5]`'s SRAM, where the core grid's M3 via pads (every 0.54 um on straps
3.6 um apart) meet the hold buffers that each round's repair crowds there (405 hold buffers in
that 20 by 25 um on R34, 804 after R39's edits), most of them on scan-chain links. No round of R34's line has been signed off,
and round 5 has not run on it.

The top no longer waits for the engine's rounds to be laid out: `make ... ENGINE_VIEW_ROUND=0`
reads the views of the engine's own routed database (commit c39b8ec). The rounds leave the
abstract as it is, so such a top has the last round's pins and obstructions, but neither its
timing nor its GDS; a default make lays the top out again on the last round's views.

### Engine

The engine's signed-off database is its fifth ECO round (R31, `runs/r31_engine_eco5_on_r30.rst`),
each round keeping the wiring of the one before and repairing on its extraction:

* round 3 (R28) took 22 spare hold buffers off the load port's paths, which R20's flow had
  bought when the port's leaf was clocked 95 ps late;
* round 4 (R30) put a buffer in series before each hold miss on the extraction, since the
  rounds' hold repair had "mended" endpoints by loading nets whose placement estimate is heavier
  than their extraction (design review C16);
* round 5 (R31) does the same for every endpoint under the 10 ps hold margin, where R30 had lost
  10 ps on one register-file input between the round's estimate and its route, and takes a
  buffer out again where it would break the setup floor (33 buffers). Its route was clean after
  6 passes in 29 minutes at 44.0 GB.

R31's sign-off with `--record` (46 minutes) passes all 28 applicable checks: setup +0.45 ps at
SS (`ld_data[181]`), hold +6.2 ps at FF, clock slew 51.2 ps at TT, port skew 47.6 ps, worst
slew 0.288 ns, IR 0.50%, DRC, LVS and routing. The engine's scan shift passes all 64 chains of
R31's final netlist. The floorplan check on R31's final database misses one target: utilization
56.8% against 52% +- 2 (51.5% at placement, run R08; the clock tree and the ECO rounds' buffers
add the rest). That miss stands as listed; the check is the project's own, not sign-off's.

### Top

The top's last layout is its fourth ECO round (R33, `runs/r33_top_eco4_on_r32.rst`), made by the
flow of commit fc7dc81 on the RTL before commit a5f2cef, each round keeping the wiring of the one
before and repairing on its extraction:

* round 1 (R27) put the output skid's registers behind clock delay stages for `dec_ready`'s
  setup;
* round 2 (R29) gave the top the engine's current abstract and routed `dec_ready`'s four
  channel nets at twice the width and spacing, which took that path from -15.1 ps to +31.8 ps;
* round 3 (R32) put a buffer at the midpoint of each net with a slew miss, upsized the weak
  driver of a dont_touch channel net, and made the output skid's two clock delay stages faster,
  for port skew; its route left 3 "Rect Only" markers on M2 of one widened channel net;
* round 4 (R33) gives those four nets their wide rule on M3 to M7 only. Its route was clean
  after 6 passes (43:45, 40.3 GB), and its final stage merges R31's engine.

R33's sign-off with `--record` (75 minutes) gives SIGNOFF OPEN: 28 checks pass, among them slack
(setup +7.8 ps at SS into `u_engine_2/ld_data[99]`, hold +3.6 ps at FF), clocks (port skew
43.7 ps against 50, clock slew 45.3 ps against 60), electrical (worst slew 0.3177 ns against
0.32), macros, levels (the engine's R31 passes), DRC, LVS and routing. IR is open: 1.85% on VSS
at `u_engine_2` (limit 1.7%; VDD passes). With the engine's 0.50% the two levels add up to
2.35%, within 2.5% but not in the locked split, so both are listed in `signoff/pending`. The
setup and slew margins are thin.

On R33 the top's scan shift passes all 272 chains and its floorplan check on the final database
meets every target it measures. That check measures the channels' width only, and the channels are
not plain (see the table). The stage margins were met against R33's sign-off with the global-route
stage read on the placement estimate, so that result no longer counts for requirement 5.

### Across the levels

Flat timing across the levels on R31's and R33's final netlists, with each level's sign-off
extraction (`make flat-timing`), reads setup -109.4 ps at SS on 42 endpoints, all where the
engines' load port meets `u_channel_buffer.load_data`, and hold +12.5 ps at SS and -1.1 ps at FF
on one endpoint (`u_engine_0`'s sequencer into `u_retirement`). The run now takes the top's port
budgets from the top's own registers, as its sign-off and hand-off do: read on the flat design,
the top's SDC had counted the engines' registers in its mean clock arrival, which moved the
budgets' reference about 135 ps earlier and gave false hold misses at the top's input ports
(R29's -14.4 ps at SS and -8.1 ps at FF came mostly from there). The report now lists the worst
endpoints of the whole design.

Design review C18 gives the cause of the load-port gap. The top's sign-off reads the same path at
+7.8 ps: the engine's views gave each input's setup and hold at an ideal input slew, while the
top's nets reach the engines' load pins with 287 to 427 ps of slew on average and 847 ps at
worst, since for most bits one buffer in the centre column drives the facing pins of two
engines. The views now time every data input at 150 ps and carry that figure as each data pin's
`max_transition` (commit fbbd7df; the slow view's `ld_data` setup rises by 36.5 ps on average),
so that the top's repair buffers to it and its sign-off checks it. The routed top was made on
the previous views. Trial T34 (`runs/t34_top_on_c18_views.rst`) ran the top from synthesis to
global route on the new views: after the tree it read setup -25.7 ps (the previous flow
-44.2 ps), but its global route detoured the load port's new buffers' nets through the centre
column, and its repair took 84 minutes to reach -90.0 ps (the previous flow -13.2 ps). Flat
timing on that estimate fails on 10 load-port endpoints instead of R33's 42. The next top run
must repair those nets at placement with margin against the global route; the routed top is
still R33, on the previous views.

### Open and weak points

* The top must be laid out again for the current RTL, on the engine's final views with their
  150 ps input transition, and signed off. On R34's placed and global-route views its
  timing-driven global placement stops on an OpenROAD fault after warning RSZ-2007 (trials T35
  and T36, `runs/t35_top_place_on_placed_views.rst`), with or without the buffer-pressure mend.
  The engines' 150 ps pin limit triggers it. The top's placement stage therefore runs global
  placement alone on copies of the views with the limit raised to 1000 ps, and the rest of the
  stage on the real views (commit 4bcfe7b). So run, T36 placed at -57.7 ps, with the
  resize step repairing 3,435 slew nets to the limit. T34 had placed with the limit on R31's
  views.
* The top from synthesis on R34's routed views (R36's clock tree) reached global route again in
  R40 with T37's settings: setup +21.6 ps after repair on the global-route estimate, hold
  -12.4 ps at FF not yet repaired (the top leaves hold to the routed database), and 279
  overflows in four places of the centre column (the worst between x = 351.7 and 384.2 um and
  y = 16.5 and 58.7 um, among `u_channel_buffer`'s SRAM read data) left to the detailed router.
  `dec_ready` into the output skid, 58.5 ps short after R36's clock tree, is met on that
  estimate, which does not read the wide rule of its channel wires. R40's detailed route cleared
  the overflows but left 6 "Rect Only" markers on M5 of `west_rep_84_1_net`, where the widened
  channel wire leaves its repeaters; a rule on the channel's horizontal layers (M4, M6) alone has
  not been tried. Its extraction reads setup -26.2 ps at SS into the output streamer's FIFO and
  hold -13.6 ps at FF. The top's hold needs a repair on the routed database, and its
  sign-off needs the engine's final views and a signed engine. The detailed router takes 40 to 45 GB of the machine's 47 at either
  level, so only one route runs at a time.
* The signed engine R31 cannot be rebuilt from the committed files (see Status). The next engine
  from the current flow needs its own ECO rounds' results and sign-off. Its rounds 1 to 4 (R35,
  R37, R38, R41) ended their detailed routes at the pass limit with 3, 9, 4 and 34 markers
  between signal nets and the rails on M3; from round 2 on they lie beside the pin edge of
  `u_app_memory.g_plane[5]`'s SRAM, where the core grid's via pads meet the hold buffers that
  the rounds add there. That crowding has to be relieved before a round can route clean. Of the
  866 hold buffers in that area on R41, 574 lie on scan-chain links into the SI pins of the
  `u_app_memory` registers there, so the chains' order or their hold repair is where to start. R41 also
  misses setup by 99.9 ps and hold by 12.9 ps on its extraction. Round 4 moves the late port
  registers (8 of 8 on R38's extraction); whether they then pass the port-skew check has not been
  measured on a route.
* Three mutants survive the extended bench, and no input at the ports was found that tells them
  apart from the design. `request_synced` inverted in the register port's access address loads the
  address on idle cycles, while the master holds it through the transfer (interface 4.1) and the
  request is never low for a single core cycle. A latched clock-gate enable stuck at 1 in
  `u_engine_1`'s final row-state bank only adds edges that shift out contents before any read. The
  layer-0 term of `u_engine_2`'s commit check is redundant, since a pending decision is set only
  with the layer at 0 and the layer cannot move while it is pending. The first was not proved
  unreachable by a tool, only argued.
* The integration notes give the top's pin positions of R36's placement. The pin placer sets
  them in each run, so a later layout may move the north and south pins by some um.
* The top's static IR drop (1.85% on `VSS` in R33) is open. The M7 straps over the engines now
  come out complete on the floorplan (commit f74691c, design review C6), which has not been routed
  or analysed yet.
* Requirement 5 and the plain channels are missed, as the table and `signoff/pending` give.

The open items are listed in `signoff/pending` and in the table below. The testbench figures come
from `signoff run --only lock,design,bench,coverage` and `--only mutants` on commit 8eec2cb; the
layout figures name their run in `runs/`. Figures that rest on the fakeram macros' typical-only Liberty are
estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, steady state, mean about 4 iterations | at least 12.5 Gb/s | 13.26 Gb/s (3.82 iterations) | testbench workload, `signoff --only bench` |
| Bit-exact decoding | equal to the model | 12 of 12 runs of the top's bench pass (commit 8eec2cb); the engine's configuration runs the same bench (15 of 15 items on a5f2cef) | `signoff --only bench`, both levels |
| Mutants | 85% of 30, 70% of 20 control | passed: 27 of 30, 20 of 20 in control logic, with the flush, pressure and reset_core runs extended for three survivors of a5f2cef's draw; 3 survivors left, listed under "Open and weak points" | `signoff --only mutants` |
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
| Top after its clock tree | 0 | R36 (current RTL, R34's routed views): setup -58.5 ps (TNS -2.56 ns), all 66 endpoints `dec_ready` into the output skid, hold +7.1 ps; its global route ended at 62 overflow on M6 after 30 extra iterations, with setup -456.3 ps before repair on the load port, whose repair was stopped. R40 (R36's clock tree, the global route of trial T37): 279 overflows after 4 iterations, setup +21.6 ps after repair, hold -12.4 ps not repaired at that stage. R16: setup -148.0 ps (TNS -10.2 ns) into the output streamer, hold +8.3 ps; global route 0 overflow | runs R36, T37, R40, R16 |
| Top detailed route | no violations | 0 violations after 26 passes, 0 antenna violations; setup -176.8 ps at SS and -55.7 ps at FF on the west outputs, hold -12.1 ps at FF on its extraction (stage report) | run R16 |
| Engine ECO round | sign-off | R31 (round 5 on R30): 33 series hold buffers before the endpoints under the 10 ps margin on the extraction, 2 taken out again for setup, detailed route 0 violations after 6 passes (29:25, 44.0 GB), stage report setup -0.0 ps at SS, hold +6.2 ps. R30 (round 4 on R28): 4 series hold buffers on the extraction, detailed route 0 violations after 6 passes (38:57, 45.4 GB; first try stopped on DRT-1231), stage report setup -0.2 ps at SS, hold -0.3 ps. R28 (round 3 on R26): 22 spare hold buffers out of the load port's paths, 3 clock nets split, detailed route 0 violations after 7 passes (44:59, 44.9 GB), stage report setup +0.2 ps, hold -8.3 ps. R26 (round 2 on R22, keeping its wiring, edited nets estimated): 21 clock nets split, 74 hold buffers, detailed route 0 violations after 14 passes (57:15, 44.7 GB), stage report +39.5 ps at SS on pin loads only (design review C17). R22 on R20: the engine routed again globally (0 overflow) and in detail (0 violations, 1:35, 44.8 GB) after leaf twins, scan-port buffers and repair; stage report setup +43.2 ps at SS, hold -63.0 ps at FF. Three rounds that kept R20's wiring stopped on DRT-1231 (R17 from a whole new global route of an overflowing placement: -703.8 ps) | runs R30, R28, R26, R22, R20, R17 |
| Engine sign-off, whole run | SIGNOFF PASS | **PASS (R31)**, not rebuilt by the current flow. R37 (round 2 of the clean build's line, partial run of slack, clocks, electrical, routing and parasitics): FAIL, setup -50.0 ps at SS on 12, hold -28.7 ps at FF on 93, port skew 80.8 ps, clock slew 78.0 ps, 17 slew pins, 9 route markers. R31: 28 checks pass, setup +0.45 ps at SS, hold +6.2 ps at FF, clock slew 51.2 ps, port skew 47.6 ps, worst slew 0.288 ns, IR 0.50%. R30: OPEN, slack only, hold -0.29 ps at FF on 1 endpoint (a register-file input), setup +0.09 ps at SS; clocks (slew 51.2 ps, port skew 47.5 ps), electrical, DRC, LVS, routing and IR (0.50%) among the 27 checks that pass. R28: FAIL only for two pending rows with nothing under them (clocks and electrical pass in full); slack open on hold alone, -8.3 ps at FF on 4 endpoints, setup +3.7 ps; clock slew 51.2 ps, port skew 47.6 ps, IR 0.50%, 25 other checks pass. R26: OPEN slack (setup -33.6 ps at SS on 8 load-port endpoints, hold -8.0 ps at FF on 20), clocks (clock slew 72.3 ps at TT on 9 pins; port skew passes at 47.6 ps), electrical (3 pins up to 0.334 ns); 25 checks pass, IR 0.50%. R22: OPEN, slack (setup -6.6 ps at SS on 1 endpoint, hold -54.7 ps at FF on 391), clocks (port skew 57.6 ps, clock slew 70.4 ps at TT on 31 pins), electrical (7 pins up to 0.453 ns); 24 other checks pass, IR 0.47% / 0.58%. R20: setup -7.96 ps, hold -126.9 ps, port skew 143.9 ps ; R24 (round 2 on R22): FAIL, setup -73.8 ps on 40, hold -24.7 ps on 91, clocks pass, 18 slew pins, 2 route violations (one short) | runs R31, R30, R28, R26, R22, R24, R20, `runs/signoff.csv` |
| Top scan shift | every chain shifts | 272 of 272 chains (16 own, 256 through the engines) on R33's and R31's final netlists (R29's, R27's and R26's, R16's before) | `make signoff-checks` (`scan-shift-top`) |
| Top sign-off, whole run | SIGNOFF PASS | **none on the current RTL**: R33 predates the buffer-pressure mend (commit a5f2cef), and R36, laid out on the current RTL, stopped at global route. **OPEN (R33, recorded)**: 28 checks pass, IR open and pending (VSS 1.85%); setup +7.8 ps at SS, hold +3.6 ps at FF, port skew 43.7 ps, clock slew 45.3 ps, worst slew 0.3177 ns, DRC, LVS and routing clean. R32 (without DRC and the RTL-only checks, not recorded): routing failed on 3 Rect Only markers on M2 of `west_rep_84_1_net`. FAIL (R29, recorded): clocks (port skew 51.9 ps at SS on 14 port registers, limit 50), open electrical (15 slew pins up to 0.547 ns) and IR (VSS 1.85%); 26 checks pass. R27: OPEN, setup -15.1 ps at SS on 12, hold -8.1 ps at FF on 5, 20 slew pins, IR, macros, levels. R23 (stopped in its DRC): setup -22.0 ps on 49, hold -21.4 ps on 89, 1,800 supply pins on no net; R16: FAIL | runs R33, R32, R29, R27, R23, R16, `runs/signoff.csv` |
| Layer RC fit (requirement 4) | 95% of the 500 worst paths within 5%, bias under 2%, on the final run | 95.6% within 5%, bias 0.04%, RC in use on R20's global route against its extraction (R13: 93.8%) | `tools/rc_fit.tcl`, run R20 |
| Stage margins (requirement 5) | on the final run, no stage's slack less its margin above the extracted sign-off slack | **missed**: no final run meets it with the global-route stage on its own estimate after repair, with the margins set from the first routed run on the fitted RC (engine R20 against -8.0 ps: 200, 40, 0 and 0 ps; top R23 against -22.0 ps: 350, 60, 0 and 10 ps). The check has not run on a final run of the current layouts. Listed in `signoff/pending` | `tools/stage_margins.py`, runs R20, R23 |
| Engine on fitted RC | 0 at sign-off | R20: clock tree -73.6 ps, global route 0 overflow and -38.5 ps after repair, detailed route 0 violations in 1:24 at 44.1 GB, sign-off -7.96 ps | runs R18, R20 |
| Static IR drop | engine 0.8%, top 1.7% per rail | engine 0.50% (R31 sign-off; R22 0.47% VDD, 0.58% VSS); top 1.85% on VSS, VDD under 1.7% (R33, R29 and R27 sign-off; R16 5.35%, 5.51%) | runs R31, R33, R29, R27, R22 |
| Top with the channel bay | 0 at sign-off | R33 (the last signed layout, before the buffer-pressure mend): setup +7.8 ps at SS, hold +3.6 ps at FF at sign-off. R40 (the current layout): its detailed route cleared the global route's 279 overflows in the centre column | runs R33, R40 |
| Flat timing across the levels | 0 | setup -109.4 ps at SS on 42 endpoints (the engines' load port, from `u_channel_buffer.load_data`), hold +12.5 ps at SS and -1.1 ps at FF on 1, on R31's and R33's final netlists with the top's own port budgets; not run on the current layouts. Cause of the setup gap in design review C18 | `make flat-timing`, runs R31, R33 |
| Hand-off views | reproduce sign-off | engine (R31): all 12 mode and corner sessions within 0.8 ps of sign-off's slack; top (R33): 9 of 12 within 2.5 ps, 3 fail by 38.7 to 52.1 ps on setup at slow and typical, because the hand-off's engine views carry the 150 ps input transition of design review C18 and R33 was signed with the previous ones. Not run on the current layouts | `make handoff-views` |
| CI time | 20 minutes aimed at | 22 of 22 in 26.5 minutes (about 1,590 s, from the clone to the log's last line) on a clean clone of a9c1621, beside the engine's final stage for its first minutes; 22 of 22 in 25.7 minutes (1,540 s) on a clean clone of ce009f9, beside R37's partial sign-off run for its first 20 minutes (flow lane 1,456 s); 22 of 22 in 24.2 minutes (about 1,450 s, from the clone to the last line) on a clean clone of c39b8ec, beside the top's global route and the engine's final stage (flow lane 1,373 s); 22 of 22 in 25.2 minutes (1,511 s) on a clean clone of b772af8 and in 21.0 minutes (1,262 s) on a clean clone of cc1997f, each beside the engine's build with its detailed route held (flow lane 1,431 s and 1,170 s); 22 of 22 in 28.4 minutes on a clean clone of 7d026f7, alone on the machine (the engine's placement lane 26.8 minutes); 22 of 22 in 28.8 minutes on a clean clone of 5c41a16, beside the top's R33 sign-off (DRC), trial T34's global-route repair and R33's scan shift; 21 of 21 in 25.0 minutes on a clean clone of fc7dc81, beside the top's round-4 global route; 21 of 21 in 23.6 minutes on a clean clone of ea49fd1, beside the top's sign-off; 21 of 21 in 22.9 minutes on a clean clone of 151e39a, alone on the machine; 21 of 21 in 25.6 minutes on a clean clone of 09bbce3, beside the top's and the engine's ECO global routes; 21 of 21 in 24 minutes on a clean clone of 8fc3778, alone on the machine; 21 of 21 in 27 minutes on a clean clone of fc6afdb, beside the engine's and the top's sign-off runs, and in 31 minutes on a clean clone of 84e11be beside the top's DRC; 21 of 21 in 22 minutes on a clean clone of f3699c0, beside the top's placement and clock tree (991dd2a: 37 minutes beside the top's detailed route) | `.ci/run` |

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
asynchronous clear or set in either synthesised netlist). In a clean clone of commit a9c1621 it
passed 22 of 22 in about 1,590 s (26.5 minutes), beside the engine's final stage for its first
minutes, so the 20 minutes aimed at are not reached. The commits after a9c1621 change the
engine's ECO round scripts, which CI does not run, the README and the run records. On ce009f9 it
took 1,540 s (flow lane 1,456 s: the engine's placement, its CI checks, its views and the top's
synthesis), on c39b8ec about 1,450 s, on b772af8 1,511 s and on cc1997f 1,262 s. On 7d026f7, alone on another
machine, it took 1,705 s. A check that runs without being on the summary's list fails the run.
