.. ---------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------

=================
Run table
=================

Each run that decided something has a record in this folder. Timing is
at SS with 5% derates and 30 ps of setup uncertainty; hold at FF. Runs
before the clock tree use ideal clocks.

=======  ===========  ==============  ========  =========  ========  =========  =====  ============  ===========================
Run      Level        Stage reached   WNS (ps)  TNS (ps)   Hold      Overflow   DRC    Area (um2)    Record
=======  ===========  ==============  ========  =========  ========  =========  =====  ============  ===========================
S1       mxu_tile     synthesis       n/a       n/a        n/a       n/a        n/a    3,625         ``synthesis_first.rst``
P1       mxu_tile     placement       +58.1     0.0        -9.9      none (GR)  n/a    4,173         ``tile_place_p1.rst``
C1       mxu_cluster  placement       +0.3      0.0        n/a       877 (GR)   n/a    387 x 413 um  ``cluster_place_c1.rst``
C1-GR    mxu_cluster  global route    -118.8    -1,815     n/a       877        n/a    387 x 413 um  ``cluster_place_c1.rst``
C2       mxu_cluster  placement       +2.3      0.0        n/a       601 (GR)   n/a    387 x 413 um  ``cluster_place_c2.rst``
C2-GR    mxu_cluster  global route    -37.1     -549.4     n/a       601        n/a    387 x 413 um  ``cluster_place_c2.rst``
T1       mxu_tile     clock tree      +53.2     0.0        +2.9      n/a        n/a    n/a           ``tile_cts_t1.rst``
T1-GR    mxu_tile     global route    +52.1     0.0        -16.0     0          n/a    n/a           ``tile_cts_t1.rst``
R1       mxu_cluster  clock tree      +22.5     n/a        -62.4     n/a        n/a    n/a           ``cluster_route_r1.rst``
R1-GR    mxu_cluster  global route    -58.6     -1,184.5   -74.5     451        n/a    n/a           ``cluster_route_r1.rst``
T2       mxu_tile     routed          +1.1      0.0        +1.0      0          0      4,649         ``tile_route_t2.rst``
ST1      mxu_tile     sign-off        +1.1      0.0        +1.0      n/a        10298  4,649         ``tile_route_t2.rst``
ST3      mxu_tile     sign-off        +1.1      0.0        +1.0      n/a        0      4,649         ``tile_route_t2.rst``
C3       mxu_cluster  clock tree      -48.0     -7,540.1   +3.8      n/a        n/a    387 x 421 um  ``cluster_route_c3.rst``
C4       mxu_cluster  clock tree      +4.4      0.0        +4.1      n/a        n/a    387 x 421 um  ``cluster_route_c3.rst``
C4-GR    mxu_cluster  global route    -77.2     -2,501.1   -12.4     291        n/a    387 x 421 um  ``cluster_route_c3.rst``
C4-R     mxu_cluster  routed, 4 pass  +23.0     0.0        -16.2     n/a        1544   387 x 421 um  ``cluster_route_c3.rst``
SC1      mxu_cluster  sign-off        +22.4     0.0        -91.4     n/a        39994  387 x 421 um  ``cluster_route_c3.rst``
F1       both, flat   sign-off views  +3.1      0.0        -86.5     n/a        n/a    n/a           ``cluster_route_c3.rst``
T3       mxu_tile     global route    +44.9     0.0        +8.0      0          n/a    n/a           ``tile_route_t4.rst``
T4       mxu_tile     routed          +1.3      0.0        +4.7      0          0      n/a           ``tile_route_t4.rst``
ST4      mxu_tile     sign-off        +1.3      0.0        +4.7      n/a        0      n/a           ``tile_route_t4.rst``
ST5      mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``tile_route_t4.rst``
C5       mxu_cluster  clock tree      +7.9      0.0        +9.6      n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C6       mxu_cluster  clock tree      +3.5      0.0        -10.1     n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C6-GR    mxu_cluster  global route    +0.1      0.0        -1.0      0          n/a    387 x 421 um  ``cluster_route_c6.rst``
C6-R     mxu_cluster  route stopped   n/a       n/a        n/a       n/a        1403   387 x 421 um  ``cluster_route_c6.rst``
C7       mxu_cluster  clock tree      +14.1     0.0        -14.5     n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C7-GR    mxu_cluster  global route    +0.3      0.0        +1.4      0          n/a    387 x 421 um  ``cluster_route_c6.rst``
C7-R2    mxu_cluster  route stopped   n/a       n/a        n/a       n/a        131    387 x 421 um  ``cluster_route_c6.rst``
C8       mxu_cluster  clock tree      +13.6     0.0        -14.5     n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C8-GR    mxu_cluster  global route    -29.4     -29.7      -6.1      0          n/a    387 x 421 um  ``cluster_route_c6.rst``
C9       mxu_cluster  placement fail  n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C10      mxu_cluster  clock tree      +3.7      0.0        -21.6     n/a        n/a    387 x 421 um  ``cluster_route_c6.rst``
C10-GR   mxu_cluster  global route    -41.7     -41.7      -9.1      0          n/a    387 x 421 um  ``cluster_route_c6.rst``
C10-R    mxu_cluster  route           n/a       n/a        n/a       n/a        0      387 x 421 um  ``cluster_route_c6.rst``
ST6      mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``cluster_signoff_sc2.rst``
C10-E    mxu_cluster  ECO, finish     -2.9      -3.5       +4.8      n/a        0      387 x 421 um  ``cluster_signoff_sc2.rst``
SC2      mxu_cluster  sign-off        -3.1      -4.0       +4.8      n/a        0      387 x 421 um  ``cluster_signoff_sc2.rst``
F2-f     both, flat   flow netlists   -16.2     -48.9      +4.7      n/a        n/a    n/a           ``cluster_signoff_sc2.rst``
C10-E2   mxu_cluster  ECO, finish     -2.8      -3.4       +5.1      n/a        0      387 x 421 um  ``cluster_signoff_sc2.rst``
C10-E3   mxu_cluster  ECO stopped     n/a       n/a        n/a       n/a        370    387 x 421 um  ``cluster_signoff_sc2.rst``
C10-E4   mxu_cluster  ECO, finish     +18.7     0.0        +5.1      n/a        0      387 x 421 um  ``cluster_signoff_sc2.rst``
SC3      mxu_cluster  sign-off        +18.4     0.0        +5.0      n/a        0      387 x 421 um  ``cluster_signoff_sc2.rst``
F2       both, flat   sign-off views  +3.8      0.0        +4.7      n/a        n/a    n/a           ``cluster_signoff_sc2.rst``
C10-E5   mxu_cluster  ECO stopped     n/a       n/a        n/a       n/a        0      387 x 421 um  ``cluster_signoff_ms1.rst``
C10-E6   mxu_cluster  ECO, finish     +18.7     0.0        +5.1      n/a        0      387 x 421 um  ``cluster_signoff_ms1.rst``
C11-P    mxu_cluster  global route    -22.2     -22.2      +1.9      0          n/a    387 x 421 um  ``cluster_signoff_ms1.rst``
MS1      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_signoff_ms1.rst``
ST7      mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``cluster_signoff_ms1.rst``
C11      mxu_cluster  routed, finish  +4.1      0.0        +3.5      0          0      387 x 421 um  ``cluster_signoff_ms1.rst``
SC4      mxu_cluster  sign-off PASS   +4.7      0.0        +3.5      n/a        0      387 x 421 um  ``cluster_signoff_ms1.rst``
F3       both, flat   sign-off views  -10.6     -25.9      +3.5      n/a        n/a    n/a           ``cluster_signoff_ms1.rst``
F3-r     both, flat   sign-off views  +3.7      0.0        +21.5 SS  n/a        n/a    n/a           ``cluster_clock_ms2.rst``
C12-CTS  mxu_cluster  clock tree      +8.0      0.0        -23.8     n/a        n/a    387 x 421 um  ``cluster_clock_ms2.rst``
G1       mxu_cluster  global route    n/a       n/a        n/a       25         n/a    387 x 421 um  ``cluster_clock_ms2.rst``
C12-GR   mxu_cluster  global route    -54.9     -117.7     +0.5      0          n/a    387 x 421 um  ``cluster_clock_ms2.rst``
H1       both, views  hand-off check  n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_clock_ms2.rst``
MS2      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_clock_ms2.rst``
ST8      mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``cluster_clock_ms2.rst``
C12      mxu_cluster  ECO stopped     -28.9     n/a        -8.8      0          1126   387 x 421 um  ``cluster_clock_ms2.rst``
V1       mxu_cluster  ECO killed      +30.7     n/a        +1.4      n/a        47     387 x 421 um  ``cluster_clock_ms2.rst``
V2       mxu_cluster  ECO func pass   +30.7     n/a        +1.4      n/a        0      387 x 421 um  ``cluster_clock_ms2.rst``
V3       mxu_cluster  ECO check pass  n/a       n/a        -1.5      n/a        2859   387 x 421 um  ``cluster_clock_ms2.rst``
MS3      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_clock_ms2.rst``
ST9      mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``cluster_clock_ms2.rst``
F4       both, flat   V2's database   +3.7      0.0        -2.7      n/a        n/a    n/a           ``cluster_clock_ms2.rst``
C13-CTS  mxu_cluster  clock tree      +13.3     0.0        +9.2      n/a        n/a    387 x 421 um  ``cluster_signoff_ms4.rst``
C13-GR   mxu_cluster  global route    -61.1     -114.2     -2.3      0          n/a    387 x 421 um  ``cluster_signoff_ms4.rst``
C14-CTS  mxu_cluster  clock tree      +11.7     0.0        -20.2     n/a        n/a    387 x 421 um  ``cluster_signoff_ms4.rst``
C14-GR   mxu_cluster  global route    -49.9     -85.7      -2.9      0          n/a    387 x 421 um  ``cluster_signoff_ms4.rst``
MS4      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_signoff_ms4.rst``
ST10     mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``cluster_signoff_ms4.rst``
C14      mxu_cluster  routed, finish  +8.7      0.0        +2.2      0          0      387 x 421 um  ``cluster_signoff_ms4.rst``
SC6      mxu_cluster  sign-off PASS   +8.7      0.0        +2.2      n/a        0      387 x 421 um  ``cluster_signoff_ms4.rst``
F5       both, flat   sign-off views  +3.7      0.0        +1.4      n/a        n/a    n/a           ``cluster_signoff_ms4.rst``
H2       both, views  hand-off check  n/a       n/a        n/a       n/a        n/a    n/a           ``cluster_signoff_ms4.rst``
MS5      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms5.rst``
ST11     mxu_tile     sign-off PASS   +1.3      0.0        +4.7      n/a        0      4,770         ``release_ms5.rst``
C15      mxu_cluster  routed, finish  +8.7      0.0        +2.2      0          0      387 x 421 um  ``release_ms5.rst``
SC7      mxu_cluster  sign-off PASS   +8.7      0.0        +2.2      n/a        0      387 x 421 um  ``release_ms5.rst``
F6       both, flat   sign-off views  +3.7      0.0        +1.4      n/a        n/a    n/a           ``release_ms5.rst``
H3       both, views  hand-off check  n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms5.rst``
ST12     mxu_tile     release PASS    +1.3      0.0        +4.7      n/a        0      4,770         ``release_ms5.rst``
SC8      mxu_cluster  release PASS    +8.7      0.0        +2.2      n/a        0      387 x 421 um  ``release_ms5.rst``
MS6      both         stopped, ECO    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms7.rst``
ST13     mxu_tile     sign-off FAIL   -4.1      -4.1       +3.3      n/a        0      4,770         ``release_ms7.rst``
MS7      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms7.rst``
ST14     mxu_tile     sign-off PASS   +5.8      0.0        +3.3      n/a        0      4,770         ``release_ms7.rst``
ST15     mxu_tile     release PASS    +5.8      0.0        +3.3      n/a        0      4,770         ``release_ms7.rst``
C16      mxu_cluster  routed, finish  +6.8      0.0        +3.0      0          0      387 x 421 um  ``release_ms7.rst``
SC10     mxu_cluster  sign-off FAIL   +5.2      0.0        +3.2      n/a        0      387 x 421 um  ``release_ms7.rst``
F7       both, flat   sign-off views  +5.2      0.0        -2.1      n/a        n/a    n/a           ``release_ms7.rst``
E1       mxu_cluster  ECO trial       +34.4     0.0        +5.0      n/a        0      387 x 421 um  ``release_ms8.rst``
E2       mxu_cluster  ECO trial       +39.2     0.0        +10.0     n/a        n/a    387 x 421 um  ``release_ms8.rst``
MS8      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms8.rst``
ST16     mxu_tile     sign-off PASS   +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms8.rst``
ST17     mxu_tile     release PASS    +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms8.rst``
C17      mxu_cluster  routed, finish  +19.8     0.0        +4.4      0          0      387 x 421 um  ``release_ms8.rst``
SC12     mxu_cluster  sign-off FAIL   +19.3     0.0        +4.4      n/a        1      387 x 421 um  ``release_ms8.rst``
LR1      mxu_cluster  stopped, route  n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``release_ms8.rst``
LR2      mxu_cluster  stopped, route  n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``release_ms8.rst``
LR3      mxu_cluster  stopped, route  n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``release_ms8.rst``
F8       both, flat   sign-off views  +9.0      0.0        +4.4      n/a        n/a    n/a           ``release_ms8.rst``
E9       mxu_cluster  stopped, ECO    n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``eco_limits_e10.rst``
T9       mxu_cluster  ECO trial       n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``eco_limits_e10.rst``
ST18     mxu_tile     sign-off PASS   +6.6      0.0        +4.7      n/a        0      4,770         ``eco_limits_e10.rst``
E10      mxu_cluster  stopped, ECO    +9.8      0.0        +5.7      n/a        1      387 x 421 um  ``eco_limits_e10.rst``
LR4      mxu_cluster  stopped, route  n/a       n/a        n/a       n/a        254    387 x 421 um  ``eco_limits_e10.rst``
E10-S    mxu_cluster  stopped, ECO    n/a       n/a        n/a       n/a        1      387 x 421 um  ``eco_limits_e10.rst``
E10-F    mxu_cluster  finish by hand  -6.9      -11.3      +4.4      n/a        1      387 x 421 um  ``eco_limits_e10.rst``
SC13     mxu_cluster  sign-off FAIL   -7.6      -14.7      +4.4      n/a        0      387 x 421 um  ``eco_limits_e10.rst``
E11      mxu_cluster  stopped, ECO    n/a       n/a        +10.2     n/a        27     387 x 421 um  ``eco_limits_e10.rst``
MS9      both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms9.rst``
ST19     mxu_tile     sign-off PASS   +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms9.rst``
ST20     mxu_tile     release PASS    +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms9.rst``
C18      mxu_cluster  routed, finish  +14.4     0.0        +3.6      0          0      387 x 421 um  ``release_ms9.rst``
SC14     mxu_cluster  stopped         n/a       n/a        n/a       n/a        n/a    387 x 421 um  ``release_ms9.rst``
SC15     mxu_cluster  sign-off PASS   +14.4     0.0        +3.6      n/a        0      387 x 421 um  ``release_ms9.rst``
F9       both, flat   sign-off views  +9.0      0.0        +3.6      n/a        n/a    n/a           ``release_ms9.rst``
ST21     mxu_tile     release PASS    +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms9.rst``
SC16     mxu_cluster  release PASS    +14.4     0.0        +3.6      n/a        0      387 x 421 um  ``release_ms9.rst``
H5       both, views  hand-off check  n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms9.rst``
MS10     both         make signoff    n/a       n/a        n/a       n/a        n/a    n/a           ``release_ms9.rst``
ST22     mxu_tile     sign-off PASS   +6.6      0.0        +4.7      n/a        0      4,770         ``release_ms9.rst``
SC17     mxu_cluster  sign-off PASS   +14.4     0.0        +3.6      n/a        0      387 x 421 um  ``release_ms9.rst``
F10      both, flat   sign-off views  +9.0      0.0        +3.6      n/a        n/a    n/a           ``release_ms9.rst``
=======  ===========  ==============  ========  =========  ========  =========  =====  ============  ===========================
