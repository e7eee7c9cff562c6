================
Fuqing-LDPC runs
================

Every run of the flow that decided something is listed below, failed ones too. Timing is at the
SS corner with 5% OCV and 3% setup uncertainty, on the placement estimate of parasitics (setRC
layer values of the platform up to R17, fitted to extraction from R18). Hold is at the FF corner before hold
repair. Figures that rest on the fakeram macros' typical-only Liberty are estimates. The DRC
count is the detailed router's own.

======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========
Run     Level        Stage        Cells      WNS (ps)    TNS (ns)    Hold (ps)  Overflow  DRC    Cell area
======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========
R01     ldpc_engine  synthesis    86,599     +56.5       0.0         -18.4      n/a       n/a    12,345 um2
R01     ldpc_engine  placement    89,399     -174.3      -114.3      -12.6      n/a       n/a    14,377 um2
R02     ldpc_engine  placement    89,737     -206.0      -89.7       -12.6      n/a       n/a    n/a
R03     ldpc_dec     synthesis    16,774     +145.1      0.0         -17.9      n/a       n/a    2,605 um2
R04     ldpc_engine  placement    82,250     -88.6       -5.5        -12.3      n/a       n/a    n/a
R05     ldpc_engine  placement    82,629     -120.9      -1.6        -12.6      n/a       n/a    14,124 um2
R06     ldpc_engine  placement    82,644     -66.2       -3.3        -13.3      n/a       n/a    14,116 um2
R07     ldpc_engine  clock tree   101,554    -16.3       -0.6        -133.5     n/a       n/a    16,053 um2
R08     ldpc_engine  placement    82,551     -38.7       -1.8        -13.1      n/a       n/a    14,096 um2
R08     ldpc_engine  clock tree   104,819    -76.8       -3.1        -182.0     n/a       n/a    16,273 um2
R09     ldpc_engine  clock tree   104,819    -45.6       -0.5        -175.6     n/a       n/a    16,273 um2
R10     ldpc_engine  clock tree   95,898     -73.3       -3.1        -2.5       n/a       n/a    15,625 um2
R11     ldpc_dec     placement    30,257     -43.9       -2.6        -10.1      n/a       n/a    4,751 um2
R12     ldpc_engine  global rt.   95,898     n/a         n/a         n/a        0         6,843  15,625 um2
R13     ldpc_engine  det. route   95,898     +67.7       0.0         -85.1      0         0      15,625 um2
R14     ldpc_dec     clock tree   30,230     -127.2      -8.8        +10.0      n/a       n/a    4,790 um2
R14     ldpc_dec     global rt.   30,230     n/a         n/a         n/a        0         n/a    4,790 um2
R15     ldpc_engine  sign-off     95,898     -170.9      -32.0       -94.9      0         0      15,625 um2
R16     ldpc_dec     placement    29,939     -51.3       -1.7        -7.2       n/a       n/a    4,665 um2
R16     ldpc_dec     clock tree   32,644     -148.0      -10.2       +8.3       n/a       n/a    5,002 um2
R16     ldpc_dec     global rt.   32,644     n/a         n/a         n/a        0         n/a    5,002 um2
R16     ldpc_dec     det. route   32,644     -176.8      -5.0        -12.1      0         0      5,002 um2
R16     ldpc_dec     sign-off     32,644     -176.1      n/a         -12.1      0         n/a    5,002 um2
R17     ldpc_engine  ECO route    99,300     -703.8      -108.1      -42.0      9         0      15,963 um2
R18a    ldpc_engine  placement    84,442     -45.1       -0.8        -12.6      n/a       n/a    14,312 um2
R18a    ldpc_engine  clock tree   97,779     -89.7       -4.8        -13.5      n/a       n/a    16,227 um2
R18a    ldpc_engine  global rt.   98,864     -971.6      n/a         n/a        0         n/a    n/a
R18b    ldpc_engine  clock tree   99,102     -73.6       -2.8        -22.3      n/a       n/a    16,324 um2
R18b    ldpc_engine  global rt.   99,102     n/a         n/a         n/a        5         n/a    16,324 um2
R18c    ldpc_engine  global rt.   99,102     n/a         n/a         n/a        3         n/a    16,324 um2
R18d    ldpc_engine  global rt.   99,102     -1123.0     n/a         n/a        3         n/a    16,324 um2
R19     ldpc_dec     placement    34,515     -36.7       -1.6        -8.8       n/a       n/a    n/a
R19     ldpc_dec     clock tree   41,260     -55.8       -0.9        +22.2      n/a       n/a    n/a
R19     ldpc_dec     global rt.   41,260     n/a         n/a         n/a        101       n/a    n/a
R20     ldpc_engine  clock tree   99,102     -73.6       -2.8        -22.3      n/a       n/a    16,324 um2
R20     ldpc_engine  global rt.   100,380    -38.5       -0.04       -175.0     0         n/a    16,530 um2
R20     ldpc_engine  det. route   100,380    -8.0        -0.008      -131.2     0         0      16,530 um2
R20     ldpc_engine  sign-off     100,380    -8.0        -0.018      -126.9     0         0      16,530 um2
R20     ldpc_engine  ECO gl.rt.   103,338    n/a         n/a         n/a        0         n/a    n/a
R20     ldpc_engine  ECO route    103,338    n/a         n/a         n/a        n/a       n/a    n/a
R21     ldpc_dec     synthesis    17,097     +325.8      0.0         -69.8      n/a       n/a    n/a
R21     ldpc_dec     placement    38,155     -65.8       -8.8        -9.4       n/a       n/a    n/a
R21     ldpc_dec     clock tree   42,630     -48.7       -1.2        +8.3       n/a       n/a    n/a
R21     ldpc_dec     global rt.   43,480     -21.6       -0.18       -79.8      0         n/a    n/a
R21     ldpc_dec     det. route   43,480     n/a         n/a         n/a        0         8,183  n/a
T20     ldpc_dec     placement    34,372     -80.7       -4.1        -10.7      n/a       n/a    n/a
T20     ldpc_dec     clock tree   36,925     -145.3      -10.0       +8.3       n/a       n/a    5,636 um2
T21     ldpc_dec     placement    n/a        -85.9       -5.3        n/a        n/a       n/a    n/a
T21     ldpc_dec     clock tree   n/a        -74.5       -2.3        +8.7       n/a       n/a    n/a
R22     ldpc_engine  ECO gl.rt.   105,053    -27.6       n/a         -85.7      0         n/a    n/a
R22     ldpc_engine  det. route   105,053    +43.2       0.0         -63.0      0         0      17,024 um2
T22     ldpc_dec     placement    39,603     -115.6      -10.9       -3.9       n/a       n/a    n/a
T22     ldpc_dec     clock tree   41,847     -62.5       -2.5        +9.6       n/a       n/a    n/a
T22     ldpc_dec     global rt.   41,847     n/a         n/a         n/a        679       n/a    n/a
T23     ldpc_dec     placement    37,498     -79.8       -11.6       -8.8       n/a       n/a    n/a
T23     ldpc_dec     clock tree   42,418     -87.7       -3.8        +9.5       n/a       n/a    n/a
T23     ldpc_dec     global rt.   42,418     n/a         n/a         n/a        0         n/a    n/a
T23     ldpc_dec     GRT repair   42,092     -26.4       -0.57       -73.1      n/a       n/a    n/a
T24     ldpc_dec     clock tree   41,193     -44.2       -1.7        +8.4       n/a       n/a    6,428 um2
T24     ldpc_dec     global rt.   41,953     -13.2       -0.19       -30.0      0         n/a    6,568 um2
R23     ldpc_dec     det. route   41,953     -17.8       -0.23       -21.4      0         0      6,568 um2
R24     ldpc_engine  ECO edits    106,179    +5.1        n/a         -8.3       0         n/a    n/a
R24     ldpc_engine  det. route   106,179    +67.3       0.0         -65.8      0         2      17,141 um2
R24     ldpc_engine  sign-off     106,179    -73.8       n/a         -24.7      0         2      17,141 um2
R26     ldpc_engine  ECO edits    106,148    -8.4        n/a         +0.7       0         n/a    n/a
R26     ldpc_engine  det. route   106,148    +39.5       0.0         -65.8      0         0      17,113 um2
R26     ldpc_engine  sign-off     106,148    -33.6       n/a         -8.0       0         0      17,113 um2
R27     ldpc_dec     ECO edits    n/a        -10.6       n/a         +10.0      0         n/a    n/a
R27     ldpc_dec     det. route   42,507     n/a         n/a         n/a        0         0      6,631 um2
R27     ldpc_dec     sign-off     42,507     -15.1       n/a         -8.1       0         0      6,631 um2
R28     ldpc_engine  ECO edits    106,378    +1.8        n/a         +9.2       0         n/a    n/a
R28     ldpc_engine  det. route   106,378    +0.2        0.0         -8.3       0         0      17,131 um2
R28     ldpc_engine  sign-off     106,378    +3.7        n/a         -8.3       0         0      17,131 um2
R29     ldpc_dec     ECO edits    n/a        -17.1       n/a         +10.1      0         n/a    n/a
R30     ldpc_engine  ECO edits    106,402    +0.2        n/a         +9.7       0         n/a    n/a
R30     ldpc_engine  det. route   106,402    -0.2        -0.2        -0.3       0         0      17,133 um2
R30     ldpc_engine  sign-off     106,402    +0.09       n/a         -0.29      0         0      17,133 um2
R29     ldpc_dec     det. route   42,604     +9.2        0.0         +3.6       0         0      6,642 um2
R29     ldpc_dec     sign-off     42,604     +9.0        n/a         +3.6       0         0      6,642 um2
R32     ldpc_dec     ECO edits    n/a        +9.0        n/a         +10.1      0         n/a    n/a
R32     ldpc_dec     det. route   42,631     +7.7        0.0         +3.6       0         3      n/a
R32     ldpc_dec     sign-off     42,631     +7.7        n/a         +3.6       0         3      n/a
R31     ldpc_engine  ECO edits    106,435    +0.04       n/a         +9.9       0         n/a    n/a
R31     ldpc_engine  det. route   106,435    -0.0        -0.0        +6.2       0         0      17,136 um2
R31     ldpc_engine  sign-off     106,435    +0.45       n/a         +6.2       0         0      17,136 um2
R33     ldpc_dec     ECO edits    42,631     +7.7        n/a         +3.6       0         n/a    n/a
R33     ldpc_dec     det. route   42,631     +7.8        0.0         +3.6       0         0      6,645 um2
R33     ldpc_dec     sign-off     42,631     +7.8        n/a         +3.6       0         0      6,645 um2
T34     ldpc_dec     placement    41,887     -62.8       -4.0        -3.6       n/a       n/a    6,439 um2
T34     ldpc_dec     clock tree   45,259     -25.7       -0.5        +7.2       n/a       n/a    6,847 um2
T34     ldpc_dec     global rt.   46,629     -90.0       -0.1        -53.8      0         n/a    7,121 um2
R34     ldpc_engine  synthesis    81,217     +183.1      0.0         -18.9      n/a       n/a    12,234 um2
R34     ldpc_engine  placement    84,442     -45.1       -0.82       -12.6      n/a       n/a    14,312 um2
R34     ldpc_engine  clock tree   98,962     -63.0       -1.33       -20.8      n/a       n/a    16,315 um2
R34     ldpc_engine  global rt.   100,266    -83.9       -0.08       -91.9      0         n/a    16,519 um2
R34     ldpc_engine  det. route   100,266    -70.9       -0.09       -51.6      0         0      16,519 um2
T35     ldpc_dec     synthesis    17,139     +325.7      0.0         n/a        n/a       n/a    n/a
T35     ldpc_dec     placement    37,991     -134.7      -6.8        -7.9       n/a       n/a    7,057 um2
T36     ldpc_dec     placement    37,735     -108.2      -8.3        -9.8       n/a       n/a    n/a
T36     ldpc_dec     placement    39,085     -57.7       -7.8        -7.0       n/a       n/a    n/a
T36     ldpc_dec     clock tree   42,394     -59.6       -2.3        +8.2       n/a       n/a    n/a
R35     ldpc_engine  det. route   105,855    -25.4       -0.24       -57.4      0         3      16,966 um2
R36     ldpc_dec     synthesis    17,139     +325.7      0.0         -59.1      n/a       n/a    2,650 um2
R36     ldpc_dec     placement    38,280     -115.6      -25.5       -4.3       n/a       n/a    6,181 um2
R36     ldpc_dec     clock tree   39,995     -58.5       -2.56       +7.1       n/a       n/a    6,462 um2
R36     ldpc_dec     global rt.   39,995     -456.3      n/a         n/a        62        n/a    6,462 um2
R37     ldpc_engine  det. route   107,226    -51.7       -0.30       -28.7      0         9      17,074 um2
R38     ldpc_engine  det. route   107,551    -21.4       -0.06       -8.9       0         4      17,104 um2
T37     ldpc_dec     global rt.   39,995     -92.8       -2.18       n/a        279       n/a    6,462 um2
R39     ldpc_engine  ECO edits    n/a        +2.9        n/a         +3.9       n/a       n/a    n/a
R39     ldpc_engine  det. route   107,865    -101.0      -6.62       -26.9      0         57     17,129 um2
R40     ldpc_dec     global rt.   40,365     +21.6       0.0         -12.4      279       n/a    6,525 um2
R41     ldpc_engine  ECO edits    n/a        +5.8        n/a         +6.5       n/a       n/a    n/a
R41     ldpc_engine  det. route   107,901    -99.9       -5.31       -12.9      0         34     17,131 um2
R40     ldpc_dec     det. route   40,365     -26.2       -0.65       -13.6      0         6      6,525 um2
R42     ldpc_engine  ECO edits    n/a        +5.8        n/a         +0.4       n/a       n/a    n/a
R42     ldpc_engine  det. route   107,901    -54.7       -0.08       -30.9      0         2      17,131 um2
T38     ldpc_dec     ECO edits    n/a        +14.5       n/a         +10.0      n/a       n/a    n/a
R43     ldpc_engine  ECO edits    n/a        +6.9        n/a         +5.0       n/a       n/a    n/a
R43     ldpc_engine  det. route   107,982    +1.4        0.0         -17.8      0         0      17,139 um2
R43     ldpc_engine  sign-off     107,982    +3.9        0.0         -17.4      0         0      17,139 um2
R44     ldpc_dec     ECO edits    n/a        +6.5        n/a         +10.0      n/a       n/a    n/a
R45     ldpc_engine  ECO edits    n/a        +1.3        n/a         +5.0       n/a       n/a    n/a
R45     ldpc_engine  det. route   107,998    +1.2        0.0         +4.5       0         0      17,141 um2
R45     ldpc_engine  sign-off     107,998    +4.3        0.0         +4.6       0         0      17,141 um2
R46     ldpc_engine  synthesis    81,217     +183.1      0.0         -18.9      n/a       n/a    12,234 um2
R46     ldpc_engine  placement    84,442     -45.1       -0.82       -12.6      n/a       n/a    14,312 um2
R46     ldpc_engine  clock tree   98,962     -63.0       -1.33       -20.8      n/a       n/a    16,315 um2
R46     ldpc_engine  global rt.   100,266    -83.9       -0.08       -91.9      0         n/a    16,519 um2
R46     ldpc_engine  det. route   100,266    -70.9       -0.09       -51.6      0         0      16,519 um2
R46     ldpc_dec     synthesis    17,139     +325.7      0.0         -59.1      n/a       n/a    2,650 um2
R46     ldpc_dec     placement    38,280     -115.6      -25.5       -4.3       n/a       n/a    6,181 um2
R46     ldpc_dec     clock tree   39,995     -58.5       -2.56       +7.1       n/a       n/a    6,462 um2
R46     ldpc_dec     global rt.   40,365     +21.6       0.0         -12.4      279       n/a    6,525 um2
R46     ldpc_engine  det. route   105,855    -25.4       -0.24       -57.4      0         3      16,966 um2
R46     ldpc_dec     det. route   40,365     -26.2       -0.65       -13.6      0         6      6,525 um2
R48     ldpc_engine  clock tree   98,962     -63.0       -1.33       -20.8      n/a       n/a    16,315 um2
R48     ldpc_engine  global rt.   100,266    -83.9       -0.08       -91.9      0         n/a    16,519 um2
R48     ldpc_engine  det. route   100,266    -70.9       -0.09       -51.6      0         0      16,519 um2
R48     ldpc_dec     placement    38,280     -115.6      -25.5       -4.3       n/a       n/a    6,181 um2
R48     ldpc_dec     clock tree   39,995     -58.5       -2.56       +7.1       n/a       n/a    6,462 um2
R48     ldpc_dec     global rt.   40,365     +21.6       0.0         -12.4      279       n/a    6,525 um2
======  ===========  ===========  =========  ==========  ==========  =========  ========  =====  ===========

Records:

* ``r01_engine_first_synthesis.rst``: first synthesis, the cell count and the lane count
* ``r05_engine_rtl_timing.rst``: RTL changes for the placed engine's long paths
* ``r06_engine_scan_and_clock_tree.rst``: scan outputs, chains by clock net and the engine's
  clock tree with the macro clocks (R06 to R10)
* ``r11_top_placement.rst``: the top's floorplan and placement
* ``r12_engine_routing.rst``: the engine's global and detailed route, and a trial detailed route
  of the top
* ``r13_engine_route_and_top_early.rst``: the engine routed without violations (R13), and the
  top's clock tree and global route on the engine's global-route views (R14)
* ``r15_engine_signoff.rst``: the engine's first whole sign-off run and its ECO round (R15)
* ``r16_top_routed.rst``: the stage report's routed slack corrected, the top routed to GDS on the
  routed engine's views and its sign-off run (R16), and the engine's ECO round routed again (R17)
* ``r18_engine_fitted_rc.rst``: the layer RC fit, and the engine on fitted RC with cloned clock
  gates, a 60 ps clock slew target, the denser grid and repair on the global-route estimate (R18)
* ``r19_top_channel_bay.rst``: the top's channels with a repeater bay, to its global route (R19)
* ``r20_engine_trunk_rules.rst``: the engine's clock rules on the trunk only, routed (R20)
* ``t20_top_middle_tier.rst``: trials of the top's middle tier on R13's engine views (T20, T21)
* ``r21_top_on_r20.rst``: the top on R20's engine with the middle tier, port skew and skid
  fixes (R21)
* ``r22_engine_eco_on_r20.rst``: the engine's ECO round on R20 with the clock range from M5,
  routed again in full (R22)
* ``t22_top_common_channel.rst``: the top with the decoded-data channel at the common width,
  to its global route (T22)
* ``t23_top_on_r22.rst``: the top on R22's engine views with the wide channel, density stripes
  and clock range from M5, to its global route (T23)
* ``t24_top_bounded_port_skew.rst``: T23's global-route repair, and the top from its tree with
  the bounded port-register step (T24)
* ``r23_top_routed_on_r22.rst``: T24 routed in detail and finished (R23)
* ``r24_engine_eco_on_r22.rst``: the engine's ECO round 2, keeping R22's wiring, on its
  extraction (R24)
* ``r25_top_eco_on_r23.rst``: the top's ECO round 1, keeping R23's wiring, on its extraction
  (R25)
* ``r26_engine_eco2_on_r22.rst``: the engine's ECO round 2 again, with the edited nets estimated
  (R26)
* ``r27_top_eco_on_r23.rst``: the top's ECO round 1 again, with R23's sign-off misses as its
  targets (R27)
* ``r28_engine_eco3_on_r26.rst``: the engine's ECO round 3, the load port's spare hold buffers
  (R28), and the ECO stage report's extraction
* ``r29_top_eco2_on_r27.rst``: the top's ECO round 2, the engine's abstract and the widened
  ``dec_ready`` channel wires, routed and signed (R29), and the top's round 3 at its global
  route
* ``r30_engine_eco4_on_r28.rst``: the engine's ECO round 4, series hold buffers on the
  extraction (R30)
* ``r31_engine_eco5_on_r30.rst``: the engine's ECO round 5, series hold buffers before every
  endpoint under the margin, and the engine's first SIGNOFF PASS (R31)
* ``r32_top_eco3_on_r29.rst``: the top's ECO round 3, slew pins and port skew (R32)
* ``t34_top_on_c18_views.rst``: the top from synthesis to global route on the engine views of
  design review C18 (T34)
* ``r33_top_eco4_on_r32.rst``: the top's ECO round 4, ``dec_ready``'s channel rule without M2,
  routed clean and signed with only IR open (R33), and flat timing with the top's own budgets
* ``r34_engine_clean_build.rst``: the engine built again from a clean checkout, which does not
  give back R31 (R34)
* ``t35_top_place_on_placed_views.rst``: the top with the buffer-pressure mend placed on the
  engine's placed views, the stop in timing-driven placement and its trigger (T35, T36), the
  channels' contents and the M7 strap gaps over the engines
* ``r35_engine_eco1_on_r34.rst``: the engine's first ECO round on R34, its route ended at the
  pass limit with three markers, and the router's memory (R35)
* ``r36_top_on_r34_round0.rst``: the top from synthesis on the current RTL and R34's routed
  views, to global route, the load port's detour there and a useful-skew step that failed (R36)
* ``r37_engine_eco2_on_r35.rst``: the engine's second ECO round on R35, nine markers against the
  rails at the pass limit (R37)
* ``r38_engine_eco3_on_r37.rst``: the engine's third ECO round on R37 (R38)
* ``t37_top_grt_iterations.rst``: the top's global route on R36's clock tree with fewer
  congestion iterations, which ends the load port's detour (T37)
* ``r39_engine_eco4_on_r38.rst``: the engine's fourth ECO round on R38 with every setup move,
  57 markers and setup -101.0 ps, not kept (R39)
* ``r40_top_grt_on_r36.rst``: the top's global route on R36's clock tree with T37's settings and
  the wide ``dec_ready`` wires, routed with 6 markers and read on its extraction (R40)
* ``r41_engine_eco4_on_r38.rst``: the engine's fourth ECO round on R38 without buffer removal,
  34 markers against the core grid's M3 pads beside an SRAM's pin edge (R41)
* ``r42_engine_eco4_on_r38.rst``: the engine's fourth ECO round on R38 with new scan-link cells
  kept out of that pin edge, 2 markers, and a partial sign-off run on it (R42)
* ``r43_engine_eco5_on_r42.rst``: the engine's fifth ECO round on R42, few edits and the clock
  gates sized up, routed clean, and its sign-off: 26 checks pass, slack and electrical fail
  (R43)
* ``r45_engine_eco6_on_r43.rst``: the engine's sixth ECO round on R43, midpoint buffers on the
  slew nets and series hold buffers, routed clean and signed off: SIGNOFF PASS (R45)
* ``r46_rebuild_from_empty.rst``: both levels built again from an empty build folder: the
  engine's round 0 and round 1 and the top's layout to its 6_final give back R34, R35, R36 and
  R40 figure for figure; the rest of the chain did not run in that session (R46)
* ``r48_chain_from_placement.rst``: the chain again from the placed databases of both levels,
  one detailed route at a time (R48)

From R18 on, timing before routing is on the fitted layer RC. R18a's global-route figure is the
flow's estimate before any repair; its stage stopped in the incremental route after
``repair_design``. The global routes of R18b and R18c ended with 5 and 3 overflows and stopped
in the flow's incremental route, which wrote no database. R18d's figure is the global-route
estimate before repair, on nets that the congestion iterations detoured. R20's and R21's
global-route rows are the global-route estimate after setup repair, with hold not repaired at that
stage. R21's detailed route was stopped after six passes with 8,183 violations. R20's ECO route stopped
on a pin without an access point (DRT-1231) and has no figures. T20
and T21 are trials on R13's engine views. R22's global-route row is the round's estimate after
its hold repair, and its routed row the stage report on the flow's extraction. T22's overflow
is the count of congested gcells after 25 of 30 iterations, where it was stopped. T23's repair
row is its global-route repair run to its end from the saved route (``make grt-resume-top``).
T24's global-route row is the repair's last estimate, with the top's hold not repaired there,
and R23's row the stage report on its extraction. R24's edits row is its round's estimate after
hold repair, on R22's extraction with the new nets unextracted; its routed row the stage report
on its extraction, whose hold figure is the worst of every corner and mode the report reads; its
sign-off row the sign-off run's (FF hold), with the route's two violations. R26's and R27's
edits rows are their rounds' estimates after every repair, with the edited and new nets
estimated from placement on top of the extraction; R26's routed row is the stage report on its
extraction, read as R24's, and its sign-off row the sign-off run's. R27's routed row leaves the
stage report's timing out: its setup figure (+228.7 ps) disagrees with the round's estimate and
with R23's report, and was not read further. It was the stage report's fault: for an ECO stage
it extracted nothing and timed pin loads only (fixed in R28, see its record). R28's and R30's
routed rows are the fixed report's, on the extraction. R29's row is the third try's estimate
after its repairs, without the widened wires' gain, which only the extraction reads; its detailed
route was not run in that session; its routed row is the stage report on its extraction, from the
next session, where it was routed in 1:09:22 at 41.0 GB. R31's rows are read as R30's. R32's sign-off row is a run without DRC and the RTL-only checks;
its DRC column is the router's three markers. R33's edits row is R32's extraction, which the
round's four rerouted nets do not change; its route took 43:45 at 40.3 GB. T34's global-route
row is the end of its repair on the global-route estimate, hold not repaired at that stage; its
first global route had no overflow after 30 extra iterations, and the repair's incremental
routes ended with 2 overflows at (473.1, 207 to 212) um (GRT-0115). The
engine's ECO routes took 44:59 at 44.9 GB (R28), 37:45 plus 38:57 at 45.4 GB (R30, two tries,
the first stopped on DRT-1231) and 29:25 at 44.0 GB (R31); the global-route stages
of the ECO rounds took about 6 minutes for the engine and 15 for the top. T37's row is trial F
before any repair, on R36's clock tree. R39's and R41's edits rows are their rounds' estimates
after every repair, and their routed rows the stage report on the extraction, with the markers
left at the 18-pass limit. R40's row is the global-route stage report after repair, hold not
repaired at that stage; its overflow column is the count before repair. R40's routed row is the
final stage's report on its extraction, its DRC column the router's six markers; its route took
1:09:43 at 38.9 GB. R42's edits row is its round's estimate after every edit, with the moved
cells' nets estimated again; its routed row is the stage report on the extraction, with the 2
markers left at the 18-pass limit; its route took 1:03:07 at 44.2 GB. T38 is the top's round 5
(``flow/ldpc_dec/eco_5_views.tcl``) run to the end of its edits on R40 with the engine's round-0
views in a scratch folder, at four threads; its row is the estimate after the repair (64 setup
endpoints mended by 5 resized cells, 200 hold buffers, 164 buffers for 105 slew misses, 384
cells added or changed, 1,111 nets routed again in 17 s). R43's rows are read as R42's, and its sign-off row
is the sign-off run's (setup at SS, hold at FF); its route took three tries (two stops on
DRT-1231) and 1:39:58. R44 is the top's round 5 on R40 with the views of the engine's round 5
(R43), run by make to the end of its global route; its row is the estimate after the repair
(13 cells resized and 1 buffer for 67 setup endpoints, 200 hold buffers, 162 buffers for 102 slew
misses, 391 cells added or changed, 1,129 nets routed again in 17 s). Its detailed route was not
run: the engine's round 6 took the router. R45's rows are read as R43's; its route took 42:25 at
46.1 GB. R46's rows are read as R34's, R35's, R36's and R40's: its engine
global-route row is the stage report after repair, its top global-route row as R40's (overflow
before repair), and its last engine row round 1's final report on the extraction, with the route's three
markers; its routes took 1:21:27 at 42.5 GB (round 0) and 1:37:37 at 43.9 GB (round 1). Its
top routed row is read as R40's; that route took 1:26:44 at 40.1 GB.

The elapsed time and peak memory of each step come from the flow's logs. These are the figures
of the last complete run of each level at eight threads.

=================  ==================  ==================  ==================  ==================  ==================  ==================
Step               Engine R13          Top R16             Engine R18          Engine R20          Engine R22 (ECO)    Top R23
=================  ==================  ==================  ==================  ==================  ==================  ==================
floorplan          0:55, 1.2 GB        0:54, 0.8 GB        1:11, 1.2 GB        R18's               R18's                T23's
global placement   7:38, 2.0 GB        4:44, 2.3 GB        7:56, 2.0 GB        R18's               R18's                T23's
resize and legal.  1:36, 1.3 GB        1:45, 1.7 GB        1:49, 1.3 GB        R18's               R18's                T23's
clock tree         5:43, 2.2 GB        4:04, 1.8 GB        8:33, 2.2 GB        8:50, 2.4 GB        R18's                5:00 (T24)
global route       12:12, 3.7 GB       8:08, 4.0 GB        about 48:00 (R18d)  12:19 route, 35:18  26:02 route, 6:10    9:44 route, 13:25
                                                           before repair       repair, 3.5 GB      edits and repair     repair (T24)
detailed route     1:38:05, 41.2 GB    58:55, 34.4 GB      not run             1:23:57, 44.1 GB    1:35:21, 44.8 GB     45:53, 41.6 GB
final report       5:21, 3.9 GB        6:48, 4.1 GB        not run             5:01, 4.2 GB        5:08, 4.3 GB         8:37, 7.8 GB
=================  ==================  ==================  ==================  ==================  ==================  ==================

The ECO rounds of R26 and R27, from the flow's stage times (``stage_times.txt``) and logs:

=======================  ==============================  ==============================
Step                     Engine R26                      Top R27
=======================  ==============================  ==============================
edits, repair, global    9:54; about 5.4 GB (process     6:42; about 5 GB (process
route                    size read during the run)       size read during the run)
detailed route           57:15, both tries; 44.7 GB      44:07; 40.9 GB
final and report         6:44                            11:20
sign-off                 49:15 at 5 jobs, beside CI and  54:17 at 14 jobs, its DRC ending
                         the top's runs                  at 3,248 s
=======================  ==============================  ==============================

R35's, R37's and R38's rows are their final reports on the extraction, with hold after each round's
repair and the markers that their detailed routes left at the pass limit. R36's global-route row is the estimate
before repair, whose repair was stopped; its overflow is the global route's total after 30 extra
iterations. R36's stages ran at four threads, the engine's at eight.

R12's DRC count is the detailed route's after its second pass, where that run was stopped. R13's
timing is the stage report's on extracted parasitics, and its hold is before any hold repair.
R13's +67.7 ps is wrong: that report timed the extraction without reading it back, on pin loads
only. Read back, the same database gives -170.9 ps, sign-off's figure of R15 (see R16). R16's
routed timing is the corrected report's.

R47 (``runs/r47_scan_shift_bench.rst``) is a testbench run. Its placements of both levels served
only as stitched netlists for gate simulation, and have no row.

R02 and R04 were placements of the same RTL as R01 with changes to the flow's synthesis and
placement settings, and are listed for their figures only. R05 was placed in a separate work
folder (``make place-engine WORK_HOME=build/timing/flow``) from commit b2d7837. Its WNS of
-120.9 ps is on the scan outputs; without the scan ports it is -33.7 ps.
