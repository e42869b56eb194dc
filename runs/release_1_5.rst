=====================
Release 1.5 record
=====================

1 Release
=========

Release 1.5 of gauze_pdc is commit 8b94fd6. The signoff command signs the
block off (SIGNOFF PASS). Two targets of the project's own checks are
missed and listed in signoff/pending: the die is 1.952:1, not 2:1, and the
registers lie up to 25.6 ps from their mean at FF, against 25 ps.

Commit 8b94fd6 carries these changes since release 1.4 (commit 277c5b7):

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
- **Clock balance.** The padding of resized drivers is set by database
  instance, because a name with escaped brackets stopped the stage.

The release run is rebuild 41. It was a clean clone of commit 8b94fd6
beside the project, with an empty build folder, and one uninterrupted
``make signoff SIGNOFF_ARGS=--record`` on 8 threads, from 18:55 to 21:14 on
2026-12-23 (2 h 18 min). runs/signoff.csv is the figure record that it
wrote. CI of the same commit (ci 16) ran beside its first stages and passed
in 707 s. No repeat build of the release commit was run, and
``signoff run --release`` was not run, because the list of open items is
not empty.

2 Verdict
=========

The sign-off's verdict line of the release run:

::

    SIGNOFF PASS gauze_pdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` exited 1, because the project's clock check failed at FF.
The sign-off's figures include these:

- **Setup at SS:** +4.4 ps (``rst_pix_n`` to ``control/_3963_/D``, a reset
  input against its port budget); +6.7 ps to an output port
  (``gain_grid/_31433_/QN`` to ``scan_out[5]``); +6,262 ps in the shift
  mode.
- **Hold at FF:** +4.9 ps in both modes (``gain_grid/_30942_/QN`` to
  ``gain_grid/_31034_/SI``).
- **Electrical:** 0 slew and capacitance pins over their limits, worst slew
  296.1 ps at SS (``line_buffer/place4387/A``).
- **Static drop:** VDD 1.34% (9.4 mV) at ``pd_locator/mask_memory.macro``
  and VSS 2.34% (16.4 mV) at ``clk_pix_tap_22``.
- **Clocks:** clock slew 55.8 ps at TT (0 of 8,873 pins over) and port
  skew 18.1 ps at SS, against 45.45 ps.
- **Power:** 61.18 mW on the sustained workload at TT, 6.80 mW of it in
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
     - 322.4
     - 235.5
     - pass
   * - ``clk_pix`` skew, registers and macros
     - at most 80 ps
     - 48.4
     - 53.3
     - pass
   * - ``clk_ctl`` skew
     - at most 80 ps
     - 6.5
     - 7.2
     - pass
   * - ``clk_pix`` registers from their mean
     - at most 25 ps
     - 24.6
     - 25.6
     - **fail at FF**, listed as ``clock_spread``
   * - ``clk_ctl`` registers from their mean
     - at most 25 ps
     - 3.6
     - 4.4
     - pass
   * - SRAM clock pins early of the mean, most
     - at most 30 ps
     - 23.8
     - 27.7
     - pass
   * - SRAM clock pins early of the mean, least
     - at least 0 ps
     - 16.7
     - 7.0
     - pass
   * - ``clk_ctl`` mean from ``clk_pix`` mean
     - at most 30 ps
     - 9.0
     - 17.4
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
     - pass (SLVT 1.8%, RVT 93.2%)
   * - utilization
     - 54% +/- 1 at the floorplan
     - none
     - none
     - pass (54.1%)

The balance stage predicted 24.3 ps at SS and 26.4 ps at FF after its 19
trims and measured 24.6 and 25.7 ps on its own extraction. The ECO kept
every clock wire and clock cell (``PASS  clock tree unchanged: 840 wires
and 9719 cells equal``). The placement is not that of release 1.4, because
the mended RTL gives another netlist (7,337.5 um2 against 7,307.4 um2), and
its clock stage estimated 29.0 ps where release 1.4's tree passed with
0.3 ps to spare. A balance trim aimed at the FF corner was not tried.

3 Crossing slacks
=================

``make crossing-slack`` on the final database and the views' SPEF gave the
worst slacks of the register paths between the two clocks:

::

    CROSSING  SS  setup  clk_pix -> clk_ctl     191.7 ps  stream_in/_2864_/QN -> control/_4185_/D
    CROSSING  SS  hold   clk_pix -> clk_ctl      44.9 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  SS  setup  clk_ctl -> clk_pix      15.6 ps  control/_4182_/QN -> stream_in/_2746_/D
    CROSSING  SS  hold   clk_ctl -> clk_pix      84.8 ps  control/_4129_/QN -> control/_4033_/D
    CROSSING  FF  setup  clk_pix -> clk_ctl     505.9 ps  stream_in/_2864_/QN -> control/_4185_/D
    CROSSING  FF  hold   clk_pix -> clk_ctl      20.9 ps  control/_3939_/QN -> control/_4366_/D
    CROSSING  FF  setup  clk_ctl -> clk_pix     464.7 ps  control/_4182_/QN -> stream_in/_2746_/D
    CROSSING  FF  hold   clk_ctl -> clk_pix       7.1 ps  control/_4342_/QN -> control/_4015_/D

A ``clk_ctl`` pin edge may therefore lag the ``clk_pix`` edge by up to
15.6 ps and lead it by up to 7.1 ps. The integration notes, section 5.1,
list these figures. The script reads the SPEF before the SDC, as the
sign-off does, and it was not compared path by path with the sign-off's
own timing reports.

4 Stages and figures
====================

The stages of rebuild 41 ended at the times below (file times of their
outputs).

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis, floorplan and placement
     - 19:04
     - 7,337.5 um2 of cells; die 307.746 x 157.680 um from the frozen area
   * - clock tree
     - 19:20
     - registers 29.0 ps from their mean (estimate)
   * - global and detailed route
     - 19:56
     - 27.2 ps at SS and 30.3 ps at FF after the global route
   * - clock balance
     - 20:17
     - 19 trims; 30.6 / 26.4 ps before, 24.6 / 25.7 ps after
   * - routed ECO, one round
     - 20:36
     - 269 nets routed again in 673 s, 0 markers; setup +5.7 ps, hold
       +4.9 ps; every clock wire and clock cell unchanged
   * - threshold-voltage recovery
     - 20:44
     - 19,549 cells raised, no net routed again; setup +5.0 ps, hold
       +4.9 ps
   * - views, GDS and pictures
     - 20:51
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC
   * - signoff run, own checks and crossing slacks
     - 21:14
     - SIGNOFF PASS, 28 passed; the register spread fails at FF

5 Tests of the two faults
=========================

Each new test was run on the RTL of 277c5b7 and on this RTL. The lines below
are the tests' own.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 277c5b7
     - RTL of 8b94fd6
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
  (``make leakage RUN="rebuild 41"`` on its build folder): 225.0 uW before
  and 61.8 uW after the recovery;
- the integration notes' figures and the crossing slack table,
  doc/integration.rst;
- the clock tables of the final database, runs/clock_tables/rebuild41.*
  (``make clock-table`` on its build folder);
- the three layout pictures in runs/.

The timing correlation tables were not made again and stay those of
release 1.4's build.
