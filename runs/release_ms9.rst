.. ---------------------------------------------------------------
.. release_ms9.rst : build MS9 of the mended status path
.. ---------------------------------------------------------------

=========================================================
Run MS9: the mended status path from a clean checkout
=========================================================

1 What changed since MS8
========================

MS8 (``runs/release_ms8.rst``) failed two items at the cluster, a slew
miss at a tile's output and an M3 corner-spacing break, both on the
wires of the ECO's last route. ``runs/eco_limits_e10.rst`` traces them
and the runs of their mends (E9 to E11). The flow commits between MS8
and MS9:

- ``c66671e``: each ECO pass mends slew and load on the parasitics of
  its own global route, before its detailed route.
- ``6490c78``: a route that keeps wires first takes up each wire split
  on a GCell line over its own pin (the DRT-1231 stops).
- ``e199a5f``, ``2375d62``: a route from the guides that ends with
  markers routes the nets at them once more, with every other wire
  kept.
- ``aaec630``: the shift pass's hold repair leaves each net whose
  function-mode setup slack at SS is under 150 ps (the setup miss of
  E10-F); up to 20 router markers left after the second route go on to
  sign-off; the ECO stage is one make target a pass.

2 The run
=========

MS9 is ``make signoff SIGNOFF_JOBS=8`` from a fresh clone of
``3ee7e74`` with an empty build folder, on this machine (15 cores,
47 GB) on 26 December, the tile's flow on eight threads and the
cluster's on twelve. It started at 01:26 UTC. During the tile's route
the clone was moved by ``git pull`` to ``aaec630`` (01:46) and to
``2375d62`` (02:24); these change the cluster's ECO (``flow/cluster.mk``,
``flow/cluster_eco.tcl``, ``flow/cluster_func_guard.tcl``) and nothing
that a tile stage reads, and the cluster's flow, which reads
``flow/cluster.mk`` at its start, began at 02:37. Every stage therefore
ran once from an empty folder on the flow of ``2375d62``.

MS9 repeats MS8 up to the ECO, and E10 through the ECO's check pass:
the tile's final netlist and DEF, and the cluster's synthesis netlist,
floorplan, placement, clock-tree and detailed-route databases are byte
for byte MS8's, and its function-pass and check-pass databases are
E10's (SHA-256 compared). The shift pass is the first stage whose input
changed.

3 Steps and wall times
======================

=================================  =====================  ==============================================
Step                               Start to end (UTC)     Result
=================================  =====================  ==============================================
Tile flow, eight threads           01:26 to 02:37         setup +6.6 ps at SS after five SLVT swaps,
                                                          hold +4.7 ps at FF (as MS8)
Tile sign-off (ST19), two cores    02:37 to 03:09         SIGNOFF PASS, 26 passed
Release run, tile (ST20), two      03:11 to 03:45         SIGNOFF PASS, 28 passed, lock compared
cores, from a clone of
``26a9688`` beside the locked
limits
Cluster flow (C18), twelve         02:37 to 05:56         setup +14.4 ps at SS, hold +3.6 ps at FF, no
threads                                                   slew miss, no router marker (section 4)
Cluster sign-off (SC14), eight     05:56 to 06:07         stopped by hand (section 5)
cores
Own checks, eight threads          06:07 to 06:45         every check passed, every bad input rejected
                                                          (section 6); flat timing F9 passes at SS and
                                                          FF in both modes
Cluster sign-off (SC15), six       06:08 to 06:58         SIGNOFF PASS, 28 passed (section 5)
cores, by hand in the same clone
=================================  =====================  ==============================================

4 Cluster flow
==============

.. image:: img/cluster_final_ms9.png
   :width: 320
   :alt: routed cluster, run MS9

=========================  =============================================================
Stage                      Result
=========================  =============================================================
Synthesis to detailed      as MS8 byte for byte (``runs/release_ms8.rst``, section 4):
route                      detailed route 0 markers after 45 passes, 47 min, 18.1 GB
ECO, function pass         as E10 byte for byte: on the extracted route setup +7.5 ps,
                           hold -13.8 ps at FF, 126 slew misses; repaired to setup
                           +34.0 ps and hold +9.1 ps on the estimate, 724 cells added
                           or changed; on its own global route 16 slew misses, 14
                           drivers swapped to SLVT and 3 buffers; route from the
                           guides of 35,189 nets, 0 markers, 44 min, 33.3 GB
ECO, check pass            as E10 byte for byte: setup +9.8 ps, hold +5.7 ps at FF, 2
                           slew misses, one driver swapped to SLVT in place
                           (``place18122``); route from the guides of 46,748 nets, 0
                           markers, 34 min, 32.8 GB
ECO, shift pass            shift-mode hold -5.3 ps at FF on the extracted wires; 9
                           hold paths below 10 ps over 85 pins, 7 nets under 150 ps
                           of function-mode setup held; 9 hold buffers, 54 cells added
                           or changed, +10.2 ps on the estimate; route from the guides
                           of 41,221 nets, 0 markers after 54 passes (27 in the
                           twentieth, where E11 had been stopped), 43 min, 37.7 GB
Finish                     setup +1.1 ps at SS before its swaps, +14.4 ps after 11
                           SLVT swaps; hold +3.6 ps at FF (+3.1 ps with the views'
                           early side); worst register clock-pin slew 45.3 ps at SS;
                           no slew or capacitance miss
=========================  =============================================================

The paths from ``s_act1_tvalid`` that E10-F missed by up to 6.9 ps now
hold their setup: the worst of them, to
``g_act[1].u_act_ingress.sets_left[4]_reg/D``, reads +29.3 ps in
``6_final_setup.txt``, with no hold buffer on the port's input buffer
``input20024``.

5 Cluster sign-off
==================

MS9's own step, SC14, began at 05:56 with SC12's three rows still in
``signoff/pending``, which sign-off reads at its start. By 06:07 it had
passed size, equivalence, design, structure, bench, placement,
coverage, crossings, LVS, parasitics, slack (30 of 30 items) and
corners, and had failed electrical only on its pending row::

    FAIL  electrical   13 of 14 items passed, 596 s
            fail pending/*: nothing fails under the pending row mxu_cluster:electrical: remove the row

Commit ``22a0450`` took the three rows out, and the clone was moved to
it by ``git pull`` at 06:07; SC14 was then stopped, and ``make signoff``
went on to its own checks, which read SC14's layout export and
parasitics (complete, both passed). The cluster's sign-off then ran by
hand in the same clone with the command of ``make signoff`` and
``--out build/signoff_sc15/mxu_cluster`` (run SC15), beside the own
checks, so as not to empty the folder that they read.

SC15 gave SIGNOFF PASS, 28 checks passed (not applicable: lock, frozen,
antenna, rebuilt, faults, record; the clone has no locked limits beside
it, and the run recorded its figures)::

    SIGNOFF PASS mxu_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures, from ``report.json``: setup +14.4 ps at SS (func; shift
+262.3 ps), hold +3.6 ps at FF in both modes, no slew, capacitance or
fanout miss, 0 DRC violations and 0 router violations, a static drop
of 8.95 mV (1.28%), 140.9 mW, clock latency 532.3 ps and skew 72.8 ps
at SS with the views, the worst register clock-pin slew 44.1 ps, port
skew 44.9 ps, 43,655 placed cells in the top (25,465 after synthesis),
1.077 m of wire. Equivalence, the gate-level and bench runs (256,
341.33 and 512 MACs a cycle), crossings, LVS, IR, routing and the
mutant bar passed; the mutant draw keeps survivors 8, 92, 94, 96, 97
and 101, as in run M3 (``runs/mutants_m3.rst``). Its figures are in
``runs/signoff.csv``, where they replace release 1.0's.

6 Own checks and flat timing
============================

``make check-own`` passed every check on MS9's layout, and ``make
check-own-bad`` rejected every bad input (8 of 8): scan shift of the
tile (7 chains, 6,483 flip-flops) and of the cluster (123 chains,
112,753 flip-flops), the reset X-check in both reset orders, SLVT
shares of 3.5% (tile) and 1.7% (cluster, 726 of 43,655 cells), 100% of
the plane-file and weight-buffer flip-flops gated, the floorplan's
channels of 10.368 to 10.800 um, the 11 handshake outputs each straight
from a register, and the status handshake (2,056 falls of
``compute_in_reset`` each after a take of an image copied after the
reset; 24,663 takes, none within 0.943 ns of a change). Flat timing
(run F9, on SC14's netlists and parasitics with each tile by its
instance)::

    PASS  flat timing SS func: setup 9.0 ps, hold 20.7 ps, insertion 584.5 ps, skew 90.3 ps
    PASS  flat timing SS shift: setup 262.3 ps, hold 20.7 ps, insertion 584.5 ps, skew 90.3 ps
    PASS  flat timing FF func: setup 199.5 ps, hold 3.6 ps, insertion 443.6 ps, skew 79.0 ps
    PASS  flat timing FF shift: setup 543.9 ps, hold 3.6 ps, insertion 443.6 ps, skew 79.0 ps

Clock insertion (584.5 ps against 595 ps) and skew (90.3 ps against
100 ps) are met at SS. Flat setup at SS reads 5.4 ps below the flow's
final report; hold at FF reads the same +3.6 ps.

``make signoff`` ended after 319 minutes with its one failed step, the
stopped SC14::

    make signoff: 319 minutes, tile flow on 8 threads, cluster flow on 12, sign-off on 8 cores
    make signoff: failed steps: signoff-cluster

7 Release runs and hand-off
===========================

Commit ``bab2fb9`` names MS9 in the hand-off SDC heads
(``HANDOFF_RUN_TILE`` and ``HANDOFF_RUN_CLUSTER``); it changes no flow
input, and the commits between ``2375d62`` and it change records and
``signoff/pending`` only. Three runs then used MS9's build folder
side by side on 26 December, from 07:50 UTC.

- ST21, the tile's release run: ``signoff run signoff/mxu_tile.toml
  --release -j 4 --out build/signoff_rel101/mxu_tile`` in a fresh clone
  of ``bab2fb9`` beside the locked limits, with ``build`` linked to
  MS9's build folder. SIGNOFF PASS, 28 passed (not applicable: frozen,
  macros, antenna, rebuilt, levels, faults), the lock compared, 15
  minutes. Setup +6.6 ps at SS, hold +4.7 ps at FF, 8.116 mW.
- SC16, the cluster's release run, the same command on
  ``signoff/mxu_cluster.toml`` with ``-j 8``: SIGNOFF PASS, 30 passed
  (not applicable: frozen, antenna, rebuilt, faults), the lock
  compared and the figures checked against ``runs/signoff.csv`` (record,
  18 of 18), 39 minutes::

      SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  Its figures are SC15's to the last digit: setup +14.4 ps at SS, hold
  +3.6 ps at FF, 140.89 mW, 25,465 cells after synthesis, 58,139 timed
  endpoints.
- H5, ``make handoff NUM_THREADS=4`` in MS9's clone at ``bab2fb9``,
  07:51 to 08:40 (49 minutes). Every view was built and every check
  passed, and its bad input was rejected (the abstract without
  ``m_res_tvalid``). The hand-off SDC of each level, mode and corner
  timed the final netlist as the project's constraints do to within
  0.001 ps (1,676 port slacks of the tile, 5,198 of the cluster, each
  with 9 totals). The tile's views against the flat tiles differ by at
  most 6.5 ps (``scan_out[14]``, hold at SS, on the safe side), within
  the 8 ps tolerance; at ``scan_in`` the views read setup up to 3.1 ps
  and hold up to 2.8 ps better than flat timing (SS). It regenerated
  ``doc/integration_figures.rst``, and ``doc/integration.rst`` now
  gives MS9's figures.

8 One make signoff at the release commit (MS10)
===============================================

MS10 is ``make signoff SIGNOFF_JOBS=8`` in MS9's clone, moved by ``git
pull`` to ``bab2fb9``, on MS9's build folder, from 08:44 to 10:34 UTC
on 26 December. The stamps of every stage matched their inputs'
content, so no stage ran: the tile's and the cluster's flows ended at
once, and the run is the two sign-offs and the own checks on MS9's
databases. It is not a build from a clean clone.

- ST22, the tile's sign-off on two cores beside the (empty) cluster
  flow, 08:44 to 09:15: SIGNOFF PASS, 26 passed (not applicable: lock,
  frozen, macros, antenna, rebuilt, levels, faults, record), setup
  +6.6 ps at SS, hold +4.7 ps at FF.
- SC17, the cluster's sign-off on eight cores, 09:15 to 09:55:
  SIGNOFF PASS, 28 passed (not applicable: lock, frozen, antenna,
  rebuilt, faults, record), setup +14.4 ps at SS, hold +3.6 ps at FF.
  Its ``--record`` left ``runs/signoff.csv`` as committed, so both
  levels' figures are SC15's and ST19's to the last digit.
- Own checks, 09:55 to 10:34: every check passed and every bad input
  was rejected (8 of 8), with the figures of section 6. Flat timing F10
  on SC17's netlists and parasitics reads as F9::

      PASS  flat timing SS func: setup 9.0 ps, hold 20.7 ps, insertion 584.5 ps, skew 90.3 ps
      PASS  flat timing SS shift: setup 262.3 ps, hold 20.7 ps, insertion 584.5 ps, skew 90.3 ps
      PASS  flat timing FF func: setup 199.5 ps, hold 3.6 ps, insertion 443.6 ps, skew 79.0 ps
      PASS  flat timing FF shift: setup 543.9 ps, hold 3.6 ps, insertion 443.6 ps, skew 79.0 ps

::

    make signoff: 110 minutes, tile flow on 8 threads, cluster flow on 12, sign-off on 8 cores
    make signoff: every step passed

9 Open
======

- Hold at FF is +3.6 ps at the finish, at sign-off and flat, 0.8 ps
  less than MS8, on the path from head bank 2 to head bank 1 of the
  result drain (``u_result_drain.g_head[2].group[265]_reg`` to
  ``g_head[1].group[408]_reg``).
- No ``make signoff`` from a clean clone has passed every step in one
  go on this flow: MS9's cluster sign-off step was stopped, and MS10,
  which passed every step, rebuilt no stage.
- The ECO writes a congestion report under a name of random bytes in
  the clone's root at the start of each pass (three files in MS9's
  clone, written at 03:56, 04:36 and 05:11, as each pass began). That
  is the full global route ahead of ``global_route -start_incremental``
  in ``flow/cluster_eco.tcl``: it finds congestion and is given no
  ``-congestion_report_file``, where every other call with
  ``-allow_congestion`` names one. Giving it a file changes the ECO
  stage's inputs and would rerun it, so the mend has not been made.
