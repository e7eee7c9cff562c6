===========================================================================
R38: the engine's third ECO round on R37
===========================================================================

R38 is round 3 (``flow/ldpc_engine/eco_3_port.tcl``) on R37, with the flow of commit b88b644 at
eight threads, run by ``make eco-engine-3``. The round keeps R37's wiring, reads R37's final
extraction at both corners, takes hold buffers off paths short of setup where their hold allows
(``eco_hold_unbuffer``), takes the clock misses at their cause and repairs on the extraction.
The round does not route again the nets of R37's markers: only round 2 does that.

================  ==========================================================================
Step              R38 (round 3 on R37)
================  ==========================================================================
edits             26 hold buffers taken out at 25 endpoints; 12 clock nets split; 0 of 10
                  late port registers moved; 16 hold buffers; 359 cells added or changed,
                  372 abutting cells, 1,517 nets touched and 1,160 wires taken off;
                  incremental global route in 98 s; 6:27 in all
estimate          setup -21.1 ps, hold +0.3 ps after the edits on the estimate
detailed route    ended at the 18-pass limit with 4 markers after 1:00:24 of routing, 43.8 GB
                  peak; 1:07:27 for the stage with the fill
final report      107,551 cells, 16,050 hold buffers, 56.8% utilization; setup -21.4 ps at
                  SS (TNS -0.06 ns), hold -8.9 ps at FF on the extraction (6:01)
================  ==========================================================================

The 4 markers lie on M3 at x 185.1 to 185.2 um and y 121.2 to 123.4 um, beside R37's nine: three
shorts and one spacing marker, each between a signal net and ``VDD``. The rounds' routes have now
left such markers three times near the rails on M3.

The round's clock step again moved none of the 10 late port registers, so the port skew that
R37's partial sign-off read (80.8 ps at SS) is expected to stand.

Not run
=======

No sign-off check was run on R38. Rounds 4 and 5 have not run on it.
