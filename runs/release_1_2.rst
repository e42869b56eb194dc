=====================
Release 1.2 record
=====================

1 Release
=========

Release 1.2 of gauze_pdc is commit e4805e1. The signoff command signs the
block off (SIGNOFF PASS), and one clock budget of the specification's clock
section, the register spread, stays open in the project's own clock check.
The SRAM clock lead, which release 1.1 missed at SS, now passes at both
corners.

The release run is rebuild 30: a clean clone of commit e4805e1 beside the
project, an empty build folder, and one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, from synthesis through the clock
balance stage, the ECO, the threshold-voltage recovery, GDS and the views to
the project's own checks (2026-12-22, 15:44 to 18:49, 3 h 4 min).
runs/signoff.csv is the figure record that this run wrote. Rebuild 29, a
second clean clone of the same commit, ran ``make gds views`` on 8 threads
(14:42 to 17:11) to test that the build repeats through GDS and the
views.

Commit e4805e1 is the first release commit with the clock balance stage in
make's chain. Two earlier attempts at the release run did not finish:

- Rebuilds 26 and 27 of commit ec439b6 (13:00 to 14:27) both stopped in the
  ECO's first round, after the balance stage had routed its 24 trims with
  no marker left. The slew report named a scan enable pin of a gain-grid
  gate clone, ``gain_grid/node_buffer[0].entry[12].entry_gate.gate_clone_3/SE``,
  with its bus brackets bare, and the database's lookup of that name found
  no instance (``[ERROR FLW-0085] no instance for pin ...``). Commit
  e4805e1 looks the pins and nets of the report up through the timer, and
  ``make check-eco-pins`` tests the lookup on a bracketed name and fails on
  the old one (flow_checks.rst). The ECO of commit e4805e1 then ran in
  rebuild 26's build folder and split that net with a buffer, and the
  folder went on through ``make signoff``: every sign-off check passed but
  the figure record, which still held rebuild 22's power, and every stage
  output equals rebuild 29's.
- Rebuild 28 of commit e4805e1 (14:42 to 15:42) was stopped in the balance
  stage's route by the kernel's out-of-memory killer, while four runs shared
  the machine's 47 GB: the two release builds, run split 1 and a sign-off
  run of rebuild 26's copy. Rebuild 30 then started from a clean clone
  again, and rebuild 29, its twin, went on.

Release 1.2 follows release 1.1 (commit 8c30d0a, release_1_1.rst).
``make leakage RUN="rebuild 30"`` ran in the release clone after its
recovery stage and wrote the tables of the leakage record
(doc/leakage_tables.rst), and the integration notes take their figures from
this run.

2 Verdict
=========

The sign-off's verdict line is given below.

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's figures include setup +4.6 ps at SS (``rst_pix_n to
control/_3957_/D``) and hold +5.0 ps at FF in both modes (``window/_3644_/QN
to line_buffer/_7733_/SI``), 0 slew and capacitance pins over their limits
(worst slew 290.7 ps at SS), static drop VDD 1.65% (11.6 mV) at
``clk_pix_leaf_55`` and VSS 1.92% (13.5 mV) at ``clk_pix_tap_6``, clock slew
48.5 ps at TT (0 of 8873 pins over), port skew 22.2 ps at SS against 45.45
ps, power 61.42 mW on the sustained workload at TT, line and branch coverage
99.2% and 98.1%, and mutants 30 of 30 caught (3 others proved equivalent).
The drc check read 100 of the die's 496 windows, with no judged marker. The
record check was not applicable in this run, which wrote runs/signoff.csv
(``--record``).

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
     - 334.3
     - 254.9
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 60.7
     - 63.1
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 11.1
     - 12.9
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 33.7
     - 40.0
     - **miss**
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 6.1
     - 7.1
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 27.1
     - 23.1
     - pass
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 11.5
     - 16.9
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 9.1
     - 18.8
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
     - pass (SLVT 1.6%, RVT 93.8%)
   * - utilization
     - 54% +/- 1 at the floorplan
     - none
     - none
     - pass (54.0%)

``signoff run --release`` was not run, because the project's own register
spread check misses at SS and FF. For the same reason ``make signoff`` exits
with an error after the sign-off's verdict.

3 Stage digests
===============

``scripts/stage_digests.py record`` of rebuild 30 gives the first eight hex
digits of the SHA-256 of each stage's outputs below. Rebuild 29 recorded its
own, and ``make check-stage-digests`` of the two gave ``EQUAL   synth
floorplan place cts route balance eco vt final gds views``.

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - SHA-256, rebuild 30
     - SHA-256, rebuild 29
   * - synth
     - 1_synth.mapped.il
     - 47f3eed5
     - 47f3eed5
   * - synth
     - 1_synth.v
     - 85151aeb
     - 85151aeb
   * - synth
     - synth_cells.txt
     - dbcbdaeb
     - dbcbdaeb
   * - floorplan
     - 2_floorplan.odb
     - b8ddd6c7
     - b8ddd6c7
   * - place
     - 3_place.def
     - a536f163
     - a536f163
   * - place
     - 3_place.odb
     - d97cf27a
     - d97cf27a
   * - place
     - scan_chains.txt
     - 44d66a2d
     - 44d66a2d
   * - cts
     - 4_cts.odb
     - c0fbfd6a
     - c0fbfd6a
   * - route
     - 5_route.odb
     - 37aebe5e
     - 37aebe5e
   * - balance
     - 5_balance.odb
     - a50a8a18
     - a50a8a18
   * - balance
     - 5_balance.trims.txt
     - 3d7c62b6
     - 3d7c62b6
   * - eco
     - 6_eco.def
     - b78aac2d
     - b78aac2d
   * - eco
     - 6_eco.odb
     - 34680d3b
     - 34680d3b
   * - eco
     - 6_eco.spef
     - 2d67ce87
     - 2d67ce87
   * - eco
     - 6_eco.v
     - bebcb8b5
     - bebcb8b5
   * - vt
     - 6_final.def
     - eebf88ab
     - eebf88ab
   * - vt
     - 6_final.odb
     - 7aa2da9a
     - 7aa2da9a
   * - vt
     - 6_final.v
     - afabe5f9
     - afabe5f9
   * - vt
     - 6_vt.swaps.txt
     - 6b98cc1f
     - 6b98cc1f
   * - final
     - views/gauze_pdc.SS.spef
     - dd1a4f97
     - dd1a4f97
   * - final
     - views/gauze_pdc.lef
     - aad06d40
     - aad06d40
   * - final
     - views/gauze_pdc.v
     - afabe5f9
     - afabe5f9
   * - gds
     - 6_final.gds
     - 45f386ba
     - 45f386ba
   * - views
     - views/gauze_pdc.func.sdc
     - 1df61e7e
     - 1df61e7e
   * - views
     - views/gauze_pdc.shift.sdc
     - 7bdddcf5
     - 7bdddcf5
   * - views
     - views/gauze_pdc_FF.lib
     - 53e73b86
     - 53e73b86
   * - views
     - views/gauze_pdc_SS.lib
     - 487d1369
     - 487d1369
   * - views
     - views/gauze_pdc_TT.lib
     - 41a61de8
     - 41a61de8

4 Views
=======

The release run built every hand-off view on its final database: GDS
(6_final.gds), the block LEF, Liberty timing models at SS, TT and FF (each
corner in an OpenROAD session of its own, from the functional constraints
without the input driving cell), the scan-inserted final netlist, SPEF at
SS, TT and FF, and the SDC of the func and shift modes. None of them is
committed. Each is rebuilt by ``make signoff`` or ``make views`` from a
checkout of commit e4805e1, and doc/integration.rst says how each view is
made. The SPEF at SS, TT and FF is one extraction, written once for each
corner, since the kit gives one set of extraction rules.

5 Clock balance trims
=====================

The balance stage of rebuild 30 read the extracted route, chose the trims
below and routed their nets again (5_balance.trims.txt). Each row gives the
offset that holds the trim's budget before the trim, as predicted, and as
measured on the extracted balanced database, at SS and FF (ps): for a tap,
delay cell or leaf driver its registers' worst distance from the register
mean, and for an SRAM branch its pin's lead on the mean.

::

    trim                                 kind         size before            size after             SS before   SS pred  SS after FF before   FF pred  FF after
    clk_pix_tap_56                       tap          BUFx8_ASAP7_75t_SL     BUFx2_ASAP7_75t_SL         -24.7      -5.1      -5.6     -19.7     -10.3     -10.9
    clk_pix_tap_57                       tap          BUFx8_ASAP7_75t_SL     BUFx4_ASAP7_75t_SL         -23.3     -12.1     -11.8     -17.6     -12.5     -12.4
    clk_pix_tap_50                       tap          BUFx2_ASAP7_75t_SL     BUFx4_ASAP7_75t_SL         -23.0       4.2      11.4     -16.6      -4.7       5.9
    clk_pix_tap_51                       tap          BUFx4_ASAP7_75t_SL     HB2xp67_ASAP7_75t_R        -22.2      17.7      17.0     -17.8      -2.6      -3.2
    clk_pix_tap_15                       tap          BUFx12f_ASAP7_75t_SL   BUFx8_ASAP7_75t_SL         -20.4       7.7       7.5     -14.9      -6.4      -6.6
    clk_pix_tap_55                       tap          BUFx10_ASAP7_75t_SL    BUFx8_ASAP7_75t_SL         -20.1     -14.9     -15.1     -15.1     -11.8     -12.0
    clk_pix_tap_19                       tap          BUFx10_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL         -15.8      13.4      13.7     -19.4      -7.6      -7.3
    clk_pix_tap_45                       tap          BUFx10_ASAP7_75t_SL    BUFx8_ASAP7_75t_SL         -18.3     -12.9     -13.3     -15.0     -11.6     -12.0
    clk_pix_tap_33                       tap          BUFx24_ASAP7_75t_SL    BUFx6f_ASAP7_75t_SL        -18.1       9.0      -9.7     -11.7      -9.7     -10.8
    clk_pix_tap_18                       tap          BUFx24_ASAP7_75t_SL    BUFx8_ASAP7_75t_SL         -16.9      -7.2       7.6     -14.0     -11.0     -10.3
    clk_pix_tap_49_delay9249             delay        none                   BUFx3_ASAP7_75t_R          -24.8      15.3      17.9     -18.9      -7.5       6.1
    clk_pix_tap_53_delay9250             delay        none                   BUFx4_ASAP7_75t_R          -22.1       9.8      15.0     -20.0      -6.4      -1.2
    clk_pix_tap_50_delay9251             delay        none                   BUFx3_ASAP7_75t_R          -23.0       4.2      11.4     -16.6      -4.7       5.9
    clk_pix_leaf_11                      leaf         BUFx6f_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL         -15.9     -15.2      -5.3     -15.4     -19.3      -9.2
    window/pipe_gate.gate_clone_2        leaf         ICGx5_ASAP7_75t_SL     ICGx2_ASAP7_75t_SL         -14.7     -24.1     -14.8     -13.9     -25.3     -15.6
    window/pipe_gate.gate_clone_3        leaf         ICGx5_ASAP7_75t_SL     ICGx2_ASAP7_75t_SL         -14.3     -23.5     -14.0     -13.5     -24.8     -15.0
    pd_locator/row_slot\[4\].slot_gate.gate_clone_1 leaf         ICGx5p33DC_ASAP7_75t_SL ICGx3_ASAP7_75t_SL         -11.9     -17.0      -7.8      -8.9     -19.0      -9.6
    clk_pix_leaf_10                      leaf         BUFx10_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL         -11.3     -13.7      -4.8     -10.1     -17.3      -8.0
    line_buffer/pipe_gate.gate_clone_17  leaf         ICGx5_ASAP7_75t_SL     ICGx2_ASAP7_75t_SL         -11.1     -22.1     -13.6     -10.3     -23.3     -14.3
    pd_locator/row_slot\[0\].slot_gate.gate_clone_3 leaf         ICGx4DC_ASAP7_75t_SL   ICGx3_ASAP7_75t_SL          -6.3     -15.4      -6.0      -5.1     -17.6      -8.3
    sram_clock_1_pin                     branch       BUFx4f_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL          34.2      25.6      26.2      26.9      20.5      21.1
    sram_clock_2_pin                     branch       BUFx6f_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL          41.9      23.6      24.3      29.5      18.7      19.3
    sram_clock_3_pin                     branch       BUFx4f_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL          34.3      25.5      26.2      27.4      20.9      21.4
    sram_clock_7_pin                     branch       BUFx12f_ASAP7_75t_SL   BUFx4f_ASAP7_75t_SL         26.5      11.9      11.5      22.7      17.0      16.9

The stage's figures before and after, on its own extraction:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS before
     - SS after
     - FF before
     - FF after
   * - clk_pix register mean
     - 299.3
     - 300.6
     - 214.4
     - 214.9
   * - registers from their mean, most
     - 33.9
     - 33.2
     - 38.4
     - 38.8
   * - skew, registers and macros
     - 75.8
     - 60.3
     - 68.0
     - 62.0
   * - SRAM lead on register mean, most
     - 41.9
     - 27.1
     - 29.5
     - 23.2
   * - SRAM lead on register mean, least
     - 22.7
     - 11.5
     - 19.6
     - 16.9
   * - setup worst slack (SS)
     - -35.7
     - -34.5
     - none
     - none
   * - hold worst slack (FF)
     - none
     - none
     - -2.3
     - -1.6

The stage made 24 trims: 10 taps, 3 delay cells at tap inputs, 7 leaf
drivers and 4 SRAM branches. Their 41 nets took 2,372 s to route, with one
DRT-1231 stop on ``gain_grid/_31632_/D`` and its retry, and the route of the
whole block in a session of its own removed the 32 markers left (747 s).
The SRAM lead came within its budget at both corners, while the register
spread moved by less than 1 ps: the gain-grid taps that hold it are at full
size, and the stage can only slow a tap (clock_level3_split.rst). These
figures equal those of run balance 5, which ran the same stage on rebuild
24's route of commit 0f88234.

6 Placement
===========

The placed database of the release run equals that of release 1.1 (3_place.odb
digest d97cf27a in both records), so section 8.3 of the block specification,
which was written from the placement of rebuild 22, describes the placement
of release 1.2 (floorplan_placement.rst).

7 Stages and figures
====================

The stages of rebuild 30 ended at the times below.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 15:45
     - netlist 85151aeb, 51,650 cells
   * - floorplan and placement
     - 15:52
     - setup +2.2 ps placed, utilization 54.0% at the floorplan
   * - clock tree
     - 16:07
     - setup -2.3 ps, hold +5.4 ps on the estimate; 58 taps, 636 leaf drivers
   * - global and detailed route
     - 16:41
     - overflow 0, setup -27.4 ps after one repair round at global route; 0 violations after detailed route
   * - clock balance
     - 17:44
     - 24 trims, 41 nets routed again, 0 markers after the second route
   * - routed ECO, one round
     - 18:09
     - -34.5 ps, -1.6 ps and 11 slew misses extracted; +10.6 ps, +5.0 ps and none after it, 439 nets routed again, 0 markers
   * - threshold-voltage recovery
     - 18:20
     - 19,488 cells raised, no wire changed; setup +5.1 ps, hold +5.0 ps; SLVT 29.3% to 1.6%
   * - views, GDS and pictures
     - 18:27
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run
     - 18:46
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 18:49
     - the register spread missed at SS and FF

8 Clock tables
==============

``make clock-table`` wrote the tables in clock_tables/ from rebuild 30's
clock stage (4_cts.odb, estimated parasitics) and final database (6_final.odb
with views/gauze_pdc.SS.spef and .FF.spef), at SS and FF. The files are
generated by scripts/clock_table.tcl, with the run named in their first
line, and must not be edited by hand. Each tap row gives its place, fanout,
input arrival, the earliest and latest arrival at its leaf drivers and its
stage delay; each leaf row gives the same for one leaf driver and its
registers. The summaries at SS are given below. They take each pin midway
between its early and late arrival, as the sign-off clocks check does, so
their register mean is not that of scripts/clock_report.tcl (runs.rst,
section 2.4).

::

    # rebuild 30 (commit e4805e1), generated by scripts/clock_table.tcl: 4_cts.odb, corner SS, parasitics estimated from placement
    figure                           count      min      max     mean   mean+-10
    clk_pix leaf driver inputs         636    234.2    271.7    255.6        498
    clk_ctl leaf driver inputs          16    254.3    259.4    256.6         16
    clk_pix tap stages                  58     21.8     62.8     45.2
    clk_pix registers                 8591    262.7    299.9    282.0
    clk_ctl registers                  282    279.4    283.2    280.9
    SRAM clock pins                      8    260.3    268.2    266.1

    # rebuild 30 (commit e4805e1), generated by scripts/clock_table.tcl: 6_final.odb, corner SS, parasitics extracted, gauze_pdc.SS.spef
    figure                           count      min      max     mean   mean+-10
    clk_pix leaf driver inputs         636    232.5    279.0    250.5        493
    clk_ctl leaf driver inputs          16    242.9    252.3    247.9         16
    clk_pix tap stages                  58     22.2     68.5     48.6
    clk_pix registers                 8591    262.9    305.4    276.7
    clk_ctl registers                  282    267.9    277.4    273.2
    SRAM clock pins                      8    257.2    271.2    260.2
