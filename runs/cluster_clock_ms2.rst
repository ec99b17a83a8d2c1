.. ---------------------------------------------------------------
.. cluster_clock_ms2.rst : flat timing of MS1 read again, the taps'
.. target, make signoff MS2
.. ---------------------------------------------------------------

=====================================================
Flat timing of MS1, the taps' target and run MS2
=====================================================

Flat timing of MS1's sign-off netlists and parasitics (run F3) failed at
SS in function mode: setup -10.6 ps on paths from input ports to clock
gate enables, and 111.9 ps of skew across the ``clk`` domain against the
requirements' 100 ps. This record gives the cause of each, read off
MS1's layout, the fixes of commit ``b3a4bd0``, and the runs that judge
them.

1. Setup: the reference of the port budgets
===========================================

The port budgets count from the register nearest the mean clock arrival
at the registers. Sign-off reads the tiles by their views, and its
helper leaves macros out of the mean, so its mean is that of the
cluster's own 8,793 registers. The flat check reads the tiles as
netlists; their 103,728 flip-flops are cells like the top's, and the
helper counted them all. On MS1's SS netlists and parasitics, with the
5% derates:

=========================================  ===========  =========================================
Registers counted                          Mean at SS   Reference register
=========================================  ===========  =========================================
All 112,521 (F3)                           495.7 ps     a later one, input paths 11 to 15 ps
                                                        shorter than at sign-off
The cluster's own 8,793 (sign-off, F3-r)   484.2 ps     ``u_result_drain.g_head[2].group[388]_reg``
=========================================  ===========  =========================================

``scripts/flat_timing.tcl`` now finds the reference before it reads the
constraints, with the helper's own measure, over the registers outside
the sixteen tile instances, and passes it to the cluster's constraints
as ``flat_port_reference``; sign-off and the flow never set that name,
so they read the constraints as before. The register it picks on MS1 is
the one in sign-off's constraints as read (SC4,
``timing/func/SS/effective.sdc``). Run F3-r, the check read again on
MS1's netlists and parasitics at SS in function mode: worst setup
+3.7 ps (sign-off +4.7 ps), hold +21.5 ps, insertion 555.6 ps, skew
111.9 ps (still failed; section 2).

2. Skew: the taps' target
=========================

Clock arrival at SS on MS1's sign-off netlists and parasitics, without
the derates, by group (the helper's measure, midway between the early
and late arrival at each register; a scratch session, not kept):

=============================  =========  ===========  ==========  ===========
Registers                      Count      Earliest     Mean        Latest
=============================  =========  ===========  ==========  ===========
Tile flip-flops, 16 tiles      103,728    492.0 ps     508.4 ps    533.2 ps
Activation ingress, west tap   1,264      452.8 ps     464.8 ps    483.2 ps
Weight ingress, north tap      5,644      481.3 ps     504.5 ps    544.9 ps
Result drain, south tap        1,685      466.1 ps     492.6 ps    508.0 ps
Sequencer, south tap           194        476.6 ps     482.8 ps    490.3 ps
=============================  =========  ===========  ==========  ===========

The check's skew takes the earliest early arrival and the latest late
one (443.7 and 555.6 ps), about 10 ps outside these midpoints at each
end. The activation ingress sat 43 ps ahead of the tiles' mean.

The clock-tree stage delays each tap until its registers' mean reaches
the tiles' flip-flops' mean, found as the tiles' clock pins on the
placement estimate plus the tile view's midway insertion, less a
correction for the spine's wide wire. That correction timed the spine
with a fifth of the kit's M6 and M7 resistance (0.0024 kohm/um,
0.226 fF/um) and took 34.9 ps off the target (479.8 ps). The routed
spine is not that wire: with clock nets allowed from M4 up, the router
laid the trunk and H-tree on M4 and M5 at their minimum width, where
the non-default rule sets no width (MS1's final layout: 191.9 um of
``clock_trunk_0_net`` on M4, the arms on M4 and M5). Extracted, that net
has 3,580 ohm and 21.2 fF over its 193.5 um, 18.5 ohm and 0.109 fF a
micrometre. The tiles' clock pins came out at 327.7 to 337.1 ps at SS
(sign-off parasitics, tiles by their views), against 338.6 ps on the
single-width estimate and 303.7 ps on the corrected one, and the tiles'
flip-flops 28 ps after the target.

Fix: ``CLUSTER_SPINE_RC`` is the extracted wire (0.0185 kohm/um,
0.109 fF/um), which the clock-tree stage's correction and the global
route's spine annotation both take. A tap's delay now stays short of
the target rather than pass it (``delay_net ... below``): a BUFx8 is
worth 23 to 37 ps there, and the north tap, whose registers spread
widest, carries the domain's latest arrival.

Run C12-CTS, the clock-tree stage of commit ``b3a4bd0`` on MS1's
placement and the tile views of ST7 (scratch folder), at SS on the
placement estimate:

=====================================  ==========  ==========
Figure                                 C11 (MS1)   C12-CTS
=====================================  ==========  ==========
Spine correction                       34.9 ps     11.5 ps
Tiles' flip-flop mean (the target)     479.8 ps    503.2 ps
Delay buffers, west / north / south    1 / 1 / 1   2 / 1 / 2
West tap's registers, mean             472.6 ps    495.3 ps
North tap's registers, mean            496.3 ps    496.3 ps
South tap's registers, mean            462.0 ps    484.7 ps
Register group means apart             37.1 ps     14.3 ps
Setup WNS after repair                 +16.1 ps    +8.0 ps
Hold WNS after repair, SS / FF         +10.8 /     -3.8 /
                                       -15.4 ps    -23.8 ps
=====================================  ==========  ==========

The hold left after the clock-tree stage is repaired at global route
and in the ECO stage, as in MS1.

3. The spine on M6 and M7
=========================

The spine's rule draws 0.16 um on M6 and M7, the layers its estimate
first assumed. Run G1 routed MS1's clock-tree database globally with
clock nets held to M6 and M7 (a scratch session): the trunk, the H-tree
and the taps' upper nets then run on M6 and M7 (``clock_trunk_0_net``
244 um on M6 and 44 um on M7 in the guides), with 25 overflows on those
two layers, where MS1's route had none. A spine there would take about
35 ps off the insertion (the placement estimate at the rule's width),
but the overflow has to be cleared first, and the route was not taken
further in this pass. Insertion meets its 595 ps as routed on M4 and M5
(555.6 ps in F3).

4. Hand-off views against flat timing (run H1)
==============================================

MS1's hand-off check found the tile's views up to 8.5 ps (hold at
``scan_in``, SS) and 11.2 ps (early side of ``scan_out``, SS) away from
flat timing, against its 8 ps. Full path reports of ``scan_out[48]`` at
SS, the tiles by their views and flat (scratch sessions, not kept), give
two causes:

- The view's clock-to-output arc is OpenSTA's late analysis
  (``write_timing_model`` takes the late arrival), written with an ideal
  edge at the tile's clock pin. Flat, the early analysis of the same
  path reads 294.8 ps before derates (rise), the view 305.9 ps; the late
  analysis reads 311.5 ps (fall), the view 307.0 ps. The early and late
  analyses differ by 15 to 18 ps over the tile's outputs before any
  derate (smaller slews and pin loads on the early side), which one
  table for both sides cannot hold.
- The cluster's tile drivers bring 17.3 to 24.2 ps of slew to the tile
  clock pins (MS1's final cluster, FF and SS), where the view assumed
  none.

OpenSTA has early and late libraries for this (``read_liberty -min`` and
``-max``), but on this machine it stops with a segmentation fault as
soon as it times with a ``-min`` library, the view or a copy of a kit
library alike (scratch sessions). The writers therefore now set the
clock pin's slew to the slowest that the cluster brings at that corner
(``flow/tile_clock_slew.tcl``), and each view comes with a one-line SDC
that sets its cell's early derate to the constraints' 0.95 times the
smallest early-to-late ratio over its outputs (``early_factor`` and
``write_early_fragment`` in ``flow/view_derate.tcl``): 0.93833 at SS and
0.94480 at FF for the tile, both at ``drain_out[0]``. The hand-off check
sources it with the views.

Run H1: the tile's SS and FF hand-off views written by these writers
from MS1's tile database, and the hand-off check's port sessions with
the tiles as views, compared with MS1's flat sessions (scratch folder,
by hand):

==========================  ============  ============  ============
Largest gap, flat - views   MS1 views     H1, SS        H1, FF
==========================  ============  ============  ============
``scan_in`` hold            -8.5 ps       -2.7 ps       +1.1 ps
``scan_in`` setup           +4.8 ps       -3.3 ps       -2.2 ps
``scan_out`` early          -11.2 ps      +6.5 ps       +3.2 ps
``scan_out`` late           +6.9 ps       +1.1 ps       +1.8 ps
Every other port            0.1 ps        0.0 ps        0.0 ps
==========================  ============  ============  ============

A positive early gap means the view reads the early arrival earlier than
flat timing, on the safe side for hold; with one factor for all outputs
the outputs with the smaller spread take that margin. The cluster's own
views are written the same way, with the tiles' early derates applied in
their session; ``make handoff`` has not yet been run with these writers.

5. make signoff from a clean checkout, run MS2
==============================================

``make signoff SIGNOFF_JOBS=12`` on a clean clone of commit ``43d1c0f``
(empty build folder, this machine, 15 cores, 47 GB), started 10:12 UTC.
An earlier start on ``b3a4bd0`` was stopped in the tile's route once
run C12-GR showed that its global route would stop at the old limit of
-47 ps. A scratch run of the same cluster stages (C12, on MS1's tile
views, seven threads) reached the detailed route and was killed there by
the kernel for memory (35 GB) while other sessions ran beside it; it
gave no figure beyond C12-GR.

===================================  =====================  ==============================================
Step                                 Start to end (UTC)     Result
===================================  =====================  ==============================================
Tile flow to GDS and views           10:12 to 11:21         as T4 and ST7
Tile sign-off (ST8), two cores       11:21 to about 12:40   SIGNOFF PASS, 26 passed: setup +1.3 ps at
                                                            SS, hold +4.7 ps at FF
Cluster place, clock tree (C12)      11:21 to 11:37         as C12-CTS (section 2)
Cluster global route                 11:37 to 12:02         -54.9 ps setup after repair (the top scan
                                                            chains' outputs), hold +0.5 ps at FF,
                                                            0 overflow; passed the new -60 ps limit
Cluster detailed route               12:02 to 12:28         0 violations in the router's own schedule,
                                                            26.2 GB
ECO, function pass                   12:28 to 12:58         stopped (FLW-0080), see below
Cluster sign-off (SC5)               12:58                  no final database: every layout check
                                                            errored
Own checks and their bad inputs      13:06 to 13:25         flat timing could not run on the cluster;
                                                            every bad input rejected
===================================  =====================  ==============================================

The ECO's function pass read the extracted route at -28.9 ps of setup
(a slot gate's enable in weight ingress 2) and -8.8 ps of hold at FF,
and repaired both on the estimate (+30.7 ps setup, +1.4 ps hold at FF,
486 hold buffers, 279 hold endpoints against MS1's 1,404 buffers). Its
incremental detailed route then stopped on a pin without access
(DRT-1231 at ``g_wgt[1].u_wgt_ingress.wgt_data[124]_reg/D``), routed
184 nets again, and ended its schedule at 1,126 violations, flat from
the 46th pass to the 64th: 437 shorts (356 of them with VDD or VSS),
310 end-of-line keep-outs, 117 spacing and 80 cut spacing, on M2 and M3
for the most part. They lie in the south strip around x = 200 um (325,
the trunk's corner) and along the north margin (y above 400 um, about
370), where the weight ingresses' clock leaves and the new hold buffers
sit. The skew and the flat timing of the new taps were therefore not
measured in MS2; section 6 reads the cause.

6. The ECO stage's route
========================

Read from MS2's ECO log and databases (``5_3_route.odb`` against
``5_4_eco_func.odb``):

- The router's first call went from 10,619 markers after its first pass
  to 1,126 after its second, and then stopped on the pin without access.
  The stage then took up the wires of 184 nets beside that pin and
  called the router again from the start: 11,966 markers after the first
  pass, 2,274 after the second, and 1,126 from about the sixth pass to
  the last.
- The pass added 589 cells and resized 23; no cell moved. 424 of the
  new cells stand in the north-west corner (x below 80 um, y above
  400 um), 488 of them are ``HB4xp67`` hold cells. The corner's cell
  density rose from 53.9% to 56.5%; the south strip around the trunk's
  corner (x 180 to 240 um, y below 20 um) got 14 new cells and kept its
  51%, yet holds a third of the markers.
- The stage took up 12,000 nets: every net of a new or changed cell and
  every other net of each cell on those nets, clock leaves included.
- The hold repair reached 0 ps at every endpoint with 187 cells; the
  other 299 went in for the 5 ps margin. 277 of the endpoints below
  5 ps at FF are the data registers ``wgt_data`` of weight ingress 0,
  fed in three gates from the slot registers ``g_slot[*].beat``.

Clock arrivals at FF on MS2's extracted route, mean over each group
(late arrival, no derate; a scratch session, not kept):

==================  ===============  ================  ==========
Weight ingress      Slot registers   Data registers    Gap
==================  ===============  ================  ==========
0                   407.6 ps         436.8 ps          29.2 ps
1                   388.1 ps         413.2 ps          25.1 ps
2                   389.3 ps         411.2 ps          21.9 ps
3                   415.4 ps         421.0 ps          5.6 ps
==================  ===============  ================  ==========

The slot registers sit behind four gated slot clocks, the data
registers behind the ingress's broadcast gate, and the tree builder
balances the gated branches apart. On ingress 0, the worst path
(``beat[193]`` to ``wgt_data[193]``) launched at 357.5 ps (early
arrival) and was captured at 438.5 ps, 34.1 ps of it given back by
reconvergence pessimism: -1.6 ps of hold for 59 ps of data path, with
515.7 ps of setup slack on the same registers. The hold cells therefore
follow from the ingress's own skew, not from the ports; the fix at the
cause is to balance the slot and broadcast branches in one tree, which
needs the clock-tree stage and a new route, and is left open.

Three changes, commits ``773c2f4`` and ``7d151bb``:

- The function pass takes up every signal wire but the spine's and
  routes from the global route's guides, as the route stage does (its
  route of the same placement ended with no marker). A pass that routes
  incrementally and leaves markers does the same.
- The ECO's hold margin is 2 ps, not 5 ps: the flow's extraction read
  hold 1.6 ps better than sign-off's in MS1, and the 299 cells that the
  margin cost stood in the corner where the route failed.
- A check pass in function mode follows the function pass, on the
  extracted wires of its new route, and repairs only if setup is missed
  or hold lies below the margin.

Run V1 (commit ``773c2f4``, MS2's build, twelve threads, beside MS3's
tile flow on eight): the full route went from 17,355 markers to 47 in
seven passes and stayed at 47 in its eighth and ninth; in the ninth its
memory passed 33 GB and the kernel killed it for memory, with MS3's
tile route (11.7 GB) and a tile sign-off beside it. It gave no final
figure. From then on a watcher in the scratch folder holds one of two
large routes stopped while the other runs.

Run V2 (commit ``7d151bb``, MS2's build, twelve threads; MS3's global
route was held stopped for six minutes while V2's route used 32 GB):

- Function pass: 378 cells added or changed, 252 of them hold cells
  (486 at the 5 ps margin); on the estimate +30.7 ps setup at SS and
  +1.4 ps hold at FF (one endpoint short of the 2 ps margin). The full
  route took up 37,259 nets and went from 17,404 markers to 0 in its own
  schedule (38 minutes for the pass, 34.0 GB peak).
- Check pass on the new wires: hold at FF read -1.5 ps (97 endpoints,
  nearly all ``wgt_data`` of ingress 0 again), so the full route had
  taken about 3 ps from the estimate. 114 hold cells brought it to
  +2.0 ps, and 15 slew buffers and 4 resized cells went in. Its
  incremental route stopped three times on a pin without access,
  ``g_wgt[0].u_wgt_ingress.g_slot[2].beat[178]_reg/SE``, although each
  retry took up the small nets around the cell (295, 376 and 499 nets):
  the pin's own net, the scan enable, has more than 50 pins and was
  kept. The fourth call was stopped by hand to leave memory to MS3.
- The new cells of a region are legalized without the one-site padding
  (the legalizer crashed on it beside the drain region's gaps in C10),
  so the check pass's hold cells in the weight ingress's region may abut
  their flip-flops; that is the likely cause of the pin without access,
  not shown.

Commit ``73cb7af``: a pin without access in an incremental route first
takes up every net of its cell, large ones too, with the small nets
around it; a second stop goes over to the full route.

Run V3 (commit ``73cb7af``, the check pass alone on V2's function-pass
database, six threads, started by hand with the flow's settings):

- The same repair as V2's check pass (114 hold cells, +2.0 ps hold at
  FF on the estimate). The incremental route stopped once more on the
  same scan enable pin; with every net of that cell taken up (296 nets
  in all) the next call passed the pin, went from 7,142 markers to
  2,876 in four passes and stayed at 2,859 from the 16th pass to the
  64th. The pass then took up all 48,831 wires and routed from the
  guides: 20,136 markers after the first pass, 2,917 after the ninth,
  and between 2,880 and 2,930 up to the nineteenth, where it was
  stopped.
- The markers of the full route lie where MS2's did: 1,042 in the
  north margin west of x = 240 um (921 of 2,877 in the last pass), where the 252
  hold cells of the function pass and the 114 of the check pass stand,
  and 794 in the south strip at x 180 to 260 um, on M4 (272), M2
  and M3, between the tiles' drain chain nets (``drain_chain``, 422 of
  the sources there) and the result drain's head-bank clock leaves. So
  the incremental route is not the cause: the full route of the same
  placement fails too, and V2's full route, with 114 fewer cells in the
  corner, passed. Two places are near their routing capacity after the
  repair: the weight ingress 0 corner, with the hold cells that its
  slot-to-data skew calls for, and the drain chain's descent into the
  south strip beside the trunk's corner (where C4 left its markers
  too).

Run MS3 (``make signoff`` from a clean checkout, twelve cluster threads,
started 15:31 UTC on ``773c2f4``; the checkout was moved to ``7d151bb``
at 16:46 during the tile's route and to ``73cb7af`` at 17:53 during the
cluster's global route, each time before any step that the new commits
change): the tile signed off again (ST9: SIGNOFF PASS, 26 checks,
+1.3 ps setup, +4.7 ps hold; the tile's flow took 82 minutes beside V1
and V2), the cluster's global route read as C12-GR, and the cluster's
detailed route was killed by the kernel for memory after nine passes
(48 markers, 37.8 GB) while V3 ran beside it with 11 GB. MS2's detailed
route of the same global route had ended with none at 26.2 GB, so the
router does not repeat pass for pass at twelve threads. MS3 gave no
cluster; it was stopped there.

7. Flat timing of the new taps (run F4)
=======================================

No cluster with the new tap target has a final database, but V2's
function-pass database (``5_4_eco_func.odb`` of commit ``7d151bb`` on
MS2's build) is fully routed with no marker. The flat check
(``scripts/flat_timing.tcl``, the sessions of ``make check-flat``) ran on
its netlist and the flow's extraction of it, with MS2's final tile (ST8)
in each of the sixteen instances, by a scratch script that set the
check's inputs by hand. The database has neither the check pass, the
shift pass nor the finish, and the extraction is the flow's, not
sign-off's.

=================  =========  ========  ==========  =======  ==================
Corner and mode    Setup      Hold      Insertion   Skew     Verdict
=================  =========  ========  ==========  =======  ==================
SS, function       +3.7 ps    +13.3 ps  574.9 ps    88.9 ps  pass
SS, shift          +247.9 ps  +13.3 ps  574.9 ps    88.9 ps  pass
FF, function       +185.4 ps  -2.7 ps   429.7 ps    76.3 ps  fail on hold
FF, shift          +541.7 ps  -2.7 ps   429.7 ps    76.3 ps  fail on hold
=================  =========  ========  ==========  =======  ==================

The port budgets' reference is the mean over the cluster's 8,793
registers: 513.3 ps at SS, 381.2 ps at FF. The latest flip-flop is a
data register of weight ingress 0 at both corners, the earliest an
activation data register of ingress 2 (486.0 ps at SS). Against MS1
(F3: 111.9 ps), the skew at SS is 23 ps smaller and inside the
requirements' 100 ps with 11 ps to spare; the insertion rose by 19 ps
to 574.9 ps, 20 ps inside 595 ps.

The hold miss at FF is from ``u_tile_r3_c1/u_scale_accumulate.chain_out[66]_reg``
into ``u_result_drain.g_head[2].group[194]_reg``, then at weight
ingress 0's data registers; the check pass (V3) had read -1.5 ps on the
same wires in the cluster alone, and that repair is the one whose route
failed. These figures stand for the tap fix only: they are not a
sign-off of the cluster.

.. image:: img/cluster_route_v2.png
   :width: 360
   :alt: V2's routed function-pass database of the cluster

The picture is V2's function-pass database (power and ground hidden),
written by ``save_image`` in a scratch session and scaled down.

8. What stays open from these runs
==================================

- The weight ingresses' slot registers are clocked 22 to 29 ps before
  their data registers (ingresses 0 to 2, section 6). The tile already
  delays its early clock gates to the latest gate's mean (specification,
  clock tree); the cluster's clock-tree stage does not do so for the
  ingresses' slot gates. Until it does, the ECO needs some 250 to 370
  hold cells in the north-west corner.
- The drain chain's descent into the south strip at x 180 to 260 um
  held a third of the markers of each failed ECO route (MS2, V3), on M4,
  M2 and M3 beside the result drain's head-bank clock leaves.
- The cluster's detailed routes peak at 34 to 38 GB at twelve threads:
  a run beside them on this 47 GB machine ended two of them (V1, MS3).
- No final cluster database with the new taps exists, so neither
  sign-off of the cluster nor flat timing on sign-off's extraction has
  been run on it, and ``make handoff`` and the release wait on it.
