.. ---------------------------------------------------------------
.. release_ms7.rst : rebuild of the mended status path, runs MS6 and MS7
.. ---------------------------------------------------------------

==============================================
Runs MS6 and MS7: the mended status path built
==============================================

1 The runs
==========

The status path was mended in commit ``c364c37`` (``runs/status_path.rst``)
and the cluster's ECO passes changed in ``35e4843``. Both levels were then
built again by ``make signoff SIGNOFF_JOBS=8`` from fresh clones with
empty build folders, on this machine (15 cores, 47 GB) on 25 December.
The tile's flow used eight threads and the cluster's twelve.

Run MS6 started at 05:20 UTC from ``cfd0c00`` and was moved by ``git
pull`` to ``35e4843`` at 06:07, while the tile's detailed route ran and
before any cluster stage. Its tile did not repeat MS5's: the routed tile
read -4.1 ps of setup at SS on the plane file's read path into an array
(``u_control.read_sign_reg`` to ``g_row[1].g_column[1].u_array.plane_q[7]_reg``),
where MS5's routed tile read +1.3 ps from the same inputs. The tile's
sign-off run ST13 failed on that path alone::

    FAIL  slack        29 of 30 items passed
            fail setup/func/SS: -0.004072 ns (at least 0), u_control.read_sign_reg/QN to
            g_row[1].g_column[1].u_array.plane_q[7]_reg/D; 1 of 13033 endpoints miss
    SIGNOFF FAIL mxu_tile (not signed off): 25 passed; failed: slack

Commit ``02b038d`` therefore gives the tile's finish the cluster's last
setup repair, which swaps the LVT cells of a path short of 2 ps to their
SLVT twins in place. On MS6's routed tile it swapped five cells and read
+5.8 ps, and the tile's views for the cluster came out byte for byte
those of the unswapped tile. MS6's cluster flow, which went on with those
views, was stopped at 08:33 in its ECO function pass, whose router then
held 38 GB, to leave the memory to MS7. Up to that point each of its
stage reports read as MS7's below.

Run MS7 started at 06:55 from ``02b038d`` and ran through without a stop
or a change in 339 minutes. It ended with ``make signoff: failed steps:
signoff-cluster own-checks`` (section 4). Its tile is MS6's with the five swapped cells and nothing
else changed (the final DEFs differ in those five lines only).

2 Steps and wall times
======================

The table lists each step of MS7 and of the release runs with its start
and end (UTC) and its result.

=================================  =====================  ==============================================
Step                               Start to end (UTC)     Result
=================================  =====================  ==============================================
Tile flow, eight threads           06:55 to 08:12         setup +5.8 ps at SS after five SLVT swaps
                                                          (-4.1 ps before), hold +3.3 ps at FF,
                                                          0 router violations (detailed route 65 min)
Tile sign-off (ST14), two cores    08:12 to 08:53         SIGNOFF PASS, 26 passed
Release run, tile (ST15), two      08:34 to 09:10         SIGNOFF PASS, 28 passed, lock compared
cores
Cluster flow (C16), twelve         08:12 to 11:04         setup +6.8 ps at SS, hold +3.0 ps at FF
threads                                                   (section 3)
Cluster sign-off (SC10), eight     11:04 to 11:51         SIGNOFF FAIL: 26 passed, clocks and
cores                                                     electrical failed (section 4)
Own checks, eight threads          11:51 to 12:29         every one passed but flat timing at FF,
                                                          which missed hold by 2.1 ps in both modes
                                                          (F7, section 4); scan 123 and 7 chains,
                                                          SLVT 1.7% (734 of 43,950) and 3.5%, gated
                                                          100%, channels 10.368 to 10.800 um,
                                                          status handshake passed
Own checks' bad inputs             12:29 to 12:39         every bad input rejected
Release run, cluster (SC11), four  11:04 to 11:13         stopped at 11:13 beside SC10, when the
cores                                                     two runs held 40 GB of the 47
``make handoff`` (H4), four        11:04 to 11:34         stopped at 11:34 once SC10 had failed; its
threads                                                   views would not serve
=================================  =====================  ==============================================

3 Cluster flow
==============

.. image:: img/cluster_final_ms7.png
   :width: 320
   :alt: routed cluster, run MS7

.. image:: img/tile_final_ms7.png
   :width: 240
   :alt: routed tile, run MS7

The cluster's stages read as below (setup at SS, hold at FF, from each
stage's summary).

=========================  =============================================================
Stage                      Result
=========================  =============================================================
Clock tree                 setup -2.6 ps, hold +7.0 ps after repair; shift mode hold
                           +10.5 ps
Global route               setup -47.9 ps, hold -1.2 ps after repair, no overflow
Detailed route             0 markers after 50 passes, 45 min, 30.8 GB
ECO, function pass         on the extracted route: setup +9.1 ps, hold -8.7 ps, 156 slew
                           misses; repaired on the estimate to +34.4 ps and +5.1 ps (134
                           cells added or changed, ``test_mode``'s buffer and 13
                           repeaters among them); route from the guides of 38,409 nets,
                           0 markers, 41 min, 38.9 GB
ECO, check pass            setup +10.5 ps, hold +3.0 ps, one slew miss mended by an SLVT
                           swap in place (``place18118``); no wire changed
ECO, shift pass            shift-mode hold +1.3 ps on the extracted route; 18 slew
                           buffers and 2 hold buffers (20 cells), +6.7 ps; route from
                           the guides of 44,974 nets, 0 markers, 38 min, 30.4 GB
Finish                     function-mode setup -55.6 ps at SS on the shift pass's new
                           wires; 30 cells swapped to their SLVT twins in place, +6.8 ps;
                           hold +3.0 ps
=========================  =============================================================

The shift pass's route from the guides gave every signal net new wires,
and the function mode, which that pass does not time, lost 66 ps of
setup against the check pass (+10.5 ps to -55.6 ps). The finish's swap
took it back to +6.8 ps. Neither the detailed route nor any ECO pass
met a pin without an access point.

4 Cluster sign-off and flat timing
==================================

SC10 read setup +5.2 ps at SS and hold +3.2 ps at FF, DRC, LVS and
routing clean, a static drop of 1.24% and 140.9 mW, with 43,950 placed
cells in the top (25,465 after synthesis). It failed two checks::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place17674/A 0.3389 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place17674/A 0.3389 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 86.404 ps (at most 60), u_reset.compute_pipe[1]_reg/CLK;
            3 of 9025 pins over
    SIGNOFF FAIL mxu_cluster (not signed off): 26 passed; failed: clocks, electrical

Both misses came from the shift pass's route from the guides, which
gave every signal net new wires, the clock leaves among them, after the
check pass had met every limit (one slew miss mended there by an SLVT
swap). The pass times the shift mode only and does not read the clock
slews, and the finish mended setup alone. The flow's own final report
listed the data slew miss (``6_final_checks.txt``) without stopping.
Commit ``9610315`` lets the finish swap the driver of a pin that misses
its slew or capacitance limit to its SLVT twin. It has not run on the cluster: a
trial on a copy of MS7's build ran the tile's finish again for the
shared script, whose views, equal in content, were then newer than the
cluster's stages, so make rebuilt the cluster from placement, and the
trial was stopped. The
clock-pin slew needs the route from the guides to keep the wires of the
clock nets, or the pass to mend their drivers. Neither was done here.

Flat timing (run F7, ``make check-flat`` within MS7's own checks, on
SC10's netlists and parasitics with each tile by its instance) passed at
SS in both modes (setup +5.2 ps, hold +21.3 ps, insertion 571.8 ps, skew
79.9 ps) and failed hold at FF in both modes::

    FAIL  flat timing FF func: setup 203.6 ps, hold -2.1 ps, insertion 430.1 ps,
          skew 70.8 ps, 1 failed
    FAIL  flat timing FF shift: setup 539.4 ps, hold -2.1 ps, insertion 430.1 ps,
          skew 70.8 ps, 1 failed

The worst paths run from a tile's accumulator chain output
(``u_tile_r3_c2/u_scale_accumulate.chain_out[78]_reg``) into a head bank
of the result drain (``u_result_drain.g_head[0].group[334]_reg``), the
path that was thinnest in release 1.0 too (+1.4 ps flat in F6). SC10,
which times the tiles by their views, read no hold slack below +3.2 ps,
so flat timing reads at least 5.3 ps less than the views on this path,
where F6 and SC7 were 0.8 ps apart at their worst. The ECO's hold margin
of 5 ps on the views does not cover that gap.

5 Repeatability
===============

On one machine at the pinned thread counts the flow repeats exactly:
MS7's tile is MS6's with only the five swapped cells, MS6's cluster
stages read as MS7's up to where MS6 stopped, and MS5 repeated MS4 byte
for byte. Between machines of one kind it does not: this machine's
routed tile differs from MS5's, and a rebuild of 1.0 on a second machine
gave another cluster route, whose check pass then stopped at DRT-1231
on an incremental route. Each ECO pass that changes a cell now routes
from the guides, and no pass of MS6 or MS7 met a pin without access. The
finish of each level mends a last setup miss in place, as the tile's did
in MS7. MS7 also shows what is still missing: a later pass that routes
again must be followed by a check of every limit, clock pins included,
on its new wires (section 4).
