====================================================
Rebuilds 16 and 17: the first complete recorded runs
====================================================

1 Runs
======

Both runs are ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
main into an empty build folder, on 8 threads, side by side on the 15 cores,
each clone beside the project so that the lock check compares the lock.
Synthesis does not repeat from clean runs (README, open items), so each run
has its own placement.

- Rebuild 16, commit 42e0ef1: the balanced tree with 52 ps leaf drivers in
  groups of at most 24 within 30 um, the routed ECO's slew split, and the ECO
  and recovery reading the parasitics before the SDC. It is the first run of
  that flow through every stage, and the first recorded run since signoff 2.
- Rebuild 17, commit c045a88: as rebuild 16, with the tree's taps and H-tree
  buffers moved along their rows to the nearest VDD via stack after
  legalization (FLW-0076), and the ECO's detailed route run again after
  DRT-1231 (FLW-0104).

Two shorter runs decided what went into rebuild 17:

- ir tap 1: signoff 6's only cells over 3% of VDD drop were
  ``clk_pix_tap_22`` and ``clk_pix_tap_23`` at x = 173 um, at the row end
  beside the gain-grid SRAM, whose rails reach their first VDD via stack at
  x = 180.66 um. The sign-off's own drop script was run by hand on a copy of
  rebuild 14 continued's final database with those two taps moved to the
  stack: the worst cell went from 3.71% to 2.21% (``clk_pix_tap_24``, still
  at the row end), and every other cell stayed where it was.
- eco drt 2: rebuild 15's ECO database of round 1, written just before its
  detailed route, routed again on 6 threads by hand. The first route stopped
  with ``[ERROR DRT-1231] Pin gain_grid/_31213_/SE does not have access
  point`` after 1,741 s, as in rebuild 15; the error reaches Tcl as
  ``DRT-1231`` alone, so the pin is read from the router's output. With the
  wires of the four nets on that cell destroyed, a second ``detailed_route``
  in the same session ran to its end (2,120 s) but kept 185 markers through
  its last 40 iterations (68 Recheck, 54 EOL keep-out, 28 shorts, 20 cut
  spacing, 15 others). rebuild 15's own route had reached the same count,
  185, in the iteration before it stopped. Why those markers stay was not
  found.
- eco drt 3: the same database in a fresh session, with every one of its
  55,970 signal and clock wires destroyed and the global guides kept: the
  router ran to 0 markers in 3,414 s on 6 threads, beside two other runs,
  with no DRT-1231. A full route from the guides is therefore a way out of
  the stop, at about the cost of the route stage's own detailed route.
- snap 3: the first rebuild of commit d65d180, which moved the buffers'
  points to the stacks before legalization. A point over a macro moved up to
  32.1 um along a row; the clock stage gave 34.9 ps of register spread at SS
  and global routes 74.6 ps of skew at FF. It was stopped in its route stage
  and replaced by commit c045a88, which moves the legalized buffers by at most
  a stripe pitch (64 buffers, up to 5.9 um, on rebuild 16's clock-stage
  database).

2 Rebuild 16
============

Every stage ran in one ``make`` from 03:21 to 06:28 (3 h 7 min).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps, FF)
     - slew misses
     - clock figures (SS)
   * - placement
     - -13.6
     - +12.8
     - none
     - none
   * - clock tree
     - -7.9
     - +4.0
     - none
     - latest 303.1 ps, skew 51.4 ps, spread 26.1 ps, SRAM lead 18.9 ps
   * - global route, repair rounds
     - -56.0, then -12.7 after round 1
     - -4.6, then +3.6
     - none
     - latest 322.5 ps, skew 60.3 ps, spread 30.6 ps
   * - detailed route
     - none
     - none
     - none
     - 0 markers after 31 min
   * - ECO round 0 (extracted)
     - -25.4
     - -5.2
     - 8
     - none
   * - ECO round 1
     - +8.0
     - +3.9
     - 0
     - 201 cells, 981 nets routed again in 1,653 s, 0 markers
   * - recovery
     - +5.1
     - +3.9
     - 0
     - 19,687 cells raised, SLVT 29.2% to 1.6%, RVT 62.2% to 93.5%, Liberty
       leakage at TT 291.4 to 77.0 uW, no net routed again
   * - sign-off
     - +4.8 (``rst_pix_n`` to ``gain_grid/_29317_/D``)
     - +3.9 (scan shift, ``gain_grid/_31868_/QN`` to ``_30509_/SI``)
     - 0 (worst 302 ps)
     - clock slew at TT 45.1 ps; port skew 34.7 ps against 45.45

``signoff run --record`` gave SIGNOFF FAIL with 25 checks passed:

::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row gauze_pdc:slack: remove the row
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 3.4384 % (at most 3), 24.1 mV at clk_pix_tap_24 (174.798, 25.65)
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 5 of 'Min. corner-to-corner spacing between two V1 instances ...'
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row gauze_pdc:record: remove the row
    SIGNOFF FAIL gauze_pdc (not signed off): 25 passed; failed: slack, record; open: ir, drc

Slack and record failed only on their stale pending rows: every slack item
passed, and the run wrote its own figure record. A clean-checkout run can
pass only if its commit's pending rows are exactly the misses that it will
meet, so the rows of commit 42e0ef1, written before the run, failed it.

The drop on VDD is again a tap at the row end beside the gain-grid SRAM
(x = 174.8 um), the case that rebuild 17 moves. The five V1.S.2 markers sit
at (180.64, 27.91), (190.40, 44.45), (195.54, 34.19), (221.68, 31.15) and
(228.53, 34.19) um, each on a V1 via of a tap output net
(``clk_pix_tap_8_out``, ``_26_out``, ``_29_out``, ``_32_out``,
``_34_out``) at a load pin, found by reading the routed database's wires
around each marker. No second routed V1 lies within 0.1 um of any of them,
so the other shape of each pair was not identified. These nets carry no
non-default rule.

The project's own checks (``make checks``) gave:

::

    PASS  SCAN FLUSH PASS, 0 faults
    PASS  four-state reset: both, pixel and control, 0 unknown outputs
    SS    insertion 331.6 ps (350) PASS, skew 81.7 ps (80) FAIL,
          spread 41.1 ps (25) FAIL, SRAM lead 33.6 ps (30) FAIL
    FF    insertion 255.4 ps PASS, skew 75.4 ps PASS, spread 43.0 ps FAIL,
          SRAM lead 32.3 ps FAIL
    PASS  SLVT 1.6% (at most 35%), RVT 93.5% (at least 30%)
    PASS  floorplan utilization 54.0% (54 +/- 1)

The register spread grew from 26.1 ps on the clock stage's estimate to
30.6 ps on global routes and 41.1 ps extracted; the skew of the register and
macro clock pins from 51.4 to 60.3 to 81.7 ps. The sign-off clocks check
passed all 16 items, since it judges the port skew and the clock slew, not
the skew over all pins.

3 Rebuild 17
============

Every stage ran in one ``make`` from 04:17 to 08:23 (4 h 6 min), two ECO
rounds included.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps, FF)
     - slew misses
     - clock figures (SS)
   * - clock tree
     - +2.0
     - none
     - none
     - 64 buffers moved to the via stacks, up to 6.9 um; latest 317.8 ps,
       skew 68.6 ps, spread 34.9 ps, SRAM lead 20.1 ps
   * - global route, repair rounds
     - -88.5, then -30.2 after round 1
     - none
     - none
     - latest 332.0 ps, skew 75.3 ps, spread 37.9 ps
   * - detailed route
     - none
     - none
     - none
     - 0 markers
   * - ECO round 0 (extracted)
     - -37.1
     - -8.4
     - 11
     - none
   * - ECO round 1
     - -2.2
     - +4.2
     - 0
     - 491 cells, 1,569 nets; DRT-1231 on ``gain_grid/_30423_/SE``, the
       cell's 5 nets routed again in the same session (FLW-0104), which
       ended after 3,185 s with 239 markers (31 shorts, 104 rechecks)
   * - ECO round 2
     - +3.8
     - +5.0
     - 0
     - 20 cells, 46 nets, 1,608 s, 0 markers: the fresh session removed
       all 239
   * - recovery
     - +4.1
     - +5.0
     - 0
     - SLVT 29.0% to 1.5%, RVT 62.5% to 93.8%, Liberty leakage at TT
       287.3 to 72.8 uW
   * - sign-off
     - +4.1 (``line_buffer/_7176_/QN`` to the SRAM's ``addr_in[6]``)
     - +5.0 (scan shift in the gain grid)
     - 0 (worst 297 ps)
     - clock slew at TT 57.8 ps; port skew 31.4 ps against 45.45

``signoff run --record`` gave SIGNOFF FAIL with 25 checks passed:

::

    FAIL  slack        36 of 37 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row gauze_pdc:ir: remove the row
    OPEN  drc          3 of 4 items passed
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (213.36, 33.11)
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL gauze_pdc (not signed off): 25 passed; failed: ir, slack, record; open: drc

Slack, IR and record failed only on the stale pending rows of commit
c045a88. The static drop passed on both rails: VDD 1.42% at
``clk_pix_tap_32`` and VSS 2.76% at ``clk_pix_tap_31`` (213.08, 28.62) um.
Moving the taps to the VDD stacks took the VDD peak from 3.44% to 1.42%; the
VSS stacks sit 5.4 um from the VDD ones, and VSS is now the rail with less
margin. One V1.S.2 marker was left, in the same gain-grid area as rebuild
16's five.

The project's own checks gave:

::

    PASS  SCAN FLUSH PASS, 0 faults
    PASS  four-state reset: both, pixel and control, 0 unknown outputs
    SS    insertion 361.5 ps (350) FAIL, skew 104.9 ps (80) FAIL,
          spread 61.0 ps (25) FAIL, SRAM lead 30.8 ps (30) FAIL
    FF    insertion 279.5 ps PASS, skew 95.3 ps FAIL, spread 62.4 ps FAIL,
          SRAM lead 32.1 ps FAIL
    PASS  SLVT 1.5% (at most 35%), RVT 93.8% (at least 30%)
    PASS  floorplan utilization

The clock tree came out much worse than rebuild 16's: at the clock stage the
spread was already 34.9 ps against 26.1 ps, and extracted it reached 61.0 ps
against 41.1 ps, with the latest register pin at 361.5 ps. Rebuilds 16 and 17
differ in their netlists too (synthesis does not repeat), so the share of the
move in this was not measured; the move is the only change to the tree's
code, and the first rebuild with it (snap 3) also gave 34.9 ps at its clock
stage. The late arrivals were read from both runs' final databases with
their SS extraction (run late 1, the project's SDC and the late arrival at
each register clock pin, as scripts/clock_report.tcl takes it):

- rebuild 17: the 15 latest register pins, 359.2 to 361.5 ps, all hang on
  one leaf gate, ``gain_grid/pipe_gate.gate_clone_4`` (ICGx8DC at
  (199.7, 35.6) um, fed by ``clk_pix_tap_26``), whose 24 registers spread
  over 26 um by 29 um, more than the 30 um span that the leaf groups are
  meant to keep. 472 register pins arrive after 340 ps, and the clk_pix mean
  is 300.5 ps.
- rebuild 16: the latest, 331.3 to 331.6 ps, hang on two gain-grid entry
  gates on the same tap, each with 12 registers; no register pin arrives
  after 340 ps, and the mean is 290.5 ps.

Whether the move of the taps or the different placement spread that group,
and shifted the mean by 10 ps, was not found this session.

4 Outcome
=========

Neither run is signed off. With pending rows that name only their own misses,
rebuild 16 would have failed on IR drop and DRC, and rebuild 17 on DRC alone;
the project's own clock checks miss in both, by more in rebuild 17. The pending
rows on main now carry rebuild 17's figures, the flow of main.
