=====================
Release 1.4 record
=====================

1 Release
=========

Release 1.4 of gauze_pdc is commit 277c5b7. The signoff command signs the
block off (SIGNOFF PASS), and every one of the project's own checks passes
at SS and FF. The register spread of the specification's clock section,
open since release 1.0, now passes: registers lie up to 23.7 ps at SS and
24.7 ps at FF from their mean, against 27.7 and 28.9 ps in release 1.3 and
a limit of 25 ps.

Commit 277c5b7 carries these changes since release 1.3 (commit a4f0c40):

- **ECO: the balanced clock tree is kept** (runs/eco_clock_hold.rst).

  - A cell that keeps its master and place has only the nets of its moved
    pins routed again. Until now every net of a flop or clock gate behind
    a new hold or slew buffer was, its clock net with it: 110 clock nets in
    rebuild 31's first round.
  - A clock net in the routed-again set stops the ECO (FLW-0168).
  - The clock nets and clock buffers are dont_touch for the repair.
  - The clock wires are encoded as FIXED through the detailed route, so
    that the router neither rips them up nor writes them back.
  - flow/eco.sh fails the stage when any clock wire or clock cell
    differs from 5_balance.odb (scripts/clock_wires.tcl and .py).

- **Timing correlation**: scripts/timing_correlation.tcl reads the SPEF
  before the SDC, as the sign-off does (runs/timing_correlation.rst).

The release run is rebuild 33. It was a clean clone of commit 277c5b7 beside
the project, with an empty build folder, and one uninterrupted ``make
signoff SIGNOFF_ARGS=--record`` on 8 threads. It ran from synthesis to the
project's own checks on 2026-12-23, 03:38 to 05:56, 2 h 18 min.
runs/signoff.csv is the figure record that this run wrote.

Rebuild 34 was a second clean clone of the same commit. It ran ``make gds
views`` on 8 threads (03:58 to 05:57, 1 h 59 min) to test that the build
repeats through GDS and the views. The ECO run hold 5 (section 5) ran beside
the release run for its first 3 minutes, and rebuild 34 started after it,
so at most two routes were on the machine at once.

Commit 5798f5e, after the release commit, changes the stand-in of the ECO's
round-loop test, which the release commit's CI failed (ci 13, runs/ci_time.rst),
and records; no flow input changed. ``signoff run --release`` ran on
rebuild 33's build folder from a checkout of commit 5864574, whose flow
inputs are those of 277c5b7 and whose signoff/pending is empty (section 2).

2 Verdict
=========

The sign-off's verdict line of the release run:

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed at SS and FF, so ``signoff run
signoff/gauze_pdc.toml --release -j 8`` ran on rebuild 33's build folder,
from a checkout of commit 5864574 (the flow inputs of 277c5b7, with
signoff/pending empty), in 1,045 s, with its own output folder. Its
verdict line:

::

    SIGNOFF PASS gauze_pdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It also ran the record check, which the ``--record`` run could not, and
its drc check read 100 of the 496 windows, as the release run's did.

The sign-off's figures include these:

- **Setup at SS:** +2.7 ps (``rst_pix_n`` to ``control/_3957_/D``, a reset
  input against its port budget); +9.5 ps to an output port
  (``gain_grid/_31135_/QN`` to ``scan_out[4]``).
- **Hold at FF:** +5.1 ps in both modes (``pd_locator/_6659_/QN`` to
  ``pd_locator/mask_memory.macro/wd_in[40]``).
- **Electrical:** 0 slew and capacitance pins over their limits, worst slew
  289.8 ps at SS (``line_buffer/_6899_/Y``).
- **Static drop:** VDD 1.34% (9.4 mV) at ``pd_locator/mask_memory.macro``
  and VSS 1.88% (13.1 mV) at ``clk_pix_tap_6``.
- **Clocks:** clock slew 41.5 ps at TT (0 of 8873 pins over) and port skew
  16.8 ps at SS, against 45.45 ps.
- **Power:** 60.85 mW on the sustained workload at TT, 6.50 mW of it in
  the clock network and 44.87 mW in the SRAM macros.
- **Coverage and mutants:** line and branch coverage 99.2% and 98.1%;
  mutants 30 of 30 caught, with 3 others proved equivalent.
- **DRC:** the check read 100 of the die's 496 windows, with no judged
  marker.

The flow's own timing after the threshold-voltage recovery read +5.1 ps of
setup at SS; the sign-off's +2.7 ps is on an input port path, whose budget
counts from the mean clock arrival. scripts/timing_correlation.tcl on the
same final database agrees with the sign-off on the 20 worst endpoints to
0.01 ps (runs/timing_correlation.rst, section 2).

The project's own checks on the release run gave the results below. The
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
     - 313.7
     - 228.9
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 48.4
     - 44.7
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 11.6
     - 13.3
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 23.7
     - 24.7
     - pass
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 6.5
     - 7.4
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 24.7
     - 20.1
     - pass
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 7.8
     - 8.3
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 4.1
     - 6.0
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

``make signoff`` exited 0. The register spread is at FF 0.3 ps inside its
limit, so it holds with little margin; it is the balance stage's own
figure (23.7 ps at SS, 24.6 ps at FF on its extraction), now kept through
the ECO and the recovery.

3 Stage digests
===============

``scripts/stage_digests.py record`` of rebuild 33 gives the first eight hex
digits of the SHA-256 of each stage's outputs below. Rebuild 34 recorded its
own, and ``make check-stage-digests`` of the two gave ``EQUAL   synth
floorplan place cts route balance eco vt final gds views``. The digests of
every output are equal in the two builds, so one column serves both.

::

    stage      output                       SHA-256
    synth      1_synth.mapped.il            47f3eed5
    synth      1_synth.v                    85151aeb
    synth      synth_cells.txt              dbcbdaeb
    floorplan  2_floorplan.odb              b8ddd6c7
    place      3_place.def                  a536f163
    place      3_place.odb                  d97cf27a
    place      scan_chains.txt              44d66a2d
    cts        4_cts.odb                    ea8f0875
    route      5_route.odb                  7b7b048e
    balance    5_balance.odb                c10750e3
    balance    5_balance.trims.txt          ec7fbb69
    eco        6_eco.def                    70f3057f
    eco        6_eco.odb                    108b87cc
    eco        6_eco.spef                   baae215e
    eco        6_eco.v                      79b21bb7
    vt         6_final.def                  57458aec
    vt         6_final.odb                  4f8df27d
    vt         6_final.v                    60a0b60b
    vt         6_vt.swaps.txt               ecbde4ab
    final      views/gauze_pdc.SS.spef      bee5c8e8
    final      views/gauze_pdc.lef          87af5e39
    final      views/gauze_pdc.v            60a0b60b
    gds        6_final.gds                  105da902
    views      views/gauze_pdc.func.sdc     1df61e7e
    views      views/gauze_pdc.shift.sdc    7bdddcf5
    views      views/gauze_pdc_FF.lib       c0c78d10
    views      views/gauze_pdc_SS.lib       68885253
    views      views/gauze_pdc_TT.lib       30a58fc0

Every output through the balance stage equals release 1.3's (rebuild 31):
the placement, tree, route and balance trims are those of release 1.3, and
only the ECO and what follows it changed.

4 Views
=======

The release run built every hand-off view on its final database:

- GDS (6_final.gds) and the block LEF;
- Liberty timing models at SS, TT and FF, each corner in an OpenROAD
  session of its own, from the functional constraints without the input
  driving cell;
- the scan-inserted final netlist;
- SPEF at SS, TT and FF;
- the SDC of the func and shift modes.

None of them is committed. Each is rebuilt by ``make signoff`` or ``make
views`` from a checkout of commit 277c5b7, and doc/integration.rst says how
each view is made.

5 ECO
=====

The ECO of rebuild 33 equals run hold 5 (runs/eco_clock_hold.rst, section
3), which had run the same code on rebuild 31's equal 5_balance.odb:

- one round: 117 cells new, resized or moved, 215 reconnected, 233 nets
  routed again in 763 s, 0 markers, no DRT-1231 stop;
- extracted after it: setup +14.0 ps at SS, hold +5.1 ps at FF, 0 slew and
  0 capacitance violations;
- its stage stop: ``PASS  clock tree unchanged: 751 wires and 9630 cells
  equal``.

The stage took 22 minutes, against about 65 minutes and three rounds in
rebuild 31. The balance stage's route stopped once with DRT-1231 on
``gain_grid/_29522_/SE``, as in rebuild 31, and its session of its own
routed 27 nets clean.

6 Stages and figures
====================

The stages of rebuild 33 ended at the times below (file times of their
outputs).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 03:38
     - netlist 85151aeb, 51,650 cells
   * - floorplan and placement
     - 03:46
     - utilization 54.0% at the floorplan
   * - clock tree
     - 04:01
     - 58 taps; the level 3 split of ``clk_pix_h3_2``
   * - global and detailed route
     - 04:27
     - 0 markers after detailed route
   * - clock balance
     - 04:59
     - 11 trims, 27 nets routed again over two sessions, 0 markers
   * - routed ECO, one round
     - 05:21
     - -13.0 ps, -10.0 ps and 10 slew misses extracted; then +14.0 ps,
       +5.1 ps and none; every clock wire and clock cell unchanged
   * - threshold-voltage recovery
     - 05:31
     - 19,624 cells raised, no wire changed; setup +5.1 ps, hold +5.1 ps
   * - views, GDS and pictures
     - 05:37
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run and own checks
     - 05:56
     - SIGNOFF PASS, 28 passed; every own check passed

7 Releases compared
===================

Each on the final database of its release run, with scripts/clock_report.tcl
and the sign-off:

======================================  ===============  ===============
figure                                  rebuild 31       rebuild 33
                                        (release 1.3)    (release 1.4)
======================================  ===============  ===============
registers from their mean, SS / FF      27.7 / 28.9      23.7 / 24.7
skew, registers and macros, SS / FF     52.3 / 48.9      48.4 / 44.7
latest insertion, SS / FF               317.7 / 233.1    313.7 / 228.9
SRAM lead, SS                           7.8 to 24.6      7.8 to 24.7
SRAM lead, FF                           8.2 to 20.0      8.3 to 20.1
setup at SS (sign-off)                  +4.7 ps          +2.7 ps
hold at FF (sign-off)                   +5.0 ps          +5.1 ps
power at TT (sign-off)                  60.85 mW         60.85 mW
ECO rounds and route time               3, 3,090 s       1, 763 s
======================================  ===============  ===============

Setup is 2.0 ps lower than in release 1.3. The worst path is now a reset
input against its port budget, where release 1.3's was an output port.

8 Hand-off records
==================

From the release run:

- the leakage record, doc/leakage.rst and its tables doc/leakage_tables.rst
  (``make leakage RUN="rebuild 33"`` on its build folder);
- the integration notes' figures, doc/integration.rst;
- the clock tables, runs/clock_tables/rebuild33.* (``make clock-table`` on
  its clock stage and final database);
- the layout pictures in runs/, which ``make signoff`` drew again. They are
  equal byte for byte to release 1.3's, since they are drawn from the
  placed and routed databases, which are equal too.
