.. ---------------------------------------------------------------
.. mutants_m3.rst : survivors of the mended status path's mutant draw
.. ---------------------------------------------------------------

=====================================
Run M3: mutant survivors after B2
=====================================

Run M3 is the ``mutants`` check of both levels on commit ``35e4843``, the
RTL of run B2 (``runs/status_path.rst``), as the test command runs it
(``--only lock,design,bench,coverage,mutants``). Both bars passed. The
draw comes from each expression's own text, so it is that of run M2 but
for the lines that the status mend moved.

=========  ===============  ===============
Level      All modules      Control logic
=========  ===============  ===============
Cluster    29 of 30 caught  15 of 20 caught
Tile       30 of 30 caught  18 of 20 caught
=========  ===============  ===============

Each survivor, and the reason that no port shows it, is listed below.
The reasons of 8, 92, 94, 96, 97 and 101 are those of run M2
(``runs/mutants_m2.rst``), read again against the mended RTL. Those of
91 and 110 come from reading the RTL; neither was simulated apart from
the draw.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 50

   * - No.
     - Draw
     - Mutant
     - Why no port shows it
   * - 8
     - cluster
     - ``u_ring_node.status_acknowledge_sync`` stuck at 0 where the
       status request waits for the acknowledge to fall
     - The ring node raises its status request again before the
       acknowledge has fallen, so it takes the same held image once more,
       and ``STATUS`` reads the same values. The resume after a ring
       reset can then use the first image, which differs only for a start
       taken within two clk cycles of the reset, and no bench run times a
       ring reset so.
   * - 92
     - cluster
     - ``u_sequencer.last_step`` stuck at 0
     - No weight pair is present at a job's last step, because an ingress
       takes only its job's beats.
   * - 94
     - cluster
     - a tile's ``u_control.rst_n_q`` stuck at 1 in the reset of
       ``reading_q``
     - Every tile reset lasts at least three edges, and the flag clears
       on the second by itself.
   * - 96
     - cluster
     - a tile's ``wgt_valid_q`` stuck at 1 in the shadow load
     - With the spacing that the sequencer keeps, the shadow holds the
       right beat at every swap.
   * - 97
     - cluster
     - a tile's ``chain_shift`` stuck at 1
     - The head bank samples the chain on one fixed edge, so the
       cluster's ports cannot show it. The tile's own bench checks
       ``drain_out`` every cycle and caught it in M2.
   * - 101
     - cluster
     - a tile's ``u_control.rst_n_q`` stuck at 1 in the reset of
       ``a1_valid``
     - The extra update only changes an accumulator that the next sign
       plane overwrites.
   * - 91
     - tile
     - ``u_control.step_q`` stuck at 0 in ``read_last``
     - A step never arrives while the planes of the step before are still
       read, since the sequencer spaces steps by the plane count, so
       ``reading_q`` and ``step_q`` are never high together.
   * - 110
     - tile
     - ``u_control.rst_n_q`` stuck at 1
     - The tile's control never enters reset. Its command registers are
       loaded every cycle from the sequencer, which is reset, its plane
       count runs down to idle within eight cycles, and the next job's
       clear command sets the accumulators, so after a compute reset of
       at least three cycles the tile gives the same outputs.

The survivors are weaknesses of the tests, not of the design, and none
was removed by a change to the design or to the draw.
