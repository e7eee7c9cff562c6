===========================================================================
R37: the engine's second ECO round on R35
===========================================================================

R37 is round 2 (``flow/ldpc_engine/eco_2_extract.tcl``) on R35, with the flow of commit a0ce9de
at eight threads. The round keeps R35's wiring, reads R35's final extraction at both corners,
routes again the nets that R35's detailed-route DRC report names, takes the clock misses at
their cause (``eco_clock_fixes``), repairs slew, setup and hold on the extraction, and routes the
touched nets and their neighbours' in detail.

================  ==========================================================================
Step              R37 (round 2 on R35)
================  ==========================================================================
edits             the 3 nets of R35's markers routed again; 24 clock nets split; 0 of 10
                  late port registers moved (up to +83.6 ps from their clock's mean at SS,
                  ``u_app_memory.low_word[424]``, with no leaf of their gate within reach);
                  220 hold buffers (RSZ-0064: not every hold check within the margin);
                  1,425 cells added or changed, 1,495 abutting cells, 4,984 nets touched
                  and 3,561 wires taken off; incremental global route in 916 s; 22:09 in all
estimate          setup -25.4 ps and hold -57.4 ps on R35's extraction at the start;
                  setup -25.9 ps, hold +0.3 ps after the edits on the estimate around it
detailed route    first try stopped on DRT-1231 at a scan-enable pin of an untouched
                  register (``g_lane[41]``'s final row-state bank), whose nets were released;
                  the second ended at the 18-pass limit with 9 markers after 1:03:13 of
                  routing at 44.2 GB peak; the stage took 1:24:58 with the first try, the
                  release (13:48, 43.0 GB) and the fill
final report      107,226 cells, 15,776 hold buffers, 56.7% utilization; setup -51.7 ps at
                  SS (TNS -0.30 ns), hold -28.7 ps at FF on the extraction; the flow's own
                  drop 0.51%
================  ==========================================================================

The 9 markers lie on M3 within an area of 8 by 14 um inside the block (x 181.4 to 188.8 um, y
122.6 to 136.1 um): 5 spacing markers and 4 shorts, each between a signal net and ``VDD`` or
``VSS``. R35's three markers were of the same kind at the east edge. The rail layers meet the
signal layers there; why the router leaves such markers at its pass limit has not been found.

The late port registers will fail the sign-off's port-skew limit of 50 ps unless a later round
moves them: the round's clock step found no leaf of their clock gate within its reach.

Sign-off
========

A partial sign-off run on R37 (``--only parasitics,slack,clocks,electrical,routing`` with its own
``--out``, 20 minutes at 12 jobs) gives SIGNOFF FAIL, parasitics alone passing:

* slack: setup -50.0 ps at SS on 12 endpoints, ``ld_data[211]`` into ``load_data_q[211]``; hold
  -28.7 ps at FF on 93 endpoints and -6.9 ps at TT on 5, ``g_lane[38].u_lane.hard`` into
  ``u_check_memory.g_capture[4].app_bits[38]``, in both modes;
* clocks: port skew 80.8 ps at SS on 6 of 472 port registers (``u_app_memory.low_word[424]``)
  and 50.2 ps at TT on 1; clock slew 78.0 ps at TT on 10 register pins of
  ``u_check_memory.g_capture``;
* electrical: 17 pins over the 0.32 ns slew limit at SS, the worst ``place18332/A`` at
  0.958 ns;
* routing: the 9 markers, 3 of them shorts to ``VDD``.

No whole sign-off run was made on R35 or R37.
