=================================================
DRC: V1 corner spacing at the clock gates' pins
=================================================

1 The tool's lines
==================

The sign-off DRC check of the recorded runs found V1.S.2 markers and no other
rule beyond those that stock blocks break:

::

    rebuild 16 (42e0ef1)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 5 of 'Min. corner-to-corner spacing between two V1 instances ...'
    rebuild 17 (c045a88)
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both
            with a 5 nm M2 end-cap : 23nm' at (213.36, 33.11) in gauze_pdc

Rebuild 17's marker polygon in the check's window report runs from
(213.364, 33.099) to (213.354, 33.120) um: two V1 cuts meet corner to corner
there, 10 nm apart in x and 18 nm in y.

2 Cause
=======

Run v1 scan 1 listed every V1 cut of a final database (the routed wires, the
supply vias and the V1 shapes of the cells' pins and obstructions, placed by
each cell's origin and orientation) and every pair of cuts that face each
other only corner to corner, closer than 23 nm. It was a diagnostic query by
hand in an OpenROAD Python session, not a check of the project.

- Rebuild 17: one pair, 20.6 nm, at (213.336, 33.120) um, the sign-off
  marker. One cut is the router's V1 on ``clk_pix_tap_30_out``; the other is
  the V1 that the LEF of ICGx8DC_ASAP7_75t_SL draws inside its own CLK pin
  (the pin carries an M2 bar from x = 0.235 to 2.358 um joined to its M1
  fingers by six V1 cuts), on the clock gate
  ``gain_grid/node_buffer[1].entry[4].entry_gate.gate_clone_2``.
- Rebuild 16: seven pairs, five at 20.6 nm and two at 18.4 nm, each between
  a tap output net's V1 and the V1 of the CLK pin of a clock gate it drives
  (six in the gain grid, one on a line-buffer hold gate). Five are the five
  sign-off markers; the check did not count the two at (245.196, 22.860) and
  (257.940, 62.820) um as V1.S.2.

- Rebuild 18 (below, run v1 scan 2): four pairs, three at 20.6 nm and one at 18.4 nm, of
  the same kind (two on disparity-unit gates, one in the gain grid, one on a
  line-buffer hold gate). The sign-off check reported the two at (88.08,
  49.31) and (89.21, 49.31) um: its deck runs on 100 of the die's 496
  windows, so it sees a share of the pairs only.

Both cuts of each pair are on the same net, which is why no second routed V1
was found beside the markers before (runs/rebuild16_17.rst): the second cut
belongs to the cell. The router reached the clock gate's CLK pin on one of
its M1 fingers, on the M2 track above the pin's own bar, a few nanometres
along from the pin's V1. The kit's technology LEF gives V1 one rule,
``SPACING 0.018``, which such a pair meets; the kit's design rules ask 23 nm
corner to corner where both cuts have an M2 end-cap of 5 nm (V1.S.2), and
more where they have none.

3 Fix
=====

Before each detailed route (the routing stage and every routed ECO round),
kit_router_rules in flow/lib/asap7.tcl sets the V1 cut spacing in the
database's technology to 23 nm (commit 61b8ca9, FLW-0108). The router applies
a cut spacing rule without SAMENET to cuts of the same net and to the cells'
pin shapes too, so the pairs above become router markers that it must clear.
23 nm between any two V1 cuts is stricter than V1.S.2, which lets two cuts
that face each other along an edge stand 18 nm apart (V1.S.1). The procedure
stops with FLW-0107 if the kit's V1 layer does not have exactly one such rule
(``make check-router-rules``, runs/flow_checks.rst).

Run v1 rule 1 routed rebuild 17's global-route database (5_1_grt.odb) again
with the 23 nm rule, on 6 threads, beside rebuild 18:

.. list-table::
   :header-rows: 1

   * - route
     - markers after iterations 0, 1, 2, 3, 4, 5
     - time
     - V1 pairs under 23 nm (run v1 scan 1)
   * - rebuild 17, 18 nm (its routing stage, 8 threads)
     - 14,086, 1,941, 1,271, 20, 1, 0
     - 24 min 50 s
     - 1 in the final database
   * - run v1 rule 1, 23 nm (6 threads)
     - 13,694, 1,853, 1,263, 32, 0
     - 35 min 45 s
     - 0

   * - run v1 rule 2, rebuild 16's global-route database, 23 nm (6
       threads, at low priority beside rebuilds 18 and 19)
     - 14,014, 1,813, 1,193, 24, 0
     - 59 min 51 s
     - 0 (seven in rebuild 16's final database)

The router had no pin without an access point and no warning. The rule
went into the flow ahead of rebuild 19, after run v1 rule 1; run v1 rule 2
ran beside rebuild 19 and confirmed it on a second placement.

4 Before and after
==================

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - V1 spacing given to the router
     - sign-off DRC
   * - rebuild 16
     - 42e0ef1
     - 18 nm
     - 5 V1.S.2; 7 pairs on the die (run v1 scan 1)
   * - rebuild 17
     - c045a88
     - 18 nm
     - 1 V1.S.2; 1 pair on the die (run v1 scan 1)
   * - rebuild 18
     - 6858cbb
     - 18 nm
     - 2 V1.S.2 on 100 of 496 windows; 4 pairs on the die (run v1 scan 2)
   * - rebuild 19
     - 61b8ca9
     - 23 nm
     - cut off before sign-off; 0 pairs on the ECO database (run v1 scan 3)
   * - rebuild 20
     - 92b2b86
     - 23 nm
     - 0 V1.S.2, drc check passes on 100 of 496 windows (runs/rebuild20_21.rst)
   * - rebuild 21
     - 55f6028
     - 23 nm
     - 0 V1.S.2, drc check passes on 100 of 496 windows
