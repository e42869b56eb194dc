=====================
Release 1.5 record
=====================

1 Release
=========

Release 1.5 of gauze_pdc is commit c6014e2. Release 1.5 is not signed off,
because the die is 1.952:1 against the 2:1 outline of the requirements, a
miss listed in signoff/pending. The signoff command gave SIGNOFF PASS (28
passed), and every other check of the project's own passed, at SS and FF.

Commit c6014e2 carries these changes since release 1.4 (commit 277c5b7):

- **A read no longer overtakes a held write.** ``pdc_control`` started a
  read whenever no write started in the same cycle. A write whose address
  and data were both held, but which waited for room in the full two-entry
  write response slice (``s_axil_bready`` low), therefore let a read of the
  same address go first with the old value. A read now waits while a write's
  address and data are both held. The interface document, section 4.1,
  says that such a read waits for ``s_axil_bready``.
- **No table word is written at the end of a scan shift.** The SRAM
  wrappers held the chip enable low only while ``scan_en`` was high. At the
  first ``clk_pix`` edge after the shift the enable, write, address and data
  flops of the table ports still held scan data, their synchronous reset
  acted at that edge, and the macro sampled them at the same edge. Every
  chip enable is now also held low while the pixel reset is asserted. A
  table write whose macro cycle falls on the edge that first samples a pixel
  reset then has no effect, so ``pdc_table_port`` no longer reports it done,
  and the bridge answers SLVERR, as section 5 of the interface document
  requires.
- **Tests.** The bench's tables run reads a register and a table word one
  and two ``clk_ctl`` cycles behind a write held by a full write response
  slice. ``make check-scan-exit`` places a shifted write into the table
  port and line-buffer flops while ``scan_en`` is high and checks the
  words after the first clock. The resets run meets a table write with
  one-clock pixel resets at ten delays. Each test result on the RTL of
  277c5b7 is given in section 5.
- **Outline.** The floorplan takes the standard-cell area of the synthesis
  at the RTL freeze (7,307.4 um2) where it took the area of the present
  netlist, so the outline stays that of the freeze. The die is 1.952:1,
  a listed miss (section 6).
- **Crossing slacks.** scripts/crossing_slack.tcl (``make crossing-slack``,
  also run by ``make signoff``) gives the worst setup and hold slacks of
  the register paths between ``clk_pix`` and ``clk_ctl``.
- **Clock balance.** After its other trims the balance stage sizes the two
  level 2 buffers of the H-tree, judged by the register spread of the whole
  tree, and gives the taps one more pass; the registers now lie within
  24.2 ps of their mean at SS and 23.9 ps at FF (section 8). The padding of
  resized drivers is set by database instance, because a name with escaped
  brackets stopped the stage.

The release run is rebuild 42. It was a clean clone of commit c6014e2
beside the project, with an empty build folder, and one uninterrupted
``make signoff SIGNOFF_ARGS=--record`` on 8 threads, from 23:43 on 2026-12-23 to 01:49 on 2026-12-24 (2 h 6 min).
runs/signoff.csv is the figure record that it wrote. Run balance 7, the
same commit on a copy of rebuild 41's build folder, ran beside it from the
balance stage on and gave the same balance figures and sign-off verdict
ahead of it; every stage output of the two runs from the balance stage
through the views has the same digest. No second clean build of the release
commit was run, and ``signoff run --release`` was not run, because the list
of open items is not empty.

Rebuild 41, a clean-clone ``make signoff SIGNOFF_ARGS=--record`` of commit
8b94fd6 (the same RTL, floorplan and flow without the level 2 trim), was
the first release run of release 1.5. It gave SIGNOFF PASS with 28 checks
passed, and its registers lay 24.6 ps from their mean at SS and 25.6 ps at
FF, so the project's clock check failed at FF (section 8).

2 Verdict
=========

The sign-off's verdict line of the release run:

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 0. The sign-off's figures include these:

- **Setup at SS:** +4.0 ps (``rst_pix_n`` to ``control/_3956_/D``, a reset
  input against its port budget); +8.1 ps to an output port
  (``gain_grid/_31168_/QN`` to ``scan_out[6]``); +6,262 ps in the shift
  mode.
- **Hold at FF:** +5.0 ps in both modes (``stream_in/_2930_/QN`` to
  ``line_buffer/_7295_/D``).
- **Electrical:** 0 slew and capacitance pins over their limits, worst slew
  296.1 ps at SS (``line_buffer/place4387/A``).
- **Static drop:** VDD 1.34% (9.4 mV) at ``pd_locator/mask_memory.macro``
  and VSS 2.34% (16.4 mV) at ``clk_pix_tap_22``.
- **Clocks:** clock slew 55.8 ps at TT (0 of 8,873 pins over) and port
  skew 16.6 ps at SS, against 45.45 ps.
- **Power:** 61.17 mW on the sustained workload at TT, 6.79 mW of it in
  the clock network and 44.89 mW in the SRAM macros.
- **Coverage and mutants:** line and branch coverage 99.6% and 98.8%;
  mutants 30 of 30 caught, with 3 others proved equivalent.
- **DRC:** the check read 100 of the die's 496 windows, with no judged
  marker.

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
     - 320.6
     - 232.1
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 49.2
     - 50.0
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 6.5
     - 7.2
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 24.2
     - 23.9
     - pass
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 3.6
     - 4.4
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 25.0
     - 26.1
     - pass
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 15.3
     - 8.4
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 7.6
     - 15.8
     - pass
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
     - pass (SLVT 1.8%, RVT 93.1%)
   * - utilization
     - 54% +/- 1 at the floorplan
     - none
     - none
     - pass (54.1%)

The balance stage predicted 23.0 ps at SS and 24.5 ps at FF after its 21
trims and measured 24.2 and 23.9 ps on its own extraction. The ECO kept
every clock wire and clock cell (``PASS  clock tree unchanged: 840 wires and 9719 cells equal``).

3 Crossing slacks
=================

``make crossing-slack`` on the final database and the views' SPEF gave the
worst slacks of the register paths between the two clocks:

::

    CROSSING  SS  setup  clk_pix -> clk_ctl     194.7 ps  stream_in/_2864_/QN -> control/_4185_/D
    CROSSING  SS  hold   clk_pix -> clk_ctl      42.0 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  SS  setup  clk_ctl -> clk_pix      12.6 ps  control/_4182_/QN -> stream_in/_2746_/D
    CROSSING  SS  hold   clk_ctl -> clk_pix      87.8 ps  control/_4129_/QN -> control/_4033_/D
    CROSSING  FF  setup  clk_pix -> clk_ctl     509.4 ps  stream_in/_2864_/QN -> control/_4185_/D
    CROSSING  FF  hold   clk_pix -> clk_ctl      17.7 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  FF  setup  clk_ctl -> clk_pix     461.5 ps  control/_4182_/QN -> stream_in/_2746_/D
    CROSSING  FF  hold   clk_ctl -> clk_pix      10.6 ps  control/_4342_/QN -> control/_4015_/D

A ``clk_ctl`` pin edge may therefore lag the ``clk_pix`` edge by up to
12.6 ps and lead it by up to 10.6 ps. Rebuild 41 had allowed 15.6 ps and
7.1 ps; the two runs differ only in the balance stage's trims of the
``clk_pix`` tree. The integration notes, section 5.1,
list these figures. The script reads the SPEF before the SDC, as the
sign-off does, and it was not compared path by path with the sign-off's
own timing reports.

4 Stages and figures
====================

The stages of rebuild 42 ended at the times below (file times of their
outputs; 2026-12-23 and 12-24). Run balance 7 and, until 01:13, CI run ci
18 ran beside it. The digests of its stage outputs equal rebuild 41's from
the synthesis through the route, and run balance 7's, which started from a
copy of rebuild 41's build folder, from the balance stage through the views.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan and placement
     - 23:51
     - 7,337.5 um2 of cells; die 307.746 x 157.680 um from the frozen area
   * - clock tree
     - 00:06
     - registers 29.0 ps from their mean (estimate)
   * - global and detailed route
     - 00:38
     - 27.2 ps at SS and 30.3 ps at FF after the global route
   * - clock balance
     - 01:01
     - 21 trims; 30.6 / 26.4 ps before, 24.2 / 23.9 ps after
   * - routed ECO, one round
     - 01:20
     - 215 nets routed again in 686 s, 0 markers; setup +7.4 ps, hold
       +5.0 ps; every clock wire and clock cell unchanged
   * - threshold-voltage recovery
     - 01:28
     - 19,534 cells raised, no net routed again; setup +5.0 ps, hold
       +5.0 ps
   * - views, GDS and pictures
     - 01:32
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run, own checks and crossing slacks
     - 01:49
     - SIGNOFF PASS, 28 passed; every own check passes except the
       floorplan check, which reports the listed die miss

5 Tests of the two faults
=========================

Each new test was run on the RTL of 277c5b7 and on this RTL. The lines below
are the tests' own.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 277c5b7
     - RTL of 8b94fd6 and c6014e2
   * - tables run, read behind a held write, register
     - ``BENCH FAIL read of 0x000c taken 1 clk_ctl cycles after a write of
       0x000c with 2 responses waiting gave 0x00002f46, expected 0x0000735c``
     - ``PASS tables:3``
   * - tables run, the same for a table word (the register cases left out)
     - ``BENCH FAIL read of 0x1040 taken 1 clk_ctl cycles after a write of
       0x1044 with 2 responses waiting gave 0x00000bad, expected 0x0000600d``
     - ``PASS tables:3``
   * - ``make check-scan-exit``
     - ``CHANGED mask word 5 reads 0xdeadbeefdeadbeef after the first clock
       of the exit``, the same for grid word 9 and line-buffer macro 2 word
       7, ``FAIL scan exit checked 19 words, 11 changed``
     - ``PASS scan exit checked 19 words, 0 changed, 0 errors``
   * - resets run, pixel reset at the edge of a table write's macro cycle
     - passes (OKAY, word written)
     - passes (SLVERR, word kept)

The resets run's new case failed on the intermediate commit 82aa6a2, which
gated the chip enable with the pixel reset but still reported the write
done: ``BENCH FAIL table write answered OKAY across a pixel reset without
writing the word``. Commit a3ebfdf mended it before any layout run of this
release. The scan-exit check places the shifted state by deposits into
named flops of the RTL, so a rename of those flops fails its deposit check
and must be followed in tb/scan_exit_tb.sv.

6 Outline
=========

The requirements ask for a 2:1 outline at 54% starting utilization. Release
1.4's die is 307.746 x 157.680 um (1.952:1), because the floorplan made the
core 2:1 before it rounded the height to eight rows and added the margin.
Two 2:1 dies were built in this round:

.. list-table::
   :header-rows: 1

   * - run
     - die
     - registers from their mean at SS / FF, ps
     - result
   * - rebuild 37 (commit f9e1fd7)
     - 311.580 x 155.790 um, 2.000:1, 48,540 um2
     - 31.1 at the clock stage; 60.3 / 55.7 routed
     - the balance stage stopped on STA-0127 (the padding of a bracketed
       name); its trims predicted 50.7 / 51.6
   * - rebuild 40 (a trial commit, not kept)
     - the same
     - 28.1 / 24.5 at the clock stage; 38.3 / 34.5 after the global route
     - stopped after the global route

In rebuild 37 the legalizer moved ``clk_pix_h1`` 12.2 um east off the grid
macro, which covers the centre of the register region. One level 2 leg was
then 32 um longer than the other, and the west half of the tree reached
level 2 12 ps late (173.9 against 162.0 ps at SS). Rebuild 40 placed the
level 1 buffer north of the macro, which kept the legs equal and took 5 ps
off the routed spread, but the tree of this placement stayed 13 ps over the
limit, and no further cause was found in the time of this round. The
outline of release 1.4 was kept. Its die area, 48,525 um2, is within the
locked limits (48,500 to 48,550 um2), and a 2:1 die of that area can be
drawn on the row and site grid.

Rebuild 39 (commit 883588f) drew release 1.4's outline from the present
netlist's 7,337.5 um2 of cells. Its die, 308.124 x 157.680 um (48,585 um2),
was above the die area limit, so it was stopped after the global route
(registers 19.6 / 20.8 ps from their mean), and the floorplan now takes the
frozen area.

The die aspect is listed in signoff/pending under ``die``, and
scripts/check_floorplan.py reports it as a listed miss.

7 Hand-off records
==================

From the release run:

- the leakage record, doc/leakage.rst and its tables doc/leakage_tables.rst
  (``make leakage RUN="rebuild 42"`` on its build folder): 224.7 uW before
  and 62.0 uW after the recovery;
- the integration notes' figures and the crossing slack table,
  doc/integration.rst;
- the clock tables of the final database, runs/clock_tables/rebuild42.*
  (``make clock-table`` on its build folder);
- the timing correlation tables, runs/timing_correlation_rebuild42_tables.txt
  (``make timing-correlation`` on its build folder, joined again with the
  run's name); runs/timing_correlation_tables.txt stays rebuild 31's, which
  its record discusses;
- the three layout pictures in runs/, which show the routed database before
  the balance stage and equal rebuild 41's.

8 Register spread in rebuild 41 and the level 2 trim
=====================================================

Rebuild 41 (commit 8b94fd6) ended with the registers 24.6 ps from their
mean at SS and 25.6 ps at FF on the extracted final database, so the
project's clock check failed at FF and ``make signoff`` exited 1. Its
balance stage had predicted 24.3 and 26.4 ps after 19 trims and measured
24.6 and 25.7 ps. The late end at FF lay behind the taps of
``clk_pix_h3_7`` and ``clk_pix_h3_1``, both on ``clk_pix_h2_0``, whose
registers arrived 10.4 ps later at FF, on average, than those behind
``clk_pix_h2_1`` (5.8 ps at SS). Trials on its balanced and extracted
database found that a smaller level 2 buffer was the faster, and that
``clk_pix_h2_0`` in BUFx16f left 24.6 ps at SS and 23.9 ps at FF
(clock_balance.rst, section 11.1).

A first stage that sized the level 2 buffers before the other trims and
added a tree-wide pass at the end (commit 323cc33, run balance 6) predicted
24.5 and 24.9 ps and measured 26.9 and 27.5 ps, because a level 3 trim and
a moved tap that the new mean called for came 6 ps and 15 ps off their
predictions. Commit c6014e2 keeps rebuild 41's trims and adds the level 2
buffers after them, with one more tap pass (run balance 7). Rebuild 42
then trimmed exactly as run balance 7 did: ``clk_pix_h2_0`` from BUFx24 to
BUFx16f, held to 120 ps of slew at the level 3 inputs, and
``clk_pix_tap_36`` from BUFx4 to BUFx8, beside rebuild 41's 19 trims.

