.. ---------------------------------------------------------------
.. spec.rst : Palmira-MXU specification, floorplan and clocking
.. ---------------------------------------------------------------

=============================
Palmira-MXU specification
=============================

1 Design
========

Palmira-MXU is an MX bit-serial dot-product cluster for ASAP7, closed at
1.06 GHz (943 ps) at SS, 0.63 V, 100 C, with hold met at FF. The cluster
``mxu_cluster`` holds sixteen copies of the hardened tile ``mxu_tile`` in a
4 x 4 grid, the port register slices, the sequencer, the result drain, the
register-ring node and the reset logic. It contains no memory macro: data
storage is flip-flops behind clock gates, and control state stays on the
free-running clock so that a synchronous reset always reaches it.

Each tile holds a plane file of activation blocks, four AND-adder arrays
in two rows and two columns, double-buffered weight registers for each
array column and one scale-and-accumulate unit. The arrays follow three
ideas from "Towards Flexible and Efficient Hardware Architectures for
Machine Learning" (KU Leuven, 2025), chapter 6: the plane-first reduction
of section 6.3.2, the alignment of each block to its largest exponent of
section 6.3.3, and the output-stationary broadcast of section 6.3.4.

The ports, registers, word layouts and the outcome of every collision are
given in the interface document. This document gives the arithmetic, the
units and their pipelines, the floorplan, the clocks and the budgets.

2 Parameters
============

The package ``mxu_pkg`` holds every parameter that the tile and the
cluster share. The tile takes no parameter from the cluster.

=========================  =======  ================================================
Name                       Value    Meaning
=========================  =======  ================================================
``PF_DEPTH``               10       plane-file entries, set within 8 to 10
``PF_AW``                  4        entry address width
``TILE_RESULT_LATENCY``    16       step edge T + W to results in the bank
``TILE_BANKS``             3        drain banks in each tile
``HEAD_BANKS``             3        head banks in the result drain
``WGT_FIFO_DEPTH``         4        beats buffered in each weight ingress
``TILE_SCAN_CHAINS``       7        scan chains in each tile
``TOP_SCAN_CHAINS``        10       scan chains of the cluster logic on ``clk``
=========================  =======  ================================================

Depths of 6 and 7 are not used: a resident MXFP4 job then reaches K = 3
at most, where the result port bounds the rate to 384 MACs per cycle. The
first synthesis of the tile (run S1) gave 23,121 cells (5,939 flip-flops)
at depth 8 and 24,155 cells (6,483 flip-flops) at depth 10, so depth 10
brings the tile nearest its estimate of 28,000 cells. It stays 14% below
it, and no logic is added to close the gap. Seven chains of at most 927
flip-flops hold the tile's 6,483.

3 Arithmetic
============

3.1 Element windows
-------------------

The packer upstream turns each block of 32 MX elements into integer
windows of W bits (8 for E4M3, 6 for E2M3, 4 for E2M1) and a block
exponent X. Subnormal elements are flushed to zero first. With ``emax``
the largest unbiased exponent among the block's nonzero elements, each
element value v becomes

    a = floor(v x 2^(W - 2 - emax)),   X = emax - (W - 2)

which lies in -2^(W-1) to 2^(W-1) - 1, because every ``|v|`` is below
2^(emax+1). A block of zeros has X = 0. Elements more than W - 2 - m
binades below ``emax`` (m mantissa bits) lose low bits, truncated toward
minus infinity. Weights are packed the same way and sign-extended to 8
bits; activations are sent as the W bit planes of the windows. An element
NaN cannot be held in a window, so the packer marks its block with the
scale 0xFF, and no element NaN ever reaches the cluster.

The cluster computes with the windows as received, over the full field
ranges: any 8-bit weight, any bits in unused planes, X from -128 to 127
and scales from 0 to 255. Element i of a block
stands for a_i x 2^X x 2^(S - 127), where S is the block's E8M0 scale.

3.2 Block sum
-------------

The block sum of an activation block a and a weight block w is the exact
integer B = sum over i of a_i x w_i. It is formed plane by plane, most
significant plane first:

    P_j = sum over i of bit_j(a_i) x w_i
    acc = -P_(W-1),   then   acc = 2 x acc + P_j   for j = W-2 down to 0

so that the sign plane is subtracted. ``|P_j|`` is at most 4,096 and ``|B|`` at
most 2^19, so B fits 21 bits of two's complement.

3.3 Block value
---------------

The block value v is B x 2^E with E = (S_a - 127) + (S_w - 127) + X_a +
X_w, which lies in -510 to 508, converted to FP32 exactly by the first of
these rules that applies:

- v is NaN if either scale is 0xFF;
- v is +0 if B is 0;
- v is infinity with the sign of B if ``|v|`` is 2^128 or more;
- v is zero with the sign of B if ``|v|`` is below 2^-126 (flush to zero);
- otherwise v is exact, because B has at most 20 significant bits.

3.4 Accumulation
----------------

An output accumulates K block values in stream order, k = 0 to K-1. The
accumulator takes v_0 as it is, then acc = acc + v_k with the FP32 sum
below:

- NaN if either operand is NaN, or for infinities of opposite signs;
- infinity if either operand is infinite;
- otherwise the exact sum s, rounded to 24 significant bits to nearest
  even; a rounded magnitude of 2^128 or more gives infinity with the sign
  of s; a magnitude of s below 2^-126 gives zero with the sign of s; an
  exact zero is +0 unless both operands are -0, and a tiny negative sum
  gives -0.

Every NaN that leaves the cluster is ``0x7FC00000``. No subnormal value
ever enters or leaves the adder, since block values and sums are flushed.

4 Dataflow and schedule
=======================

The cluster computes an 8 x 8 output tile in one pass. Tile row R takes
activation stream R and holds array rows 0 and 1 (activation vectors 2R
and 2R+1). Tile column C takes weight stream C and holds array columns 0
and 1 (weight vectors 2C and 2C+1). All sixteen tiles take the same
command in the same cycle, so every array of the cluster runs the same
block step at once.

A block step takes W cycles, one plane a cycle. For pass p and block k the
step reads the activation entries of block k of both array rows and swaps
in the weight blocks k of pass p. The first step of an output (k = 0)
starts its accumulators and the last (k = K-1) sends the results to a
drain bank. A resident job reads entries 2k and 2k+1 in every pass. A
streamed job uses the plane file as a ring buffer: each step reads the
next two entries and frees them when its last plane has been read.

The sequencer issues a step when all of the following hold:

- the previous step was issued at least W cycles before;
- both activation entries are written in every tile (section 9.1 of the
  interface document);
- every weight ingress has forwarded the step's two weight beats so that
  they reach the shadows after the previous step's swap;
- for a last step, a tile drain bank is free.

4.1 Drain
---------

Each tile has three drain banks of 128 bits and one chain register. The
chain registers of a tile column form a chain from row 0 to row 3, and
the four row-3 chain registers feed the head banks of the result drain.
For each output tile the sequencer issues a load (every chain register
takes its bank, which is then free) and three shifts, one drain operation
every four cycles at most. Each operation fills one head bank with the
four chain heads, 512 bits, two edges after the command reaches the
tiles. The result drain sends a head bank as four beats, column 0 first,
and returns its credit once the fourth beat has moved into the port
register. The sequencer issues a drain operation only while it holds a
head-bank credit. Three head banks keep the port at one beat a cycle
across the eight-cycle credit loop, and three tile banks cover the time
from a last step to its load (W + 16 cycles plus the wait for the chain).

Back-pressure on ``m_res`` therefore stops drain operations, which leaves
tile banks full, which stops last steps, which stops the streams. Nothing
is overwritten at any point.

4.2 Flow-control credits
------------------------

Credits are counted at the ports, so every tready is a register whose
input depends only on local counters, tvalid and the reset.

- Activation ingress: at a job start the sequencer grants the job's beat
  count and PF_DEPTH entry credits. The sequencer returns two credits for
  every streamed step, W cycles after the step is issued.
- Weight ingress: the four-beat buffer gives its own credits. The
  sequencer orders a forward of two beats (one step's pair) at the cycle
  it issues the previous step, and counts the pairs that each ingress
  reports as complete.
- Tile banks and head banks are counted inside the sequencer.

A job is complete once its last result beat has left ``m_res``; the
sequencer then becomes idle and asks for a new configuration image.

5 Tile units
============

The tile units and their pipelines are listed below.

===============================  =================================================================
Unit                             Contents
===============================  =================================================================
``mxu_tile_plane_file``          PF_DEPTH entries of 272 bits, one write port, two read ports.
                                 Read port r selects entry and plane and drives the plane
                                 registers of both arrays of row r. One clock gate for each entry.
``mxu_tile_weight_buffer`` (x2)  shadow and active registers of 272 bits for one array column,
                                 each behind its own clock gate
``mxu_tile_dot_array`` (x4)      plane register, AND of plane and 32 weights, carry-save tree in two
                                 stages, shift-accumulator, block-sum hold register with scales,
                                 exponents and flags
``mxu_tile_scale_accumulate``    exact conversion, FP32 adder, four accumulators, three drain banks,
                                 drain chain register
``mxu_tile_control``             command register, plane counter, write pointer, weight column
                                 select, drain enables
===============================  =================================================================

5.1 Array pipeline
------------------

The stages of one array are given below, for plane j of a step taken at
edge T.

=======  =======================================================  ===============
Stage    Work                                                     Register edge
=======  =======================================================  ===============
R        read port mux, plane register                            T + 1 + (W-1-j)
A1       32 x 8 AND terms, first four 3:2 levels                  R + 1
A2       remaining levels to sum and carry (13 bits)              R + 2
S        acc = 2 x acc + sum + carry, negated for the sign plane  R + 3
H        block sum, scales, exponents and flags into hold         S + 1, plane 0
=======  =======================================================  ===============

The accumulate loop (S) is the one-cycle path that the requirements fix:
each plane sum enters the accumulator on the cycle after A2. The second
fixed path is R: a read from any entry to the plane registers of both
columns, 512 AND inputs for each read port, so the plane file sits between
its row's two arrays. Scales and exponents are captured with the block,
the weights' at the swap and the activations' at the read of the sign
plane, and travel with it to the hold register.

5.2 Scale-and-accumulate pipeline
---------------------------------

The unit serves the four hold registers in the fixed order r0c0, r0c1,
r1c0, r1c1 by their valid bits, one a cycle, and clears each valid bit
when it serves it. Stage C1 selects straight from the valid bits. In
MXFP4 the last hold register is served on the same edge as the next
block sum loads it, so a load wins over the clear and the unit takes the
old contents on that edge. In MXFP4 the four sums of a step arrive together every
four cycles, so the unit is fully used and each accumulator is read once
every four cycles.

=======  ==================================================================
Stage    Work
=======  ==================================================================
C1       select a hold register, exponent sum E, NaN flag
C2       leading-one position, FP32 block value with overflow and flush
F1       read the accumulator (or take v for a first block), exponent
         compare and swap
F2       alignment shift with guard, round and sticky bits, add
F3       normalize, round to nearest even
F4       overflow and flush, write back to the accumulator or, for a last
         block, to the drain bank
=======  ==================================================================

Write-back (F4) happens three edges after the read (F1), so the next
read of the same accumulator, four cycles later, sees it. The weight
terms are made unsigned by inverting each weight's sign bit, so the sum
and carry words are 13 bits wide; the offset of 4,096 that this adds is
removed before the accumulator. The results of a last step
are in the bank by edge T + W + 16.

6 Cluster units
===============

=============================  ===================  =========================================================
Unit                           Placement            Function
=============================  ===================  =========================================================
``mxu_cluster_act_ingress``    west margin, at its  port register, credits, beat count, tlast check;
(x4)                           tile row             broadcasts data and valid to the row's four tiles
``mxu_cluster_wgt_ingress``    north margin, at     four-beat buffer with its credits, beat count, tlast
(x4)                           its tile column      check, broadcast register down the column
``mxu_cluster_sequencer``      south strip          job control, step schedule, command broadcast, credits,
                                                    configuration and status images on the compute side
``mxu_cluster_result_drain``   south strip, at      three head banks of 4 x 128 bits, port register
                               the result port
``mxu_cluster_ring_node``      south strip, beside  frame buffer, registers, ring side of the image
                               the clock corner     handshakes
``mxu_cluster_reset``          south strip          reset synchronizers, reset pipeline, test bypass
=============================  ===================  =========================================================

6.1 Clock-domain crossings
--------------------------

Configuration lives only in the ring domain. The compute domain, while
idle, raises a request that a two-flop synchronizer carries to the ring
domain, which copies ``CONFIG``, the start flag and ``JOB_WRITTEN`` into a
held image and raises an acknowledge. The compute domain takes the held
image once the synchronized acknowledge is high, then lowers its request,
and the ring domain lowers the acknowledge in turn. The status image
crosses the other way by the same four-phase handshake, started by the
ring domain, so it is refreshed continuously. ``STATUS.COMPUTE_RESET``
crosses through its own synchronizer.

The handshake synchronizers have no reset and sample through both
resets. A request returns low in its own domain's reset, and a requester
raises it only while it sees the synchronized acknowledge low, so after
its own reset it never takes an image from before the reset. It takes an
image only while its own request is high. An acknowledge has no reset of
its own. It is low in every cycle after one in which the synchronized
request is low, in either reset too, and it rises only out of reset, on
a synchronized request seen while the acknowledge is low, when the held
image is loaded. A held image therefore never changes while the other
side can see its acknowledge high, whatever the order of the resets, and
it has settled one compute cycle before that side can see the
acknowledge rise. The held images are data registers without reset. A
request that is high when the other end leaves reset is served once the
acknowledge is low, and the ring domain serves no configuration request
while it sees the compute-reset flag.

The status image carries ``BUSY``, the errors, and the numbers of the
last start that the compute domain has taken and of the last job that it
has completed or refused, both 0 after its reset. The compute domain
holds the compute-reset flag from the first edge of its reset until it
sees the request fall after an acknowledge that it raised out of reset.
That fall is the ring domain's take of an image copied after the reset,
or a ring reset, after which the ring domain shows ``COMPUTE_RESET``
until it has resumed (below). A pulse of any length is therefore seen,
and no image from before the reset is shown as current. The ring domain
keeps ``JOB_WRITTEN``, the number of the start that it handed over,
``JOB_DONE`` and the errors. An image whose ``JOB_DONE`` is 0 leaves
``JOB_DONE`` as it is, and one from a compute domain that has taken no
start since its reset leaves the errors. The ring domain sets
``JOB_ABORTED`` in every cycle in which it sees the synchronized flag
while the handed number differs from ``JOB_DONE``.

After its own reset, the ring domain shows ``COMPUTE_RESET`` and refuses
``START`` until it has taken ``JOB_WRITTEN``, the handed number and
``JOB_DONE`` from the second status image after the reset, whatever
their values, with the errors where that image has a start taken. Its
handed number is 0 until then, so ``JOB_ABORTED`` is not set before the
resume. The first may
have been copied on a request that the ring reset withdrew, before the
compute domain took a start handed just ahead of the reset. The second is
copied after that take.

7 Clocks, resets and modes
==========================

The clocks are listed below.

============  ============  ===============================  ==============
Clock         Port          Mode func                        Mode shift
============  ============  ===============================  ==============
``clk``       ``clk``       943 ps, uncertainty 30 ps setup  10 ns
                            and 8 ps hold
``ring_clk``  ``ring_clk``  5 ns, asynchronous to ``clk``    10 ns
============  ============  ===============================  ==============

In mode shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks
run at 100 MHz. Chains never mix the two domains.

Each reset port passes through a two-flop synchronizer (``mxu_sync``) in
its domain. In the compute domain a pipeline of four registers follows,
which ends in the tiles' own reset register and in one register in each
top-level unit, so that the sequencer, the port slices and all tiles
leave reset on one edge. The ring node takes its reset straight from its
synchronizer, which gives the edges of the interface document, section
7.2. The handshake outputs are cleared from the synchronizer output on
the next edge and are released one edge after the internal reset. Logic
is reset synchronously, since the scan flip-flop of the kit has no
asynchronous reset. With ``test_mode`` high, each internal reset is taken
straight from its port, which lets a capture cycle apply it.

8 Floorplan
===========

8.1 Tile
--------

The tile is square and placed at 58% starting utilization, counted on the
netlist that enters placement with its scan flip-flops (0.073 um2 more
for each). It routes on M1 to M5 and leaves M6 and M7 to the cluster.

================================  ========================================================
Region                            Contents
================================  ========================================================
Centre column                     plane file, read port 0 in the north half, read port 1
                                  in the south half
West and east quadrants           arrays r0c0 and r1c0 on the west, r0c1 and r1c1 on the
                                  east, each beside the read port of its row
Band between the array rows       weight buffers of column 0 (west) and column 1 (east)
South band                        scale-and-accumulate unit, accumulators, drain banks,
                                  control
================================  ========================================================

Pins follow the data: activations on the west edge, weights and
``drain_in`` on the north edge, commands, ``drain_out``, reset and scan on
the south edge. The clock pin is on M5 at the tile centre, so the tile's
tree starts at the middle of its sinks.

The side follows from the first synthesis at depth 10, as the table
shows with the run that gave each figure (the synthesis S1 and the
floorplan report of the first placement P1).

===============================  ======================================  =====
Item                             Value                                   Run
===============================  ======================================  =====
Synthesized cell area            3,625.0 um2 (24,155 cells)              S1
Scan swap                        473.3 um2 (6,483 x 0.073 um2)           P1
Area entering placement          4,098.3 um2                             P1
Core side at 58%                 84.06 um, rounded up to 312 rows of     P1
                                 0.270 um: 84.24 um
Starting utilization             57.75% (the floorplan check allows      P1
                                 58% within 1 point)
Die side                         86.40 um (1.08 um margin each side)     P1
===============================  ======================================  =====

8.2 Cluster
-----------

The cluster is the 4 x 4 tile grid with 10 um channels, a west margin for
the activation slices, a north margin for the weight slices and a south
strip for the sequencer, the result drain, the ring node and the reset.
Tiles are placed by script at R0, found by master name.

The outline follows from the tile and the margins' contents, as the
table shows. Each margin holds its synthesized logic at 45% fill, which
leaves room for the port buffers and for the hold cells behind every
input. The west margin needs only 3.5 um and is kept at one channel
width; the south strip is as tall as the result drain's three head banks
need at 45%, at an aspect of 3 to 1.

===============================  ======================================
Item                             Value
===============================  ======================================
Tile pitch                       96.768 um by 97.200 um (channels
                                 10.368 um and 10.800 um, on the track
                                 grid)
Tile grid                        376.7 um by 378.0 um
West margin                      10.368 um (activation slices)
North margin                     17.280 um (weight slices, 44% fill)
South strip                      25.920 um (sequencer, drain, ring,
                                 reset)
Die                              387.072 um by 421.200 um
===============================  ======================================

Activation broadcasts run east on M6 over the tiles and drop into each tile's west
pins in the channel; weight broadcasts run south on M7 and drop into each
tile's north pins. Repeaters stand only in channels and margins. The
cluster routes signals to M7; M8 and M9 carry power only.

The cluster flow reads a routing abstract of the tile, in which M5 is
obstructed only by its exact shapes within 0.3 um of the north and south
edges, beside the M5 pins there, and within 1.0 um of every M5 signal pin
inside the tile (the clock pin at its centre). A top-level M5 blockage
covers the rest of each tile and leaves those windows open. The global
router halves the tracks of a transition layer over any macro obstruction
of the layer below that spans two gcells, and M6 is one (its via landing
from M7 is wider than 80% of its pitch). With the complete abstract it
counted 4 of the 9 M6 tracks in each gcell over a tile, where the
detailed router has all of them (record "Runs C5 and C6: cluster clock
and routing", section 2). The complete abstract is the one delivered, and
sign-off reads it.

9 Clock tree
============

The clock enters at the south-west corner. A trunk runs east along the
south strip and north up the middle channel to the centre of the grid.
From there an H-tree in the channels reaches the four quadrant centres.
Each quadrant centre drives one buffer per tile in the vertical channel
beside the tile, level with its centre, and that buffer drives the tile's
centre clock pin. The spine's nets carry a non-default rule of 0.16 um
on M6 and M7, the first width of the kit's width table above the minimum
(the deck forbids even multiples of the minimum width), and its repeaters
stand at most 200 um apart. Clock nets may route from M4 up, and the
router lays the trunk and the H-tree on M4 and M5 at their minimum width,
where the rule sets no width; only short runs of the tiles' drivers take
M6 and M7 at 0.16 um (run MS1's final layout: 191.9 um of
``clock_trunk_0_net`` on M4). Extracted in run MS1, that wire has
18.5 ohm and 0.109 fF a micrometre, and the clock tree stage and the
global route time the spine with those figures. A global route with clock
nets held to M6 and M7 put the spine there, with 25 overflows on those
layers (run G1, on MS1's clock tree); that route was not taken further.
Its buffers, the tiles' drivers, the taps and every tree buffer and clock
gate at both levels are SLVT cells. The SLVT share that ``check-vt``
counted in run MS1, these cells included, is 3.5% of the tile's cells
(1,013 of 28,810) and 1.6% of the cluster top's (688 of 43,400). The
top's own flip-flops hang on taps delayed to the tiles' mean arrival.
Port budgets count from the mean clock arrival at the registers
(interface, section 4), never from the clock port's edge.

Inside the tile the tree builder balances the clock gates as sinks of the
upper tree, but not the subtrees below them. On the global routes of run
T3 the registers behind one gate lay within about 15 ps of each other,
and on the placement estimate of run T4 the means of the 67 gates spread
from 170.9 to 207.3 ps at SS. After the tree is built, each early gate
gets delay buffers (``BUFx2``, SLVT, 19.8 ps each at SS in run T4) at
its clock pin until its registers' mean reaches the latest gate's, at most
six a gate. A tree leaf whose registers see more than 45 ps of slew at SS
on the global routes is split by a second driver on the same parent net
(40 ps on the placement estimate at the cluster), since sign-off bounds
the slew at register clock pins at 60 ps at TT.

At the cluster the taps' trees balance each unit's clock gates apart too:
on run MS2's extracted route weight ingress 0's slot registers, behind
its four slot gates, were clocked 29.2 ps before its data registers,
behind the broadcast gate, and most of the ECO's hold cells stood on the
paths between them. Each unit's gates behind one tap (a weight or
activation ingress, the result drain) are therefore balanced the same
way, to the unit's latest gate, with one ``BUFx2`` (SLVT) step measured
at the earliest gate and two rounds to the nearest count. On the clock
tree views of MS4's tile (run C13-CTS, placement estimate) one buffer was
worth 18.6 ps and the weight ingresses' gate means came from 20 to 27 ps
apart to 4 to 14 ps, with 4, 6, 4 and 4 buffers on the four weight
ingresses and one on the result drain. MS4's own clock-tree stage (run
C14-CTS) put 4, 5, 4 and 4 on the weight ingresses and one on the drain.

The budgets below are read on the propagated tree without the 5% early
and late derates, which apply to the timing checks alone.

==============================================  ===============  ==============
Segment                                         Insertion        Skew
==============================================  ===============  ==============
Port to tile clock pin (trunk, H-tree and the   350 ps at most   30 ps at most
tile's own buffer)
Tile clock pin to flip-flop                     220 ps at most   40 ps at most
Port to the top's flip-flops                    tiles' mean      30 ps from the
                                                                 mean
Whole domain                                    595 ps at most   100 ps at most
==============================================  ===============  ==============

The measured figures at each stage are given below, at SS, with the run
that gave each. The tile's figures are its latest register and the
spread of all its registers; the cluster's are the latest tile clock pin
and the latest top register.

=========================================  ==========  ==========  =============
Stage                                      Insertion   Skew        Run
=========================================  ==========  ==========  =============
Tile, LVT tree, clock-tree stage           240.1 ps    50.7 ps     T2
Tile, LVT tree, routed                     258.5 ps    76.2 ps     T2
Tile, SLVT tree, global route              211.2 ps    51.7 ps     T3
Tile, SLVT tree and gates balanced,        220.3 ps    40.1 ps     T4
global route
Tile, SLVT tree and gates balanced,        206.7 ps    31.4 ps     T4
routed
Cluster, 0.064 um LVT spine, tile pins,    416.7 ps    n/a         C4
placement estimate
Cluster, 0.16 um SLVT spine, tile pins,    363.4 ps    n/a         C5
placement estimate
Cluster, as C5 on the views of T4          363.9 ps    n/a         C6
Cluster, drain region with gaps, tile      363.9 ps    n/a         C10
pins, placement estimate
Cluster, top registers after the tree,     556.6 ps    n/a         C10
tap delays, placement estimate
Whole domain, flat, routed                 644.9 ps    118.2 ps    F1 (T2, C4)
Whole domain, flat, routed, final          546.5 ps    87.0 ps     F2-f (T4,
netlists with the flow's extraction                                C10)
Whole domain, flat, sign-off netlists and  566.6 ps    86.7 ps     F2 (ST6,
parasitics                                                         SC3)
Cluster rebuilt with the tiles' input      555.6 ps    111.9 ps    F3 (ST7,
slew limits, flat, sign-off netlists                               SC4)
Taps timed on the spine's extracted        574.9 ps    88.9 ps     F4 (ST8,
wire, flat, routed function-pass                                   V2)
database with the flow's extraction
Gates balanced in each unit, flat,         550.1 ps    86.4 ps     F5 (ST10,
sign-off netlists and parasitics                                   SC6)
=========================================  ==========  ==========  =============

In F2 the latest flip-flop is a top register of the weight ingress
(``g_wgt[3].u_wgt_ingress.wgt_data[90]_reg``), the earliest a register
of the result drain (``u_result_drain.m_res_tdata[98]_reg``, 479.9 ps);
at FF the figures are 426.4 ps and 74.5 ps. F2-f, on the same layout
before its last ECO run, read 20 ps less at both ends. In F3 the latest flip-flop is again a top register of the
weight ingress (``g_wgt[0].u_wgt_ingress.wgt_data[0]_reg``), and the
earliest a port register of the activation ingress
(``g_act[2].u_act_ingress.act_data[162]_reg``, 443.7 ps), so the skew
misses its 100 ps by 11.9 ps; at FF the figures are 412.8 ps and
90.1 ps.

10 Power grid
=============

The tile has M1 and M2 rails and M3 and M5 straps; its M5 straps are its
power pins. The cluster has M1 and M2 rails of its own in the margins and
channels, joined to its M7 straps by via stacks at a cut pitch of
0.078 um (the deck's V6 spacing), and adds M6 straps over
the tiles and an M8 and M9 mesh; it joins the tile pins from M6. It is fed at supply points on M9 about 50 um
apart for each rail, each given as sources over its 16 um pad footprint.
The 3% static drop is shared as 0.75% in the tile and 2.25% from the
supply points to the tile pins and to the rails of the cluster's own
cells.

11 Scan and clock gating
========================

Flip-flops map to ``DFFHQNx1``, are swapped to ``SDFHx1`` after the
floorplan and are stitched by location after global placement, in chains
of at most 1,000. Each clock gate is an ``ICGx*`` cell inside
``mxu_clock_gate`` with its test enable on ``scan_en``. Every plane-file
entry, weight shadow, active weight register, drain bank, chain register,
ingress buffer entry and head bank is behind a gate, which makes at least
95% of the plane-file and weight-buffer flip-flops gated.

12 Budgets across the boundary
==============================

=================================================  ========================================
Path                                               Budget
=================================================  ========================================
s_act and s_wgt ports to ingress register          943 - 424 (or 377) - 30 ps
Ingress register to tile input register            one cycle, up to about 400 um
Sequencer to tile command register                 one cycle, up to about 450 um
Sequencer to weight ingress, forward order         one cycle, up to about 550 um
Ingress reports and credits to and from sequencer  one cycle each, up to about 550 um
Tile row 3 chain register to head bank             one cycle
Port register to ``m_res``                         943 - 472 - 30 ps
Reset synchronizer to every handshake register     one cycle, up to about 550 um
Ring ports                                         2.5 ns in and out of the 5 ns ring clock
=================================================  ========================================

The forward order has one cycle to spare in MXFP4 at full rate, and the
reports and credits are buffered by at least two steps, so one more
register on any of these paths would cost throughput only on the forward
order.

Every signal input of the tile takes at most 320 ps of slew, the kit's
limit for the cells behind it. The tile's timing views carry that limit
on each input pin, so that the cluster's repair and its sign-off hold
the nets that run along a row of tiles to it. Before the views carried
it, run C10 brought up to 624.8 ps at SS to 120 tile inputs, and one tie
cell drove the 512 tied drain inputs of row 0 at 12.6 ns; the cluster now
gives each tied pin a tie cell of its own.

The tile uses LVT cells first and SLVT only where repair needs them, at
most 32% of cells at each level.
