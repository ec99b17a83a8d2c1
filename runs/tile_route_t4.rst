.. ---------------------------------------------------------------
.. tile_route_t4.rst : tile clock tree rebuilt, routed and signed off
.. ---------------------------------------------------------------

===============================================
Runs T3 and T4: tile clock tree, ST4 and ST5
===============================================

Both runs start from the placement of P1, rebuilt from the frozen RTL
(commit ``20083e9``, identical netlist), on eight threads. T3 built the
tree from SLVT buffers at most 40 um apart, swapped the 67 clock gates to
their SLVT twin (``ICGx2_ASAP7_75t_SL``), split clock leaves above 45 ps
at SS, and repaired slew with a 25% margin and hold with 8 ps. T4 added
the clock-gate balancing of ``flow/clock_gates.tcl``. T3 was stopped in
detailed routing once T4's clock-tree stage had shown the better tree.

1. Cause
========

A dump of the T3 tree on the global routes grouped each register under
the clock gate above it. The registers behind one gate lay within about
15 ps of each other, while the gates' means spread from 176 to 231 ps at
SS. The tree builder balances the gates as sinks of the upper tree and
leaves the subtrees below them unbalanced, so the tile's skew was the
spread between gates, not within them. T4 measures each gate's mean after
the tree is built and puts ``BUFx2_ASAP7_75t_SL`` buffers (19.8 ps each at
SS) at the clock pin of every early gate, at most six a gate, rounded
down past a quarter step so that no gate ends far beyond the latest.

::

    clock gates: 67, group means 170.9 to 207.3 ps at SS
    one BUFx2_ASAP7_75t_SL at a gate's clock pin: 19.8 ps
    23 delay buffers at 20 gates, group means now 192.9 to 213.3 ps at SS

2. Figures
==========

The stage summaries read as follows, at SS unless marked. T2 is the
route of the first full pass (``tile_route_t2.rst``).

=================================  ===========  ===========  ===========
Figure                             T2           T3           T4
=================================  ===========  ===========  ===========
Insertion, tree as built           220.4 ps     193.0 ps     193.0 ps
Skew, tree as built                35.1 ps      37.8 ps      37.8 ps
Skew, gates balanced (placement)   n/a          n/a          24.0 ps
Insertion, global route            240.1 ps     211.2 ps     220.3 ps
Skew, global route                 50.7 ps      51.7 ps      40.1 ps
Setup after repair, global route   +52.3 ps     +44.9 ps     +50.6 ps
Hold after repair at FF            +4.5 ps      +8.0 ps      +8.0 ps
Router violations                  0            not routed   0
Setup, routed                      +1.1 ps      n/a          +1.3 ps
Hold at FF, routed                 +1.0 ps      n/a          +4.7 ps
Insertion, routed                  258.5 ps     n/a          206.7 ps
Skew, routed                       76.2 ps      n/a          31.4 ps
Insertion and skew at FF, routed   n/a          n/a          145.7, 32.4 ps
Cells without taps                 27,511       27,668       28,810
SLVT share                         0.8%         3.1%         3.5%
=================================  ===========  ===========  ===========

The route stage of T4 took 61 minutes (3,688 s); detailed routing fell
from 13,678 markers after its first pass to 17 after its sixth, held
there through the guide passes and ended with none. The insertion is
52 ps and the skew 45 ps below T2's, routed.

The worst setup path runs from ``u_control.read_sign_reg`` (ungated,
clocked at 204.0 ps) through the plane file's read select to
``g_row[1].g_column[1].u_array.plane_q[7]_reg`` (clocked at 171.1 ps),
+1.3 ps. Its longest stage is the 43-load select net of ``place1545``,
which reaches the far inputs 188 ps later. The worst hold path at FF is
the weight shadow shift from ``g_weight[0].u_weight_buffer.shadow_q[109]_reg``
to ``shadow_q[103]_reg``, +4.7 ps. Setup fell 49 ps from the global
route to the extracted wires, as in T2, so the setup margin of the
routing stage left little; the hold margin of 8 ps kept 4.7 ps.

3. Sign-off runs ST4 and ST5
============================

``signoff run signoff/mxu_tile.toml -j 4`` on T4 (ST4) passed every check
but three: clocks and electrical failed only because their rows in
``signoff/pending`` no longer matched a miss, and record because the
figures differed from ``runs/signoff.csv``. With the two tile rows
removed, run ST5 (``--record``, 16 minutes on four jobs, commit
``4b1eaac`` with the pending rows edited) signs the tile off::

    SIGNOFF PASS mxu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.001314 hold_slack_ns=0.004721 clock_latency_ns=0.188 clock_skew_ns=0.032
    port_skew_ns=0.011 clock_slew_ps=45.3 power_mw=8.116 ir_drop_pct=0.185 router_violations=0 drc_violations=0

Sign-off's clock latency is the mean arrival (188.0 ps at SS), its skew
32.4 ps. The tile holds 28,810 placed cells (24,252 from synthesis) at
67.7% of the core. Power at the workload is 8.12 mW, 2.35 mW of it in
the clock network.

4. Open
=======

* The setup margin of +1.3 ps is thin for flat timing; the plane file's
  select nets are the cause, and the clock of ``u_control`` (ungated,
  about 30 ps after the plane registers it feeds) is not balanced by the
  gate step.
* The split of clock leaves comes after the balancing (review DR-40).

Picture of the routed tile, without the supply grid:
``img/tile_route_t4.png``.
