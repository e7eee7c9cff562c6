===========================================================================
R34: the engine built again from a clean checkout
===========================================================================

R34 is the engine built by ``make eco-engine`` from an empty build folder, with the flow of commit
64cb9ca at eight threads, as the first step of laying the top out again. The engine's earlier
databases were not at hand. The question was whether the committed flow gives back R31, the
signed engine.

It does not. Synthesis and placement came out as before, with the same cells and the same slack
as R18's placement, which R20 to R31 keep. The clock tree differs, because the top's port-register
step was bounded after R20 (commit dc75ccd: moves within 30 um, at most two raised leaves a net)
and that step is common to both levels. The ECO rounds' common scripts (``eco.tcl``, ``eco_nets.tcl`` and
``eco_clock.tcl``) also changed after the first rounds had run, in commits 661f129, 5866d74,
c55c7ec, 2641545, 94a474f, a7cfa13 and 09bbce3, so the rounds would not repeat R22 to R31 even on
R20's tree. R34 is therefore a new engine, which needs its own rounds and
sign-off.

================  ====================================  ====================================
Stage             R34                                   R18 and R20
================  ====================================  ====================================
synthesis         81,217 cells, setup +183.1 ps,        setup +183.1 ps
                  hold -18.9 ps
placement         84,442 cells, setup -45.1 ps, TNS     84,442 cells, setup -45.1 ps, TNS
                  -0.82 ns, hold -12.6 ps               -0.8 ns, hold -12.6 ps (R18a)
clock tree        98,962 cells, 9,311 hold buffers;     99,102 cells; setup -73.6 ps, TNS
                  setup -63.0 ps, TNS -1.33 ns, hold    -2.8 ns, hold -22.3 ps (R20)
                  -20.8 ps
global route      0 overflow after 23 extra             0 overflow; -38.5 ps after repair
                  iterations, 1.41 m of wire;           (R20)
                  -718.1 ps before repair
                  (``load_data_q[45]`` into an APP
                  SRAM), -83.9 ps on one endpoint
                  after repair, hold -91.9 ps
detailed route    0 violations after 5 passes, 1:07     0 violations in 1:24 at 44.1 GB;
                  of routing at 42.5 GB peak; setup     setup -8.0 ps, hold -131.2 ps (R20)
                  -70.9 ps at SS (TNS -0.09 ns), hold
                  -51.6 ps at FF on its extraction
================  ====================================  ====================================

The global-route row is the first stage report that reads the global-route estimate after the
stage's repair (commit 64cb9ca), where the stage reports of R20 and earlier timed the placement
estimate. Its repair treated half of 257 failing endpoints, as the flow's 50% TNS setting asks.

Not run
=======

The detailed route was held for 21 minutes while the CI run went on beside it. The flow's final
stage followed (7:25), and the first ECO round's global route had started when this record was
written. How far the build got is given in the README. No sign-off check was run on R34.
