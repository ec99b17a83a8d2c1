.. ---------------------------------------------------------------
.. status_path.rst : status path across resets, bench runs B1 and B2
.. ---------------------------------------------------------------

=====================================
Status path across resets, B1 and B2
=====================================

Three faults in the status path of release 1.0 lay in the sequencer's
status side and in the ring node. A ring reset alone restarted the job
numbers at 1 while the compute domain kept its own, so a new start read
as done at once and a later compute reset was not reported as an abort
(DR-44). A compute reset after a job had ended cleared ``CONFIG_ERROR``
and the tlast errors while ``JOB_DONE`` was kept (DR-45). The sequencer
reloaded its held status image on every edge of a compute reset, whose
reset term had cleared the acknowledge while the ring domain could still
take the image, and ``COMPUTE_RESET`` could clear without a take of an
image copied after the reset (DR-46).

The mend is in the specification, section 6.1, and the interface,
sections 5.2, 7.1 and 7.2. The image carries the number of the last
start taken, and the ring domain resumes its numbers from the second
image after its own reset. Job numbers skip the value of ``JOB_DONE``.
The errors of the last job taken are kept across a compute reset. No
image is copied in reset, each acknowledge falls only after its request
has fallen, and the flag clears only at the take of an image copied
after the reset.

1 Tests
=======

The cluster testbench gained the run ``test=status``, which works the
faults' cases through the ports. Its sections can be run alone with
``+section=NAME``. The unit bench ``tb/mxu_cluster_status_tb.sv`` holds
the reset block, the sequencer and the ring node, and is run by ``make
check-status``. It sweeps 1,800 compute resets of three cycles over 600
start times 100 ps apart and three ``ring_clk`` phases, and checks that
no take falls within 943 ps of a change of the held image and that the
flag never clears before a take of an image copied after the reset. It
also runs the wrap from 255 to 1 with ``JOB_DONE`` holding the next
number. A zero-delay simulation cannot show a torn capture, so the unit
bench checks the handshake itself.

The existing runs ``test=ring_reset`` and ``test=test_mode`` expected
``JOB_WRITTEN`` to return to 0 after a ring reset, and the bench's status
model masked the errors while ``COMPUTE_RESET`` was set. Both now follow
the changed interface.

2 Run B1, release 1.0
=====================

B1 ran the new tests on the RTL of commit ``cfd0c00``, with ``signoff run
signoff/mxu_cluster.toml --only design,bench`` for the testbench and
Icarus for the unit bench (``-DRELEASE_1_0`` leaves the new image port
open). Three of the twelve runs and the unit bench failed.

::

    fail run/test=ring_reset: BENCH FAIL STATUS 00000002: a running job shows
      CONFIG_ERROR or JOB_DONE at JOB_WRITTEN [phase ring reset at byte 0, cycle 945]
    fail run/test=test_mode: BENCH FAIL STATUS.JOB_WRITTEN 0, expected 5 (STATUS 00040002)
    fail run/test=status: BENCH FAIL STATUS 00010000 40 ring cycles after the ring
      reset, expected 01010000 in mask ffffffff [phase ring reset after a job]

The sections of ``test=status`` run alone on release 1.0 gave the lines
below. ``compute_before_resume`` passed, since release 1.0 also restarts
both numbers at 0 there.

=======================  ======================================================
Section                  Result on release 1.0
=======================  ======================================================
``ring_after_job``       ``STATUS 00010000`` 40 ring cycles after the ring reset,
                         expected ``01010000``
``ring_while_running``   ``STATUS 00000002`` with the job running, expected
                         ``01000002``
``pending_lost``         ``STATUS 00000002`` after the lost pending start,
                         expected ``01000002``
``refusal_kept``         ``STATUS 01010000`` after a 3-cycle compute reset,
                         expected ``01010004``
``tlast_kept``           ``STATUS 01010000`` after a 3-cycle compute reset,
                         expected ``01010100``
=======================  ======================================================

::

    FAIL STATUS 01010002 after the START that follows 255 with JOB_DONE 1,
      expected JOB_WRITTEN 2, JOB_DONE 1
    FAIL take at 103438.800 ns, 0.658 ns after the held image changed at 103438.142 ns
      [phase 0, reset 21900 ps after a take]
    FAIL held image: 116 takes or changes within 0.943 ns of each other
    FAIL compute_in_reset: 102 of 2056 falls before a take of an image copied after the reset
    BENCH FAIL 220 checks

3 Run B2, mended RTL
====================

B2 ran the same tests on the mended RTL. All twelve runs of the testbench
passed in 5.6 s of simulation together, and ``design``, ``bench`` and
``coverage`` of the sign-off command passed. ``check-status`` passed,
and ``check-status-bad``, the sequencer with the copy in reset and the
acknowledge cleared there restored, was rejected.

::

    PASS wrap: JOB_WRITTEN 255 to 2 past JOB_DONE 1, STATUS 02010002
    PASS held image: 24663 takes, none within 0.943 ns of a change
    PASS compute_in_reset: 2056 falls, each after a take of an image copied after the reset
    BENCH PASS

    (check-status-bad)
    FAIL held image: 115 takes or changes within 0.943 ns of each other
    FAIL compute_in_reset: 104 of 2056 falls before a take of an image copied after the reset
    bad input rejected

The mutation, gate-level and layout checks of the mended RTL come from
the sign-off runs of the rebuild.
