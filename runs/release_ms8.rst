.. ---------------------------------------------------------------
.. release_ms8.rst : release build MS8 of the mended status path
.. ---------------------------------------------------------------

=====================================================
Run MS8: the mended status path built and signed off
=====================================================

1 What changed since MS7
========================

MS7 (``runs/release_ms7.rst``) left three items open at the cluster:
clock-pin slew, one data slew and hold at FF in flat timing. Each was
traced to its cause on MS7's databases before MS8 started.

Clock-pin slew (SC10: 86.4 ps at TT on ``u_reset.compute_pipe[1..3]_reg/CLK``).
The three registers of the compute reset pipeline sit at the west edge
(x of 6.5 to 7.8 um) on the leaf ``clknet_leaf_7_clock_tap_south_net_regs``,
whose driver stood at x = 102.7 um. The clock-tree stage halves a leaf
above 40 ps at SS on the placement estimate and keeps the half nearest
the driver; MS7's log shows this leaf halved three times, from 29
registers to 3, which was the limit, and the stage's summary counted one
leaf still above the limit, before any route. MS7's record put the miss
on the shift pass's route from the guides, which was not shown: the
wires of that leaf before the shift pass were not timed. MS7's final
report, read again with the worst register clock-pin slew added, gives
88.3 ps at SS on the same pin.
Commit ``e2a711f`` allows six rounds (``CLUSTER_CTS_LEAF_ROUNDS``).

Hold at FF in flat timing (F7: -2.1 ps from ``u_tile_r3_c2``'s chain
outputs into ``u_result_drain.g_head[0].group[334]_reg``, where SC10 read
+3.2 ps). A tile's timing view holds each clock-to-output arc from the
late analysis, which flat timing's early analysis undercuts. The
hand-off views already carry an early derate fragment for this
(``flow/view_derate.tcl``); the cluster's own views did not. On SC10's
database with MS7's views, the fragment written from MS7's tile
(factor 0.94356 at FF, smallest at ``drain_out[3]``) reads -5.8 ps at
that endpoint, against -2.1 ps flat and +3.2 ps without it, and leaves
hold at SS unchanged (+21.7 ps). Commit ``e2a711f`` writes the fragment
with the cluster's tile views (the view files themselves stay byte for
byte the same) and makes every ECO pass read it; sign-off reads the
views as written.

Two trials on a copy of MS7's detailed route, seven threads, judged the
ECO with the fragment before MS8's ECO began:

=====  ===============================================  =====================================================
Run    What ran                                         Result
=====  ===============================================  =====================================================
E1     function pass with the fragment, hold margin     hold at FF -8.7 ps on the extracted route; 182
       5 ps, to its route from the guides, then the     endpoints below the margin, 65 hold buffers, 253
       extraction and the check pass                    cells added or changed in all; setup +34.4 ps, hold
                                                        +5.0 ps on the estimate; route from the guides of
                                                        37,969 nets with 0 violations (63 min, 32.2 GB).
                                                        The check pass then read hold +0.1 ps at
                                                        ``u_result_drain.g_head[2].group[326]_reg/D``, below
                                                        the ECO's acceptance of 1.6 ps, repaired 33 cells
                                                        and began a second route of the whole cluster, and
                                                        was stopped.
E2     the same function pass to its repair only, hold  486 endpoints below the margin, 57 hold buffers;
       margin 10 ps                                     setup +39.2 ps at SS, hold +10.0 ps at FF on the
                                                        estimate
=====  ===============================================  =====================================================

A path from a tile's output into a head bank of the drain has hardly a
cell of its own, so its wires set much of its hold, and E1's route from
the guides moved it by about 5 ps. Commit ``f2bc48d`` has each ECO pass
repair hold to 5 ps above its margin. The data slew miss of SC10 is left
to the finish's in-place swap of commit ``9610315``.

2 The run
=========

MS8 is ``make signoff SIGNOFF_JOBS=8`` from a fresh clone of ``e2a711f``
with an empty build folder, on this machine (15 cores, 47 GB) on 25
December, the tile's flow on eight threads and the cluster's on twelve.
It started at 13:05 UTC. At 14:34, while the cluster's clock-tree stage
ran, the clone was moved by ``git pull`` to ``f2bc48d``, which changes
``flow/cluster_eco.tcl`` alone; every ECO pass of MS8 ran with it.

The routed tile read +1.3 ps of setup at SS before the finish, as MS5's
did, where MS6 and MS7, earlier the same day, read -4.1 ps from the same
inputs. Whether MS7 and MS8 ran on the same host is not known (the
session had begun again in between, and no host identity was recorded),
so the repeatability statement of the README now says only what was
seen. The finish swapped five cells to their SLVT twins (+6.6 ps).

3 Steps and wall times
======================

=================================  =====================  ==============================================
Step                               Start to end (UTC)     Result
=================================  =====================  ==============================================
Tile flow, eight threads           13:05 to 14:23         setup +6.6 ps at SS after five SLVT swaps
                                                          (+1.3 ps before), hold +4.7 ps at FF
Tile sign-off (ST16), two cores    14:23 to 15:03         SIGNOFF PASS, 26 passed
Release run, tile (ST17), two      15:04 to 15:48         SIGNOFF PASS, 28 passed, lock compared
cores
Cluster flow (C17), twelve         14:23 to 17:47         setup +19.8 ps at SS, hold +4.4 ps at FF,
threads                                                   one slew miss (section 4)
Cluster sign-off (SC12), eight     17:47 to 18:26         SIGNOFF FAIL: 24 passed; routing, drc and
cores                                                     clocks failed, electrical open (section 5)
Own checks, eight threads          18:26 to 19:00         every one passed (section 7): flat timing
                                                          F8 at SS and FF in both modes, scan 123 and
                                                          7 chains, reset X-check, status handshake,
                                                          SLVT 1.6% (710 of 43,644) and 3.5%, gated
                                                          100%, channels 10.368 to 10.800 um,
                                                          handshake outputs
Own checks' bad inputs             19:00 to 19:09         every bad input rejected
=================================  =====================  ==============================================

The release run of the cluster and ``make handoff`` were not run on
MS8's cluster, which did not pass its sign-off.

4 Cluster flow
==============

.. image:: img/cluster_final_ms8.png
   :width: 320
   :alt: routed cluster, run MS8

.. image:: img/tile_final_ms8.png
   :width: 240
   :alt: routed tile, run MS8

=========================  =============================================================
Stage                      Result
=========================  =============================================================
Synthesis                  25,481 cells, 9,025 flip-flops, 28 clock gates
Placement                  setup -24.9 ps on the global routes' estimate
Clock tree                 setup +2.9 ps, hold +9.2 ps after repair; 9 leaves split for
                           slew, the south strip's leaf in five rounds (29, 14, 7, 4, 2
                           registers stay), none left above the limit
Global route               setup -37.5 ps, hold -10.6 ps after repair, no overflow
Detailed route             0 markers after 44 passes, 58 min, 18.1 GB
ECO, function pass         on the extracted route: setup +7.5 ps, hold -13.8 ps with the
                           views' early side, 126 slew misses; 736 endpoints below the
                           hold target of 10 ps, repaired to +9.1 ps; 724 cells added or
                           changed; route from the guides of 35,189 nets, 0 markers,
                           41 min, 29.3 GB
ECO, check pass            setup +6.5 ps, hold +5.2 ps, 21 slew misses; 7 drivers swapped
                           to their SLVT twins in place left 2, and repair_design's one
                           buffer took a route from the guides of 46,745 nets, 0 markers,
                           37 min, 26.9 GB
ECO, shift pass            shift-mode hold -8.5 ps at
                           ``u_reset.u_compute_sync.stage1_reg/D``; 50 cells (2 hold
                           buffers), +10.2 ps; route from the guides of 42,758 nets,
                           0 markers
Finish                     setup +19.8 ps at SS, no swap needed; hold +4.4 ps at FF
                           (+2.9 ps with the views' early side); worst register
                           clock-pin slew 45.7 ps at SS; one slew miss, 361.2 ps at
                           ``u_result_drain.g_head[1].group[286]_reg/D``, whose driver
                           is a tile's pin, so no swap applies
=========================  =============================================================

The check pass's 21 slew misses came from the function pass's route:
repair_design in the ECO session works on wire load models (EST-0027),
since the pass reads extracted parasitics and not an estimate, so its
repair does not see the routed wires of the nets it buffers.

5 Cluster sign-off
==================

SC12 read setup +19.3 ps at SS and hold +4.4 ps at FF, a static drop of
1.28%, 140.9 mW, clock skew 72.5 ps and insertion 535.5 ps at SS with
the views, the worst register clock-pin slew 44.5 ps at TT, and 43,644
placed cells in the top (25,465 after synthesis). LVS, equivalence, the
gate-level and bench runs, crossings, mutants and the port budgets
passed. It failed::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row mxu_cluster:clocks: remove the row
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _05802_ and net18740
            at 155.835 406.449 um
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            at (155.83, 406.45) in mxu_cluster; stock blocks have none
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_result_drain.g_head[1].group[286]_reg/D
            0.3612 ns (at most 0.32) [open: slew 338.9 ps ... (run SC10 of MS7)]
            fail slew/shift/SS: the same pin
    SIGNOFF FAIL mxu_cluster (not signed off): 24 passed; failed: routing, drc, clocks;
    open: electrical

The clocks row of ``signoff/pending`` is gone: the clock-pin slew that it
named is mended. The slew miss and the spacing break both lie on the
wires of the shift pass's route from the guides; the router's own check
found no marker there.

6 Routing a tile's net again on the finished cluster
=====================================================

``flow/cluster_limit_route.tcl`` reads the finished cluster with its
extracted wires, takes up the wires of each net that a tile drives past
a slew or capacitance limit, routes them again from a new global route
with every other wire kept, and extracts again. It ran on copies of
MS8's final database, six threads; it is not called by the flow.

=====  ==================================================  ==========================================
Run    What ran                                            Result
=====  ==================================================  ==========================================
LR1    the stage with the fill in place                    stopped after 13 min: DRT-1231, pin
                                                           ``g_wgt[3].u_wgt_ingress.g_slot[1].beat[183]_reg/SE``
                                                           without access, on a net not touched
LR2    the fill taken out before the route and put back    stopped at the same pin after 13 min
       after it
LR3    as LR2, and on DRT-1231 the wires of that cell's    DRT-1231 at that pin, then at
                                                           ``g_wgt[3].u_wgt_ingress.g_slot[0].beat[192]_reg/SE``;
                                                           the third call stood at 590 violations in
                                                           its first optimization pass and was stopped
       nets and of the small nets within 2 um taken up
       and the route called again
=====  ==================================================  ==========================================

Every stop was at the scan enable pin of a weight ingress register in
``g_wgt[3]``, none on the routed net. The next attempt is a buffer at
the tile's pin for the far load, placed before the fill and routed with
the ECO's last pass, where the route from the guides has met no pin
without access in MS6 to MS8.

7 Own checks and flat timing
============================

``make check-own`` passed every check on MS8's layout, and ``make
check-own-bad`` rejected every bad input. Flat timing (run F8, on SC12's
netlists and parasitics with each tile by its instance)::

    PASS  flat timing SS func: setup 9.0 ps, hold 21.5 ps, insertion 587.1 ps, skew 89.9 ps
    PASS  flat timing SS shift: setup 258.1 ps, hold 21.5 ps, insertion 587.1 ps, skew 89.9 ps
    PASS  flat timing FF func: setup 198.5 ps, hold 4.4 ps, insertion 446.0 ps, skew 79.0 ps
    PASS  flat timing FF shift: setup 538.3 ps, hold 4.4 ps, insertion 446.0 ps, skew 79.0 ps

Hold at FF is +4.4 ps flat, as SC12 read it with the views, where F7
read -2.1 ps against SC10's +3.2 ps: the ECO's repair with the views'
early side closed the gap at the drain's head banks. Clock insertion,
587.1 ps at ``u_reset.u_compute_sync.stage1_reg/CLK`` against 595 ps,
and skew, 89.9 ps against 100 ps, are met with less room than in F7
(571.8 ps, 79.9 ps). Flat setup at SS reads 10.3 ps below SC12's.

8 Open
======

- The cluster's slew miss at a tile's output and the M3 corner-spacing
  break (``signoff/pending``); with them the cluster's release run and
  ``make handoff`` of the mended status path, which were not run on
  MS8. The integration guide's figures are still those of release 1.0.
- The ECO's repair_design reads no routed wire in its session
  (EST-0027), so each route from the guides leaves slew misses that the
  next pass or the finish must mend (21 after MS8's function pass).
- The shift pass's route from the guides still follows the function
  mode's check: in MS8 it moved setup from +6.5 ps to +19.8 ps and left
  the two items above, which no later pass checks before sign-off but
  the finish's report.
