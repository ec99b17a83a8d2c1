.. ---------------------------------------------------------------
.. interface.rst : ports, registers, frames and word layouts
.. ---------------------------------------------------------------

==========================
Palmira-MXU interface
==========================

This document gives everything that is visible at the ports of
``mxu_cluster`` and of the hardened tile ``mxu_tile``: signals, word
layouts, the register ring, timing relations and the outcome wherever two
requests meet on one resource. The arithmetic is defined in the
specification, section 3.

1 Cluster ports
===============

All data ports are AXI4-Stream on ``clk``. A transfer takes place at a
rising edge of ``clk`` where tvalid and tready are both high. Every tready
and every tvalid that the cluster drives comes straight from a register.

The cluster ports are listed below.

=====================================  =====  ======  =====================================
Port                                   Dir    Width   Function
=====================================  =====  ======  =====================================
``clk``                                in     1       compute clock, 943 ps
``rst_n``                              in     1       compute reset, active low, asynchronous
``ring_clk``                           in     1       register ring clock, 5 ns
``ring_rst_n``                         in     1       ring reset, active low, asynchronous
``s_act{r}_tdata`` (r = 0 to 3)        in     272     activation block, section 3.1
``s_act{r}_tvalid``                    in     1
``s_act{r}_tlast``                     in     1       last beat of an operand set
``s_act{r}_tready``                    out    1
``s_wgt{c}_tdata`` (c = 0 to 3)        in     272     weight block, section 3.2
``s_wgt{c}_tvalid``                    in     1
``s_wgt{c}_tlast``                     in     1       last beat of an operand set
``s_wgt{c}_tready``                    out    1
``m_res_tdata``                        out    128     four FP32 results, section 3.3
``m_res_tvalid``                       out    1
``m_res_tlast``                        out    1       last beat of an output tile
``m_res_tready``                       in     1
``ring_in_data``                       in     8       ring byte, on ``ring_clk``
``ring_in_valid``                      in     1
``ring_out_data``                      out    8
``ring_out_valid``                     out    1
``scan_en``                            in     1       scan shift enable
``test_mode``                          in     1       test mode, reset bypass
``scan_in``                            in     N       scan chain inputs, section 6
``scan_out``                           out    N       scan chain outputs
=====================================  =====  ======  =====================================

2 Operation
===========

2.1 Jobs
--------

A job computes ``PASSES`` output tiles of 8 x 8 FP32 values. Output
``out[i][j]`` is the dot product of activation vector i (0 to 7) and
weight vector j (0 to 7) over ``K`` blocks of 32 elements. Activation
vectors 2r and 2r+1 arrive on ``s_act{r}``, and weight vectors 2c and 2c+1
arrive on ``s_wgt{c}``.

One operand set is ``2K`` beats: for k = 0 to K-1, block k of the even
vector, then block k of the odd vector. tlast is high on the last beat of
each operand set.

================  ===========================================  ================================
Mode              s_act{r} carries                             s_wgt{c} carries
================  ===========================================  ================================
Resident          one operand set (2K beats), used by every    one operand set for each pass
                  pass                                         (2K x PASSES beats)
Streamed          one operand set for each pass                one operand set for each pass
                  (2K x PASSES beats)                          (2K x PASSES beats)
================  ===========================================  ================================

A job is started by a write to ``START`` over the register ring (section
5). The job takes the configuration held in ``CONFIG`` at the moment the
ring domain hands the start to the compute domain (section 5.2). A job is refused, with ``CONFIG_ERROR``
set and no beat accepted, when ``FORMAT`` is 3, ``K`` is 0, ``PASSES`` is
0, or the job is resident and 2K exceeds the plane-file depth
(``PARAM.PF_DEPTH``).

2.2 Stream flow control
-----------------------

No tready is high unless the running job still expects beats on that
port. Beats offered before a job is accepted, after a refused start, or
beyond a job's count wait, since tready stays low. An activation port
accepts a beat only when a plane-file entry is free for it, and a weight
port only when its ingress buffer (four beats) has room. A weight port
takes at most six beats ahead of the step that uses the first of them,
four in its buffer and one pair in the tile shadows. A source withdraws
tvalid only in its own reset, so the upstream offers beats only for a
configuration that section 2.1 accepts. The upstream
must offer the beats of a job in order and may pause at any point. Each
stream must be offered independently of the others: holding one stream
back until another has been accepted can deadlock a streamed job.

A beat with tlast on a position other than the end of an operand set,
or without tlast at that position, sets the port's bit in
``STATUS.ACT_TLAST_ERR`` or ``STATUS.WGT_TLAST_ERR`` for the rest of the
job. The beat's data are used as received.

2.3 Results
-----------

Each output tile leaves ``m_res`` as 16 beats, in the order of the table
below, with tlast on beat 15. Output tiles leave in pass order. Beat
b = 4 x (3 - R) + C carries the four results of tile row R and tile
column C.

==============  =======================
Bits            Value
==============  =======================
``[31:0]``      ``out[2R][2C]``
``[63:32]``     ``out[2R][2C+1]``
``[95:64]``     ``out[2R+1][2C]``
``[127:96]``    ``out[2R+1][2C+1]``
==============  =======================

``m_res_tvalid``, once high, stays high with stable data until the beat is
taken. The one exception is a compute reset, which clears it (section
7.1). Back-pressure on ``m_res_tready`` is allowed in any cycle and for
any length. It stalls the result drain, then the arrays between block
steps, then the input streams; no result is lost or repeated.

2.4 Throughput
--------------

Every array in the cluster takes one block step every 8, 6 or 4 cycles
(MXFP8, MXFP6, MXFP4), so the cluster completes 2,048 multiply-accumulates
per block step. With every stream valid in every cycle and
``m_res_tready`` held high, a resident job sustains the rates below once
its pipeline is full. At K below the shortest value the result port
bounds the rate at 2,048 x K MACs each 16 cycles.

============  =================  ============  ====================
Format        Block step         Shortest K    MACs per cycle
============  =================  ============  ====================
MXFP8 E4M3    8 cycles           2             256
MXFP6 E2M3    6 cycles           3             341.3
MXFP4 E2M1    4 cycles           4             512
============  =================  ============  ====================

The testbench figure ``macs_per_cycle_<format>`` is 2,048 x K x n / t,
where t is the number of cycles between the tlast beat of output tile 2
and the tlast beat of output tile 2 + n of one running job; the
testbench's workload takes n = PASSES - 3. A streamed job
sustains the same rates when each activation stream is also valid in every
cycle.

3 Word layouts
==============

3.1 Activation block (272 bits)
-------------------------------

An activation block holds the transposed bit planes of 32 aligned
elements, its E8M0 scale and its block exponent.

================  ==============================================================
Bits              Field
================  ==============================================================
``[32j+31:32j]``  plane j (j = 0 to 7); bit i is bit j of element i's window
``[263:256]``     scale S, E8M0
``[271:264]``     block exponent X, two's complement
================  ==============================================================

A format of W bits (8, 6 or 4) uses planes 0 to W-1. Plane W-1 is the
sign plane. Planes W to 7 are ignored.

3.2 Weight block (272 bits)
---------------------------

=================  =============================================================
Bits               Field
=================  =============================================================
``[8i+7:8i]``      element i (i = 0 to 31), 8-bit two's complement
``[263:256]``      scale S, E8M0
``[271:264]``      block exponent X, two's complement
=================  =============================================================

The packer sign-extends a W-bit window to 8 bits. The cluster uses all 8
bits in every format.

3.3 Result beat (128 bits)
--------------------------

Four IEEE 754 binary32 values, as in section 2.3. Every NaN is
``0x7FC00000``.

4 Timing at the ports
=====================

Port timing is counted from the mean clock arrival at the registers, so
the clock's insertion delay cancels out of every port budget. Every port
of an interface takes the figures below, tready included; minimum delays
are 0. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

============================  ============  =============
Ports                         Input delay   Output delay
============================  ============  =============
``s_act*``                    424 ps        424 ps
``s_wgt*``                    377 ps        377 ps
``m_res*``                    472 ps        472 ps
``ring_in*``, ``ring_out*``   2.5 ns        2.5 ns
============================  ============  =============

5 Register ring
===============

5.1 Frames
----------

The ring carries bytes on ``ring_clk``. A frame is one unbroken run of
``ring_in_valid`` of exactly six bytes, with at least one idle cycle
before the next frame. A run of another length is dropped whole.

=======  ==============================================================
Byte     Content
=======  ==============================================================
0        header: ``[7:6]`` operation, ``[5:0]`` hop count or response code
1        register address
2 to 5   data, least significant byte first
=======  ==============================================================

The operations are listed below.

======  ================  ==================================================
Code    Operation         Data bytes
======  ================  ==================================================
0       write request     the value to write
1       read request      padding, any value
2       write response    the written value
3       read response     the value read (0 on a refused or bad access)
======  ================  ==================================================

A byte is a header only when ``ring_in_valid`` was low in the cycle before
it, whether or not the node was in reset in that cycle. A node that
receives a request with hop count 0 executes it once the frame's length
is known, and sends a response of the same length in its place. A request with a count above 0
is forwarded with the count less one. A response is forwarded unchanged.
The response code in a response header is given below.

======  ==============================================================
Code    Meaning
======  ==============================================================
0       done
1       refused: a write to ``START`` while ``STATUS.COMPUTE_RESET`` or
        ``STATUS.START_PENDING`` is set
2       no register at this address, or none writable for a write; a write
        does nothing and a read returns 0
======  ==============================================================

Every byte leaves a node exactly seven ``ring_clk`` cycles after it
arrived, counted at the ports, whether forwarded or answered, so the output carries frames with
the same spacing as the input and no frame can collide with another.
A node's ``ring_out_valid`` is never low inside a frame.

5.2 Registers
-------------

The registers lie in the ring domain. Their addresses are given below.

=======  ============  ======  ===========  ===================================================
Addr     Name          Access  Reset        Fields
=======  ============  ======  ===========  ===================================================
0x00     ``ID``        R       0x4D585530   identification
0x01     ``PARAM``     R       see fields   ``[7:0]`` PF_DEPTH, ``[15:8]`` tiles (16)
0x02     ``CONFIG``    RW      0x00010100   ``[1:0]`` FORMAT (0 E4M3, 1 E2M3, 2 E2M1),
                                            ``[3]`` RESIDENT, ``[15:8]`` K, ``[31:16]`` PASSES
0x03     ``START``     W       0            any write requests a job; reads return 0
0x04     ``STATUS``    R       see fields   ``[0]`` COMPUTE_RESET, ``[1]`` BUSY,
                                            ``[2]`` CONFIG_ERROR, ``[3]`` START_PENDING,
                                            ``[4]`` JOB_ABORTED,
                                            ``[11:8]`` ACT_TLAST_ERR, ``[15:12]`` WGT_TLAST_ERR,
                                            ``[23:16]`` JOB_DONE, ``[31:24]`` JOB_WRITTEN
=======  ============  ======  ===========  ===================================================

Unused bits of every register read as 0. A write to ``START`` is refused
while ``STATUS.COMPUTE_RESET`` or ``STATUS.START_PENDING`` is set.
Otherwise it gives the start the next job number in ``JOB_WRITTEN``, sets
``START_PENDING`` and clears ``JOB_ABORTED``. Job numbers run from 1 to
255 and then from 1 again, and skip the number that ``JOB_DONE`` holds, so
that a new start never reads as ended. The compute domain asks for the
configuration image only while it is idle. When the ring domain hands it
an image with the start, it clears ``START_PENDING``, and the job takes
the ``CONFIG`` of that image. While the compute domain is idle and out of
reset, ``START_PENDING`` clears within 8 ``ring_clk`` cycles of the
START's execution at the rated clocks. The compute domain runs or
refuses every start it takes exactly once.

``JOB_DONE`` is the number of the last job that the compute domain has
completed or refused, as its status image reports it. It is kept in the
ring domain and is not cleared by a compute reset. ``JOB_ABORTED`` is set
when the compute domain is in reset while a handed start is not yet
done, whether the job was running or not yet taken, and stays set until
the next write to ``START`` or a ring reset. After a start a host reads
its number from ``JOB_WRITTEN`` and waits until ``JOB_DONE`` equals that
number (the job ended), until ``JOB_ABORTED`` is set (the job did not
complete and may be started again), or until ``JOB_WRITTEN`` no longer
shows that number (a ring reset lost it, section 7.2). The numbers are
read once ``COMPUTE_RESET`` is clear. With a second start pending at the reset, ``JOB_ABORTED`` refers
to the earlier start only, and the pending start is taken after the reset
and ends with ``JOB_DONE`` = ``JOB_WRITTEN``. A job that ends within about
20 ``ring_clk`` cycles before a compute reset can be reported aborted
although all its results have left, so a host that restarts an aborted
job first checks the results it has.

``BUSY``, ``CONFIG_ERROR`` and the tlast errors come from the status
image, which the ring domain refreshes continuously and which is at most
about 20 ``ring_clk`` cycles old. Whenever ``JOB_DONE`` equals
``JOB_WRITTEN``, ``CONFIG_ERROR`` and the tlast errors describe that job,
whatever compute reset has come since. While an accepted job runs,
``CONFIG_ERROR`` is 0 and the tlast errors are those of the running job.
``BUSY`` reads 0 while ``COMPUTE_RESET`` is set.

``COMPUTE_RESET`` is set while the compute domain is in reset and stays
set after the reset ends until the ring domain has taken a status image
copied after it, so ``STATUS`` never shows an image from before the reset
as current. After a ring reset it is also set until the ring domain has
resumed the job numbers from the status image (section 7.2).

A write to ``ID``, ``PARAM`` or ``STATUS`` returns code 2 and changes
nothing; a write response always echoes the data of its request.

6 Scan
======

Each tile has ``TILE_SCAN_CHAINS`` chains, and the cluster's own logic has
``TOP_SCAN_CHAINS`` chains on ``clk`` and one chain on ``ring_clk``. Chain
numbers at the cluster ports are given below; every chain holds at most
1,000 flip-flops. Chains invert, because the scan flip-flop has only an
inverted output.

===========================================  ==========================================
Cluster scan port bit                        Chain
===========================================  ==========================================
``TILE_SCAN_CHAINS x t + n``                 tile t (t = 4 x row + column), chain n
``16 x TILE_SCAN_CHAINS + n``                cluster logic on ``clk``, chain n
``16 x TILE_SCAN_CHAINS + TOP_SCAN_CHAINS``  cluster logic on ``ring_clk``
===========================================  ==========================================

In mode shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``test_mode`` takes each domain's internal reset in the cluster's
own logic straight from its reset port, so that a capture cycle can apply
it. Inside a tile the reset register is a scan flip-flop, so the chain
controls the tile's reset directly.

7 Resets
========

Each reset port is asserted asynchronously and is synchronized in its own
domain by one two-flop synchronizer, which feeds every unit of that
domain, so every output changes only on a clock edge. A reset pulse must
last at least three cycles of its clock.

7.1 Compute domain alone
------------------------

The table gives the edges after the synchronizer output asserts at edge
E (two or three edges after ``rst_n`` falls).

==============  ===============================================================
Edge            Effect
==============  ===============================================================
E + 1           every ``s_act`` and ``s_wgt`` tready and ``m_res_tvalid`` fall;
                ``STATUS.COMPUTE_RESET`` starts to cross to the ring domain
E + 4           the internal reset asserts in the sequencer, the port slices and
                all sixteen tiles alike; their registers take reset values at
                E + 5
==============  ===============================================================

When ``rst_n`` rises, the synchronizer output deasserts at edge F. The
internal reset deasserts at F + 4, the logic works from F + 5, and the
handshake outputs may rise from F + 5 on.

A beat transferred at edge E + 1 or earlier was accepted by logic that was
not yet in reset, and is discarded by the reset that follows. The outputs
never change between edges, so a neighbour on ``clk`` can sample them as
ordinary synchronous signals. The running
job is abandoned: no further result leaves, ``STATUS.BUSY`` reads 0 and
``STATUS.JOB_ABORTED`` is set.
After ``rst_n`` rises the logic leaves reset on one edge, and the handshake
outputs stay low for one more cycle. The compute domain then has no job,
so every tready stays low until the next start is taken, and beats of the
abandoned job are never accepted: the ``s_act`` and ``s_wgt`` sources are
therefore reset after a compute reset, before the next START. A start
still pending in the ring domain is taken after the reset. A start that
the ring domain hands over before it sees ``COMPUTE_RESET`` and that the
compute domain has not taken is lost, and ``JOB_ABORTED`` shows it. After
its own reset each side of a handshake raises its request only once it
has seen the synchronized acknowledge low, so an image from before the
reset is never taken again and no start is ever run twice. An
acknowledge falls only after its request has fallen, in reset too, so a
held image never changes while the other side can still take it.

7.2 Ring domain alone
---------------------

The ring synchronizer output asserts at edge Er, two or three
``ring_clk`` edges after ``ring_rst_n`` falls. From Er + 1 the node
executes nothing, ignores ``ring_in`` and holds ``ring_out_valid`` low. A
request whose frame was complete before Er + 1 has been executed, and its
response may be cut. ``CONFIG``, ``START_PENDING`` and ``JOB_ABORTED``
return to their reset values. When ``ring_rst_n`` rises, the node works from
the edge after its synchronizer output deasserts. A
frame cut by the reset is not forwarded further; the next node drops the
part it saw. After the reset the node takes a byte as a header only when
``ring_in_valid`` was low in the cycle before it, so that it never takes
the middle of a frame for a header. A frame that starts in the first cycle
after the reset is executed when the cycle before it was idle. The compute domain is not affected: a running job completes, and
a job taken from the image before the reset keeps its configuration.

After the reset, ``STATUS`` reads ``COMPUTE_RESET`` and a write to
``START`` is refused until the ring domain has resumed the job numbers
from the compute domain's status image, within about 40 ``ring_clk``
cycles of the reset's end while the compute domain is out of reset.
``JOB_WRITTEN`` then holds the number of the last start that the compute
domain has taken since its own reset, and ``JOB_DONE`` that of the last
job it completed or refused, each 0 if none. A host learns the following
of the start it wrote last.

==========================================  ==============================================
Start at the ring reset                     ``STATUS`` once the numbers are resumed
==========================================  ==============================================
pending (``START_PENDING`` set)             lost; ``JOB_WRITTEN`` does not show its number
running, or handed and then taken           ``JOB_WRITTEN`` shows its number, and
                                            ``JOB_DONE`` differs from it until the job
                                            ends; a compute reset before then sets
                                            ``JOB_ABORTED``, or, where it comes before
                                            the numbers are resumed, leaves both at 0
                                            or sets ``JOB_ABORTED``
ended                                       ``JOB_DONE`` = ``JOB_WRITTEN`` = its number,
                                            with its ``CONFIG_ERROR`` and tlast errors;
                                            both 0 where the compute domain has been
                                            reset since
==========================================  ==============================================

A host therefore compares ``JOB_WRITTEN`` with the number of its last
start after a ring reset. Where ``JOB_WRITTEN`` shows a number other
than that one and other than 0, the start was lost before it ran and may
be written again. Where both numbers read 0, the start was lost while
pending or the compute domain has been reset since it, and its outcome
is not known from ``STATUS``: the host checks the results it holds
before it writes the start again.

8 Requests that meet on one resource
=====================================

The outcomes are listed below.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
Plane-file write and read of one entry, same edge  the read returns the old contents; the sequencer never
                                                   schedules it, because an entry is refilled only after its
                                                   last plane has been read
Both read ports on one entry                       both return the same plane; allowed
Drain shift against a new drain load               one command field carries either; a bank is rewritten
                                                   only after its load, and the head bank takes a chain only
                                                   once the previous group has left it
Accumulator read against its write-back            the read returns the written value; each accumulator is
                                                   written back at least one edge before its next read
Ring frame against a ring reset                    section 7.2
Ring frame against a compute reset                 writes to ``START`` are refused, other registers act
                                                   normally, ``STATUS`` shows ``COMPUTE_RESET``
Configuration write against a running job          the running job keeps the configuration it took; the new
                                                   value applies to the next start
``START`` while a job runs                         the start stays pending and is taken when the job ends
A second start while ``START_PENDING`` is set      refused with code 1
Back-pressure on ``m_res``                         section 2.3; a result beat waits in the port register, then
                                                   in three head banks, then in three banks in every tile
tvalid high through a compute reset                section 7.1
=================================================  ============================================================

9 Tile ports
============

The tile ``mxu_tile`` is hardened once and placed sixteen times. Every
path across its boundary starts or ends at a register inside it.

==========================  =====  ======  ======  ==================================================
Port                        Dir    Width   Edge    Function
==========================  =====  ======  ======  ==================================================
``clk``                     in     1       centre  compute clock, pin on M5 at the tile centre
``rst_n``                   in     1       south   synchronous reset, active low
``act_data``                in     272     west    activation broadcast of the tile row
``act_valid``               in     1       west
``wgt_data``                in     272     north   weight broadcast of the tile column
``wgt_valid``               in     1       north
``drain_in``                in     128     north   drain chain from the tile above
``drain_out``               out    128     south   drain chain to the tile below
``cmd_step``                in     1       south   start a block step
``cmd_format``              in     2       south   FORMAT of the step
``cmd_rd0``, ``cmd_rd1``    in     4 each  south   plane-file entries for array rows 0 and 1
``cmd_first``               in     1       south   first block of an output
``cmd_last``                in     1       south   last block of an output
``cmd_bank``                in     2       south   drain bank for a last block
``cmd_clear``               in     1       south   job start: write pointer and weight column to 0
``cmd_drain``               in     2       south   0 none, 1 load, 2 shift
``cmd_drain_bank``          in     2       south   bank taken by a load
``scan_en``                 in     1       south   scan shift enable
``scan_in``                 in     TSC     south   TSC = TILE_SCAN_CHAINS
``scan_out``                out    TSC     south
==========================  =====  ======  ======  ==================================================

9.1 Tile timing
---------------

The tile registers ``act_*``, ``wgt_*``, ``cmd_*``, ``rst_n`` and
``drain_in`` at every edge. A value presented at edge x is launched by a
register of the cluster at edge x and taken by the tile's input register
at edge x + 1. Let T be the edge at which its command
register takes a command, W the format's planes and L the constant
``TILE_RESULT_LATENCY`` of ``mxu_pkg``. The relations below bind the
cluster's sequencer.

====================================================  =====================================================
Event                                                 Edge
====================================================  =====================================================
Active weights of both columns take the shadows       T + 1, for a step
Array row r reads plane W-1 of entry ``cmd_rd{r}``    T + 1, then planes W-2 to 0 at T + 2 to T + W
A weight beat presented at edge x is in a shadow      x + 2; beats alternate column 0, column 1 from
                                                      ``cmd_clear``
An activation beat presented at edge x is written     x + 2, into the entry of the write pointer, which
                                                      then advances modulo PF_DEPTH
The four results of a last block are in the bank      at the latest T + W + L
Drain chain takes the bank (load) or drain_in         T + 1; ``drain_out`` is the chain register
(shift)
====================================================  =====================================================

``cmd_clear`` is issued once at a job's start, before any beat of the job
is presented. A beat that the tile's input register takes on the same
edge as ``cmd_clear`` is written as the first beat after the clear.
Steps of one job use one format and are issued at least W cycles apart.
A step's weight beats must reach the shadows after the previous step's
swap and at or before its own: presented between edges T' - 1 and T - 2,
where T' is the previous step's edge. A step's activation entries must be
written at or before edge T, and an entry must not be rewritten before
edge T + W. Drain operations are at least two cycles apart, and a load at
T needs its bank written at or before T. The rows' results of one output
are in the order r0c0, r0c1, r1c0, r1c1 in bits 31:0 to 127:96 of the
bank.
