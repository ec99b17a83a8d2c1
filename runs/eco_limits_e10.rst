.. ---------------------------------------------------------------
.. eco_limits_e10.rst : the two layout items of SC12 traced and mended
.. ---------------------------------------------------------------

===============================================================
Runs E9 to E10: slew on the global route's wires, and DRT-1231
===============================================================

MS8's cluster sign-off SC12 (``runs/release_ms8.rst``) failed two items
on the wires of the ECO's last route: 361.2 ps of slew at SS at
``u_result_drain.g_head[1].group[286]_reg/D``, driven by the tile pin
``u_tile_r3_c2/drain_out[30]``, and one M3 corner-spacing break. The
stage that was to route the slow net again (``flow/cluster_limit_route.tcl``)
stopped in runs LR1 to LR3 on pins without access. This record traces
the slew miss and the pin-access stops to their causes on MS8's
databases, and gives the runs of the mends.

1 The slew miss: a net taken round the south strip
==================================================

The total capacitance of ``drain_chain[158]`` in the SPEF of each stage
of MS8 (read from ``5_3_route.spef``, ``5_4_eco_func.spef``,
``5_4_eco_check.spef`` and ``6_final.spef``):

==========================================  ===========
After                                       Wire and pins
==========================================  ===========
the route stage's detailed route            12.0 fF
the ECO's function pass                     38.2 fF
the ECO's check pass                        37.9 fF
the ECO's shift pass (the final database)   38.6 fF
==========================================  ===========

The function pass's hold repair put ``hold31703`` on the net, at
(250.7, 23.9) um between the tile pin at (270.0, 26.0) um and the head
register at (218.6, 22.0) um; the buffer drives the same group's
registers of head banks 0 and 2. From then on the net's wire, as the
final DEF gives it, leaves the tile pin on M4 east to x = 289.7 um,
climbs on M5 to y = 112.5 um, crosses west on M6 to x = 224.8 um and
comes down on M7 to the register: about 270 um round, above the crowded
south strip. Each pass's global route gave that path and its detailed
route followed it.

No pass mended it. The check and shift passes read 358 ps there on the
extracted wires and take the SLVT twin of a driver in place, but a tile
is no cell to swap; their repair_design reads no wire at all (EST-0027:
the SPEF is no estimate to it, and it falls back on wire-load models),
so it saw nothing to buffer.

2 Slew and load on each pass's global route
===========================================

Commit ``712a94d`` had each pass call repair_design on the parasitics of
its own global route. Trial E9 (the ECO stage of ``712a94d`` on a copy of
MS8's build, from MS8's detailed route) stopped in its function pass:
repair_design could not follow the global route of a scan enable net
(RSZ-0074 at ``place18710/Y``, ``net18710``, 38 SE pins of weight
ingress 0: "found route to 1 pins, expected 38").

Commit ``c66671e`` mends the slew misses on those wires without
repair_design. After the incremental global route of its changes, each
pass estimates the parasitics of its global route, lowers the slew limit
by ``CLUSTER_ECO_GRT_SLEW_MARGIN`` (10%, to 288 ps) for what the detailed
route adds, and for each net with a pin over it leaves a net of the clock
tree to the tree stage, swaps the driver to its SLVT twin in place where
it has one, and otherwise puts a buffer beside the driver (1 um out from
the tile's edge nearest a tile's pin). The new cells are legalized alone
and their nets routed in the global route again, before the detailed
route.

Trial T9 ran the function pass of ``c66671e``'s first form to that step
on MS8's detailed route and stopped there: 16 slew misses on the global
route's wires, 14 drivers swapped, 2 buffers, and no miss after. The
tile pin itself was among the misses and was not found by its escaped
name; ``c66671e`` looks up a bus pin by its plain name too.

3 The pin-access stops (DRT-1231)
=================================

Incremental routes of the project have stopped on DRT-1231 ("Pin ...
does not have access point") at a pin of a cell that the route had not
touched: in the tile's T2 (``runs/tile_route_t2.rst``), in MS2
(``runs/cluster_clock_ms2.rst``) and MS4 (``runs/cluster_signoff_ms4.rst``),
in the rebuild of release 1.0 on a second machine
(``runs/release_ms7.rst``), and in LR1 to LR3 on MS8's finished cluster. The router's source says when: in its
first pass on kept wires, a box of the detailed router takes a cell pin
of a kept net from the net's wire ends that touch the pin's shapes in the
box, and it needs one of that pin's access points in the same box.

MS8's final DEF shows how that fails. ``net18786``, the scan enable net
of LR1's pin ``g_wgt[3].u_wgt_ingress.g_slot[1].beat[183]_reg/SE``, has
a zero-extension M2 end at (347.130, 410.085) um. That point lies on the
GCell line x = 347.130 um (609 GCells of 0.570 um, the edge of a box of
seven) and on the 1 um M2 bar of that SE pin, while the pin's access
point (read with ``pin_access`` in a session of its own: unchanged from
the route's) lies at (346.149, 410.013) um, in the box before the line.
``net18788``, at LR3's second pin ``g_slot[0].beat[192]_reg/SE``, is the
same. Of the cells in use, the D, SI and SE pins of SDFHx1 carry such
M2 bars (XNOR2x1's A and B have M2 shapes too), and each stop whose pin
the run records name was on one of those: SI and SE in the tile's T2, D
in MS2 and in the second machine's rebuild, SE in LR1 to LR3. Two stops
of T2 are recorded by cell alone.

``flow/split_pin_wires.py`` (commit ``6490c78``) reads a routed DEF and
the cell LEFs and names each net with a zero-extension M2 end on a GCell
line over an M2 shape of one of its own pins. On MS8's final DEF it
names 11 nets with 12 such ends, ``net18786`` and ``net18788`` among
them; of the 9,564 zero-extension M2 ends on M2 pin shapes in that DEF,
only those 12 lie on a GCell line. ``flow/split_pin_wires.tcl`` takes up
the wires of the nets it names; the limit route and the ECO's passes
that keep wires call it after their global route. The ECO's passes all
route from the guides, so it changes no result of the flow.

4 Run E10: the ECO stage again on MS8's detailed route
======================================================

E10 is ``make signoff`` in a fresh clone of ``c66671e`` whose build
folder was a copy of MS8's (``e9_build``); since each stage reruns only
when the content of its inputs changes, the tile flow, its views and the
cluster's stages up to the detailed route were taken as MS8 left them,
and the cluster's flow started again at the ECO stage (``eco.hash:
inputs changed``). The tile's sign-off ran again beside it (ST18:
SIGNOFF PASS, 26 passed, setup +6.6 ps and hold +4.7 ps, as ST16). The
three ECO passes, from each pass's summary:

=====  ==============================================  ==================================================
Pass   What the pass read and did                      Result
=====  ==============================================  ==================================================
func   on MS8's detailed route: setup +7.5 ps, hold    as MS8's function pass up to its repair (724 cells);
       -13.8 ps at FF, 126 slew misses                 then 16 slew misses on its global route's wires,
                                                       17 nets over 288 ps, 14 drivers swapped to SLVT,
                                                       3 buffers, no miss left; route from the guides
                                                       0 markers; 48 min, 33.3 GB
check  setup +9.8 ps, hold +5.7 ps at FF, 2 slew       1 driver swapped (MS8's check pass: 21 misses, 7
       misses on the function pass's wires             swaps and a buffer); one miss left at a tile's
                                                       input, ``u_tile_r3_c0/wgt_data[84]`` (327.9 ps),
                                                       under 288 ps on the global route's wires; 1 cell;
                                                       route from the guides 0 markers; 31 min, 32.8 GB
shift  setup +259.6 ps, hold -5.3 ps at FF, 48 slew    50 cells (5 hold buffers, 25 resized and 20 buffers
       misses (scan enable nets, 343 ps) on the        for slew); route from the guides ended its
       check pass's wires                              schedule at 1 marker, M3 spacing between VSS and
                                                       ``net18694``: the stage stopped (FLW-0080)
=====  ==============================================  ==================================================

The make run was stopped there, before the cluster's sign-off step
could read the copied MS8 database. The function pass's step did what
section 2 meant: ``drain_chain[158]`` now ends at a buffer beside the
tile and reads 10.4 fF in the function pass's SPEF (MS8: 38.2 fF), and
the check pass found 2 slew misses on the function pass's wires where
MS8's found 21. Each route from the guides still brings its own misses:
the check pass's route left 48 on the scan enable nets for the shift
pass, whose repair_design, on wire-load models, mends them before its
own route.

Commit ``e199a5f`` gives a pass whose route from the guides ends with at
most ``DRT_MARKER_LIMIT`` markers a second route in the same session, of
the signal nets at the markers and the nets split over their own pins
(7 here), with every other wire kept. The shift pass was run again by
hand with that script (E10-S, the make log's command line, on E10's
build, 48 min): its route from the guides repeated the single marker,
and the second route of ``net18694`` and 7 split nets, with every other
wire kept, went from 129 markers after its first pass back to the same
one, and the stage stopped (FLW-0080). The second route met no pin
without access.

The marker lies at the power grid. ``net18694`` is a scan enable net of
weight ingress 1, driven by a BUFx5. The marker, (149.760,
411.767) to (149.778, 411.781) um on M3, is on that net's wire beside the
VSS via stack that joins the M7 stripe at x = 149.440 to 149.984 um to
the rail at y = 411.741 to 411.759 um (its M6 pad spans 149.451 to
149.973 um); the net's nearest pin is the SE pin of
``g_wgt[1].u_wgt_ingress.g_slot[0].beat[164]_reg`` at (149.706, 412.357)
um. Why the router could not clear it twice, and why MS8's shift pass
routed the same region clean, was not read; the shift pass's 50 new and
resized cells lie in the weight ingresses, among others.

No final database of E10 exists: the finish was run by hand on the shift
pass's database with its one marker (run E10-F), to read the other
figures; section 6 gives them.

5 Run LR4: the limit route on MS8's finished cluster
====================================================

LR4 ran the limit route of ``239c481`` with the buffer fix of the next
commit on a copy of MS8's finished cluster, four threads, beside E10. It
found the one miss (361.2 ps at ``g_head[1].group[286]_reg/D``), put
``limit_route_buffer_1`` beside ``u_tile_r3_c2``, legalized it, and took
up the wires of 11 nets split over their own pins besides the buffered
net. Its detailed route passed the first pass, where LR1 to LR3 had
stopped on DRT-1231 at 70 to 90% of it, with no pin-access stop, and
stood at 254 markers after it. A watchdog then stopped it in its second
pass, as free memory fell below 5 GB while E10-S's route grew to 29 GB;
whether its route closes was not seen.

6 Run E10-F: the finish on the shift pass's database
====================================================

To read the other figures, the finish and its last timing were run by
hand (the make log's command lines, 6_final 80 s, 6_final_timing 61 s)
on the database that E10-S wrote before it stopped, with its one marker.
From ``6_final_summary.txt`` and ``6_final_setup.txt``:

==========================================  ================  ================
Figure                                      E10-F             MS8 (C17)
==========================================  ================  ================
Setup WNS at SS before the finish's swaps   -63.6 ps          +19.8 ps
Setup WNS at SS after them                  -6.9 ps (52       +19.8 ps (none)
                                            cells swapped)
Hold WNS at FF                              +4.4 ps           +4.4 ps
Hold WNS at FF, views' early side           +3.8 ps           +2.9 ps
Slew or capacitance misses                  0                 1
Worst register clock-pin slew               45.7 ps (SS)      45.7 ps (SS)
Router markers                              1                 0
==========================================  ================  ================

The three setup misses left all start at the input port
``s_act1_tvalid`` of activation ingress 1: the enable of its data clock
gate (-6.9 ps), ``s_tready_reg`` (-4.2 ps) and ``sets_left[5]_reg``
(-0.3 ps). The check pass read +9.8 ps of setup on the function pass's
wires. Each of the three paths now runs through ``hold32139``
(HB4xp67, 108.7 ps at SS on the worst one), a hold buffer that the
shift pass, which times shift mode alone, put on the port's net: it is
in the final SPEF and not in the check pass's. In shift mode the clock
gates are held open and the flip-flops take SI, so the hold checks that
the buffer mends there guard paths that shift mode does not use; the
shift-mode constraints still time them. The finish's own line in ``6_final_timing.log``
gave -662.6 ps after the swaps where the report, in a session of its
own, reads -6.9 ps; that line was not read further either.

The cluster's sign-off of E10-F (SC13, ``signoff run`` without
``--record``, 39 min on 8 cores, no lock beside the clone) gave SIGNOFF
FAIL, 24 passed::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row mxu_cluster:electrical: remove the row
    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.007616 ns (at least 0), s_act1_tvalid to
            g_act[1].u_act_ingress.u_data_gate.u_icg/ENA; 5 of 28801 endpoints miss, by 0.01471 ns in all
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row mxu_cluster:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row mxu_cluster:drc: remove the row
    FAIL  record       16 of 18 items passed
            fail excepted_endpoints: 622, recorded as 526 (within 0.02)
            fail wire_length_um: 1.077e+06, recorded as 1.0505e+06 (within 2.1e+04)

Hold (+4.4 ps at FF), LVS, IR, power (140.9 mW), clocks and the other
checks passed. So the slew miss and the spacing break of SC12 do not
come back on E10-F, and the one router marker that stopped the ECO
(M3 spacing beside the VSS via stack) is a break to neither sign-off's
routing check nor its DRC deck. The record items differ because the
layout changed and the run did not record. The only miss is setup at
``s_act1_tvalid``'s paths, by 7.6 ps.

So on E10 the slew item of SC12 is gone (no miss left, and
``drain_chain[158]`` at 10.4 fF), while the last pass's route left one
marker and the function mode's setup at the port lost its margin. What
the next build needs:

- no hold buffer from the shift pass on a functional input's path that
  function mode needs for setup: either the shift-mode constraints stop
  timing the D and clock-gate enable checks that shift mode does not use
  (an exception with its reason and proof), or the function mode is
  timed and mended after the shift pass, in a pass of its own (a session
  reads one mode's constraints);
- the cause of the router's marker beside the VSS via stack in E10-S,
  which sign-off does not count as a break while the ECO stops on it;
- the limit route as a stage of the flow, whose failure must not remove
  the finish's database (the Makefile deletes a target on error).

7 Trial E11: the shift pass's hold repair kept off function-critical nets
=========================================================================

What the shift pass's hold repair answered in E10 is the shift-mode hold
of ``g_act[1].u_act_ingress.beat_count[1]_reg/D`` and its neighbours
from ``s_act1_tvalid``: the shift-mode constraints give the port a
minimum input delay of 0 from the mean register arrival, and the timer
reports the D pin's hold check with the scan enable held at 1 (the
kit's hold arc on D carries ``when: !SE * SI``). A timer session on the
inputs of SC13's shift-mode run at FF (its libraries, layout, SPEF and
constraints; ``report_checks -path_delay min -through hold32139/A``)
reads +46.5 ps on that path with the 44.2 ps of ``hold32139`` in it. The
resizer walks the hold path from its start and buffers at the first
driver whose setup slack covers the buffer; in shift mode, at 10 ns,
that is the port's input buffer, which also feeds the clock gate's
enable, the function mode's worst path.

Commit ``aaec630`` therefore has the shift pass hold every net on its
hold paths whose function-mode setup slack at SS is under 150 ps
(``CLUSTER_ECO_SHIFT_FUNC_GUARD``: the 108.7 ps of that HB4xp67 and the
ECO's 30 ps setup margin, rounded up), for the hold repair alone. The
slack comes from a session of its own with the function mode's
constraints on the same database and SPEF (``flow/cluster_func_guard.tcl``),
since a session reads one mode's constraints. No timing exception was
added.

Trial E11 ran the shift pass of ``aaec630`` by hand on E10's check-pass
database (a copy of E10's build, 8 threads), from
``5_4_eco_shift_e11.log``:

======================================================  ==============  ==============
Figure                                                  E10             E11
======================================================  ==============  ==============
Hold paths below the repair's 10 ps (SS and FF)         (not counted)   9, over 85 pins
Nets held from the hold repair                          none            7
Hold WNS at FF after the repair (estimate)              +10.2 ps        +10.2 ps
Hold buffers                                            5               9
Function-mode setup slack at SS of ``input20024/Y``     36.7 ps         36.7 ps, held
before the repair
======================================================  ==============  ==============

The function-mode slacks of the pins that the guard read
(``5_4_eco_shift_guard.txt``) run from 3.3 ps on the clock trunk
(``clock_trunk_0`` to ``clock_trunk_north_2``, which the hold repair
never buffers) through 36.7 ps at ``input20024`` and 47.6 ps at
``g_act[1].u_act_ingress._4_`` to 202.4 ps at the ``_441_`` to ``_443_``
cells ahead of ``beat_count[1]_reg/D``, where the repair is free.

E11's route from the guides did not finish: it stood at 27 markers in
its twentieth pass (46, 33, 19, 18, 18, then 78, 28, 27, 27 from the
eleventh) when the kernel stopped it for memory at 37.2 GB, with the
tile route of run MS9 (16 GB) beside it. The function-mode setup of the
repaired layout was therefore not read in E11; MS9's ECO is its first
measure. A route that ends its schedule with markers now gets the
second route of its marked nets up to 200 markers (``2375d62``), and
up to 20 markers left after that go on to sign-off's DRC and routing
check, listed in the pass's summary (``aaec630``).
