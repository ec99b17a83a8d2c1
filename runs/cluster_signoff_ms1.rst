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
  the derates take (13 to 25 ps on the tile's inputs at SS); the scan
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
