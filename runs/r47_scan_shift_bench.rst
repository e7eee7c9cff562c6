===========================================================================
R47: every testbench run ends with a scan shift
===========================================================================

The specification's section 9 ("Modes and scan") gives the RTL's scan outputs as tied low, and
once the chains are stitched, chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No testbench
run looked at ``scan_out``, so the RTL fault ``assign scan_out = '1;`` in ``ldpc_engine`` (seen at
the ports of ``ldpc_dec``) passed every test in CI. The same holds for the top's own sixteen
tied-low bits.

What changed
============

The testbench (specification 13.1) now ends every run, after its functional checks, with 480
cycles of ``shift``: all three clocks at 10 ns and in phase, ``scan_en`` and ``test_mode`` at 1,
random bits on every ``scan_in``. Each ``scan_out`` bit must read 0 in every cycle (tied low) or
give back its ``scan_in`` bit after 1 to 400 stages, inverted once a stage, in every cycle after
those stages (stitched). Any other bit fails the run with ``BENCH FAIL ...: scan shift``. The
pass-through checker takes a new input that stops it for the shift, since the pass-through flops
of a netlist then carry scan data. The free-running clock generators stop while the shift
drives the clocks; before that, every edge stays where it was.

What was run
============

All runs are on the commit that adds this record, at the project's root, with ``signoff`` 1.6d.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``--only design,bench`` on the RTL
     - Bench 17 of 17 items; every run reports 272 chains tied low. Each run's log equals the one
       before the change except for the scan lines, its end time and its count of 10 ns clock
       cycles.
   * - ``--only lock,design,bench,coverage,mutants`` on the RTL
     - PASS, 16:48 at 4 jobs: coverage 99.3% of lines and 99.4% of branches, mutants 27 of 30 and
       20 of 20 in control logic, the same three survivors as before.
   * - ``--only bench`` with ``ldpc_engine``'s ``scan_out`` tied to '1 (a copy of the tree)
     - FAIL: 0 of 12 runs pass, each on ``scan_out[16]`` to ``scan_out[271]`` ("neither tied low
       nor its chain's input").
   * - ``--only bench`` with the top's own 16 bits tied to '1 (a copy of the tree)
     - FAIL: 0 of 12 runs pass, each on ``scan_out[0]`` to ``scan_out[15]``.
   * - ``signoff/ldpc_engine.toml --only gatesim``, the engine's placed database (``3_place``)
       given as ``final``
     - PASS, 24 of 24 items (48 runs a netlist): the synthesised netlist reads 272 chains tied
       low; the placed one reads the top's 16 tied low and the engines' 256 stitched, 322 to 355
       stages, in all 48 runs.
   * - ``signoff/ldpc_dec.toml --only gatesim``, the top's placed database given as ``final``,
       with the engine's RTL inside
     - PASS, 24 of 24 items: the synthesised netlist reads 272 chains tied low; the placed one
       reads the top's 16 stitched, 76 to 371 stages, and the engines' 256 tied low, in all 48
       runs.
   * - ``tests/reset_edges.sh``, ``tests/run_hazard.sh``
     - Pass: 4 of 4, and the normal and hazard workload and rotation runs.

The stitched stage counts equal the longest and shortest lengths of each level's
``scan_chains.txt``. The placed databases are the flow's own placements of this commit: the
engine's (``make place-engine``) and the top's on the views of the placed engine
(``make place-top ENGINE_VIEW_STAGE=3_place``), made only to give the gate simulations a stitched
netlist; their timing was not read. Giving ``3_place.odb`` as ``final`` is a trial of the bench,
not a sign-off: gatesim on the routed netlists was not run, since no routed database was built in
this session.

Cost
====

The twelve RTL runs took 78 s together against 74 s before (the bench check's own count, with a
placement beside it). The mutants check took 1,006 s at 4 jobs.
