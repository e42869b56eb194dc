=====================
Release 1.6 record
=====================

1 Release
=========

Release 1.6 of gauze_pdc is commit 648e4d4. The signoff command gives
SIGNOFF PASS with the release bars, and every check of the project's own
passes at SS and FF. The list of open items is empty, so release 1.6 is
signed off.

Release 1.6 changes the outline and nothing else in the flow or the RTL
since release 1.5 (commit c6014e2):

- **2:1 die.** The die is the 2:1 rectangle, in whole rows, of the area that
  the core with a 2.16 um margin on every side takes: 311.580 x 155.790 um
  (48,541 um2), against 307.746 x 157.680 um (1.952:1) in release 1.5. The
  core, its rows and tracks stay where they were. The east margin is
  5.994 um and the north margin, above the line-buffer row, 0.27 um
  (block specification, section 8.1). The floorplan stops with FLW-0014
  when the die would not hold the core.

Rebuild 43 was a clean clone of commit 2b3a698 beside the project, with an
empty build folder, and one uninterrupted ``make signoff
SIGNOFF_ARGS=--record`` on 8 threads, from 02:57 to 05:07 on 2026-12-24
(2 h 10 min). runs/signoff.csv is the figure record that it wrote. Commit
648e4d4 differs from 2b3a698 in documents, runs/signoff.csv, the layout
pictures and signoff/pending, which it empties; no flow input changed.
``signoff run --release`` then ran on rebuild 43's build folder from a
checkout of 648e4d4 on 4 threads (run release check 1, 05:12 to 05:38) and
gave SIGNOFF PASS with 29 checks passed, among them the record check, which
compared 16 figures with runs/signoff.csv.

The release run is rebuild 44, a clean clone of commit 648e4d4 with an
empty build folder and one uninterrupted ``make signoff
SIGNOFF_ARGS=--release`` on 8 threads, from 05:07 to 07:24 on 2026-12-24
(2 h 17 min), beside the leakage runs, clock tables and timing correlation
of rebuild 43 and CI runs ci 20 and 21. It gave SIGNOFF PASS with 29
checks passed, the record check among them, every own check passed with
the figures of rebuild 43, and ``make signoff`` exited 0. Every stage
output of rebuilds 43 and 44, from synthesis through the views, has the
same digest (``EQUAL   synth floorplan place cts route balance eco vt final
gds views``), and the layout pictures it drew equal the committed ones.
The figures below are rebuild 43's and hold for both.

2 Verdict
=========

The sign-off's verdict lines of rebuild 43 and of the release run, rebuild
44, with the release bars:

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gauze_pdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` exited 0. The sign-off's figures include these:

- **Setup at SS:** +5.0 ps (``line_buffer/_7337_/QN`` to
  ``window/_3824_/D``); +6.4 ps to an output port
  (``line_buffer/_7598_/QN`` to ``scan_out[5]``); +6,313 ps in the shift
  mode.
- **Hold at FF:** +5.0 ps in both modes (``control/_4007_/QN`` to
  ``control/_4013_/SI``).
- **Electrical:** 0 slew and capacitance pins over their limits, worst slew
  292.7 ps at SS (``line_buffer/_6448_/C``).
- **Static drop:** VDD 1.34% (9.4 mV) at ``pd_locator/mask_memory.macro``
  and VSS 2.00% (14.0 mV) at ``sram_clock_5_pin``.
- **Clocks:** clock slew 45.5 ps at TT (0 of 8,873 pins over) and port
  skew 14.4 ps at SS, against 45.45 ps.
- **Power:** 61.42 mW on the sustained workload at TT, 7.06 mW of it in
  the clock network and 44.89 mW in the SRAM macros.
- **Coverage and mutants:** line and branch coverage 99.6% and 98.8%;
  mutants 30 of 30 caught, with 3 others proved equivalent.
- **DRC:** the check read 103 of the die's 512 windows, with no judged
  marker.
- **Size:** 49,225 logic cells (52,165 after synthesis with buffers and
  ties, 55,404 placed in the final database).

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
     - 295.7
     - 214.1
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 41.0
     - 38.5
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 5.2
     - 5.8
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 18.4
     - 20.0
     - pass
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 3.3
     - 3.8
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 22.5
     - 18.4
     - pass
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 14.7
     - 4.8
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 10.2
     - 2.9
     - pass
   * - floorplan and scan targets
     - scripts/check_floorplan.py
     - none
     - none
     - pass (die 311.580 x 155.790 um, aspect 2.0000)
   * - scan flush, eight chains
     - every bit through
     - none
     - none
     - pass (1,227 or 1,228 flops on chains 0 to 6, 282 on chain 7)
   * - scan exit
     - no table word changed
     - none
     - none
     - pass (19 words)
   * - four-state reset (pixel, control, both)
     - no unknown output
     - none
     - none
     - pass
   * - Vt mix
     - SLVT at most 35%, RVT at least 30%
     - none
     - none
     - pass (SLVT 1.8%, RVT 93.3%)
   * - utilization
     - 54% +/- 1 at the floorplan
     - none
     - none
     - pass (54.1%)

The balance stage predicted 19.7 ps at SS and 20.2 ps at FF after its 17
trims and measured 18.5 and 20.0 ps on its own extraction, from 26.0 and
24.0 ps before. The ECO kept every clock wire and clock cell (``PASS  clock
tree unchanged: 865 wires and 9744 cells equal``).

3 Crossing slacks
=================

``make crossing-slack`` on the final database and the views' SPEF gave the
worst slacks of the register paths between the two clocks:

::

    CROSSING  SS  setup  clk_pix -> clk_ctl     261.0 ps  stream_in/_2864_/QN -> control/_4185_/D
    CROSSING  SS  hold   clk_pix -> clk_ctl      39.3 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  SS  setup  clk_ctl -> clk_pix      13.4 ps  control/_4183_/QN -> stream_in/_2746_/D
    CROSSING  SS  hold   clk_ctl -> clk_pix      61.3 ps  control/_4283_/QN -> control/_3982_/D
    CROSSING  FF  setup  clk_pix -> clk_ctl     560.3 ps  pipeline_control/_1321_/QN -> control/_4185_/D
    CROSSING  FF  hold   clk_pix -> clk_ctl       8.8 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  FF  setup  clk_ctl -> clk_pix     451.0 ps  control/_4182_/QN -> stream_in/_2746_/D
    CROSSING  FF  hold   clk_ctl -> clk_pix      10.4 ps  control/_4283_/QN -> control/_3982_/D

A ``clk_ctl`` pin edge may therefore lag the ``clk_pix`` edge by up to
8.8 ps (hold of the paths from ``clk_pix`` to ``clk_ctl`` at FF) and lead
it by up to 10.4 ps (hold of the paths from ``clk_ctl`` to ``clk_pix`` at
FF). Release 1.5 allowed 12.6 ps and 10.6 ps. The integration notes,
section 5.1, list these figures. The script was not compared path by path
with the sign-off's own timing reports.

4 Stages and figures
====================

The stages of rebuild 43 ended at the times below (file times of their
outputs, 2026-12-24). Nothing else ran beside it. Rebuild 44's stages
gave the same outputs.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan and placement
     - 03:03
     - 7,337.5 um2 of cells; die 311.580 x 155.790 um from the frozen area
   * - clock tree
     - 03:12
     - registers 22.6 ps at SS and 21.9 ps at FF from their mean
       (estimate)
   * - global and detailed route
     - 03:40
     - 22.2 ps at SS and 22.8 ps at FF after the global route; setup
       -25.7 ps after two repair rounds
   * - clock balance
     - 04:04
     - 17 trims; 26.0 / 24.0 ps before, 18.5 / 20.0 ps after
   * - routed ECO, one round
     - 04:31
     - 90 nets routed again in 1,017 s, 0 markers; setup +6.1 ps, hold
       +5.0 ps; every clock wire and clock cell unchanged
   * - threshold-voltage recovery
     - 04:39
     - 19,621 cells raised, no net routed again; setup +5.0 ps, hold
       +5.0 ps
   * - views, GDS and pictures
     - 04:43
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run, own checks and crossing slacks
     - 05:07
     - SIGNOFF PASS, 28 passed; every own check passes

5 Outline
=========

Release 1.5 drew the die with a 2.16 um margin on every side of a core
that is 2:1 before its height is rounded to eight rows, so the die was
1.952:1. Two 2:1 dies tried for release 1.5 (rebuilds 37 and 40) changed
the core as well, to 307.26 x 151.2 um, and their routed clock trees lay
38 to 60 ps from their register mean (release_1_5.rst, section 6).

Release 1.6 keeps the core of release 1.5 at the same place from the die
origin and changes only the die edges. The placer, the tree builder and
the power grid work on the core, so only the 24 ``m_axis_*`` pins on the
east edge moved, 3.834 um further east. The placement came out close to
rebuild 42's but not equal: the cells common to both moved 0.96 um at the
median and 4.2 um at the 90th percentile. The clock tree of this placement
is the better one, as the table below shows; rebuild 39 had shown
earlier that a placement of nearly the same core can land on either side
of the limit.

.. list-table::
   :header-rows: 1

   * - run
     - die
     - registers from their mean at SS / FF, ps: clock stage, global
       route, balance stage, final
   * - rebuild 42 (release 1.5)
     - 307.746 x 157.680 um
     - 29.4 / 30.8, 27.2 / 30.3, 24.2 / 23.9, 24.2 / 23.9
   * - rebuild 43
     - 311.580 x 155.790 um
     - 22.6 / 21.9, 22.2 / 22.8, 18.5 / 20.0, 18.4 / 20.0

The north margin of 0.27 um leaves one row between the line-buffer macros
and the die edge. No pin lies on that edge, and the sign-off's routing,
drc and lvs checks pass with it.

6 Hand-off records
==================

From rebuild 43's build folder:

- the leakage record, doc/leakage.rst and its tables doc/leakage_tables.rst
  (``make leakage RUN="rebuild 43"``): 222.4 uW before and 63.3 uW after
  the recovery;
- the integration notes' figures and the crossing slack table,
  doc/integration.rst;
- the clock tables of the final database, runs/clock_tables/rebuild43.*
  (``make clock-table``);
- the timing correlation tables, runs/timing_correlation_rebuild43_tables.txt
  (``make timing-correlation CORRELATION_RUN="rebuild 43"``);
- runs/signoff.csv (``--record``) and the three layout pictures in runs/.
