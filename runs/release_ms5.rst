.. ---------------------------------------------------------------
.. release_ms5.rst : release build MS5 and release 1.0
.. ---------------------------------------------------------------

======================================
Release build MS5 and release 1.0
======================================

1. The run
==========

Run MS5 is the release build of 1.0: ``make signoff SIGNOFF_JOBS=8`` on
a fresh clone with an empty build folder, then ``make handoff
NUM_THREADS=4`` in the same clone, then ``signoff run --release`` on
both levels from a clone of the release commit beside the shared
limits. Nothing was stopped, resumed or changed by hand. It ran on this
machine (15 cores, 47 GB) on 24 December; the tile's flow used eight
threads and the cluster's twelve, as ``make signoff`` pins them.

The clone started at commit ``262a7d5`` at 05:20 UTC and was moved by
``git pull`` twice while the tile's detailed route ran and once more
before ``make handoff``: to ``e63889f`` at 05:32 (the default run name
in the hand-off SDC heads, read only by ``make handoff``) and to
``e7b0016`` at 07:04 (documents, run records and the removal of the
hand-off row from ``signoff/pending``). None of these commits changes an
input of any flow stage, so every stage ran once from an empty folder
on the flow of ``e7b0016``, the release commit.

MS5 repeats MS4 exactly. The tile's final netlist and DEF and the
cluster's final netlist and DEF are byte for byte those of MS4, and
every stage report read the same figures (global route: setup -49.9 ps
at SS after repair, hold -2.9 ps at FF, no overflow; detailed route: 1
marker after 54 passes; ECO function pass: 529 hold cells, setup
+31.4 ps, hold -1.7 ps on its estimate; check pass: one slew miss
mended by an SLVT swap; shift pass: nothing to repair). The layout
pictures of MS4's record therefore show MS5's layouts.

2. Steps and wall times
=======================

The table lists each step of the release build with its start and end
(UTC) and its result.

=================================  =====================  ==============================================
Step                               Start to end (UTC)     Result
=================================  =====================  ==============================================
Tile flow, eight threads           05:20 to 06:55         setup +1.3 ps at SS, hold +4.7 ps at FF,
                                                          0 router violations (detailed route 81 min)
Tile sign-off (ST11), two cores    06:55 to 07:35         SIGNOFF PASS, 26 passed
Cluster flow (C15), twelve         06:55 to 08:26         setup +8.7 ps at SS, hold +2.2 ps at FF
threads                                                   (detailed route 33 min, ECO function pass
                                                          27 min, 31.3 GB)
Cluster sign-off (SC7), eight      08:26 to 09:03         SIGNOFF PASS, 28 passed
cores
Own checks, eight threads          09:03 to 09:40         every one passed, flat timing F6 included
Own checks' bad inputs             09:40 to 09:50         every bad input rejected
``make handoff`` (H3), four        08:27 to 09:15         every view built, every check passed
threads, beside the sign-off
Release run, tile (ST12), two      09:15 to 09:54         SIGNOFF PASS, 28 passed
cores
Release run, cluster (SC8), six    09:15 to 10:09         SIGNOFF PASS, 30 passed
cores
=================================  =====================  ==============================================

``make signoff`` took 265 minutes in all.

3. Sign-off figures
===================

ST11: SIGNOFF PASS, 26 passed; setup +1.3 ps at SS, hold +4.7 ps at FF,
28,810 placed cells, 8.116 mW, static drop 0.185%, clock-pin slew at
most 45.3 ps, DRC, LVS and routing clean.

SC7: SIGNOFF PASS, 28 passed; setup +8.7 ps at SS, hold +2.2 ps at FF,
shift setup +250.2 ps, 42,399 placed cells, 395,261 cells across the
levels, 0 DRC and 0 router violations, LVS clean, static drop 1.29%
(9.06 mV on VSS), clock slew at most 41.3 ps, mean ``clk`` arrival at
the port registers 509.6 ps at SS and 369.6 ps at FF, port skew
36.2 ps, 140.66 mW with the sixteen tiles. These are SC6's figures to
the last digit, and ``runs/signoff.csv`` was left unchanged by the
``--record`` of both runs.

Flat timing (run F6, ``make check-flat`` within the own checks, on the
sign-off netlists and parasitics of SC7 and ST11, each of the sixteen
tiles by its instance) reads as the table shows, the same as MS4's F5.

=================  =========  ========  ==========  =======  =======
Corner and mode    Setup      Hold      Insertion   Skew     Verdict
=================  =========  ========  ==========  =======  =======
SS, function       +3.7 ps    +21.5 ps  550.1 ps    86.4 ps  pass
SS, shift          +250.2 ps  +21.5 ps  550.1 ps    86.4 ps  pass
FF, function       +209.8 ps  +1.4 ps   410.5 ps    76.9 ps  pass
FF, shift          +548.3 ps  +1.4 ps   410.5 ps    76.9 ps  pass
=================  =========  ========  ==========  =======  =======

The other own checks read: 7 tile chains of 926 to 927 flip-flops and
123 cluster chains of at most 927, shifted through; no unknown control
output after reset in either reset order; SLVT 3.5% of the tile's cells
(1,013 of 28,810) and 1.6% of the top's (674 of 42,399); 3,808 of 3,808
plane-file and weight-buffer flip-flops gated; channels of 10.368 to
10.800 um; every handshake output straight from a register.

4. Hand-off views (run H3)
==========================

``make handoff`` on MS5's build wrote the tile's hand-off Liberty views
at SS, FF and TT (each 2,810 setup and hold tables over seven input
slews), the cluster's abstract and its SS, FF and TT views (642 s,
624 s and 672 s), the eight stand-alone SDCs (each times like the
project's constraints to 0.001 ps over 1,676 tile and 5,198 cluster
port slacks), the integration guide's port tables, and
``build/handoff/`` with GDS, abstract, Liberty at SS, FF and TT with
their early-derate SDCs, netlist, SPEF for SS and FF and the SDCs of
each level. ``check-handoff`` passed: abstracts and netlists agree pin
for pin in a fresh OpenROAD session, and the cluster timed with the
tiles' views stays within 6.5 ps of flat timing (``scan_out[14]``, the
early side at SS) against 8 ps. The comparison table and the port
tables equal H2's line for line (``runs/cluster_signoff_ms4.rst``,
section 6), and ``check-handoff-bad`` rejects the abstract without
``m_res_tvalid``.

5. Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on both levels from a
clone of ``e7b0016`` beside the locked limits, so the lock was compared
(``--out build/signoff_release/NAME``, to keep SC7's and ST11's reports).
The tile's run gave SIGNOFF PASS with 28 checks passed (not applicable:
frozen, macros, antenna, rebuilt, levels, faults), the cluster's SIGNOFF
PASS with 30 passed (not applicable: frozen, antenna, rebuilt, faults).
Each passed ``lock``, and every figure but the RTL simulation's
run time equals its sign-off run's.

::

  SIGNOFF PASS mxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check was not applicable in ST11 and SC7, since ``make
signoff``'s clone has no locked limits beside it.

6. What stays open
==================

- The cluster's hold at FF is +2.2 ps at sign-off and +1.4 ps flat,
  from a tile's accumulator output into the result drain's head bank.
  It meets the requirement, but a chip session with another extraction
  or derate could read it differently.
- Abutment with neighbouring clusters, chip-level spacing, bumps and the
  peak current of a supply site were not analysed.
- Every incremental route of a later ECO pass on this design has failed
  (runs MS2, V3 and MS4). The flow avoids it, since MS5's later passes
  needed no new cells, but a change that needs hold cells after the
  function pass would meet it again.
