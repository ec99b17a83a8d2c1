.. ---------------------------------------------------------------
.. cluster_signoff_ms1.rst : spacing beside the spine, tile input slews,
.. hand-off views, make signoff MS1
.. ---------------------------------------------------------------

=====================================================================
Spacing beside the spine, slews at the tile inputs, and run MS1
=====================================================================

This record covers the work after sign-off run SC3 (commit ``e11d294``):
the cause and fix of SC3's two spacing breaks (runs C10-E5 and C10-E6),
a slew miss at the tile inputs that no check had seen and its fix (run
C11-P, the preview of the new flow), the hand-off views, and the first
``make signoff`` from a clean checkout (run MS1).

1. Spacing breaks beside the spine
==================================

SC3's routing check found two breaks beside ``clock_tile_r0_c1_net``,
whose non-default rule draws 0.16 um wires on M6 and M7: on M6 a via
pad of ``net14124`` stood 0.032 um below the wide wire, on M7 a wire of
``wgt_data[737]`` 0.032 um beside it. The kit's spacing table wants
0.072 um beside any wire wider than 0.033 um. The rule's own spacing is
0.072 um too, so the router should not have left them.

``drt::check_drc`` over the box around both points, read four ways
(scripts in a scratch folder, not kept):

==============================================================  =======
Database as read                                                Markers
==============================================================  =======
``5_3_route.odb``, ``5_4_eco.odb``, ``6_final.odb`` of C10-E4   0
``6_final.odb`` with every net's dont_touch cleared             0
``6_final.odb`` with the rule marked hard spacing               0
``6_final.odb`` with the rule taken off the nets                0
wires read back from the sign-off check's DEF                   2
``6_final.odb`` with each wide segment added as a patch         2
==============================================================  =======

The sign-off check writes each wide segment of a rule's net as a path
and also as a plain rectangle, and the router's check holds a plain
rectangle to the spacing table. A segment that carries the rule is not
held to it, neither while routing nor in the check. The ECO stage now
appends such a patch over every wide segment of the rule's nets before
its detailed route (``flow/cluster_wide_wires.tcl``). A detailed route
of C10-E4's final database with the patches read from the DEF (twelve
threads, 12 min) started with both markers and ended its second pass
with none; ``net14124``'s via moved 0.064 um down.

C10-E5 ran the ECO stage so, and also took the patches out again after
the route, putting back each net's saved wire. It stopped with
FLW-0084: the router had rewritten ``clock_tile_r0_c2_net`` with patches
of its own, so the saved wire no longer matched. The patches now stay.
They cover their segments exactly, and the extraction reads path
segments only, so they add no parasitics.

C10-E6 ran the ECO stage of commit ``369b736`` on C10's routed database
and the finish stages after it (six threads, by the stages' scripts with
the flow's settings). Each ECO pass added its 34 patches on 16 nets, and
both passes ended their detailed route with no marker. The finish's
report reads +18.7 ps of setup at SS and +5.1 ps of hold at FF, as
C10-E4's. The sign-off command's routing check alone on it
(``signoff run signoff/mxu_cluster.toml --only routing``, 320 s) passes
6 of 6 items; on C10-E4 (SC3) it found the two breaks.

2. Slew at the tile inputs
==========================

While writing the hand-off views, a session on C10-E4's final database
(SS, flow extraction) read the slews that the cluster brings to each tile
input:

=================================================  ============================
Figure                                             C10-E4, SS
=================================================  ============================
Tile inputs above 320 ps in at least one instance  120 (``act_data``,
                                                   ``wgt_data``, ``cmd_rd0``,
                                                   ``cmd_rd1``, ``cmd_step``,
                                                   ``rst_n``, ``scan_in``,
                                                   ``wgt_valid``)
Worst                                              624.8 ps, ``wgt_data[11]``
Instance pins above 320 ps (design-wide limit)     890, 512 of them tied
Tied drain inputs of row 0                         512 pins on one TIELO,
                                                   12.6 ns
=================================================  ============================

At FF, 91 inputs were above 320 ps, the worst at 563.7 ps. The loads
behind each tile input are kit cells with a 320 ps limit, so flat the
design broke the kit's slew limit inside the tiles. Neither the cluster's
repair nor sign-off saw it: ``write_timing_model`` writes no limit on
the view's pins, and OpenSTA applies the library's
``default_max_transition`` to outputs only. Two fixes, from commit
``670c3d7``:

- The tile's timing views carry ``max_transition : 320`` on every signal
  input (``flow/cluster_views.tcl``). With it, a session on the same
  database counts the 890 pins as violations; without it, none.
- Placement gives each tied pin a tie cell of its own
  (``repair_tie_fanout``, 512 TIELO cells).

Both change the cluster's netlist, so the cluster was rebuilt from
synthesis (C11). The preview C11-P (six threads, stopped after global
route to keep memory for MS1) stopped twice on the way, and each stop was
fixed before MS1 started:

- EST-0104 in placement: the tie cells came in after the parasitics
  were estimated (commit ``2f83670`` splits the fan-out ahead of
  ``global_connect``).
- RSZ-3006 at global route: the route stage held every cell on the
  spine's nets with dont_touch, the tiles on the tile drivers' nets too,
  and repair then tried to buffer ahead of a held tile's input (commit
  ``5e0c948`` holds the spine's own cells only, in the ECO stage too).

==========================================  ============  ============
Figure                                      C10           C11-P
==========================================  ============  ============
Buffers from the placement's repair         6,092         7,442
Setup WNS at placement, ideal clocks        +3.6 ps       +7.4 ps
Setup WNS at placement, global routes       -21.7 ps      -21.8 ps
Standard cells without taps, clock tree     38,806        41,461
Setup WNS after the tree's repair           +3.7 ps       +16.1 ps
Hold WNS at FF after the tree's repair      -21.6 ps      -15.4 ps
Global route, after repair, setup at SS     -41.7 ps      -22.2 ps
Global route, after repair, hold at FF      -9.1 ps       +1.9 ps
Global route overflow                       0             0
==========================================  ============  ============

3. Hand-off views of the tile
=============================

The tile's timing views hold a single setup and hold value at each
input, taken at the slew of the session's drive (a BUFx4 beside the
pin). Three forms were compared by the hand-off check (cluster ports
timed with the tile's views against the same cluster timed flat, both
from C10-E4's final netlist and parasitics and the written SDC, with
``scan_en`` free). Only the scan ports through the tiles differ, since
no other cluster port reaches a tile without a register between.

==========================================================  ==============  ========================
Tile view                                                   Largest gap     Where
==========================================================  ==============  ========================
One value at the BUFx4's slew (the flow's view; C4 and T2)  80.8 ps         ``scan_in``, SS setup
One value at the slowest edge of the sixteen instances      77.5 ps         ``scan_in[40]``, SS hold
Same, fastest edge in the FF view                           77.5 ps         ``scan_in[40]``, SS hold
Tables over seven input slews, 10 to 320 ps                 24.3 ps         ``scan_in[25]``, SS hold
Same, with the derates taken out of both sessions           11.8 ps         ``scan_out[48]``, SS hold
Tables, with the checks' derate added (the hand-off views)  11.2 ps         ``scan_out[48]``, SS early
==========================================================  ==============  ========================

The hand-off views now take the tables (``flow/tile_handoff_view.tcl``,
``flow/liberty_slew_tables.py``), with two more findings:

- ``write_timing_model`` ignores ``set_timing_derate``: the view of one
  fresh session came out byte for byte the same with and without the 5%
  derates. Flat timing derates the tile's own clock and data paths, so a
  view reads both setup and hold better by the derate's share of them.
  ``flow/view_derate.tcl`` now finds, for each input, edge and check,
  the worst path's data arrival and capture clock delay and adds what
  the derates take (11.3 to 26.3 ps on the tile's inputs at SS, 7.0 to
  15.4 ps at FF); the scan
  inputs then agree with flat timing to within 8.6 ps (SS hold at
  ``scan_in[96]``). The cluster's own views take the same correction.
  Run before the views were written, those searches left the views'
  delay arcs 5% slower (``clk`` to ``scan_out``, 12 ps), which the next
  level derates again, so they run after the writes.
- The clock-to-output arcs of ``scan_out`` still differ by up to
  11.2 ps at SS on the early side (``scan_out[48]``), 6.3 ps on the late
  side. A view has one delay table a pin for both its early and its
  late arrival, while flat timing takes each side's own path; this is
  the likely cause, not yet checked.

The hand-off check's tolerance stays 8 ps, so it fails until the
clock-to-output gap is fixed at the writer.

``flow/liberty_slew_tables.py`` stops on files of different length
(seen with a view and a copy that had one line more).
``scripts/integration_figures.py`` stops on a missing report (seen with
a folder that does not exist).

4. make signoff from a clean checkout, run MS1
==============================================

``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit ``5e0c948``
with an empty build folder (``build`` a link to a new folder), this
machine (15 cores, 47 GB). The tile's flow ran on eight threads and the
cluster's on twelve, the tile's sign-off on two cores beside the
cluster's flow and the cluster's sign-off on twelve. Four earlier
starts of the same run (commits ``53cf507``, ``670c3d7``, ``2f83670``,
``369b736``) were stopped in the tile's flow, each when the preview
C11-P or C10-E5 found a stop that the next commit fixed.

=====================================  =====================  ===========================================
Step                                   Start to end (UTC)     Result
=====================================  =====================  ===========================================
Tile flow to GDS and views             04:10:50 to 05:37:18   as T4: +1.3 ps setup at SS, +4.7 ps hold
                                                              at FF, clock 206.7 ps and 31.4 ps at SS;
                                                              the route repeats T4's marker counts pass
                                                              for pass (75 min, with other runs beside
                                                              it)
Tile sign-off (ST7), two cores         05:37:18 to 06:14:43   SIGNOFF PASS, 26 passed
Cluster flow to GDS (C11), twelve      05:37:18 to 07:18:28   see below
threads
Cluster sign-off (SC4), twelve cores   07:18:28 to 07:49:50   SIGNOFF PASS, 28 passed
Own checks and their bad inputs        07:49:50 to 08:27      see section 5
=====================================  =====================  ===========================================

The lock check reads "not applicable" in both sign-off runs, since a
clean clone outside the working folder has no locked limits beside it;
the limits themselves are in ``signoff/`` and were judged (``goals``
passes). ``runs/signoff.csv`` is the one that MS1's ``--record`` wrote.

C11, the cluster's stages:

=====================================  ============  =================================================
Stage                                  Time          Figures
=====================================  ============  =================================================
Synthesis to placement                 7 min         as C11-P
Clock tree                             7 min         as C11-P
Global route and repair                9 min         -22.2 ps setup at SS, +1.9 ps hold at FF, no
                                                     overflow (as C11-P)
Detailed route                         33 min        no marker after 33 passes, 29.6 GB
ECO, function pass                     23 min        routed: +30.0 ps setup at SS, -11.8 ps hold at
                                                     FF, 161 slew misses; 1,404 hold and 75 slew
                                                     buffers and the ``test_mode`` chain (1,495
                                                     cells), 14,226 nets routed again, no marker
                                                     after 25 passes
ECO, shift pass                        18 min        -24.5 ps hold at FF to +7.4 ps, 16 cells, no
                                                     marker
Finish, SLVT swap, GDS                 3 min         ten cells swapped, -42.5 ps setup at SS before
=====================================  ============  =================================================

The finish's own report read -1232.8 ps of setup at SS after the swaps,
in the session that made them; a fresh session on the written database
and parasitics (``flow/cluster_final_report.tcl``, now the flow's last
step, commit ``2f0bced``) reads +4.1 ps of setup at SS and +3.5 ps of
hold at FF, and sign-off agrees (below). The database is the same either
way, since the report writes nothing back.

SC4, from the sign-off command's report (commit ``5e0c948``):

=============================  ========================================================================
Check                          Figure
=============================  ========================================================================
Setup, function, SS            +4.7 ps, ``m_res_tready`` to ``u_result_drain.u_port_gate.u_icg/ENA``
Hold, function, FF             +3.5 ps, ``g_wgt[1].u_wgt_ingress.g_slot[3].beat[192]_reg`` to
                               ``g_wgt[1].u_wgt_ingress.wgt_data[192]_reg/D``
Hold, function, SS             +25.2 ps
Setup, shift, SS               +229.9 ps (ring register to sequencer, ``max_delay``)
Slew (electrical)              0 pins over; worst 280.7 ps at ``u_tile_r1_c3/act_data[246]`` (limit
                               320 ps, now read from the tile's view)
Clock-pin slew, TT             42.4 ps (limit 60 ps)
Port skew, ``clk``, SS         43.3 ps (limit 47.15 ps)
Static drop                    VDD 1.17%, VSS 1.33% (share 2.25%)
Power, TT                      140.68 mW
DRC, LVS, routing              0 markers, 0 shorts, 0 opens, 0 routing violations
=============================  ========================================================================

.. image:: img/cluster_route_c11.png
   :width: 240
   :alt: routed cluster, run C11

5. Own checks of MS1 and the hand-off
=====================================

``make check-own`` and ``make check-own-bad``, the last steps of MS1, on
the sign-off netlists and parasitics of ST7 and SC4:

==================================================  ===============================================
Check                                               Result
==================================================  ===============================================
Scan shift, tile                                    pass: 7 chains, 6,483 flip-flops, 926 to 927
Scan shift, cluster (tiles by their netlist)        pass: 123 chains, 112,734 flip-flops, 213 to 927
Reset order and four-state check                    pass: both orders, 0 unknown control outputs
Flat timing F3, SS, function                        fail: setup -10.6 ps (TNS -25.9 ps), hold
                                                    +21.5 ps, insertion 555.6 ps, skew 111.9 ps
Flat timing F3, SS, shift                           fail on the skew alone: setup +229.8 ps, hold
                                                    +21.5 ps
Flat timing F3, FF, function                        pass: setup +166.9 ps, hold +3.5 ps, insertion
                                                    412.8 ps, skew 90.1 ps
Flat timing F3, FF, shift                           pass: setup +529.8 ps, hold +3.5 ps
SLVT share                                          pass: tile 3.5% (1,013 of 28,810), cluster top
                                                    1.6% (688 of 43,400)
Clock-gated share                                   pass: 100% (3,808 of 3,808)
Cluster floorplan                                   pass: channels 10.368 to 10.800 um
Handshake outputs straight from registers           pass: 11 outputs
Bad inputs: scan, reset, flat timing, SLVT, floor-  rejected, each with exit code 1
plan
Bad inputs: gated share, handshake                  not made in MS1: their generators matched
                                                    names of older layouts (the gate's tree
                                                    leaves since T4; the ECO's held nets); both
                                                    fixed after MS1 and then rejected on MS1's
                                                    build
==================================================  ===============================================

F3's setup misses are three paths from input ports to clock-gate
enables: ``m_res_tready`` to ``u_result_drain.u_port_gate.u_icg``
(-10.6 ps) and ``s_wgt0_tvalid`` to the gates of slots 3 and 1 of weight
ingress 0 (-9.6 and -3.7 ps); sign-off with the tiles' views reads
+4.7 ps on the first. F2 on C10 read +3.8 ps flat against SC3's
+18.4 ps, so flat timing of these input paths reads about 15 ps below
sign-off on both layouts; why, was not found in this session. The skew
is between the cluster's own port registers, the earliest a register of
activation ingress 2 at 443.7 ps, the latest one of weight ingress 0 at
555.6 ps; sign-off's port-skew check, which holds each port register to
47.15 ps of the mean, passes (43.3 ps).

``make handoff`` in a clone of commit ``cda98de`` over MS1's build
(no stage ran again; 07:25 to 08:13) wrote the views of both levels,
the stand-alone SDCs (each timed against the project's constraints:
largest difference 0.001 ps at both levels, both modes and both
corners) and ``doc/integration_figures.rst``. Its check:

- the abstracts and netlists of both levels load into a fresh session
  with the kit's technology LEF, every port is a pin, directions agree,
  and each Liberty view holds the block's 2,601 (cluster) or 839 (tile)
  pins: pass;
- the cluster timed with the tiles' hand-off views against flat timing:
  every port but the scan ports through the tiles agrees to within
  0.1 ps; ``scan_in`` differs by up to 8.5 ps (hold at SS,
  ``scan_in[104]``) and ``scan_out`` by up to 11.2 ps (the early side at
  SS, ``scan_out[48]``), against the 8 ps tolerance: fail;
- its bad input, the cluster abstract without ``m_res_tvalid``, was
  rejected (run after the hand-off, on the same build).

``make signoff`` ended after 256 minutes with two failed steps,
``own-checks`` (flat timing F3) and ``own-checks-bad`` (the two
generators above).
