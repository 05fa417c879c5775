..
   ============================================================================
   runs.rst : table of the flow runs
   ============================================================================

====
Runs
====

Every run that decided something is listed in the following table, failed
ones too. Timing is setup at SS, 5% derate and 40 ps uncertainty, with
ideal clocks up to placement and extracted wires after routing. Hold is the
worst hold slack at SS before any hold repair up to placement, and at FF
after routing.
Stages that a run did not reach are marked with a dash. The records give the
reports, the causes and the fixes.

=====  =========  ======  ==================  =========  ============  ========  ========  =====  =======================  ======================
Run    Commit     Level   Stage reached       WNS        TNS           Hold      Overflow  DRC    Area                     Record
=====  =========  ======  ==================  =========  ============  ========  ========  =====  =======================  ======================
S1     f9e9ec3    tile    synthesis           +395 ps    0             -         -         -      53,294 cells             ``tile-synthesis.rst``
S1     508516c    tile    synthesis           -          -             -         -         -      54,287 cells             ``tile-synthesis.rst``
T0     before     tile    placement, fenced   -          -             -         -         -      legalization failed      ``tile-place.rst``
       f9e9ec3
T1     508516c    tile    placement           +43.8 ps   0             -         -         -      54,377 cells, 60.8%      ``tile-place.rst``
T2     7d7276b    tile    placement           +43.8 ps   0             -         -         -      54,618 cells, 61.5%      ``tile-place.rst``
P1     c2307cb    top     placement           -185.0 ps  -20,822 ps    +52 ps    -         -      28,283 cells             ``top-place.rst``
P2     43cf912    top     placement           -7.4 ps    -25.1 ps      +52 ps    -         -      30,593 cells, 52.4%      ``top-place.rst``
P3     7d7276b    top     placement           -7.4 ps    -36.3 ps      +52 ps    -         -      31,139 cells, 52.4%      ``top-place.rst``
T3     deabf6a    tile    placement           +42.8 ps   0             -         -         -      54,740 cells, 61.5%      ``tile-place.rst``
P4     deabf6a    top     placement           -1.7 ps    -1.7 ps       +51 ps    -         -      30,862 cells, 53.0%      ``top-place.rst``
T4     87b266d    tile    global route        -18.6 ps   -184.5 ps     -61 ps    0         -      55,701 cells, 63.0%      ``tile-route.rst``
P5     1413682    top     placement, scan     -94.0 ps   -693.5 ps     -         -         -      30,917 cells, 53.0%      ``top-route.rst``
T5     1413682    tile    GDS, ECO            +14.8 ps   0             +7.0 ps   0         0      56,456 cells, 63.1%      ``tile-route.rst``
       ed92c62
P6     ed92c62    top     global route        -339.5 ps  -65,119 ps    -         -         -      stopped at global route  ``top-route.rst``
P7     e1b82da    top     GDS                 -10.6 ps   -10.6 ps      -17.8 ps  0         0      35,031 cells, 53.0%      ``top-route.rst``
T6     5152e5f    tile    GDS, ECO            +12.5 ps   0             +10.8 ps  0         0      56,957 cells, 64.0%      ``tile-route.rst``
       22df507
P8e    5152e5f    top     global route        -44.0 ps   -1,717 ps     -         0         -      on T5's views, stopped   ``closure.rst``
P8     22df507    top     detailed route,     met        0             -20.5 ps  0         0      35,353 cells, 53.0%      ``closure.rst``
                          ECO stopped
P9     ea48965    top     detailed route,     +10.9 ps   0             -17.7 ps  0         0      ECO cut off in its SS    ``closure.rst``
       23d7169            ECO                                                                      session
V1     -          tile    Vt ECO on T5 copy   +15.9 ps   0             +7.0 ps   -         0      4.7% SLVT, 86.4% RVT     ``vt-eco.rst``
V2     -          top     Vt ECO on P7 copy   -          -             -24.1 ps  -         0      0.9% SLVT, 97.7% RVT     ``vt-eco.rst``
V3     23d7169    tile    Vt ECO on T6        +13.8 ps   0             +10.8 ps  -         0      4.6% SLVT, 86.6% RVT     ``vt-eco.rst``
T7     e7421d8    tile    GDS, ECO, views,    +16.8 ps   0             +11.4 ps  0         0      56,968 cells, 64.0%      ``closure.rst``
                          signoff PASS
P10    e7421d8    top     detailed route,     -34.1 ps   -78.8 ps      -16.1 ps  0         0      34,336 cells, 53.2%;     ``closure.rst``
       bb8b523            ECO, GDS                                                                after the ECO -89.7 ps,
                                                                                                  40 open nets
P11    accd193    top     P10's route, ECO    -77.4 ps   -5,966 ps     -         -         0      SS session's report;     ``closure.rst``
                          (FF, SS sessions)                                                       check session stopped
P12    20ebfc1    top     P10's route, ECO    -56.2 ps   -227.0 ps     -         -         0      SS session's report;     ``closure.rst``
                          (FF, SS sessions)                                                       last session kept DB
P13    17d8086    top     P10's route, ECO    -8.7 ps    -8.7 ps       +14.3 ps  -         0      sign-off's timing        ``closure.rst``
                          (three sessions)                                                        checks (``--only``)
V4     521c9c6    tile    Vt ECO on T7,       +18.1 ps   0             +11.4 ps  -         0      4.4% SLVT, 86.9% RVT     ``vt-eco.rst``
                          signoff PASS
T8     a88ef8a    tile    GDS, ECO, views,    +12.4 ps   0             +9.5 ps   0         0      56,954 cells, 64.0%      ``closure.rst``
                          signoff PASS
P14e   a88ef8a    top     detailed route on   -14.9 ps   -             -9.8 ps   0         0      tile inputs at most      ``closure.rst``
                          early tile views                                                        315.9 ps (P13: 1,652.9)
V5     a88ef8a    tile    Vt ECO on T8,       +14.0 ps   0             +9.5 ps   -         0      4.4% SLVT, 86.8% RVT     ``vt-eco.rst``
                          signoff PASS
P14    172bd01    top     ECO, GDS,           +7.7 ps    0             +14.9 ps  0         0      37,254 cells, 53.3%;     ``closure.rst``
                          signoff PASS                                                            route ac2fc6c, FF
                          (second run)                                                            session 89cf781
V6     8da8281    top     Vt ECO on P14       +7.7 ps    0             +14.9 ps  -         -      0.6% SLVT, 97.6% RVT     ``vt-eco.rst``
                          signoff: -2.8 ps                                                        on 8 port paths
V7     dd88974    top     Vt ECO on P14,      +7.8 ps    0             +14.9 ps  -         -      1.6% SLVT, 95.5% RVT     ``vt-eco.rst``
                          port paths kept;
                          signoff PASS
T9     c2dca42    tile    GDS, ECO, views,    +13.9 ps   0             +9.6 ps   0         0      56,978 cells, 64.0%;     ``release.rst``
                          signoff PASS                                                            ECO routed whole
V8     c2dca42    tile    Vt ECO on T9,       +15.2 ps   0             +9.6 ps   -         0      4.5% SLVT, 86.9% RVT     ``release.rst``
                          signoff PASS
P15    c2dca42    top     detailed route      +18.3 ps   0             -128.5    0         0      53.4% after the route;   ``release.rst``
                                                                       ps                         hold before the ECO
P15a   c2dca42    top     ECO, GDS,           +25.3 ps   0             -23.6 ps  0         0      shift hold on 15 AXI     ``release.rst``
                          signoff FAIL                                                            ports; flat -1.2 ps
P15    bbaad05    top     ECO, GDS,           +53.4 ps   0             +12.5 ps  0         0      41,901 cells, 53.5%;     ``release.rst``
                          signoff PASS                                                            flat +14.0 / +12.5 ps
V9     bbaad05    top     Vt ECO on P15,      +20.2 ps   0             +12.5 ps  -         -      1.2% SLVT, 96.2% RVT;    ``release.rst``
                          signoff PASS                                                            4,981 swaps
R1     f1fb1f0    both    make signoff and    +53.4 ps   0             +12.5 ps  0         0      every step passes;       ``release.rst``
                          signoff --release,                                                      views H2 in
                          PASS at every                                                           ``handoff.rst``
                          level
T10    86f7217    tile    GDS, ECO, views,    +16.9 ps   0             +12.1 ps  0         0      56,957 cells, 64.0%      ``order.rst``
                          signoff PASS
V10    86f7217    tile    Vt ECO on T10,      +18.3 ps   0             +12.1 ps  -         0      4.5% SLVT, 86.7% RVT;    ``order.rst``
                          signoff PASS                                                            12,472 swaps
P16a   86f7217    top     ECO, GDS,           +33.3 ps   0             +8.2 ps   0         0      clock slew 83.7 ps at    ``order.rst``
                          signoff FAIL                                                            one register
P16b   c0a8c0c    top     last clock          +33.3 ps   0             -         0         0      clock slew 77.6 ps at    ``order.rst``
                          session, signoff                                                        9 moved pins
                          FAIL
P16    9fca294    top     last clock          +33.3 ps   0             +14.0 ps  0         0      36,562 cells, 53.3%;     ``order.rst``
                          session, GDS,                                                           port skew 40.7 ps
                          signoff PASS
V11    9fca294    top     Vt ECO on P16,      +20.2 ps   0             +13.9 ps  -         -      1.7% SLVT, 95.5% RVT;    ``order.rst``
                          signoff PASS                                                            5,635 swaps; flat
                                                                                                  +17.0 / +13.7 ps
=====  =========  ======  ==================  =========  ============  ========  ========  =====  =======================  ======================

Area is the count of standard cells after the stage (tiles and SRAMs apart at
the top) and the utilization of the core where it was measured.
