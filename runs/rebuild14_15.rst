=============================================
Rebuilds 14 and 15: the balanced tree routed
=============================================

1 Runs
======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
main into an empty build folder, on 8 threads, side by side on the 15 cores.
Synthesis does not repeat from clean runs (README, open items), so each run
has its own placement.

- Rebuild 14, commit dafd281: the tree balanced on the register arrivals, with
  leaf drivers sized for 80 ps at SS on the clock stage's estimate in groups of
  at most 32 registers within 40 um. It is the first run of that tree past the
  clock stage.
- Rebuild 15, commit 1280cf7: as rebuild 14 with the leaf drivers held to
  52 ps in groups of at most 24 registers within 30 um (runs cts leaf 1 and 2,
  cts_tree_design.rst, section 9), the routed ECO's slew split
  (flow/lib/eco_slew.tcl) and its stop when a round repeats the last.

2 Rebuild 14
============

The route stage stopped at its gate to detailed routing:

::

    setup_wns  -70.3 ps   (first global routes)
    setup_wns  -46.7 ps   (round 1)
    setup_wns  -48.8 ps   (round 2)
    setup_wns  -48.1 ps   (round 3)
    [ERROR FLW-0072] setup WNS -48.1 ps at global route is below -45.45 ps

The worst path of round 3 starts at the ``rst_pix_n`` input budget (270 ps
after the mean register arrival), runs through the pixel reset in the control
unit and ``pipeline_control`` into ``pipe_enable``, and through the enable tree
to ``line_buffer/pipe_gate.gate_clone_2/ENA``, an ``ICGx4DC`` whose enable
setup time is 76.6 ps at SS. Repair did not move it in three rounds. The
``DC`` gates, which the leaf drivers need for their slew, have 57 to 87 ps of
enable setup time at SS where ``ICGx1`` to ``ICGx5`` have 34 to 49 ps (SS
SLVT Liberty, first five points of the table).

Rebuild 14 was then continued by hand, outside make's chain, to see what the
routed ECO makes of such a start: the route stage's detailed route and fill on
its 5_1_grt.odb with the global routes made again, ``flow/eco.sh`` of commit
dafd281, and ``make -o route -o eco signoff`` for the stages after the ECO.
Its figures are therefore those of commit dafd281 with the gate passed by hand,
and they are not a sign-off run of that commit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps, FF)
     - slew misses
     - clock figures
   * - placement
     - +1.0
     - 12.6
     -
     -
   * - clock stage
     - -14.4
     - 1.9
     -
     - latest 301.5 ps, skew 53.7 ps, spread 31.2 / 21.8 ps (SS / FF), 492 clk_pix leaf drivers
   * - global route after 3 rounds
     - -48.1
     - 3.5
     -
     - latest 318.4 ps, skew 60.7 ps, spread 34.7 / 26.7 ps, SRAM lead up to 26.8 ps
   * - detailed route
     - none
     - none
     - none
     - 0 markers
   * - extracted
     - -25.1
     - -5.3
     - 6
     -
   * - ECO round 1 (1,699 nets rerouted in 1,815 s, 0 markers)
     - +17.3
     - +3.8
     - 0
     -

``signoff run --only slack,electrical,clocks -D database=6_eco`` on that
database (run signoff 5) passes every slack item (36 of 36: setup +17.3 ps at
SS, hold +3.8 ps at FF, both modes), every electrical item (worst slew 289.9 ps
at ``line_buffer/wire6535/A``) and every clocks item: clock slew at TT 59.3 ps
at ``gain_grid/_30031_/CLK`` against 60 ps, 0 of 8,873 pins over, and port
skew of ``clk_pix`` 39.4 ps at SS against 45.45 ps. The two checks fail only on
their pending rows, which nothing fails under. The TT clock slew of the
balanced tree with 80 ps leaf drivers therefore passes on this placement with
0.7 ps to spare, where the designed tree of rebuild 13 had 46 pins over.

The threshold-voltage recovery (``make -o route -o eco signoff``, stage vt)
raised 19,520 cells with no net routed again: SLVT 28.8% to 1.4%, RVT 62.6% to
93.5%, Liberty leakage at TT 278.2 to 64.8 uW, setup at SS +17.3 to +5.0 ps,
hold at FF +3.8 ps kept, shift-mode hold kept at every endpoint (7.9 ps at
FF).

The views and pictures were then made, and the ``signoff run`` of that make
command (run signoff 6) judged the final database. It ended in SIGNOFF FAIL
with 22 checks passed. The tool's own lines for the failed checks:

::

    FAIL  slack        35 of 36 items passed, 360 s
            fail setup/func/SS: -0.000864 ns (at least 0), m_axis_tready to stream_out/_1525_/D; 10 of 19832 endpoints miss, by 0.004116 ns in all
    FAIL  ir           1 of 2 items passed, 923 s
            fail drop/VDD: 3.7137 % (at most 3), 26 mV at clk_pix_tap_23 (173.34, 26.73)
    FAIL  drc          3 of 4 items passed, 1388 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (225.50, 31.15) in gauze_pdc; stock blocks have none
    FAIL  clocks       16 of 17 items passed, 552 s
            fail pending/*: nothing fails under the pending row gauze_pdc:clocks: remove the row
    FAIL  electrical   13 of 14 items passed, 358 s
            fail pending/*: nothing fails under the pending row gauze_pdc:electrical: remove the row
    FAIL  record       12 of 16 items passed, 0 s
    SIGNOFF FAIL gauze_pdc (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check reads N/A there because the run's checkout lay outside the
folder that holds the lock, so the lock was not compared in this run.

- Slack: the path starts at the ``m_axis_tready`` input budget, passes a hold
  delay cell (``hold9115``, ``HB4xp67`` RVT, 105.9 ps) and ends 0.9 ps late at
  a stream-out register. The recovery's own timing on the ECO's extraction
  gave +5.0 ps at SS after its swaps, the 5 ps margin that the specification
  gives it, so the sign-off timer reads this path about 6 ps slower than the
  recovery did. Before the recovery the same database passed with +17.3 ps
  (signoff 5). The cause is the order in which the flow read the SDC and the
  parasitics. The SDC times the port budgets from the register that the
  sign-off helper ``at_mean_arrival`` finds nearest the mean clock arrival
  when the SDC is read. The sign-off reads its extraction first; the ECO and
  the recovery read the SDC first, before any parasitics. The path timed on
  the final database with the sign-off's SS extraction (run sdc order 1):

  .. list-table::
     :header-rows: 1

     * - order
       - corners in the session
       - reference register (arrival at SS)
       - slack (ps)
     * - parasitics, then SDC
       - SS
       - ``gain_grid/_30307_/CLK`` (290.9 ps)
       - -0.9
     * - parasitics, then SDC
       - SS and FF
       - ``gain_grid/_30564_/CLK`` (291.5 ps)
       - -1.5
     * - SDC, then parasitics
       - SS
       - ``stream_in/_2635_/CLK`` (278.1 ps)
       - +12.0
     * - SDC, then parasitics
       - SS and FF
       - ``pd_locator/_6315_/CLK`` (284.9 ps)
       - +5.1

  The last row is the recovery's session and its +5.0 ps; the first is the
  sign-off's. flow/eco.tcl and flow/vt_recovery.tcl now read the parasitics
  before the SDC, which with both corners in one session is 0.6 ps more
  pessimistic than the sign-off on this path. The vt stage of that commit,
  run by hand on the same ECO database (run vt 9), raised 19,514 cells and
  left +5.0 ps of setup and +3.8 ps of hold, and ``signoff run --only
  slack`` on its result passes all 36 items with the same +5.0 and +3.8 ps
  (run signoff 7).
- IR: VDD peaks at a tap buffer of the balanced tree in the cell band, at 3.71%
  against the 3% limit; VSS passes. Rebuild 13's designed tree gave 2.87% on
  VDD (run ir 3). The grid was not changed for the new tree.
- DRC: one V1 corner-spacing marker on the 100 windows drawn, after a routed
  ECO that left the router no marker. It was not traced.
- Record: runs/signoff.csv is still run signoff 2's, as no recorded run of the
  current flow reached ``signoff run``.

The project's own checks on the same database (``make -k checks``):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
     - result
   * - latest clock insertion (at most 350 ps)
     - 326.0 ps
     - 240.1 ps
     - pass
   * - clk_pix skew, registers and macros (at most 80 ps)
     - 79.7 ps
     - 65.2 ps
     - pass
   * - clk_pix registers from their mean (at most 25 ps)
     - 45.0 ps
     - 32.6 ps
     - fail
   * - SRAM clock pins early of the mean, most (at most 30 ps)
     - 34.8 ps
     - 29.3 ps
     - fail at SS
   * - SRAM clock pins early of the mean, least (at least 0)
     - 17.9 ps
     - 15.9 ps
     - pass
   * - clk_ctl mean from clk_pix mean (at most 30 ps)
     - 3.3 ps
     - 15.7 ps
     - pass

The four-state reset check (334, 672 and 674 clocks, no unknown output), the
scan flush of all eight chains, the Vt mix (SLVT 1.4%, RVT 93.5%) and the
utilization check (54.0%) pass.

3 Rebuild 15
============

The clock stage, global route and detailed route ran as planned:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps, FF)
     - slew misses
     - clock figures
   * - placement
     - +1.0
     - 12.6
     -
     -
   * - clock stage
     - -20.0
     - 5.8
     -
     - latest 300.1 ps, skew 54.5 ps, spread 30.4 / 28.0 ps (SS / FF), SRAM lead up to 21.9 ps, 625 clk_pix leaf drivers
   * - global route, first routes
     - -76.6
     - -3.1
     -
     -
   * - global route after round 1
     - -34.9
     - -1.6
     -
     - latest 322.3 ps, skew 68.5 ps, spread 35.3 / 33.7 ps, SRAM lead up to 24.5 ps
   * - detailed route (31 minutes)
     - none
     - none
     - none
     - 0 markers
   * - extracted
     - -3.8
     - -8.9
     - 9 (6 load pins, 3 driver pins)
     -

In ECO round 1 the slew split buffered five nets, each half way from its
driver (``FLW-0087``), and left the three driver pins to repair_design
(``FLW-0089``). Repair then changed 327 cells and 1,222 nets were to be routed
again. The ECO's detailed route stopped in its second optimization iteration:

::

    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin gain_grid/_31213_/SE does not have access point
    Error: eco.tcl, 177 DRT-1231
    make: *** [flow/backend.mk:29: eco] Error 1

``gain_grid/_31213_`` is an ``SDFHx1`` at (184.5, 32.9) um, far from the five
split buffers (y from 67.6 to 151.7 um). The legalization of the new and
resized cells was then given one free site on each side (commit 3c1c1ed, the
same tree as the commit the run pulled), and ``make signoff
SIGNOFF_ARGS=--record`` was run again in the same checkout, which kept every
stage through routing by its inputs and started from the ECO. Round 1 stopped
with the same line, so the padding was taken out again (commit a48970b).

The repair step of that round was repeated with the database written just
before the detailed route (run eco drt 1). ``gain_grid/_31213_`` and its
neighbours in the row were not changed by the repair; its ``D`` pin is on
``net5628``, a 48-load net from ``place5628`` (``BUFx3``) that the round
routes again, and its ``SE`` pin on ``net7192``, whose wire the round keeps.
The router thus loses the access of a pin on a kept net next to a pin on a
rerouted one. The cause in the router was not found. Rebuild 13's and rebuild 14's ECO rounds,
without the slew split, rerouted 1,291 and 1,699 nets with no such stop.
Whether the split, the new tree or the placement brings it on is open.

4 What the two runs show
========================

- The balanced tree with 80 ps leaf drivers passes the sign-off clocks check
  once routed (rebuild 14 continued, run signoff 5), 0.7 ps inside the TT slew
  limit. The 52 ps leaf drivers of rebuild 15 were not routed to extraction.
- Neither run is a sign-off run of its commit: rebuild 14 stopped at the
  flow's gate to detailed routing, and rebuild 15 in its routed ECO.
- The gate at -45.45 ps stopped a start that the ECO then closed: -48.1 ps on
  the global routes, -25.1 ps extracted, +17.3 ps after one ECO round.
