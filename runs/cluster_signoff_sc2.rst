.. ---------------------------------------------------------------
.. cluster_signoff_sc2.rst : C10 rebuilt to GDS, sign-off runs ST6, SC2, SC3
.. ---------------------------------------------------------------

=====================================================
C10 to GDS: sign-off runs ST6, SC2 and SC3, flat F2
=====================================================

This session began on a new machine with an empty build folder. Both
levels were rebuilt from the committed flow of commit ``1536739``: the
tile with ``make tile-gds tile-views`` on eight threads, the cluster with
``make cluster-views cluster-gds`` on twelve. Both came out as before:
the tile's final report reads +1.3 ps of setup at SS and +4.7 ps of hold
at FF (T4), and the cluster's tree, global route and detailed route
repeat C10's figures to the tenth of a picosecond (latest tile clock pin
363.9 ps, latest top register 556.6 ps, global route -41.7 ps after
repair with no overflow, detailed route with no marker after 28 passes
in 30 min).

1. Tile sign-off ST6
====================

``signoff run signoff/mxu_tile.toml -j 2 --record`` on the rebuilt tile
(commit ``1536739``, 37 min):

::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=4769.5 power_mw=8.116 period_ns=0.943 setup_slack_ns=0.001314
             hold_slack_ns=0.004721 timed_endpoints=26336 exceptions=2 excepted_endpoints=0

The tile's figures in ``runs/signoff.csv`` did not change (ST5 wrote the
same).

2. Cluster finish
=================

The first ``cluster-finish`` on C10's ECO stopped with FLW-0002: the
three tap delay cells of the clock had their supply pins open, because
the ECO stage holds the spine's cells with dont_touch and
``global_connect`` skips such cells. The finish stage now releases the
hold (56 cells) before it connects the supplies. Its final report
(flow extraction, not sign-off):

========================================  ==========
Figure                                    C10
========================================  ==========
Setup WNS at SS                           -2.9 ps
Hold WNS at FF                            +4.8 ps
Setup miss                                ``m_res_tready`` to
                                          ``u_result_drain.read_column[1]_reg``,
                                          behind a hold cell (HB4, 110 ps)
========================================  ==========

3. Flat timing on the flow's netlists, F2-flow
==============================================

``make check-flat-flow``: both levels' final netlists and extracted
parasitics, each tile by its instance, one corner a session.

==========  ==========  ==========  ===============  ==========
Corner,     Setup WNS   Hold WNS    Insertion        Skew
mode
==========  ==========  ==========  ===============  ==========
SS func     -16.2 ps    +21.5 ps    546.5 ps         87.0 ps
SS shift    +234.7 ps   +21.5 ps    546.5 ps         87.0 ps
FF func     +174.0 ps   +4.7 ps     408.5 ps         74.7 ps
FF shift    +532.6 ps   +4.7 ps     408.5 ps         74.7 ps
==========  ==========  ==========  ===============  ==========

The clock's insertion and skew are inside the requirements' 595 ps and
100 ps at SS for the first time: F1 (tile T2 in cluster C4) read
644.9 ps and 118.2 ps. The latest flip-flop is a top register of the
weight ingress (``g_wgt[3].u_wgt_ingress.wgt_data[90]_reg``) and the
earliest the result drain's ``m_res_tdata[98]_reg`` at 459.5 ps. The
setup misses at SS are input ports (``m_res_tready``, ``s_act0_tvalid``)
whose budgets count from the flat mean arrival, which the tiles' flip-
flops raise above the top's own mean; the cluster timed alone reads
-3.1 ps on the same port (SC2).

4. Cluster sign-off SC2
=======================

``signoff run signoff/mxu_cluster.toml -j 12 --record`` on C10 to GDS
(commit ``1536739`` with the finish fix, 32 min):

::

    SIGNOFF FAIL mxu_cluster (not signed off): 22 passed; failed: macros, drc, lvs, slack, clocks;
      open: routing, electrical; not applicable: frozen, antenna, rebuilt, faults, record

==============  ================================================================
Check           Finding
==============  ================================================================
drc             passes; fails only because the pending row of SC1's markers
                is no longer needed (331,098 markers in the 18 rules that
                stock blocks break too are not judged; 336 of 1,677 windows)
lvs             passes; the pending row of SC1's 119 shorts is no longer
                needed
clocks          passes; the pending row of SC1's 55 slow clock pins is no
                longer needed
slack           hold met in both modes at FF (+4.8 ps, against -17.7 and
                -91.4 ps in SC1); setup -3.1 ps on two endpoints behind
                ``m_res_tready`` (TNS -4.0 ps)
macros          the tile's full abstract differs from the one the layout was
                made with in its M5 obstructions: the cluster is laid out with
                the routing abstract, which keeps only the exact M5 shapes near
                the tile's edges and clock pin while the cluster's floorplan
                blocks M5 over the rest. The configuration now names the
                routing abstract; a trial run of the check alone passed (7 of 7)
electrical      107 pins above 320 ps at SS, up to 4.45 ns, all on the net of
                ``test_mode`` and the nets behind its 36 loads
routing         two spacing breaks beside the tile driver net
                ``clock_tile_r0_c1_net``: M6 at (106.951, 360.368) um against
                ``net14124``, M7 at (147.440, 360.144) um against
                ``wgt_data[737]``
==============  ================================================================

The slew misses of SC1 were recorded then as nets that the router had
left shorted or open. SC2, on a route with no marker, shows their real
cause: ``test_mode`` is held constant by case analysis in both modes, so
``buffer_ports`` at the tree stage gave it no buffer, and the stage then
held every port net with dont_touch. The port's net ran unbuffered from
the south-east corner to all four ingresses and the reset logic, and
``repair_design`` never touches a net driven by a port. The ECO stage
now puts a buffer beside each input port whose net still reaches more
than one load, before its ``repair_design``, and after hold repair sizes
cells once more for setup (no buffers, no buffer removal), against the
hold cell's setup cost at ``m_res_tready``. Section 5 gives the two ECO
runs made on C10's route with these changes.

5. ECO runs C10-E2, C10-E3 and C10-E4
=====================================

Both start from C10's routed database (``5_3_route.odb``) and run the
whole ECO stage again, function pass then shift pass.

C10-E2 put the buffer at ``test_mode`` and left the rest to
``repair_design``, with a setup margin of 10 ps for the sizing pass. Its
function pass read, on its own estimate after repair, setup +18.2 ps at
SS, hold +5.1 ps at FF and no slew miss; the extracted route after it
read 118 slew misses and the shift pass changed 3 cells. The final
report then read setup -2.8 ps at SS on the same ``m_res_tready`` path
and ``test_mode``'s loads at up to 7.5 ns: ``repair_design`` reads no
wire on a net that the ECO has not routed yet, so it saw the buffer's
new net as short and left it, and the BUFx4 drove the 400 um net worse
than the port's modelled driver had. The estimate's 21 ps of setup over
the extracted route defeated the 10 ps margin in the same way.

C10-E3 builds the tree itself: the loads are halved along the longer
side of their box until a group spans at most 40 um, each group and each
join gets a BUFx4 at its centre, and every hop longer than 80 um gets
repeaters on the way. On C10's route with placement parasitics this put
in the buffer and 44 repeaters ahead of the 36 loads, with at most
104 ps of slew at SS at any of them. The sizing pass after hold repair
now keeps a 30 ps setup margin. The function pass's detailed route did
not converge: 4,796, 456, 5,385, 867, 730, 398, 380 markers, then 370
to 371 for more than fifty passes (132 shorts on M3 and 42 on M2 among
them, ``logs/5_4_eco_func.log``), and it was stopped. The tree's joins
and hops stood at the centres of the loads' boxes, over the tile array,
so the legalizer put those repeaters into the tile channels, whose
tracks the route already fills.

C10-E4 keeps the repeaters out of the array: they stand at most 80 um
apart along a path through the south strip, up the west margin and along
the north margin, where ``test_mode``'s loads lie, and each load hangs on
the nearest. On C10's route with placement parasitics this put in the
buffer and 13 repeaters, with at most 120 ps of slew at SS at any load.

E4's function pass routed 2,633 nets again and its detailed route ended
with no marker after seven passes (4,422, 454, 322, 24, 10, 10, 0). On
the extracted wires the shift pass then read no slew miss (E2: 118) and
hold -12.0 ps at FF in shift, which it repaired with 4 cells (+5.4 ps on
its estimate), again with no marker. The final report read setup
-4.6 ps at SS on the same ``m_res_tready`` path, hold +5.1 ps at FF and
no slew, capacitance or fanout miss. The ECO's own estimate had read
+30.8 ps after its sizing pass: the path runs through cells that the
ECO did not touch, and the estimate and the extracted route disagree by
35 ps there, so a margin in the ECO cannot be relied on.

6. Setup by threshold voltage at finish
=======================================

The last setup misses are mended on the final extracted wires, in a
session of its own after the finish stage (``cluster_final_timing.tcl``),
by swapping the LVT cells of the failing paths to their SLVT twins. The
twins have the same outline and pins, so no wire moves and the
extraction stands; a cell is swapped only while every pin of it keeps
10 ps of hold slack, and hold cells, flip-flops and clock gates are left
alone. The database, DEF and netlist are written again from that
session, which runs no extraction of its own (the ECO stage found that
an extraction drops the router's patches from a database written after
it).

On E4 it swapped five cells, all on the ``m_res_tready`` paths of the
result drain: setup went from -4.6 ps to +18.7 ps at SS (TNS 0), hold
stayed at +5.1 ps at FF, and the SLVT count went from 8,605 to 8,610
(fill included). Sign-off run SC3 reads this database.

7. Cluster sign-off SC3
=======================

``signoff run signoff/mxu_cluster.toml -j 12 --record`` on C10-E4 with
the finish swap (commit ``e11d294``, 34 min, CI's clean clone of the
same commit beside it):

::

    SIGNOFF FAIL mxu_cluster (not signed off): 28 passed; failed: routing;
      not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6500.7 wire_length_um=1.0599e+06 power_mw=140.73
             setup_slack_ns=0.018423 hold_slack_ns=0.005048 timed_endpoints=58063

Every check but one passes, among them DRC, LVS, electrical (no slew,
capacitance or fanout miss), slack in both modes at every corner,
clocks, IR drop and the tile abstract. The one left is the routing
check's two spacing breaks of SC2, at the same places: beside
``clock_tile_r0_c1_net``, on M6 at (106.951, 360.368) um against
``net14124`` and on M7 at (147.440, 360.144) um against
``wgt_data[737]``. They come from C10's detailed route, which reported
no marker, and no ECO touched them. The check holds the nets of a
non-default rule to the LEF's spacing; the likely cause, not checked
yet, is that the LEF's spacing for the rule's 0.16 um wire exceeds what
the router kept beside it. The row stands in ``signoff/pending``.

Worst paths (``timing/MODE/CORNER`` of the run):

=============  ========  ==============================================
Check          Slack     Path
=============  ========  ==============================================
Setup, func,   +18.4 ps  ``m_res_tready`` to
SS                       ``u_result_drain.u_port_gate.u_icg``
Setup, shift,  +234.7    ``u_ring_node.image_blocks[0]_reg`` to
SS             ps        ``u_sequencer.passes_left[4]_reg``
Hold, func     +5.0 ps   ``s_wgt3_tvalid`` to
and shift, FF            ``g_wgt[3].u_wgt_ingress.beat_count[8]_reg``
=============  ========  ==============================================

8. Flat timing F2
=================

``make check-flat`` on the sign-off netlists and parasitics of SC3 and
ST6, each tile by its instance, one corner and mode a session:

==========  ==========  ==========  ===============  ==========
Corner,     Setup WNS   Hold WNS    Insertion        Skew
mode
==========  ==========  ==========  ===============  ==========
SS func     +3.8 ps     +21.3 ps    566.6 ps         86.7 ps
SS shift    +234.7 ps   +21.3 ps    566.6 ps         86.7 ps
FF func     +176.9 ps   +4.7 ps     426.4 ps         74.5 ps
FF shift    +532.6 ps   +4.7 ps     426.4 ps         74.5 ps
==========  ==========  ==========  ===============  ==========

All four sessions pass. The clock's insertion (566.6 ps) and skew
(86.7 ps) at SS meet the requirements' 595 ps and 100 ps; the latest
flip-flop is ``g_wgt[3].u_wgt_ingress.wgt_data[90]_reg`` and the
earliest ``u_result_drain.m_res_tdata[98]_reg`` (479.9 ps). Against F2-f
the clock reads 20 ps later throughout with the same spread; the ECO
stage routes again the small nets of every cell near a new one, clock
leaf nets among them, which is the likely cause (not checked).
Flat hold inside the tiles (+4.7 ps at FF) equals the tile alone.
