.. ---------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ---------------------------------------------------------------

=======================
Design review record
=======================

1 Review of the plan
====================

The plan was reviewed before design work in review passes that had only
the requirements and the plan. Each finding below keeps its number. Bench
runs are named by their plusargs (``test=workload`` is the run
``+test=workload`` of the cluster testbench); layout runs are named as in
the run table of ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - Serious
     - MXFP4 at K = 4 ends an output tile every 16 cycles. A single drain
       register per tile, shifted through two command registers, moves
       four beats in 5 to 6 cycles, so the port falls to about 410 MACs
       per cycle, and one low cycle of ``m_res_tready`` lets the next
       tile overwrite unsent results.
     - Three drain banks and a chain register in each tile, three head
       banks of 4 x 128 bits, one beat a cycle at the port, a tile bank
       allotted at an output's last step and a head-bank credit for each
       drain operation.
     - ``test=workload`` (512 MACs per cycle at K = 4), ``test=backpressure``
   * - DR-2
     - Serious
     - The array stage with a 256-term tree and a carry-propagate adder
       needs about 990 ps at SS before derating by the plan's estimate,
       against 913 ps.
     - The plane sum stays in carry-save form, the tree is split in two
       stages (A1, A2) and the carry-propagate add is in the accumulate
       stage.
     - Run P1 (setup +58.1 ps at SS, the accumulate loop 315 ps to
       spare); tile setup at sign-off, run ST10 (+1.3 ps)
   * - DR-3
     - Serious
     - With every flip-flop gated and a synchronous reset, a credit
       counter never loads its reset value and ``m_res_tvalid`` survives a
       reset while ``m_res_tready`` is low.
     - Control state on the free-running clock; a gated group with a
       reset takes it in its gate enable; the gate model passes no edge on
       an unknown enable.
     - ``test=compute_reset`` (reset with ``m_res_tready`` low), gate-level
       runs of the sign-off bench from random starts
   * - DR-4
     - Serious
     - A compute reset loses the copied configuration, freezes a status
       flag sent on change, replays a start, or lets a ring write act on
       logic in reset.
     - Configuration only in the ring domain, taken as one image when a
       job starts; status as a continuously refreshed image; a start flag
       that the ring domain hands over once; writes to ``START`` refused
       while the compute domain is in reset.
     - ``test=config_race``
   * - DR-5
     - Serious
     - A ring reset cuts a forwarded frame, and the next node reads the
       following frame's bytes as the missing data.
     - Frames of exactly six bytes, dropped whole otherwise, a header only
       after an idle cycle, an idle cycle needed after reset, and
       responses forwarded unchanged.
     - ``test=ring_reset``, ``test=ring``
   * - DR-6
     - Moderate
     - In MXFP4 the weights swap one edge before a block's sum reaches its
       hold register, so the block would take the next block's weight
       scale.
     - Scales and exponents travel with the block to the hold register.
     - ``test=specials`` (case ``scales``)
   * - DR-7
     - Moderate
     - A weight credit returned at the swap arrives too late for the next
       MXFP4 swap.
     - Each weight ingress buffers four beats with its own credits, and the
       sequencer orders each pair forward one step ahead.
     - ``test=workload`` (512 MACs per cycle with new weights every step)
   * - DR-8
     - Moderate
     - At depth 6 or 7 resident MXFP4 reaches only 384 MACs per cycle, and
       a resident job with 2K above the depth hangs.
     - Depth within 8 to 10; such a job is refused with ``CONFIG_ERROR``
       and no beat is accepted.
     - ``test=refused``
   * - DR-9
     - Moderate
     - A reset between edges leaves tready high at the next edge, and
       tiles behind extra reset stages leave reset after the top.
     - tready falls one edge after the synchronizer output, before the
       logic enters reset; one reset pipeline of equal depth for all units.
     - ``test=compute_reset`` (tvalid held high, access in the first cycle
       after the reset)
   * - DR-10
     - Moderate
     - The scan swap adds 0.073 um2 for each flip-flop, so a side set from
       the synthesized area starts at 62 to 65%.
     - Starting utilization is counted on the netlist with scan
       flip-flops, and the side is sized from it.
     - ``make tile-check-floorplan`` (run P1, 57.75%, all 42 items
       passed), which ``make test`` also runs on the globally placed tile
   * - DR-11
     - Moderate
     - One source per supply point and 2.0% for the cluster read about
       2.4% of drop in the plan's estimate.
     - 0.75% in the tile and 2.25% in the cluster; supply points modelled
       as sources over their 16 um pad footprints.
     - ``signoff ir``: tile 0.205% in run ST3, cluster 1.16% in run SC1
       and 1.29% in run SC6
   * - DR-12
     - Minor
     - The trunk to the far tile and a tile branch through a small gate
       leave little of the 595 ps.
     - 350 ps for the trunk and H-tree, 220 ps inside the tile; gates
       sized for their fan-out.
     - ``make check-flat`` on the sign-off outputs of both levels:
       644.9 ps in run F1, and 550.1 ps at SS, within 595 ps, in run F5
       (ST10 and SC6)
   * - DR-13
     - Minor
     - A free-running round robin in the scale-and-accumulate unit serves
       a hold register twice in MXFP6 and MXFP8.
     - A valid bit on each hold register, cleared when served.
     - ``test=formats`` (MXFP6 and MXFP8 cases checked against the model)

2 Second review of the plan
===========================

A second reading of the plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-14
     - Serious
     - The synchronizer output asserted asynchronously forced the
       handshake outputs low between edges, so a neighbour on ``clk``
       could sample tready or ``m_res_tvalid`` while it changed.
     - Fully synchronous reset synchronizers; the handshake outputs are
       registers cleared on the edge after the synchronizer output, and
       the internal reset follows three edges later.
     - ``test=compute_reset``; the outputs come from registers (structure
       of the netlist)
   * - DR-15
     - Serious
     - tready depended only on credits, so a refused job or the tail of a
       job abandoned by a compute reset left beats in the plane file that
       the next job took as operands.
     - No tready without a running job; each ingress is granted exactly
       its job's beats when the job is accepted.
     - ``test=refused``, ``test=compute_reset``
   * - DR-16
     - Serious
     - A drain credit returned when a bank empties is one cycle late for
       MXFP8 at K = 2, and one that is returned early is unsafe under
       back-pressure.
     - Three banks in each tile, freed at their load; head-bank credits
       returned only when the fourth beat has left the head bank.
     - ``test=workload``, ``test=backpressure``
   * - DR-17
     - Moderate
     - The weight credit loop through the sequencer is five cycles, longer
       than the MXFP4 step.
     - The credit loop is local to the weight ingress, whose four-beat
       buffer holds two steps of weights.
     - ``test=workload``
   * - DR-18
     - Moderate
     - A read response longer than its request collides with the next
       frame, and a ring without ready cannot buffer it.
     - Every frame is six bytes, reads carry padding, and every byte
       leaves a node exactly seven cycles after it came in.
     - ``test=ring`` (frames back to back with one idle cycle)

3 Review of the revised plan
============================

The revised plan (this specification and the interface document) was
reviewed in a fresh pass that had only the requirements and those two
documents. The findings and their fixes are below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - Serious
     - ``START_PENDING`` cleared at hand-over while the status image still
       showed the previous job, and a compute reset cleared the job number
       that the compute domain reported, so a host could not tell a lost
       start from a normal one and could run a job twice.
     - ``JOB_DONE`` kept in the ring domain, ``JOB_ABORTED`` set when the
       compute domain enters reset with a handed start not done; the host
       waits for either.
     - ``test=config_race``
   * - DR-20
     - Serious
     - After a compute reset of under about ten cycles the compute side
       saw the acknowledge of its previous request still high and took the
       same image, with its start, again.
     - A requester raises its request only while it sees the synchronized
       acknowledge low.
     - ``test=config_race`` (short compute reset straight after a start)
   * - DR-21
     - Moderate
     - Port budgets looked unreachable when counted from the clock pin.
     - Stated that budgets count from the mean clock arrival at the
       registers (``at_mean_arrival``), with minimum delays of 0 and every
       port of an interface, tready included, on its figure.
     - ``signoff sdc`` and ``slack`` on the cluster, run SC6
   * - DR-22
     - Moderate
     - In MXFP4 the last hold register is loaded on the edge at which it
       is served.
     - C1 selects from the valid bits, and a load wins over the clear.
     - ``test=workload`` (MXFP4 results checked), ``test=formats``
   * - DR-23
     - Moderate
     - The forward order and the ingress reports had no budget across up
       to 550 um.
     - Budgets added (specification, section 12), one cycle each.
     - Runs C1 and C2 (worst routed paths in their records); setup of
       run SC6 (+8.7 ps, sequencer to weight ingress 3)
   * - DR-24
     - Moderate
     - Six tile chains hold at most 6,000 flip-flops, about the tile's count
       at depth 8 and fewer than it needs at depth 10.
     - Chain counts set from the flip-flop count of the first synthesis.
     - ``make tile-check-floorplan`` (chain lengths, run P1);
       ``check-scan-tile`` (seven chains of 926 to 927 flip-flops in run
       MS1, passed again in MS4)
   * - DR-25
     - Minor
     - ``STATUS`` could show the image from before a compute reset, or an
       image torn by the reset.
     - Images are data registers without reset; the compute-reset flag
       stays set until the first image after the reset has arrived.
     - ``test=compute_reset``
   * - DR-26
     - Minor
     - The refusal rule for a second start differed between two sections.
     - One rule: refused while ``START_PENDING`` is set.
     - ``test=ring``
   * - DR-27
     - Minor
     - The accumulator read-after-write rule did not match the pipeline.
     - Restated as a write-back at least one edge before the next read.
     - ``test=workload``
   * - DR-28
     - Minor
     - ``m_res_tvalid`` falls in a compute reset without a transfer.
     - Stated as the one exception to the stream rule.
     - ``test=compute_reset``
   * - DR-29
     - Minor
     - The test-mode reset bypass could not reach the tiles, which have no
       ``test_mode`` pin.
     - The tile's reset register is a scan flip-flop; the bypass serves the
       cluster's own logic.
     - ``test=test_mode``; ``check-scan-tile`` and
       ``check-scan-cluster`` (runs MS1 and MS4)
   * - DR-30
     - Minor
     - The floorplan gave no sizes.
     - Sizes derived from the first synthesis (specification, section 8).
     - ``make tile-check-floorplan`` (run P1, and in ``make test``);
       ``make check-cluster-floorplan`` (runs MS1 and MS4)
   * - DR-31
     - Minor
     - Wrong cross-reference to the arithmetic.
     - Corrected.
     - No run or test covers a cross-reference. The arithmetic it
       points to is covered by ``test=formats`` and ``test=specials``.

Eleven questions on points that two engineers could build differently
were settled in the documents: the meaning of "presented at edge x",
the order of ``cmd_clear`` and a job's first beats, the moment a job takes
its configuration (at hand-over), the ring-reset edges and header rule,
the compute-reset release edges, the minimum reset pulse (three cycles),
writes to read-only registers (code 2), port minimum delays, the
independence of the streams, one synchronizer per reset, and element NaNs
(the packer marks the block with scale 0xFF). The chain polarity is left
to the scan shift simulation (``check-scan-tile``, ``check-scan-cluster``),
which flushes every chain.

4 Findings from tests
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - Serious
     - A compute reset of three cycles, the shortest the interface allows,
       reopened the port enable at F + 1 while the units' reset still came
       at E + 4 to E + 5, so every weight port took a beat one edge before
       its ingress was reset.
     - The port enable stays low until a register that mirrors the units'
       own reset stage has cleared, so the handshake outputs rise no earlier
       than F + 5 for a pulse of any length.
     - ``test=reset_step`` (3-cycle pulses at every cycle of a step)
   * - DR-44
     - Serious
     - After a ring reset alone, the ring domain numbered starts from 1
       again while the status image kept the compute domain's last job
       number, so a new start read as done at once (``STATUS``
       0x01010002 while it ran), and a compute reset then left
       ``JOB_ABORTED`` at 0 for the abandoned job.
     - The status image carries the number of the last start taken, and
       the ring domain resumes ``JOB_WRITTEN``, its handed number and
       ``JOB_DONE`` from the second image after its reset, refusing
       ``START`` until then. Job numbers skip the value ``JOB_DONE``
       holds, which also covers the wrap from 255 to 1.
     - ``test=status`` (sections ``ring_after_job``,
       ``ring_while_running``, ``pending_lost``), ``test=ring_reset``,
       ``test=test_mode``, the wrap case of ``check-status``
   * - DR-45
     - Serious
     - A compute reset after a job had ended cleared ``CONFIG_ERROR`` and
       the tlast errors while ``JOB_DONE`` was kept, so a refused start
       read as one that had delivered its results.
     - The ring domain keeps the errors of the last job taken. An image
       from a compute domain that has taken no start since its reset
       leaves them, and ``COMPUTE_RESET`` masks them no longer.
     - ``test=status`` (sections ``refusal_kept``, ``tlast_kept``, 3- and
       13-cycle pulses)
   * - DR-46
     - Serious
     - The sequencer copied its status image on every edge of a compute
       reset, since the reset cleared the acknowledge while the ring
       domain could still take the image, and ``COMPUTE_RESET`` could
       clear with no image copied after the reset taken. A sweep of 1,800
       three-cycle resets found 115 takes within one clk period of a
       change of the held image and 104 early clears.
     - No copy in reset. Each acknowledge has no reset of its own and
       falls only after its request has fallen, in either reset too, and
       the flag clears only at the take of an image copied after the
       reset.
     - ``check-status`` (no take within 943 ps of a change, no early
       clear) and ``check-status-bad``


5 Review of the changed floorplan and clock plan
================================================

The cluster's margins, clock spine and port buffering changed after the
layout runs C3 and C4 (``runs/cluster_route_c3.rst``). Sections 8 to 10
of the specification, as changed, were reviewed against the requirements
alone, with no other document of the project.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-33
     - Serious
     - If the result port's delays counted from the clock port's edge, a
       drain register clocked at the tiles' mean (about 535 ps) would miss
       the 441 ps left of the ``m_res`` budget by about 170 ps.
     - Section 9 now states that port budgets count from the registers'
       mean clock arrival, as the interface (section 4) and the
       constraints already do.
     - Cluster sign-off run SC1, timing of ``m_res*``
   * - DR-34
     - Moderate
     - Read with the 5% derates, the segment budgets give 570 x 1.05 =
       598.5 ps of insertion and about 105 ps of skew.
     - Section 9 now states that insertion and skew are read on the
       propagated tree without the derates, which apply to the checks;
       the flat timing script reads them so.
     - ``make check-flat`` (run F1)
   * - DR-35
     - Moderate
     - Section 10 gave the cluster's own cells no rails below M6 and no
       share of the drop.
     - The cluster's M1 and M2 rails in margins and channels, joined to
       M7 by via stacks, are named, and the 2.25% covers their drop too.
       The grid already had them.
     - ``signoff ir`` of the cluster (run SC1)
   * - DR-36
     - Minor
     - The clock table named neither the tile's own buffer nor the top's
       flip-flops.
     - The first row names the tile buffer; a row holds the top's
       flip-flops at the tiles' mean, within 30 ps.
     - Sign-off ``clocks`` of the cluster (run SC1)
   * - DR-37
     - Minor
     - The document gave 24,155 and 24,156 tile cells, a north margin at
       44% against a 45% fill, and 57.75% starting utilization against a
       58% target without a tolerance.
     - 24,155, the count of run S1, throughout; 44% is the fill after
       rounding to whole rows; the floorplan check allows 58% within 1
       point.
     - ``make tile-check-floorplan``


6 Review of the closure changes to the clock and routing plan
=============================================================

The clock cells became SLVT at both levels, the spine wire 0.16 um, the
tile's early clock gates got delay buffers, slow clock leaves are split,
and the cluster flow reads a routing abstract of the tile with M5 blocked
at the top. Sections 8 to 10 of the specification, as changed, were
reviewed against the requirements alone. The faults shown and their
answers are below. Rows marked open stay on the list of closure work.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-38
     - Serious
     - With the tile's routed skew growing as in T2 (+25 ps from the
       global route) and 42 ps outside the tile as in F1, the balanced
       tile (40.1 ps at global route, T4) would leave the domain near
       108 ps against 100 ps.
     - Closed. The routed tile of T4 read 31.4 ps of skew at SS, below
       its 40.1 ps at global route.
     - ``make check-flat``, run F5 on ST10 and SC6 (skew 86.4 ps and
       insertion 550.1 ps at SS)
   * - DR-39
     - Moderate
     - A gate 1 ps early would get a 20 ps buffer and become the latest
       gate, moving the latest register.
     - The count is rounded down past a quarter step, so a gate ends at
       most 5 ps beyond the latest and at most 15 ps short of it.
     - ``flow/clock_gates.tcl``; T4 stage summary (group means 192.9 to
       213.3 ps from 170.9 to 207.3 ps)
   * - DR-40
     - Moderate
     - A split leaf's registers arrive earlier and its siblings later, so
       a split after the gate balancing moves the balanced means.
     - Open as a weakness. The split touches 2 to 3 leaves of the tile
       (T3, T4); the routed skew of T4 shows the effect.
     - T4 stage summary; sign-off ``clocks`` of the tile
   * - DR-41
     - Serious
     - The tile's clock pin is on M5 at the tile centre, under the
       top-level M5 blockage, so no via could reach it.
     - The routing abstract keeps the exact M5 shapes within 1.0 um of
       every M5 signal pin inside the tile, and the blockage leaves that
       window open.
     - Cluster floorplan log (one window a tile); the route of run C14,
       with no marker after the ECO's full route, and sign-off ``lvs``
       and ``routing`` of run SC6, both clean
   * - DR-42
     - Moderate
     - In the 0.3 um bands the cluster router sees free M5 between the
       tile's shapes, which the delivered abstract obstructs whole, so a
       check against the delivered abstract could report shapes there.
     - Closed. The merged stream holds the tile's real shapes, which the
       deck checks; the bands hold only the exact shapes the router must
       avoid.
     - Sign-off ``drc`` and ``lvs`` of the cluster, run SC6 (0 DRC
       markers, LVS clean)
   * - DR-43
     - Minor
     - A via cut under a 0.16 um spine wire, or several 0.032 um cuts
       across a wide strap, break the deck's rule that a via be as wide
       as the metal it lands on (V5.M6.AUX.2, V6.M7.AUX.2).
     - No change. Sign-off judges these rules against stock blocks, which
       carry them too; run SC1 failed V6 spacing only, which the 0.078 um
       cut pitch removes.
     - Sign-off ``drc`` of run SC1 (V6.M7.AUX.2 not failed)

7 Review of the changed status path
===================================

The status path as changed for DR-44 to DR-46 (specification, section
6.1, and interface, sections 5 and 7) was reviewed in a fresh pass that
had only the requirements and those sections, and worked every order of
the two resets and of starts through them. It found no deadlock. Its
findings and the changes made to the documents are below. The RTL
already behaved as the changed text says.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-47
     - Serious
     - The text did not say that the handshake synchronizers have no
       reset. Read with synchronizers cleared in reset, a compute domain
       leaving a short reset sees the acknowledge low and takes the
       image of a start that it had already taken, and a status image is
       reloaded while the ring domain still sees the old acknowledge.
     - Section 6.1 states that the synchronizers have no reset, that an
       acknowledge is low after any cycle with the synchronized request
       low, that an image is served only while the acknowledge is low,
       and that a taker takes only while its own request is high.
     - ``check-status`` for the status image; no test resets the compute
       domain between a take of the configuration image and the fall of
       its acknowledge
   * - DR-48
     - Serious
     - The text did not say which domain holds the compute-reset flag.
       Held only for the length of the reset, a three-cycle pulse is
       shorter than one ``ring_clk`` cycle and can be missed, losing a
       handed start with no ``JOB_ABORTED``.
     - Section 6.1 states that the compute domain holds the flag from its
       reset until it sees the request fall after an acknowledge raised
       out of reset, and that ``JOB_ABORTED`` is set in every cycle the
       synchronized flag is seen with the handed start not done.
     - ``check-status`` (2,056 flag falls, each after a take of an image
       copied after the reset)
   * - DR-49
     - Moderate
     - After a compute reset and then a ring reset, both numbers resume
       at 0, which the host rule read as a lost start, so a completed job
       would be run again. ``JOB_ABORTED`` was also said to stay set until
       the next ``START``, although a ring reset clears it.
     - Interface 5.2 and 7.2: ``JOB_ABORTED`` clears at a ring reset too,
       and both numbers at 0 after a ring reset mean that the outcome of
       the last start is not known, so the host checks the results it
       holds first.
     - ``test=status`` (section ``compute_before_resume``)
   * - DR-50
     - Moderate
     - A start still pending at a ring reset is lost, and the resumed
       numbers can match, so a host waiting for ``JOB_DONE`` =
       ``JOB_WRITTEN`` took it for ended.
     - Interface 5.2: the host reads its start's number from
       ``JOB_WRITTEN`` and waits until ``JOB_DONE`` equals that number,
       until ``JOB_ABORTED`` is set, or until ``JOB_WRITTEN`` no longer
       shows it, and reads the numbers only once ``COMPUTE_RESET`` is
       clear.
     - ``test=status`` (section ``pending_lost``)
   * - DR-51
     - Minor
     - A compute reset shortly before the resume can leave the resumed
       numbers those of the running job, with ``JOB_ABORTED`` set, where
       the table of section 7.2 said both read 0.
     - The table gives both outcomes.
     - Interface 7.2 (text only)
   * - DR-52
     - Minor
     - Whether an image with ``JOB_DONE`` 0 clears ``JOB_DONE``, and
       whether ``JOB_ABORTED`` can be set before the resume, were not
       stated.
     - Section 6.1: an image with ``JOB_DONE`` 0 leaves it, the handed
       number is 0 until the resume, so ``JOB_ABORTED`` is not set before
       it, and the resume takes the numbers whatever their values.
     - Specification text only
