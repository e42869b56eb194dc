=====================================================
Clean rebuild of the designed tree (rebuild 13)
=====================================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` was started at 18:02 in a clean clone
of commit 86b8638 with an empty build folder, on 8 threads. It is the first
run of the designed clock tree with the enable tree of the gate clones and
with tree nets named apart from their buffers, through routing, extraction and
the routed ECO. The session ended while the run wrote the views, after the
threshold-voltage recovery, extraction and GDS, so it did not reach ``signoff
run``. Two sign-off checks and the clock script were run beside it on its
databases, each in a clone of its own (runs ir 3 and signoff 4, section 3).

2 Stages
========

Each stage's figures come from the stage's own reports. Setup is at SS and
hold at FF, with placement parasitics up to the clock stage, global-route
parasitics at global route, and the ECO's own extraction after routing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - synthesis and floorplan
     - 2 min
     - none
     - none
     - 52,484 cells placed
   * - placement
     - 11 min
     - +0.7
     - +10.5
     - 54.9% utilization
   * - clock tree
     - 15 min
     - -1.3
     - +4.9
     - 322.5 ps latest, 82.0 ps skew, 41.5 ps register spread at SS
   * - global route, before repair
     - 
     - -64.3
     - -11.3
     - no overflow, M2 at 38.8% of its capacity
   * - global route, after one round
     - 12 min with the above
     - -25.4
     - -2.8
     - 874 hold cells; 343.9 ps latest, 97.1 ps skew, 49.0 ps spread
   * - detailed route
     - 40 min
     - none
     - none
     - no marker after 6 passes, 579,000 vias
   * - extraction (ECO round 0)
     - 5 min
     - -25.1
     - -15.0
     - 4 slew misses on line-buffer nets (worst 355.8 ps against 320)
   * - ECO round 1
     - 42 min
     - +7.6
     - +3.6
     - 360 cells, 1,291 nets routed again, no marker; one slew miss left
       (``line_buffer/place6222/A``, 337.3 ps)
   * - ECO round 2
     - 25 min
     - +7.6
     - +5.0
     - 10 cells, 23 nets routed again, no marker; the same slew pin left;
       the third round likewise
   * - ECO round 3
     - 21 min
     - +7.6
     - +5.0
     - the same slew pin left; 6_eco written after three rounds
   * - threshold-voltage recovery (run vt 8)
     - 17 min
     - +5.0
     - +5.0
     - 19,715 cells raised; SLVT 28.6% to 1.3%, RVT 62.7% to 93.5%
       (scripts/vt_mix.py passes on 6_final.def); Liberty leakage at TT
       282.7 to 69.5 uW; 57,650 routed nets of equal length before and
       after, 0 router markers; shift-mode hold 8.3 ps kept

The net names check passed at the clock stage, and no extraction gave
STA-1652, against 134 nets without parasitics in run rebuild 12.

3 Checks on its databases
=========================

Run ir 3 is ``signoff run --only ir -D database=5_route`` on the routed
database, before the ECO. The grid is the same in every later stage, and the
ECO added 360 cells of 55,939. It passes both rails, and the check asks for
the pending row to go:

.. code-block:: text

   drop/VDD   2.8717 % (at most 3), 20.1 mV at clk_pix_tap_25 (174.258, 20.79)
   drop/VSS   2.7973 % (at most 3), 19.6 mV at clk_pix_tap_22 (137.106, 54)
   pending/*  nothing fails under the pending row gauze_pdc:ir: remove the row

The drop now peaks at the tap buffers of the tree rather than at the table
macros, whose straps of commit 1f3188a took VSS from 3.85% (signoff 2) to
2.80%.

The clock script (scripts/clock_report.tcl) on the database and extraction
of ECO round 1 gives the figures below. The routed tree misses every clock
target at SS but the clk_ctl ones, and its register spread is twice that at
the clock stage.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - latest insertion
     - 350 ps
     - 363.0
     - 274.8
   * - skew, registers and macros
     - 80 ps
     - 102.3
     - 89.0
   * - registers from their mean
     - 25 ps
     - 60.9
     - 56.9
   * - SRAM pins early of the mean
     - 0 to 30 ps
     - 16.3 to 38.1
     - 12.6 to 32.2
   * - clk_ctl mean from clk_pix mean
     - 30 ps
     - 15.6
     - 6.9

Run signoff 4 is ``signoff run --only slack,electrical,clocks -D
database=6_eco.round1`` on the same database; its result is in section 4.

4 Result
========

Run signoff 4 ended in SIGNOFF FAIL on the clocks check and kept the slew
miss open under its pending row. Setup and hold pass in both modes at SS, TT
and FF, equal to the ECO's own figures, so the slack check asked for its
pending row to go.

.. code-block:: text

   slack pass setup/func/SS 0.007552 ns (at least 0), gain_grid/_29272_/QN to gain_grid/_31497_/D
   slack pass hold/func/FF 0.003611 ns (at least 0), disparity/_16484_/QN to disparity/_15274_/D
   slack pass hold/shift/FF 0.003611 ns (at least 0), disparity/_16484_/QN to disparity/_15274_/D
   electrical fail slew/func/SS 1 pins over; worst line_buffer/place6222/A 0.3373 ns (at most 0.32)
   clocks fail slew/func/TT 86.033 ps (at most 60), gain_grid/_30152_/CLK; 46 of 8873 pins over
   clocks pass port_skew/func/SS/clk_pix 0.032582 ns (at most 0.04545), line_buffer/_7167_/CLK at 0.2439, mean 0.2765

The slowest clock pins sit on leaf nets such as the 22 registers of
``gain_grid/node_buffer[1].entry[1].entry_gate.gate`` (``ICGx6p67DC``). The
clock stage sizes each leaf driver for at most 80 ps of slew at SS on
placement estimates, with every clock wire at the resistance of M6 and M7.
Run clock slew 1 timed the routed database of this run at SS three ways, in
separate sessions, to see whether that layer choice explains the miss:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``gain_grid/_30152_/CLK`` (ps)
     - register clock pins over 80 ps
   * - placement estimate, clock wires at M6 and M7 (the clock stage's)
     - 74.1
     - 0
   * - placement estimate, signal-layer resistance
     - 76.1
     - 0
   * - extraction of the routed wires (ECO round 0)
     - 99.0
     - 30

The layer of the estimate accounts for 2 ps of the 25 ps. The rest comes
from the routed leaf nets themselves, whose wires and vias the estimate does
not see, so the leaf drivers need about a third of margin on their slew
target: 60 ps at TT is about 69 ps at SS extracted on these nets, which is
about 52 ps on the estimate. The register spread that grew from 41.5 ps at the
clock stage to 60.9 ps routed has not been traced to the same cause.

5 Not run
=========

The views, the pictures, the full ``signoff run`` and the project's own
checks did not run on this design, because the session ended first. The
tree of this run is the designed tree
of commit 86b8638, not the tree balanced on the register arrivals (runs cts
12 to 17 and cts head 1 and 2), which the next full run takes.
