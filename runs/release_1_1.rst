=====================
Release 1.1 record
=====================

1 Release
=========

Release 1.1 of gauze_pdc is commit 8c30d0a. The signoff command signs the
block off (SIGNOFF PASS), and two clock budgets of the specification's clock
section stay open in the project's own clock check.

The release run is rebuild 22: a clean clone of commit 8c30d0a beside the
project, an empty build folder, and one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, from synthesis to the project's own
checks (22:45 to 02:08, 3 h 22 min). runs/signoff.csv is the figure record
that this run wrote. Rebuild 23, a second clean clone of the same commit, ran ``make
route`` beside it on 8 threads (22:46 to 00:28, 1 h 42 min) to test that
the build repeats. Commit 8c30d0a has no clock balance stage, which main
added after it (commit 1782260).

Release 1.1 follows release 1.0 (commit 42e0ef1), which is not signed off
(release_1_0.rst).

2 Verdict
=========

The sign-off's verdict line is given below.

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's figures include setup +5.0 ps at SS (``gain_grid/_31791_/QN``
to ``corrector/_5581_/D``) and hold +5.0 ps at FF in both modes, 0 slew and
capacitance pins over their limits (worst slew 295 ps at SS), static drop
VDD 1.34% at ``pd_locator/mask_memory.macro`` and VSS 2.19% at
``clk_pix_tap_51``, clock slew 34.4 ps at TT at 0 of 8,873 register pins
over 60 ps, port skew 32.3 ps at SS against 45.45 ps, power 62.70 mW on the
sustained workload at TT, line and branch coverage 99.2% and 98.1%, and
mutants 30 of 30 caught with 3 proved equivalent. The drc check read 100 of
the die's 496 windows, with no judged marker. The record check was not
applicable in this run, which wrote runs/signoff.csv (``--record``).

The project's own checks on the release run gave the following results. The
clock figures are those of scripts/clock_report.tcl on the final database
with the views' SPEF.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - SS
     - FF
     - result
   * - insertion delay, latest sink
     - at most 350 ps
     - 335.9
     - 253.4
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 73.8
     - 63.8
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 11.9
     - 13.7
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 39.7
     - 33.9
     - **miss**
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 6.8
     - 7.8
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 34.2
     - 29.9
     - **miss** at SS
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 23.2
     - 22.8
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 14.5
     - 7.1
     - pass
   * - scan flush, eight chains
     - every bit through
     - none
     - none
     - pass
   * - four-state reset (pixel, control, both)
     - no unknown output
     - none
     - none
     - pass
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - none
     - none
     - pass (SLVT 1.5%, RVT 93.9%)
   * - utilization
     - 54% +/- 1 at the floorplan
     - none
     - none
     - pass (54.0%)

``signoff run --release`` was not run, because two of the project's own clock
checks miss. For the same reason ``make signoff`` exits with an error after
the sign-off's verdict. The two clock measures are compared in runs.rst,
section 2.4.

3 Stage digests
===============

``scripts/stage_digests.py record`` of rebuild 22 gives the first eight hex
digits of the SHA-256 of each stage's outputs below. Rebuild 23 gave the
same digests for every stage through routing (``EQUAL   synth floorplan
place cts route``), and did not run the later stages.

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - SHA-256
   * - synth
     - 1_synth.mapped.il
     - 47f3eed5
   * - synth
     - 1_synth.v
     - 85151aeb
   * - synth
     - synth_cells.txt
     - dbcbdaeb
   * - floorplan
     - 2_floorplan.odb
     - b8ddd6c7
   * - place
     - 3_place.def
     - a536f163
   * - place
     - 3_place.odb
     - d97cf27a
   * - place
     - scan_chains.txt
     - 44d66a2d
   * - cts
     - 4_cts.odb
     - fe1f04ae
   * - route
     - 5_route.odb
     - 854347fe
   * - eco
     - 6_eco.def
     - 81cac15b
   * - eco
     - 6_eco.odb
     - 30303e97
   * - eco
     - 6_eco.spef
     - e2e99cb3
   * - eco
     - 6_eco.v
     - cf549e21
   * - vt
     - 6_final.def
     - 42f600eb
   * - vt
     - 6_final.odb
     - 4ac175d1
   * - vt
     - 6_final.v
     - fd19a86b
   * - vt
     - 6_vt.swaps.txt
     - f5b73842
   * - final
     - views/gauze_pdc.SS.spef
     - 38634105
   * - final
     - views/gauze_pdc.lef
     - e2abc180
   * - final
     - views/gauze_pdc.v
     - fd19a86b
   * - gds
     - 6_final.gds
     - 643f75f0

4 Views
=======

The release run built every hand-off view on its final database: GDS
(6_final.gds), the block LEF, Liberty timing models at SS, TT and FF (each
corner in an OpenROAD session of its own), the scan-inserted final netlist,
SPEF at SS, TT and FF, and the SDC of the func and shift modes. None of them
is committed. Each is rebuilt by ``make signoff`` or ``make views`` from a
checkout of commit 8c30d0a, and doc/integration.rst says how each view is
made. The SPEF at SS, TT and FF is one extraction, written once for each corner (equal md5), since the kit gives one set of extraction rules.

5 Stages and figures
====================

The stages of rebuild 22 took the times below, side by side with rebuild 23
until routing ended.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 22:47
     - netlist 489acb1f, 51,650 cells
   * - floorplan and placement
     - 23:00
     - setup +2.2 ps placed, utilization 54.0% at the floorplan
   * - clock tree
     - 23:23
     - setup -4.9 ps, hold +6.1 ps on the estimate; 58 taps, 636 leaf drivers
   * - global route
     - 23:34
     - overflow 0; setup -10.6 ps after one repair round
   * - detailed route
     - 00:27
     - 0 violations
   * - routed ECO, one round
     - 01:13
     - -36.8 ps, -10.9 ps and 2 slew misses extracted; +7.0 ps, +5.0 ps and none after it, 1,095 nets routed again, 0 markers
   * - threshold-voltage recovery
     - 01:30
     - 19,572 cells raised, no wire changed; setup +5.0 ps, hold +5.0 ps; SLVT 29.2% to 1.5%
   * - views, GDS and pictures
     - 01:40
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run
     - 02:06
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 02:08
     - two clock budgets missed

The clock tree of the release is the tap level by cluster
(clock_tap_level.rst). Its per-tap tables at the clock stage and on the final
database are in clock_tables/ (section 6). From the clock stage to the
extracted final database the register spread grew from 28.5 ps to
39.7 ps at SS and the largest SRAM lead from 16.8 ps to 34.2 ps
(clock_wire_model.rst).

In rebuild 20 the worst VSS nodes lay under two taps that shared one rail
point: ``clk_pix_tap_6`` and ``clk_pix_tap_23`` at (105.08, 54.0) um read
20.0 mV (2.86%), and two more such pairs read 19.8 and 18.2 mV. With one tap to
a via stack, the worst band tap of rebuild 22 reads 12.7 mV (1.82%, at
``clk_pix_tap_23``). The worst VSS node, 15.3 mV (2.19%), lies under
``clk_pix_tap_51`` and the strip level 3 buffer ``clk_pix_h3_5``, which stand
at one via stack (x = 158.3 um) in the two rows that share the VSS rail at
y = 148.5 um. The drop map was read from the sign-off's VSS node voltages.
No VSS via stack or strap was added: the grid is built at the floorplan,
before the taps have places, and the margin is now 0.81% of the supply. The
next change for this node is to count a stack as taken for both rows of a
shared rail.

6 Clock tables
==============

``make clock-table`` wrote the tables in clock_tables/ from rebuild 22's
clock stage (4_cts.odb, estimated parasitics) and final database (6_final.odb
with views/gauze_pdc.SS.spef and .FF.spef). The files are generated by
scripts/clock_table.tcl and must not be edited by hand. Each tap row gives
its place, fanout, input arrival, the earliest and latest arrival at its
leaf drivers and its stage delay. Each leaf row gives the same for one leaf
driver and its registers, with the box of its register clock pins. The
summaries at SS are given below.

::

    # rebuild 22 (commit 8c30d0a), generated by scripts/clock_table.tcl: 4_cts.odb, corner SS, parasitics estimated from placement
    figure                           count      min      max     mean   mean+-10
    clk_pix leaf driver inputs         636    238.7    271.7    259.2        587
    clk_ctl leaf driver inputs          16    275.7    280.7    277.9         16
    clk_pix tap stages                  58     22.5     59.5     46.4
    clk_pix registers                 8591    260.4    300.5    282.3
    clk_ctl registers                  282    300.7    304.5    302.2
    SRAM clock pins                      8    265.3    270.2    267.6

    # rebuild 22 (commit 8c30d0a), generated by scripts/clock_table.tcl: 6_final.odb, corner SS, parasitics extracted, gauze_pdc.SS.spef
    figure                           count      min      max     mean   mean+-10
    clk_pix leaf driver inputs         636    229.2    279.5    255.4        496
    clk_ctl leaf driver inputs          16    266.1    275.9    271.4         16
    clk_pix tap stages                  58     22.3     68.3     48.8
    clk_pix registers                 8591    245.7    307.0    278.0
    clk_ctl registers                  282    290.8    301.0    296.7
    SRAM clock pins                      8    251.3    261.9    257.3
