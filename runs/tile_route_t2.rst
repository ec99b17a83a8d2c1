.. ---------------------------------------------------------------
.. tile_route_t2.rst : tile route, first sign-off run and ECO
.. ---------------------------------------------------------------

=================================================
Run T2: tile routing, sign-off run ST1 and ECO E1
=================================================

Run T2 took the tile from the placement of P1 through its clock tree,
global and detailed route, fill and stream, on eight threads, from commit
``1c33561`` with the flow changes of the next commit. The clock-tree stage
now repairs hold on a global route of the whole tile with the kit's hold
cells (HB1 to HB4) allowed, which T1 had left to the ECO stage with 500
buffers. The route stage repairs with every earlier cell held in place.

1. Route
========

The stage summaries (``5_1_cts_summary.txt``, ``5_2_grt_summary.txt``)
read as follows. The clock-tree stage inserted 2,116 hold buffers, the
route stage 174 more.

=================================  ===========  ==============  ==========
Figure                             Clock tree   Global route    Routed
=================================  ===========  ==============  ==========
Setup WNS at SS                    +39.6 ps     +52.3 ps        +1.1 ps
Hold WNS at FF                     -11.5 ps     +4.5 ps         +1.0 ps
Clock insertion at SS (latest)     240.1 ps     n/a             258.5 ps
Clock skew at SS                   50.7 ps      n/a             76.2 ps
Overflow                           n/a          0               n/a
Router violations                  n/a          n/a             0
=================================  ===========  ==============  ==========

Detailed routing took 88 minutes (5,601 s for the stage) and ended with
no violation after 13,294 in its first pass. Setup came out 51 ps worse
than on the global routes. The skew grew from 51 to 76 ps on the
extracted wires. Arrivals at SS group around 200 ps (the drain chain
registers at the south-east corner), 230 ps (most registers) and 270 to
281 ps (the operand registers of array row 1, column 0, and the weight
registers near them, at the west edge).

2. Sign-off run ST1
===================

``signoff run signoff/mxu_tile.toml`` ran every check on the result,
both modes, in 13 minutes. The verdict was FAIL on routing, drc, lvs,
clocks, electrical and record. Timing passed at every corner and in both
modes::

    setup_slack_ns=0.001084 hold_slack_ns=0.000973
    clock_latency_ns=0.216 clock_skew_ns=0.076 port_skew_ns=0.041
    power_mw=7.578 ir_drop_pct=0.205 router_violations=12041 drc_violations=10298

The causes, as read from the reports:

* Routing, DRC and LVS. The ECO stage found nothing to repair and wrote
  its database after extraction, which drops the router's patches. The
  router's own check then found 7,478 minimum-area markers on M2 and
  thousands of corner-spacing markers, and the deck 9,184 via enclosures
  on M2. Six short end segments of M2 (3 nm, no extension) are also
  missing from the stream (``gds/wires``).
* Electrical. 74 pins above the 320 ps slew limit at SS, on 13 nets of
  the plane file's entry selects and the weight shadow registers.
* Clocks. 12 register clock pins above 60 ps at TT (78.7 ps), all on one
  leaf net of plane-file entry 5 (``clknet_leaf_1_u_plane_file.g_entry[5].clk_entry``),
  whose driver is already a BUFx16f.
* Record. No row for the tile in ``runs/signoff.csv`` yet.

3. ECO E1
=========

``flow/eco.tcl`` now reads parasitics from a session of its own
(``flow/eco_extract.tcl``), so that the routed database keeps its
patches. Without a repair it passes the routed database on unchanged.
Otherwise it splits each clock leaf whose registers see more than 55 ps
(the worst corner's slew) by a twin driver on the same parent net, which
takes the half of the registers beyond their median, then repairs slew,
setup and hold, legalizes only new and resized cells, and routes again
the nets on them. The repair found 13 slew violations (11 buffers), 66
hold endpoints (66 hold cells) and one clock leaf to split.

The incremental route did not finish. Each try stopped on a scan or
data pin of an untouched flip-flop left without access (DRT-1231):
first ``g_row[0].g_column[0].u_array.a1_rows_q[3][6]_reg/SI``, then
``u_plane_file.entry_q[669]_reg/SE``, ``u_scale_accumulate.f3_zero_sign_reg``
and ``u_scale_accumulate.bank_q[331]_reg``, each after 10 to 25 minutes.
Destroying the wires of that cell's nets moved the stop to another pin.
Neither a site of padding beside each new cell nor destroying every net
of every cell on a changed net cleared the first pin. The stage therefore
runs with its repair switched off (``ECO_REPAIR := 0``), which passes the
routed database on unchanged, and the run E1 goes on outside the flow
with every signal wire destroyed and routed again (``ECO_REROUTE :=
all``), in ``build/mxu_tile_eco``.

That run took 110 minutes and routed all 28,201 nets again with no
violation, after 34 markers had stood for several passes. Its stage then
stopped on an error after writing its database. The finish stage on that
database reads:

==========================  ===========  ===========
Figure                      T2           E1
==========================  ===========  ===========
Setup WNS at SS             +1.1 ps      -8.7 ps
Hold WNS at FF              +1.0 ps      -4.6 ps
Clock insertion at SS       258.5 ps     257.8 ps
Clock skew at SS            76.2 ps      75.3 ps
Slew and load violators     84           37
==========================  ===========  ===========

Routing every net again cost the timing that the repair had won, and
half the slew misses came back on the new routes, so E1 is not taken
into the flow. The next attempt is the repair on the global routes of the
route stage, ahead of detailed routing, with the slew limit tightened.

4. Sign-off run ST3
===================

With the patches kept and the short stubs restored, the sign-off run of
the same routed tile (ST3, 23 minutes on four jobs, recorded in
``runs/signoff.csv``) is OPEN::

    SIGNOFF OPEN mxu_tile (not signed off): 25 passed; open: clocks, electrical

Routing, DRC and LVS now pass with no marker. The two open checks are
the slews of section 2, listed in ``signoff/pending``. Power at the
workload is 7.58 mW and the static drop 0.205% of the supply, against
0.75% for the tile (DR-11).

Picture of the routed tile, without the supply grid:
``img/tile_route_t2.png``.
