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

Rebuild 17 is written up in section 4 once complete.
