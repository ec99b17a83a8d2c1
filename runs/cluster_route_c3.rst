.. ---------------------------------------------------------------
.. cluster_route_c3.rst : cluster spine, congestion and margins
.. ---------------------------------------------------------------

=====================================================
Runs C3 and C4: cluster spine, congestion and margins
=====================================================

Run C3 placed the cluster again with the tile views written from the
routed tile of run T2, and took it through its clock-tree stage on six
threads. Three changes from R1 went in, each for a finding of R1.

1. Spine
========

R1 read 352 to 411 ps at SS from the clk port to the tile clock pins,
with eight spine stages 100 um apart. C3 doubles the span to 200 um and
uses BUFx24 throughout (five stages to a quadrant), and gives each tile a
BUFx16f of its own in the channel beside it, since one quadrant buffer
drove four tile pins through 400 um of wire at a slew of 164 ps. The
placement stage also estimates the spine after the clock is propagated,
since an ideal clock's nets got no parasitics there. The stage delays on
the path to the south-west tiles, from ``build/dev/spine.tcl`` on the
placed database (placement parasitics, the kit's single-width wire):

The slew is the one at the next node's input.

===================  =========  ============  ==========
Spine node           Cell (ps)  Wire (ps)     Slew (ps)
===================  =========  ============  ==========
clk port to trunk    n/a        10.2          26.9
clock_trunk_0        34.9       37.0          114.8
clock_trunk_east_1   51.2       35.9          112.2
clock_trunk_north_1  61.5       17.5          78.8
clock_arm_west       52.3       15.1          63.6
clock_quadrant_sw    43.1       n/a           n/a
tile driver and pin  47.4       included      40.3
===================  =========  ============  ==========

The latest tile pin is at 406.2 ps, no better than R1, because the
longer runs slow every cell. The spine is routed at double width, which
the estimate leaves out. Timed again with half the resistance and 15%
more capacitance on the clock wires, the same pin reads 356.9 ps, and
with a fifth of the resistance (a 0.16 um wire) 343.5 ps. A spine of
INVx13 or INVx11 cells in place of the buffers read 364.6 and 378.7 ps.
The cells, at 35 to 62 ps each at SS, set the figure: with the tile's own
258.5 ps, the far tile's latest flip-flop lands about 615 ps from the
port, 20 ps beyond the 595 ps of the specification.

The clock-tree stage now times the tile pins both ways and takes the
difference (32.5 ps at SS, 35.7 ps at FF) off the target to which the
margin taps are balanced, so that the top's registers meet the tiles at
the routed spine's arrival, not at the estimate's.

2. Congestion
=============

M6 over the tiles overflowed on single gcell rows in R1. A global route
of R1's database, run separately, showed the cause: the router counts 5
of the 9 M6 tracks of each gcell over a tile as taken, because M5 below
is blocked whole, and the 0.10 that the stage kept back on M6 left 3.
The activation pins, 0.3 um apart, need about 2 a row, and the rows next
to the supply straps took the rest. With nothing kept back on M6 the same
database routed with 7 overflows in place of 4,904 (10 congestion
iterations). The spine's non-default rule now asks 0.072 um of spacing,
which the kit wants beside any wire wider than 0.033 um.

3. Hold and ports
=================

Every port that switches now gets a buffer, and hold repair may use the
kit's hold cells, with a third of the cells as its limit. In C3 this met
hold (+3.8 ps at FF) with 2,645 hold cells, but setup fell from -27.8 to
-48.0 ps (TNS -7,540 ps) on the weight inputs of column 0. The worst
path shows why::

    377.0   967.8 ^ input external delay
     55.0  1022.8 ^ s_wgt0_tdata[0] (in)
    223.6  1246.4 ^ hold21140/Y (HB4xp67_ASAP7_75t_L)
     86.5  1332.9 ^ input16446/Y (BUFx2_ASAP7_75t_L)
     96.6  1429.5 ^ hold21141/Y (HB4xp67_ASAP7_75t_L)
    -48.0   slack (VIOLATED)

The hold cell after the port stands at (12.96, 311.85) um, 100 um south
of its port at the north edge, because the north margin, sized at 60% for
the synthesized logic, had no room left for the port buffers and hold
cells. Run C4 sizes the margins at 45%, which makes the north margin
4.3 um deeper and the die 387.072 x 421.200 um.

4. Run C4
=========

C4 placed the cluster on the deeper margins and, in its clock-tree
stage, holds the nets between each port and its buffer, so that hold
cells go in behind the buffer and only on the branches that need them,
and moves a cell that repair drops just outside a margin into it. The
clock-tree stage then met both checks on placement parasitics
(``5_1_cts_summary.txt``):

=================================  ===========  ===========
Figure (placement parasitics)      C3           C4
=================================  ===========  ===========
Setup WNS at SS                    -48.0 ps     +4.4 ps
Setup TNS at SS                    -7,540.1 ps  0.0
Hold WNS at FF                     +3.8 ps      +4.1 ps
Latest tile clock pin (estimate)   406.2 ps     416.7 ps
Register group means apart         31.0 ps      8.9 ps
Standard cells                     39,365       37,967
=================================  ===========  ===========

The tile pins read 387.1 ps on average at single width and 360.9 ps at
the spine's double width, so the taps were balanced to 566.2 ps at SS.

The first global route of C4 ran 30 minutes in its congestion rounds,
dropping the clock rule from one drain clock net after another
(GRT-0273), and was stopped. A separate route of the same database with
three rounds left 468 overflows on M6 over the tiles, on the rows of
activation pins at y = 53.0, 271.9 and 34.8 um; the cause is the
router's count of 5 taken tracks in 9 over each tile (section 2). The
route stage therefore runs three rounds, and lets up to 600 overflows of
that kind through to detailed routing (``CLUSTER_GRT_OVERFLOW_LIMIT``),
where the tracks are free. Its incremental route after repair now allows
congestion too, since without it the stage stopped (GRT-0232).

======================  =================  =================
Global route of C4      Before repair      After repair
======================  =================  =================
Setup WNS at SS         -77.2 ps           -1.4 ps
Setup TNS at SS         -2,501.1 ps        -3.2 ps
Hold WNS at FF          -12.4 ps           -1.6 ps
Overflow                291                291
======================  =================  =================

5. Detailed route, finish and stream of C4
==========================================

Detailed routing of C4 in the route stage went from 10,249 markers after
its first pass to 3,889, 1,542, 1,325, 1,088, 945 and 883 after its
tenth, about 5 minutes a pass, and was stopped. From the same global
route and guides, a second detailed route ran four passes
(``-droute_end_iter 3``, now ``CLUSTER_DRT_END_ITER``) and left 1,544
markers, most of them on M2 to M4 in the margins and channels
(end-of-line keep-out, shorts and spacing), as in the table of its last
pass::

    Viol/Layer     M2   M3   M4   M5   M6
    Short         133   29   84    8    5
    eolKeepOut    150   41  172   18    9
    Metal Spacing  25  116   28   45   48

The finish stage filled the rows, renamed the one net that carried a
port's name without its pin (``scan_out[112]``, a tie-off that the scan
stitch left behind, which the scan shift simulation had caught as a
second driver on that port), and extracted the wires. Its timing on the
extracted wires, with the tile views of T2:

=========================  ===========
Figure (extracted)         C4 routed
=========================  ===========
Setup WNS at SS            +23.0 ps
Setup TNS at SS            0.0
Hold WNS at SS             -9.7 ps
Hold WNS at FF             -16.2 ps
SLVT cells                 2,852
=========================  ===========

The worst hold path runs from ``s_wgt3_tvalid`` to
``g_wgt[3].u_wgt_ingress.check_q_reg``, an input whose port net is held
and whose hold cells, placed on the global routes, came out short on the
extracted wires. The stream holds the sixteen tiles from the tile's own
stream (185 MB, 23 s).

Picture of the routed cluster, without the supply grid:
``img/cluster_route_c4.png``.

6. Sign-off run SC1 and flat timing F1
======================================

``signoff run signoff/mxu_cluster.toml -j 12 --record`` ran every check
in both modes on the routed C4 in 36 minutes. The verdict was FAIL::

    SIGNOFF FAIL mxu_cluster (not signed off): 20 passed; failed: gatesim,
    crossings, routing, drc, lvs, slack, clocks, electrical, levels
    setup_slack_ns=0.022395 hold_slack_ns=-0.091404 power_mw=131.28
    ir_drop_pct=1.156 clock_latency_ns=0.571 clock_skew_ns=0.055
    port_skew_ns=0.031 router_violations=1451 drc_violations=39994

* Gate-level runs failed all 22 on the dot array's hold check, which
  fired before reset from the random start of the tiles' registers. The
  two tile assertions now wait for a first reset, and ``--only gatesim``
  passes 22 of 22.
* Crossings found 3,063 unlisted crossings between the ring and compute
  domains. With the handshake synchronizers and the two images they
  qualify listed, ``--only crossings`` passes.
* Routing, DRC, LVS (119 shorts) and most of the slew misses (up to
  5.3 ns) come from the markers that the pass limit leaves. The deck also
  rejects the spine's double-width wires, whose 0.064 um is an even
  multiple of the minimum width (M6.W.3).
* Hold misses by 17.7 ps at FF behind the weight tvalid inputs and by
  91 ps in shift on ``rst_n``.
* 55 clock pins of the top's registers reach 105 ps at TT, on tap-tree
  leaves built without ``-repair_clock_nets``.
* Levels: the tile's run ST3 predates the assertion change.

Setup, power (131.3 mW at the workload), the static drop (1.16% against
2.25%), exceptions, constraints, equivalence, mutants and coverage pass.

``make check-flat`` (run F1) timed both levels flat from the sign-off
netlists and parasitics of SC1 and ST3, each tile by its instance, with
insertion and skew read without the derates:

=====  ======  ==========  ==========  ==============  ==========
Mode   Corner  Setup (ps)  Hold (ps)   Insertion (ps)  Skew (ps)
=====  ======  ==========  ==========  ==============  ==========
func   SS      +3.1        -8.9        644.9           118.2
shift  SS      +210.5      -86.5       644.9           118.2
func   FF      +196.8      -13.4       454.3           94.1
=====  ======  ==========  ==========  ==============  ==========

The session of FF in shift was still running when this record was
written.

The latest flip-flop is an operand register of array row 1, column 0 in
tile r0_c1, the earliest a drain-chain register in tile r0_c2, so the
tile's own spread of 76 ps sets most of the skew. The first session of
F1 counted 3,142 outputs of the clock trees' dummy loads as drivers
without parasitics; the script now leaves out drivers with no load.
