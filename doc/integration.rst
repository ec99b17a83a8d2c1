.. ---------------------------------------------------------------
.. integration.rst : datasheet of mxu_cluster for chip integration
.. ---------------------------------------------------------------

=====================================
Palmira-MXU cluster integration guide
=====================================

1 Design
========

``mxu_cluster`` is a hardened block of 387.072 um by 421.200 um in
ASAP7. It holds sixteen copies of the hardened tile ``mxu_tile`` and the
logic around them, and it runs its compute domain on ``clk`` at 943 ps
and its register ring on ``ring_clk`` at 5 ns. A chip places the block
as a macro, feeds its AXI4-Stream ports from a neighbouring partition,
chains the register rings of all its clusters, and supplies power on M9
only. Everything below applies to each copy alike.

The cluster and its tile are signed off in release 1.0.1 (commit
``bab2fb9``, build MS9: sign-off runs SC15 and ST19, release runs SC16
and ST21 with the locked limits compared, record
``runs/release_ms9.rst``), and the views of sections 4.3 and 10 come
from ``make handoff`` on MS9's databases (run H5). Section 11 lists what
was not analysed. Figures name the run that gave them, and every other
figure is fixed by the specification, the interface document or the
frozen floorplan. Times are at SS (0.63 V, 100 C) for setup and
at FF (0.77 V, 0 C) for hold, with the 5% early and late derates and
30 ps (setup) and 8 ps (hold) of clock uncertainty, unless stated
otherwise. Runs are named as in the run records.

2 Pin map
=========

Every signal pin is a rectangle of 0.024 um by 0.084 um on the die
edge, at least 0.096 um (two tracks) from the next. The east edge has no
signal pin. Positions are the pin centres along the edge, measured from
the south-west corner, as the table gives them.

=====  =====  ============================================  =====================
Edge   Layer  Ports                                         Position (um)
=====  =====  ============================================  =====================
South  M5     ``clk``                                       1.020
South  M5     ``ring_clk``                                  1.980
South  M5     ``rst_n``                                     2.988
South  M5     ``ring_rst_n``                                3.996
South  M5     ``ring_in_valid``, ``ring_in_data[7:0]``      5.436 to 12.252
South  M5     ``ring_out_valid``, ``ring_out_data[7:0]``    13.116 to 19.932
South  M5     scan ports of tile column 0                   45.900 to 65.244
South  M5     scan ports of tile column 1                   142.668 to 161.052
South  M5     ``m_res_tready``, ``m_res_tvalid``,           162.348 to 224.748
              ``m_res_tlast``, ``m_res_tdata[127:0]``
South  M5     scan ports of tile column 2                   239.436 to 258.780
South  M5     scan ports of tile column 3                   336.204 to 355.548
South  M5     ``scan_in[122:112]``, ``scan_out[122:112]``   383.820 to 385.836
South  M5     ``scan_en``                                   385.932
South  M5     ``test_mode``                                 386.028
West   M4     ``s_act3_*``                                  28.668 to 109.596
West   M4     ``s_act2_*``                                  125.868 to 206.796
West   M4     ``s_act1_*``                                  223.068 to 303.996
West   M4     ``s_act0_*``                                  320.268 to 401.196
North  M5     ``s_wgt0_*``                                  13.068 to 65.580
North  M5     ``s_wgt1_*``                                  109.836 to 162.348
North  M5     ``s_wgt2_*``                                  206.604 to 259.116
North  M5     ``s_wgt3_*``                                  303.372 to 355.884
=====  =====  ============================================  =====================

The clock and reset pins sit together at the south-west corner, where
the cluster's clock trunk starts. Each stream port starts with its
tvalid, tlast and tready pins and continues with tdata from bit 0, and
each tdata bit stands level with the pin of the tile that it feeds. The
scan ports of tile t (t = 4 x row + column) are ``scan_in`` and
``scan_out`` bits 7t to 7t + 6, below the tile's own scan pins. The
scan ports of the cluster's own chains, ``scan_en`` and ``test_mode`` sit
at the south-east corner. The supply pins are on M9 (section 8).

3 Clocks
========

Both clocks enter at the south-west corner. The cluster's tree drives
its own flip-flops and the centre clock pin of every tile, and the top's
flip-flops hang on taps delayed to the tiles' mean arrival
(specification, section 9). The insertion delays from the ``clk`` and
``ring_clk`` pins are given in the table below.

=================================================  ===========  ===========  =========
Figure                                             SS (ps)      FF (ps)      Run
=================================================  ===========  ===========  =========
``clk``, mean arrival at the port registers        532.3        391.8        SC15
``clk``, latest flip-flop of the domain, tiles in  584.5        443.6        F9
``clk``, skew across the domain, tiles in          90.3         79.0         F9
``ring_clk``, mean arrival at the port registers   72.5         47.1         SC15
=================================================  ===========  ===========  =========

The mean arrivals are those of the sign-off command's port-skew check.
The latest flip-flop and the skew are read without derates, as the
specification (section 9) reads its limits of 595 ps and 100 ps, and F9
meets both, with 10.5 ps and 9.7 ps to spare. The latest flip-flop at SS
is the first stage of the compute reset synchronizer, and the earliest
register of the domain is a register of activation ingress 3 at
494.2 ps.

The port budgets of section 4 count from the mean arrival, so the
partition that drives the activation and weight streams and takes the
results (the SRAM partition) must clock the registers at its end of
these ports at the cluster's mean arrival: ``clk`` at the cluster pin
plus about 532.3 ps at SS and 391.8 ps at FF (SC15). Each picosecond by
which that partition's registers are clocked later is taken from the
setup budget of the cluster's inputs that it drives (``s_act*`` and
``s_wgt*`` data, tvalid and tlast, ``m_res_tready``) and from the hold
margin of the outputs that it takes (``m_res*``, every tready). Each
picosecond earlier is taken from the hold margin of those inputs and
from the setup budget of those outputs. The hand-off SDC gives the
arrival as two numbers for each corner, early for hold and late for
setup (section 4.2).

``clk`` and ``ring_clk`` are asynchronous to each other. Every crossing
between them inside the cluster is bounded to 943 ps and has no hold
relation, so the chip may derive the two clocks from any sources.

4 Port budgets
==============

4.1 Budgets
-----------

Every port of an interface takes the budget in the table, tready
included. Input delays are the time that the outside takes after the
clock edge at the cluster's mean arrival, output delays the time that
it needs before the next edge, and minimum delays are 0. Each input is
driven by ``BUFx4_ASAP7_75t_R`` and each output loaded with 4 fF
(interface, section 4).

=====================================  ============  ================  ============
Ports                                  Clock         Input (ps)        Output (ps)
=====================================  ============  ================  ============
``s_act*``                             ``clk``       424               424
``s_wgt*``                             ``clk``       377               377
``m_res*``                             ``clk``       472               472
``ring_in*``, ``ring_out*``            ``ring_clk``  2,500             2,500
Scan chains 0 to 121, function         ``clk``       235.75            235.75
Scan chain 122, function               ``ring_clk``  1,250             1,250
Scan chains, shift                     own chain     2,500             2,500
Other ports, shift                     own domain    5,000             5,000
``rst_n``, ``ring_rst_n``, function    none          943 to the        none
                                                     synchronizer
=====================================  ============  ================  ============

The scan ports take a quarter of their clock's period in both modes.
The resets are asynchronous in function mode (section 5) and are
bounded only from the pin to the first stage of their synchronizer.

4.2 Hand-off constraints
------------------------

The project's constraints express every budget against a register of
the cluster, chosen by the sign-off helper nearest the mean arrival,
through ``-reference_pin``. For integration they are written out with
every such value resolved to a plain number of picoseconds from the
clock edge at the cluster's pin, one file for each mode and corner
(``mxu_cluster.func.ss.sdc`` and so on, section 10). OpenSTA counts a
reference pin's late arrival on the setup side of both inputs and
outputs and its early arrival on the hold side, so each file carries
two arrivals for each clock, listed in its head; section 4.3 gives
those of the final database.

Both modes use the same registers and arrivals. An activation input,
for example, reads ``-max`` 424 ps after the late arrival and ``-min``
0 ps after the early one. A file holds for its own corner only, since
the arrivals at SS and FF differ (section 4.3).

4.3 Figures of the final database
---------------------------------

The tables below are generated by ``scripts/integration_figures.py``
from the hand-off SDC sessions of ``make handoff``: the cluster's final
netlist and parasitics timed with the project's constraints, one session
a mode and corner. Setup is read at SS and hold at FF, each the worst
slack of the ports named.

.. include:: integration_figures.rst

5 Resets
========

5.1 Each domain alone
---------------------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain.
Each is active low, asserted asynchronously and synchronized in its own
domain by one two-flop synchronizer, and a pulse must last at least
three cycles of its clock (interface, section 7). A compute reset
closes every tready and ``m_res_tvalid`` one edge after its
synchronizer output asserts. When the synchronizer output deasserts at
edge F, the internal reset of the sequencer, the port slices and all
sixteen tiles deasserts at F + 4, and the logic works from F + 5
(interface, section 7.1). The running job is abandoned and
``STATUS.JOB_ABORTED`` is set, while the ring domain keeps working. A
ring reset stops the node from the edge after its synchronizer output
asserts, drops the configuration and a pending start, and leaves the
compute domain running. The node then takes the job numbers back from
the compute domain before it accepts a start (interface, section 7.2).

The chip may reset one cluster while the others run, and may reset
either domain of a cluster without the other. Because each pin is
synchronized on its own, clusters reset together need not leave reset
on one edge, and nothing in a cluster depends on its neighbours doing
so. A frame that a ring reset cuts is not forwarded, and the next
cluster drops the part it saw.

5.2 Power-up
------------

At power-up the chip takes the steps below in order.

1. Hold ``rst_n``, ``ring_rst_n``, ``scan_en`` and ``test_mode`` low
   while the supply settles.
2. Start ``clk`` and ``ring_clk`` and keep both resets low for at least
   three cycles of each clock after it runs.
3. Release both resets, in either order.
4. Wait until ``STATUS.COMPUTE_RESET`` reads 0 over the ring before the
   first write to ``START``, since a start is refused (code 1) while it
   is set.

Either order of release is safe, because each request returns low in
its own domain's reset, each acknowledge follows its request down in
reset too, and a request that is high when the other end leaves reset is
served then (specification, section 6.1). ``COMPUTE_RESET`` stays set
after the compute reset ends until a status image copied after it has
reached the ring domain, and after a ring reset until the ring domain has
resumed the job numbers (interface, sections 5.2 and 7.2), so the host
polls ``STATUS`` until it clears.

6 Register ring
===============

6.1 Daisy chain
---------------

The register rings of the clusters are chained into one ring. The host
drives ``ring_in`` of the first cluster, the ``ring_out`` of each
cluster drives ``ring_in`` of the next, and the last ``ring_out``
returns to the host. A request carries a hop count in its header: a
cluster executes a request that arrives with count 0 and answers in its
place, forwards a request with a higher count with the count less one,
and forwards every response unchanged (interface, section 5.1). A
request for cluster n, counted from 0 at the first, carries count n, so
the six-bit count reaches 64 clusters. Every byte leaves a cluster
exactly seven ``ring_clk`` cycles after it arrived, so a frame crosses
32 clusters in 224 cycles (1.12 us), and frames keep their spacing along
the chain.

6.2 Timing between clusters
---------------------------

The ring ports take 2.5 ns of the 5 ns period on each side, counted
from the mean arrival at the ring's flip-flops (section 4). Both
budgets describe the same outside interval from its two ends, so a
direct link leaves the wire between two clusters, and the skew of
``ring_clk`` between them, only the slack that the two clusters leave
at their ports. The table "Ring link" of section 4.3 gives those slacks
and their sum.

A link is met when its longest delay, plus the amount by which the
sender's ``ring_clk`` is later than the receiver's, stays within the
setup sum, and when the amount by which the receiver's ``ring_clk`` is
later than the sender's, less the link's shortest delay, stays within
the hold sum. Hold is therefore the binding figure: the chip must
balance ``ring_clk`` between neighbours to within the hold sum plus the
link's shortest delay, or add delay on the link.

7 Scan
======

7.1 Chains
----------

Each tile has 7 chains and the cluster's own logic has 10 chains on
``clk`` and one on ``ring_clk``, 123 chains in all, each of at most
1,000 flip-flops. The longest holds 927 (scan shift check of run
MS9). Chains invert, since the scan flip-flop has only an
inverted output. The bits of ``scan_in`` and ``scan_out`` map to the
chains as the table shows (interface, section 6).

===================  =========================================
Bits                 Chain
===================  =========================================
7t + n               tile t (t = 4 x row + column), chain n
112 to 121           cluster logic on ``clk``, chains 0 to 9
122                  cluster logic on ``ring_clk``
===================  =========================================

No chain mixes the two domains, so chain 122 shifts on ``ring_clk`` and
every other chain on ``clk``.

7.2 Modes
---------

In function mode ``scan_en`` and ``test_mode`` are held at 0. In shift
mode both are held at 1, both clocks run at 100 MHz (10 ns), and with
``test_mode`` high each domain's internal reset in the cluster's own
logic comes straight from its reset port, so that a capture cycle can
apply it. Inside a tile the reset register is itself a scan flip-flop.
Neither ``scan_en`` nor ``test_mode`` is timed as a switching signal in
either mode, so the tester must let them settle before the next edge.

7.3 Shift timing
----------------

In shift the scan ports take 2.5 ns and every other port 5 ns of the
10 ns period (section 4.1). The table "Scan and reset ports, shift mode"
of section 4.3 gives the worst slacks at the scan and reset ports in
shift.

With the kit's clock-gate Liberty, OpenSTA passes no clock through a
gate whose SE is held at 1. Sign-off times shift with the gate passing
its clock, and the hand-off check moves the case on ``scan_en`` to the
SE pins of the scan flip-flops to the same effect. A chip-level session
must do one or the other, or every gated register goes untimed in
shift.

8 Power
=======

8.1 Supply points
-----------------

The cluster is fed only on M9. Its supply pins are its M9 straps, 36 for
each rail, 1.6 um wide and 420.678 um long, running north to south at a
pitch of 10.8 um, with VSS centred at 2.7 + 10.8k um and VDD at 5.3 +
10.8k um from the west edge. M8 below carries the same mesh east to
west. Sign-off feeds the mesh at bump sites on a 50 um grid for each
rail, the two rails offset by half a pitch, each site modelled as
sources on every strap of its rail under a 16 um pad, as the table shows
with the average currents of run SC15. The drop figures of section 8.2
hold only when the chip feeds the straps at these sites.

=====  ==============================  ======  ==============================
Rail   Sites (um)                      Sites   Average current per site
=====  ==============================  ======  ==============================
VDD    x = 25 + 50i, y = 25 + 50j,     64      3.1 mA
       i and j from 0 to 7
VSS    x = 50 + 50i, y = 50 + 50j,     56      3.6 mA
       i from 0 to 6, j from 0 to 7
=====  ==============================  ======  ==============================

The currents share the cluster's 140.89 mW at the bench workload at TT
(0.70 V, 201.3 mA a rail) evenly among the sites (SC15). The peak
current of a site was not analysed.

8.2 Static drop
---------------

The specification (section 10) allows 3% of static drop and shares it
as 0.75% inside the tile and 2.25% from the supply points to the tile
pins and to the cluster's own rails. The whole 3% is thus counted from
the supply points, and none of it is left to the chip. The chip must
hold every supply point at the supply voltage, and any drop in its
package, bumps or grid is its own. The current figures use 1.17% (VDD,
8.17 mV at 0.70 V) and 1.28% (VSS, 8.95 mV) of the cluster's share
(SC15) and 0.185% of the tile's (ST19). The rest of the two shares is not
allotted to the chip.

9 Routing above and around the cluster
======================================

The cluster routes its signals on M2 to M7 and carries only its power
mesh on M8 and M9. The abstract obstructs every layer from M1 to M9
over the whole outline, so no chip signal may cross the cluster on any
layer. The chip connects to the cluster only at the signal pins of
section 2 and at the M9 straps.

The abstract carries no halo. Rails and straps of both supplies reach
the west and east edges on M1, M2 and M8, and M6 straps reach the east
edge. They are part of the supply pins, so the space between
neighbouring clusters must keep other metal clear of them and leave
room to reach the signal pins on M4 and M5. No figure for that space has
been derived.

10 Views and corners
====================

``make handoff`` builds the views below from the final databases of both
levels into ``build/handoff/`` (run H5 on MS9's build, commit
``bab2fb9``, 49 minutes on four threads). Each Liberty view is written
for one corner in a session of its own, from the routed database and its
extracted parasitics, in function mode with ``scan_en`` left free and
with no driving cell on any input.

========================================  ============================================
File                                      Contents
========================================  ============================================
``mxu_cluster.lef``                       abstract, pins and obstructions
``mxu_cluster_ss.lib``, ``_tt``,          timing views at SS, TT (0.70 V, 25 C) and
``_ff``                                   FF, the tiles timed by their own views
``mxu_cluster_ss_early.sdc``, ``_tt``,    each view's early derate, one line, to
``_ff``                                   source after the chip's own derates
``mxu_cluster.MODE.CORNER.sdc``           hand-off constraints, func and shift at SS
                                          and FF, plain numbers (section 4.2)
``mxu_cluster_ss.spef``, ``_ff``          extracted parasitics; ASAP7 has one rule
                                          set, so both files are the same extraction
``6_final.v``, ``6_final.gds``            final netlist without fill and tap cells,
                                          stream with the tiles' own
``mxu_tile.*``                            the same set for the tile
========================================  ============================================

The Liberty views list ``VDD`` and ``VSS`` as input pins without timing,
not as supply pins, as the timing model writer leaves them. Four things
set them apart from the writer's own output (``flow/tile_handoff_view.tcl``,
``flow/cluster_handoff.tcl``, ``flow/liberty_slew_tables.py``,
``flow/view_derate.tcl``):

- Setup and hold at each input are tables over the input slew, from
  views written at 10, 25, 50, 100, 175, 250 and 320 ps, since the
  writer gives a single value taken at one slew.
- Each setup and hold value carries the 5% derates, which the writer
  leaves out: for each input, edge and check, the worst path's data and
  clock delays give what the derates add.
- Every signal input carries the kit's ``max_transition`` of 320 ps,
  the limit of the cells behind it, which the writer does not write.

- The tile's views are written with the clock edge that the cluster
  brings to the tile's clock pin at that corner (the slowest of the
  sixteen pins, ``flow/tile_clock_slew.tcl``), not with an ideal one.
  The cluster's own views keep an ideal edge at ``clk`` and
  ``ring_clk``, since the chip's clock driver is not known here; a slow
  edge from the chip adds delay inside the cluster that its views do not
  show.

Delay arcs from the clocks to the outputs hold one table for both the
early and the late side: the writer takes the late analysis, and carries
no derate, so a chip-level session applies its own derates to them as to
any cell. The early analysis of the same paths, with its smaller slews
and pin loads, is about 5% earlier before any derate, and a view derated
by the chip's 5% alone reads the early arrival too late, which is
optimistic for hold at the receiver (11.2 ps at the tiles' ``scan_out``
in MS1's hand-off check). Each view therefore comes with a one-line SDC
(``*_early.sdc``) that sets the early derate of its cell to the
constraints' 0.95 times the smallest ratio of early to late arrival over
its outputs, found in the view's own session (``flow/view_derate.tcl``).
Source it after the chip's own ``set_timing_derate``. Separate early and
late libraries (``read_liberty -min`` and ``-max``) would keep both
sides exact, but OpenSTA on this machine stops with a segmentation
fault when it times with a ``-min`` library, a kit library included, so
the views do not rely on them.

The hand-off check times the cluster's ports with the tiles' views and
their early derates, and again flat with the tiles' netlist and
parasitics, from the same written SDC
(``build/own_checks/handoff/views_against_flat.txt``), and holds every
port to 8 ps. Only the scan ports of the chains through the tiles differ,
since no other port reaches a tile without a register between. The table
gives, for those ports in run H5, the worst slack or arrival of each
side and the largest difference at any one port (flat minus views). A
negative difference in a setup row is the view's optimism.

======  =====================  =======  ==========  =========  =========  ================
Corner  Ports                  Figure   Views (ps)  Flat (ps)  Diff (ps)  Largest at
======  =====================  =======  ==========  =========  =========  ================
SS      ``scan_in``, tiles     setup    196.7       195.1      -3.1       ``scan_in[67]``
SS      ``scan_in``, tiles     hold     77.6        78.0       -2.8       ``scan_in[94]``
SS      ``scan_out``, tiles    setup    271.3       270.8      +0.8       ``scan_out[44]``
SS      ``scan_out``, tiles    hold     98.2        99.4       +6.5       ``scan_out[14]``
SS      ``scan_out``, tiles    early    601.4       602.6      +6.5       ``scan_out[14]``
SS      ``scan_out``, tiles    late     975.3       975.8      -0.8       ``scan_out[44]``
FF      ``scan_in``, tiles     setup    368.9       366.6      -2.3       ``scan_in[6]``
FF      ``scan_in``, tiles     hold     17.1        17.4       +1.2       ``scan_in[50]``
FF      ``scan_out``, tiles    setup    423.3       422.9      -1.8       ``scan_out[14]``
FF      ``scan_out``, tiles    hold     48.0        48.4       +3.1       ``scan_out[14]``
FF      ``scan_out``, tiles    early    421.7       422.1      +3.1       ``scan_out[14]``
FF      ``scan_out``, tiles    late     672.0       672.4      +1.8       ``scan_out[14]``
======  =====================  =======  ==========  =========  =========  ================

The largest difference is 6.5 ps, on the safe side for hold. The views
are at most 3.1 ps optimistic for setup, and at ``scan_in`` at SS up to
2.8 ps optimistic for hold (``scan_in[94]``). Every other port agrees
to 0.05 ps. With the view writers of MS1 the gaps had been 8.5 ps at
``scan_in`` (hold at SS) and 11.2 ps at ``scan_out`` (the early side at
SS). The abstracts and netlists of both levels load into a fresh
OpenROAD session with the kit's technology LEF, and their pins agree
(same check, run H5). The cluster's own views are written by the same
method and carry their own early derate. No flat comparison checks
them, since the chip's timing is not run here.

11 What is not signed off
=========================

Both levels pass sign-off (SC15, ST19) and the release runs with the
locked limits compared (SC16, ST21), flat timing passes at SS and FF in
both modes (F9), and the views agree with flat timing within their
tolerance (H5). The items below were not analysed or are thin, and the
table gives each with its run.

==========================================  ==========================================
Item                                        State
==========================================  ==========================================
Hold margin at FF                           +3.6 ps at sign-off (SC15) and flat (F9),
                                            from head bank 2 to head bank 1 of the
                                            result drain
Abutment, chip-level spacing and bumps      not analysed
Peak current of a supply site               not analysed
==========================================  ==========================================
