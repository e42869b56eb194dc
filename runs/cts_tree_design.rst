=====================
Designed clock tree
=====================

1 Cause
=======

The clock stage of commit 2b69334 built the ``clk_pix`` tree with
``clock_tree_synthesis`` from the southwest pin. Run signoff 2 measured it with
the project's clock script on the routed and extracted database:

.. code-block:: text

   SS: latest sink 493.9 (350), skew 87.9 (80), registers from mean 46.2 (25),
       macro pins early 10.1 to 41.7 (0 to 30), clk_ctl from clk_pix 10.9 (30)
   FF: latest sink 330.6, skew 63.6, registers from mean 37.9 (25),
       macro pins early 2.3 to 17.7, clk_ctl from clk_pix 2.5

About 270 ps of the insertion was wire from the corner pin (run record
cts_clones.rst). The builder put three repair buffers on a port trunk of
236 um to a root at the die centre, then ``delaybuf`` stages to balance the
branches, then two buffer levels under each clock gate clone, whose
``ICGx1_ASAP7_75t_R`` took 37 to 52 ps. The stage took about 35 minutes, most
of it in the SRAM and ``clk_ctl`` loops, each trial of which updated the whole
timing.

2 Fix
=====

The clock stage now builds the tree of the specification, section 9, by
script, without the tree builder (flow/gauze_pdc/clock.tcl):

- a trunk buffer beside each clock pin, with one more for each 200 um,
- a buffered H-tree of ``BUFx24_ASAP7_75t_SL`` over the leaf drivers of the
  cell band, from its centre to 16 tap points,
- tap buffers at the tap points, one more for each further 24 leaf drivers,
  and taps of their own for the leaf drivers beside the macro row,
- leaf drivers (clock gate clones and, for the 770 ungated registers, leaf
  buffers) that drive their registers directly,
- SRAM branches of two buffers, from the input net of the nearest level 3
  buffer to the macro pin,
- ``BUFx4_ASAP7_75t_SL`` delay stages at the ``clk_ctl`` root,
- a non-default rule on the trunk and the first two H-tree levels,
- clock wires estimated on M6 and M7 (``set_clock_wire_rc``), in the clock
  stage and in the clock script.

A master change drops the wire estimate of the nets on that instance, so the
sizes are tried in rounds. Each round gives every tap, leaf driver or SRAM
branch buffer one size, with neighbours on different sizes, estimates the wires
once and reads the delays or arrivals. The taps are sized by stage delay, the
leaf drivers by the arrival at their outputs (so that they make up for the tap
and the wire in front of them), and the last SRAM buffer by the lead at both
corners.

3 Runs
======

Each run took the placement of the current main (3_place.odb, 52,314 cells)
and ran the clock stage of this branch with 4 threads, stopped after the tree,
before timing repair. The figures are those of the stage's own clock report
with placement parasitics, which takes the midpoint of the early and late
arrival at each sink. The first attempts stopped on script errors (a
mixed-unit coordinate and the edge delay call) and are not listed.

Run cts 5 built the tree as first specified, with leaf drivers and taps sized
by stage delay, one size for all in each round. The H-tree held the 16 tap
outputs within 16 ps, but the register spread was 51.2 ps at SS. The analysis
of each tap showed three causes:

.. code-block:: text

   clk_pix_tap_9   BUFx24 out 230.3 leaves 70 regs 1049 mean 320.2
   clk_pix_tap_2   BUFx24 out 232.5 leaves 51 regs  760 mean 289.2 far 110.6
   line_buffer/pipe_gate.gate_clone_1  ICGx2  in 219.4 out 233.4  1 register

A tap with 70 leaf drivers had 25 to 30 ps of wire in its own net, the taps
at the west and east ends reached up to 115 um up the strips beside the macro
row, and a clone with one register was 30 ps early, since no gate offered was
slower. The ``clk_ctl`` root stages overshot (11 stages, 60.8 ps late at SS),
because the first stage also unloaded the driving cell of the port and so
seemed to add only half a stage.

Run cts 6 split the heavy taps and gave the strip leaf drivers taps of their
own, offered ``ICGx1`` and ``BUFx2`` for light groups, started neighbours on
different sizes in each round and corrected the ``clk_ctl`` count from two
measurements. The ``clk_ctl`` offset came to 6.3 ps, but the spread stayed at
47.7 ps. The strip taps on the level 3 nets loaded those nets with 100 um of
wire, so their own outputs came 55 ps after the others, and the taps were
resized after the leaf drivers, so leaf drivers sized behind a full tap sat
behind a smaller one. The SRAM leads fell to -1.2 ps at FF, since the level 3
nets left too little lead for the line-buffer branches.

Run cts 7 hung the strip taps and the SRAM branches on the input nets of the
level 3 buffers, sized the taps first and sized each leaf driver by the
arrival at its output towards one arrival for all leaf drivers of its clock.
The skew met its target at both corners and the spread fell to 40.6 ps at SS
and 26.8 ps at FF. The table macro branches, within 24 to 50 um of a level 3
buffer, led by 33.6 ps at SS even with ``BUFx2``, so such pins within 80 um
went back to the level 3 output net. The late registers sat behind taps
loaded with 24 leaf drivers whose DC gates have 5.94 fF clock pins:

.. code-block:: text

   gain_grid/node_buffer[1].entry[11].entry_gate.gate_clone_1  ICGx8DC
       in 284.4 out 316.8, 22 registers 318.6 to 323.8

Run cts 8 split the tap points at 16 leaf drivers (57 taps) and sized the
taps by arrival as well. A first try aimed the taps at the middle of the band
that all of them could reach, which put 37 of 57 taps on ``BUFx2`` to
``BUFx4`` behind one late tap, and was stopped. Aimed at the median arrival of
the full-size taps, run cts 8 gave the lowest latest insertion so far
(316.6 ps at SS) and a skew of 66.7 ps, but the spread stayed at 42.4 ps at
SS and 46.1 ps at FF:

.. code-block:: text

   clk_pix_leaf_52  BUFx4   in 227.0 out 249.9, 1 register at (290.5, 148.8)
   clk_pix_leaf_53  BUFx2_R in 227.0 out 257.1, 2 registers

A leaf driver with one or two registers at the top of the east strip ran
ahead with the slowest cell offered, and the two west line-buffer branches led
by only -1.0 to 2.8 ps at FF, since the strip taps load the level 2 net that
feeds them.

Run cts 9 keeps groups of eight or fewer registers whole, so that no leaf
driver drives one or two registers, and moves an SRAM head one level up the
tree where its pin leads by less than 5 ps with the fastest last buffer. Its
first try still aimed the leaf drivers at the middle of the band that all of
them could reach. One far group pulled that to 308.5 ps at SS, so 297 of the
414 gates took ``ICGx1`` with its slow edges, and the try was stopped. The
leaf drivers now aim at the arrival that nine in ten of them can reach with at
most 80 ps of slew at SS, and the last tenth drive as fast as they can. Run
cts 9 put every SRAM pin 9.9 to 18.9 ps ahead at both corners, the
``clk_ctl`` offset at 6.0 and 7.2 ps and the taps within 5.7 ps of their
aim, but the latest register came at 402.9 ps at SS. The likely cause, not
traced register by register, is a group of a few registers that was never
split for its span and so could stretch across the core.

Run cts 10 splits a group of eight or fewer registers once it spans more than
80 um, twice the span of a larger group. It met every clock figure of the
stage's report but the register spread, 39.0 ps at SS and 26.8 ps at FF. The
stage took 12 minutes with 4 threads, about two thirds of it in the sizing
rounds.

.. code-block:: text

   [INFO FLW-0068] taps ..., within 11.2 ps of clk_pix {SS 235.9 FF 174.6}
   [INFO FLW-0062] clk_ctl: 9 root stages, lag on clk_pix SS -9.8 FF 6.9 ps
   [INFO FLW-0069] H-tree buffers moved up to 4.8 um (clk_pix_h1)
   LEVELS SS port 9.2 trunk 60.7 L1 50.2 L2 48.4 L3 35.5 tap 56.3 leaf 25.6
          reg 3.6 total 289.5

The clock script on the same database, with the late arrivals and the 5%
derate that the specification's targets are held to, reads higher:

.. code-block:: text

   SS: latest sink 346.0 (350), skew 78.3 (80), registers from mean 48.0 (25),
       macro pins early 21.9 to 29.6 (0 to 30), clk_ctl from clk_pix 5.9 (30)
   FF: latest sink 249.7, skew 57.3, registers from mean 32.7 (25),
       macro pins early 14.6 to 23.5, clk_ctl from clk_pix 10.8

The stage sizes and reports on the midpoint of the early and late arrival
(``clock_pin_arrival`` of flow/lib/clocks.tcl), as sign-off does, so the
script's SS figures sit 5% and more above it. At SS the latest sink has 4 ps
to spare, the skew 1.7 ps and the SRAM lead 0.4 ps, and the register spread
misses by 23 ps, from the early tail (267.7 ps against a mean of 315.7 ps).
The Vt mix of the tree before repair is 29.8% SLVT and 61.3% RVT
(scripts/vt_mix.py on its DEF).

4 Figures
=========

The first table compares the clock stage of main on the same placement,
before its repair (its report 4_cts.clock_before_repair.txt), with the runs of
this branch at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - cts 5
     - cts 6
     - cts 7
     - cts 8
     - cts 9
     - cts 10
     - target
   * - mean insertion (ps)
     - 426.0
     - 284.6
     - 279.7
     - 299.0
     - 292.3
     - 275.1
     - 289.5
     -
   * - latest insertion (ps)
     - 474.1
     - 332.5
     - 327.4
     - 332.2
     - 316.6
     - 402.9
     - 314.8
     - 350
   * - skew, registers and macros (ps)
     - 89.0
     - 99.1
     - 85.8
     - 73.9
     - 66.7
     - 147.5
     - 64.3
     - 80
   * - registers from their mean (ps)
     - 48.0
     - 51.2
     - 47.7
     - 40.6
     - 42.4
     - 127.7
     - 39.0
     - 25
   * - SRAM clock lead (ps)
     - 7.5 to 36.4
     - 15.8 to 20.4
     - 4.9 to 18.5
     - 6.6 to 33.6
     - 13.7 to 22.8
     - 12.8 to 18.9
     - 13.4 to 20.4
     - 0 to 30
   * - ``clk_ctl`` offset (ps)
     - 13.2
     - 63.5
     - 6.3
     - 10.3
     - 17.0
     - 6.0
     - 12.4
     - 30

The second table gives the same figures at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - main
     - cts 5
     - cts 6
     - cts 7
     - cts 8
     - cts 9
     - cts 10
   * - mean insertion (ps)
     - 277.4
     - 201.7
     - 198.8
     - 218.2
     - 207.5
     - 195.4
     - 207.3
   * - latest insertion (ps)
     - 325.0
     - 243.4
     - 239.7
     - 244.9
     - 253.6
     - 314.8
     - 228.3
   * - skew, registers and macros (ps)
     - 76.7
     - 75.3
     - 66.0
     - 65.3
     - 64.8
     - 134.6
     - 47.8
   * - registers from their mean (ps)
     - 47.6
     - 41.7
     - 40.9
     - 26.8
     - 46.1
     - 119.4
     - 26.8
   * - SRAM clock lead (ps)
     - 3.9 to 16.0
     - 5.4 to 19.4
     - -1.2 to 17.9
     - 10.7 to 38.6
     - -1.0 to 17.2
     - 9.9 to 15.3
     - 9.1 to 17.7
   * - ``clk_ctl`` offset (ps)
     - 6.9
     - 26.9
     - 10.2
     - 15.5
     - 4.9
     - 7.2
     - 5.6

5 Two measures of the tree
==========================

The clock script (scripts/clock_report.tcl) and the sign-off clocks check
measure the same tree in different ways. The script takes the late arrival of
the rising edge at each sink, with the SDC's 5% late derate, over every
register clock pin of both clocks and the eight SRAM clock pins. Its insertion
figure is the latest of those sinks, and its skew is the latest less the
earliest over the ``clk_pix`` registers and the SRAM pins. The sign-off check
takes each register clock pin alone, without macro pins and clock gates, at the
midpoint of its early and late arrival, where the two derates cancel. Its
latency figure is the mean of those arrivals over the registers of a clock, the
largest over modes, corners and clocks, and its skew the largest less the
smallest. In run signoff 2 the script gave 493.9 ps (the latest register, late)
where sign-off gave 418 ps (the SS mean, at the midpoint, on its own
extraction), and 87.9 ps of skew where sign-off gave 78.8 ps, since the
script's skew also counts the SRAM pins that led the mean by up to 41.7 ps.
The specification's limits are held to the script, which is the stricter.

Run cts 11 ran the whole clock stage of commit bd3ab70 (flow/cts.tcl with 4
threads) on the same placement. Its tree equals that of cts 10, and its setup
repair started from fewer and smaller misses than the stage of main on the same
placement, at the same kind of endpoint, the enable of a clock gate clone:

.. code-block:: text

   main:   0* | ... | -450.142 | -9860.4 | -65055.2 | 853 | beat_delay/pipe_gate.gate_clone_15/EN
   cts 11: 0* | ... | -378.916 | -7859.1 | -32287.4 | 376 | beat_delay/pipe_gate.gate_clone_21/ENA

The stage ended in 20 minutes with the trunk rule set and no error. The table
compares its reports with those of main's stage on the same placement.

.. list-table::
   :header-rows: 1

   * - figure after repair
     - main
     - cts 11
   * - setup WNS at SS (ps)
     - -46.7
     - -16.9
   * - setup TNS at SS (ps)
     - -463.0
     - -49.5
   * - hold WNS at FF (ps)
     - 1.0
     - 5.8
   * - cells
     - 56,682
     - 54,799

Setup repair ended on 8 clock gate enables in the line buffer
(``line_buffer/pipe_gate.gate_clone_*/ENA``), and hold repair inserted 1,864
buffers, more than twice the 766 of run cts 3, as the review of the plan
expected for paths between tap cells (row C5). The clock figures after repair
were those of cts 10 within 1 ps.

6 Register spread
=================

6.1 Cause
---------

Run route 10 took the clock stage of commit 0fcbc67 to 289.3 ps mean and
327.1 ps latest insertion, 82.5 ps of skew and 44.7 ps of register spread at
SS, and 26.8 ps of spread at FF. Run cts 12 rebuilt that tree on the same
placement with the stage of commit a0643dc, stopped after the tree, and gave
the same figures within 0.6 ps. A script of the session walked each register
clock pin back to its leaf driver and tap. The latest and earliest groups at
SS were these, with the arrivals at the tap output, the leaf output and the
registers:

.. code-block:: text

   [INFO FLW-0068] taps ..., within 22.5 ps of clk_pix {SS 238.9 FF 172.9}
   [INFO FLW-0070] SS tap outputs 212.5 to 272.8 ps

   line_buffer/hold[0].hold_gate.gate  ICGx5, 30 regs   clk_pix_tap_7  BUFx4   257.1  318.1  319.4 to 327.2
   clk_pix_leaf_33                     BUFx2_R, 1 reg   clk_pix_tap_43 BUFx24  218.9  245.2  245.3
   line_buffer/pipe_gate.gate_clone_10 ICGx1_R, 4 regs  clk_pix_tap_41 BUFx4   218.1  253.3  253.4

There were three causes. The taps were sized first, while every clone was still
an ``ICGx5`` with a 2.2 fF clock pin, and 422 of the 492 leaf drivers then
took DC gates with 5.94 fF. A tap sized for an early group therefore came out
late, and nothing sized it again: the 13 leaf drivers behind
``clk_pix_tap_7`` came 19 ps after the mean on average, and its three hold
gates, with 76 um of leaf net, 29 to 38 ps after the mean. The strip taps
hang on the level 2 nets, a level ahead of the band taps, and a strip tap with
one or two light leaf drivers comes out early in any size. At so light a load a
smaller buffer is even earlier, since its smaller input pin speeds the 110 um
of wire in front of it (``clk_pix_tap_43`` in run cts 16: 219.0 ps as
``BUFx24``, 206.6 ps as ``BUFx2``). Finally the level 3 outputs differ by 20 ps
(186.6 ps at ``clk_pix_h3_1`` against 207.3 ps at ``clk_pix_h3_2`` in run
cts 14), because the strip taps put about 100 um of wire on one side of each
level 2 net and the level 3 nets carry 6 to 17 taps.

6.2 Fix
-------

The leaf drivers are now sized first, behind full-size taps, as before by the
arrival that nine in ten of them can reach. The taps are then measured in
every size by the mean arrival at the outputs of their leaf drivers, with
those in place, so that the slew of a small tap counts. The tree is then
balanced in four rounds on the register arrivals themselves. Each round
legalizes the tree, times it and reads every register clock pin. Each tap then
takes the size that, together with the best sizes of its leaf drivers, brings
the earliest and latest register of each leaf driver nearest the register mean
at the worse of SS and FF, for its worst leaf driver. A size change is
predicted from the measured sizes, offset so that the present size gives the
present arrival. The round with the least spread is kept.

Run cts 13 measured the taps at their own outputs and let them take any size.
Its first round, with every tap at full size, gave 35.3 ps, but the later
rounds grew to 45.5 ps, most likely because a tap cut to a small size slowed
its leaf drivers through its slew far beyond the prediction:

.. code-block:: text

   [INFO FLW-0063] balance round 0: register spread 35.3 ps, ... worst clk_pix_leaf_33 BUFx2_ASAP7_75t_R SS -35.3 to -35.3
   [INFO FLW-0063] balance round 4: register spread 45.5 ps, ... worst beat_delay/pipe_gate.gate_clone_29 ICGx4DC_ASAP7_75t_SL SS 45.1 to 45.5

Run cts 14 measured the taps at the outputs of their leaf drivers and let a tap
move two sizes a round. Run cts 15 offered the taps the RVT delay cells
``HB2xp67`` to ``HB4xp67`` and four sizes a round, and its rounds 2 to 4 grew
again to 58.7 ps, most likely for the same reason once taps reached the small
sizes. Run cts 16 sized the level 3 buffers (``BUFx10`` to ``BUFx24``) by the
mean of the registers below them, barred every tap size whose slew passed
80 ps when measured, and let a tap move six sizes a round. Its rounds stayed
within 34.5 to 35.7 ps, and the late tail went, but ``clk_pix_leaf_33``
stayed 35 ps early. Its tap never reached the delay cells, because the sizes
in between were earlier still. A trial on the tree of cts 16 showed what the
tap can do:

.. code-block:: text

   clk_pix_tap_43 as BUFx24   leaf output SS 245.4 FF 179.2
                  as BUFx2                SS 231.2 FF 166.6
                  as HB2xp67_R            SS 282.5 FF 191.9   (register mean SS 279.9 FF 198.9)

Run cts 17 takes the step limit away and keeps the slew bar. Its first
balancing round brought the spread from 35.3 to 29.3 ps at SS, the later
rounds stayed within 30.5 ps, and the stage kept the first. Two light strip
taps took delay cells (``clk_pix_tap_42`` ``HB2xp67``, ``clk_pix_tap_43``
``HB3xp67``), and the level 3 buffers and taps stayed within the slew bar:

.. code-block:: text

   [INFO FLW-0063] balance round 0: register spread 35.3 ps, mean SS 281.6 FF 204.8, worst clk_pix_leaf_33 BUFx2_ASAP7_75t_R SS -35.3 to -35.3
   [INFO FLW-0063] balance round 1: register spread 29.3 ps, mean SS 279.3 FF 198.3, worst line_buffer/pipe_gate.gate_clone_10 ICGx1_ASAP7_75t_R SS -29.3 to -29.2
   [INFO FLW-0063] balance round 4: register spread 30.5 ps, mean SS 280.6 FF 197.7, worst line_buffer/pipe_gate.gate_clone_10 ICGx1_ASAP7_75t_R SS -30.5 to -30.4
   [INFO FLW-0064] balance keeps round 1, register spread 29.3 ps
   [INFO FLW-0070] SS tap outputs 214.8 to 281.0 ps

What is left is early, on three strip taps whose leaf drivers want different
delays. ``line_buffer/pipe_gate.gate_clone_10`` (four registers, already the
slowest gate offered) shares ``clk_pix_tap_41`` with a clone whose registers
span 58 um, and ``clk_pix_tap_40`` and ``clk_pix_tap_45`` each drive nine leaf
drivers. On the tree of cts 17, 106 of the 8,591 registers lie more than
25 ps before the mean at SS (105 outside 25 ps in cts 12, 15 early and 90
late), none after it, and none at FF. The timing repair of the stage, which
resizes and moves cells after the tree, took the spread from 29.3 to 31.2 ps
at SS. That step was not traced further.

6.3 Figures
-----------

Each whole stage ran with 4 threads on the placement of route 10. Runs cts 12
and 13 stopped after the tree, so their figures are those of the stage's
report before repair. The others are those of its final clock report
(4_cts.clock.txt), as for route 10, whose clock stage ran with 8 threads. The
figures at SS are listed below.

.. list-table::
   :header-rows: 1

   * - figure
     - route 10
     - cts 12
     - cts 13
     - cts 14
     - cts 15
     - cts 16
     - cts 17
     - target
   * - mean insertion (ps)
     - 289.3
     - 289.6
     - 281.6
     - 281.3
     - 280.3
     - 279.6
     - 279.1
     -
   * - latest insertion (ps)
     - 327.1
     - 327.7
     - 309.4
     - 307.8
     - 305.3
     - 302.3
     - 301.5
     - 350
   * - skew, registers and macros (ps)
     - 82.5
     - 82.4
     - 63.1
     - 62.2
     - 60.6
     - 57.7
     - 53.7
     - 80
   * - registers from their mean (ps)
     - 44.7
     - 44.3
     - 35.3
     - 35.7
     - 35.5
     - 34.9
     - 31.2
     - 25
   * - SRAM clock lead (ps)
     - 12.0 to 22.3
     - 12.1 to 22.4
     - 9.8 to 21.6
     - 9.5 to 21.5
     - 10.4 to 20.6
     - 11.5 to 21.3
     - 11.1 to 21.0
     - 0 to 30
   * - ``clk_ctl`` offset (ps)
     - 11.2
     - 11.5
     - 19.5
     - 1.3
     - 0.3
     - 0.4
     - 0.9
     - 30

The same figures at FF are listed below. Only the spread of route 10 was
recorded at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - route 10
     - cts 12
     - cts 13
     - cts 14
     - cts 15
     - cts 16
     - cts 17
   * - mean insertion (ps)
     - not recorded
     - 205.6
     - 204.8
     - 202.5
     - 200.8
     - 198.6
     - 198.0
   * - latest insertion (ps)
     - not recorded
     - 222.3
     - 226.4
     - 223.5
     - 221.5
     - 218.6
     - 217.7
   * - skew, registers and macros (ps)
     - not recorded
     - 43.2
     - 46.4
     - 44.2
     - 42.9
     - 41.0
     - 41.5
   * - registers from their mean (ps)
     - 26.8
     - 26.5
     - 24.8
     - 23.1
     - 22.2
     - 21.0
     - 21.8
   * - SRAM clock lead (ps)
     - not recorded
     - 12.8 to 21.7
     - 11.6 to 21.8
     - 9.4 to 19.6
     - 10.5 to 18.1
     - 9.2 to 17.7
     - 8.8 to 17.3
   * - ``clk_ctl`` offset (ps)
     - not recorded
     - 4.6
     - 3.7
     - 14.9
     - 13.2
     - 11.1
     - 10.5

The timing after the stage's repair (4_cts.summary.txt) and the stage time are
listed below. Setup repair ended on the enable of
``line_buffer/pipe_gate.gate_clone_23``, a one-register clone whose
``ICGx1_ASAP7_75t_R`` needs 92 ps of setup, in runs cts 14 to 17.

.. list-table::
   :header-rows: 1

   * - figure
     - route 10
     - cts 14
     - cts 15
     - cts 16
     - cts 17
   * - setup WNS at SS (ps)
     - -42.1
     - -46.7
     - -30.4
     - -18.1
     - -18.0
   * - setup TNS at SS (ps)
     - -1,096
     - -827
     - -371
     - -130
     - -128
   * - hold WNS at FF (ps)
     - 4.0
     - 2.5
     - 2.6
     - 1.9
     - 1.9
   * - hold buffers
     - not recorded
     - 1,244
     - 1,218
     - 1,205
     - 1,205
   * - stage time (min)
     - not recorded
     - 17.9
     - 20.0
     - 20.3
     - 18.3

Runs cts 12 and 13 took 12.2 and 14.6 minutes to the end of the tree.

The clock script, with the late arrivals and the 5% derate, read the database
of run cts 17 higher, as in section 5. It misses the spread at both corners:

.. code-block:: text

   SS: latest sink 328.2 (350), skew 61.5 (80), registers from mean 36.1 (25),
       macro pins early 17.0 to 28.5 (0 to 30), clk_ctl from clk_pix 4.5 (30)
   FF: latest sink 237.6, skew 49.1, registers from mean 25.7 (25),
       macro pins early 13.3 to 22.0, clk_ctl from clk_pix 15.0

6a Balanced tree with the enable tree (cts head 1 and 2)
=======================================================

The balanced tree of run cts 17, the enable tree of the gate clones and the
tree nets named apart from their buffers were run together, at the clock
stage alone, on the placement of run signoff 4. The stage report gives the
figures below, which meet every clock target of section 9 at both corners.

.. code-block:: text

   SS     clk_pix latest insertion                301.1     <= 350        met
   SS     skew, registers and macros               48.0      <= 80        met
   SS     register spread from mean                24.6      <= 25        met
   FF     register spread from mean                20.3      <= 25        met

Setup after the stage's repair was -21.9 ps in run cts head 1. The worst
path ran from ``rst_pix_n`` into the enable of a one-register line-buffer
clone, whose clock comes about 75 ps ahead of the mean, and through a 162 ps
repeater on the top enable net, which ran the width of the band from the
root buffer beside the driver. With the root buffer at the centre of the top
level (run cts head 2) the stage ended at -9.7 ps, with the same clock
figures. The clock script was not run on these databases, and neither was
routed.

Run clock slew 1 (rebuild13.rst) found the routed leaf nets a third slower
than the placement estimate, so the leaf drivers would need about 52 ps of
slew at SS on the estimate. Run cts head 3 tried that limit on the tree of
cts head 2, with the taps left at 80 ps. Most leaf groups of up to 32
registers reached no size within 52 ps, so their sizes fell back to the one
of least slew, and the stage stopped with a segmentation fault in
``swapMaster`` in the first balancing round. The groups need to be smaller,
or the leaf nets faster, before such a limit can hold. The fault itself was
not traced, and the limit was not adopted.

7 Open
======

The register spread misses the specification's 25 ps at SS on the stage's
measure, 31.2 ps after repair and 29.3 ps before it in run cts 17, and meets
it at FF (21.8 ps). On the clock script's measure it misses at both corners
(36.1 ps at SS, 25.7 ps at FF), and the SRAM lead keeps 1.5 ps to its 30 ps
limit at SS. The rest is an early tail of about 100 registers behind
three strip taps whose leaf drivers want different delays. A strip tap could
be split by the delay its leaf drivers need, or an early leaf driver be given
a delay cell of its own in front of its clock pin. Runs cts 5 to 11 were
measured on an older placement, so their figures do not compare with those of
runs cts 12 to 17 figure for figure.

8 Not checked
=============

No run here was routed or extracted, so the figures rest on placement
parasitics with clock wires on M6 and M7, which the review of the plan expects
to be fast for the tap and leaf nets that route on M4 and M5. The
routing of the non-default rule, the layers of the trunk and the stages after
the clock tree were not run on this branch. The full run of the merged branch settles them.

Runs cts 12 to 17 were neither routed nor extracted either. The clock script
was run on the database of cts 17 alone. The slew at
the register clock pins was not checked at TT. At SS the largest, 83.8 ps at
``line_buffer/_7388_/CLK``, is the same in runs cts 12 and 17. Run cts 17
was not repeated. Its first balancing round started from the same tree as in
runs cts 13 to 16, which gave 35.3 ps, mean SS 281.6 ps and FF 204.8 ps to the
digit in all five.

9 Slew at the register clock pins
=================================

The sign-off clock check failed on rebuild 13's database after ECO round 1
(run signoff 4): 46 of 8,873 register clock pins over 60 ps at TT, the worst
86.0 ps at ``gain_grid/_30152_/CLK``. The tree had sized its leaf drivers for
80 ps at SS on the clock stage's estimate. On that database the pin reads
74.1 ps at SS on the estimate, 76.1 ps with signal-layer resistance and 99.0
ps extracted (run clock slew 1), so a routed leaf net is about 1.33 times
slower than the estimate, and a register pin at SS reads about 1.15 times its
TT slew. Per leaf driver (run leaf slew 1) the misses came from five drivers:
four gain-grid entry gates of 22 registers over 55 to 76 um of half-perimeter,
three of them on ``ICGx6p67DC``, and one pd-locator clone of 32 registers on
``ICGx8DC``, the largest gate.

60 ps at TT is then about 69 ps at SS extracted and 52 ps on the estimate.
With groups of 32 registers within 40 um, most leaf drivers reach no size
within 52 ps, and a tap with no size inside the limit crashed the stage in
``swapMaster`` (run cts head 3). The stage now keeps the leaf limit for the
leaf drivers alone, 52 ps, gives the taps their own 80 ps (they drive only
leaf driver inputs), keeps a tap's size when none is inside its limit
(FLW-0068), and groups at most 24 registers within 30 um:

.. list-table::
   :header-rows: 1

   * - run
     - groups
     - clk_pix leaf drivers
     - latest (ps, SS)
     - skew (ps, SS)
     - spread (ps, SS / FF)
     - setup after the stage (ps)
   * - cts head 2
     - 32 within 40 um, 80 ps
     - 512
     - 301.1
     - 48.0
     - 24.6 / 20.3
     - -9.7
   * - cts leaf 1
     - 16 within 30 um, 52 ps
     - 897
     - 312.2
     - 70.5
     - 38.4 / 31.9
     - -12.1
   * - cts leaf 2
     - 24 within 30 um, 52 ps
     - 694
     - 295.0
     - 51.9
     - 34.5 / 21.6
     - -35.7

Every leaf driver of cts leaf 1 and 2 found a size within 52 ps. The tighter
limit costs register spread: the leaf drivers may no longer take a slow edge
to come out late, so an early group behind a fast tap stays early (the worst
in cts leaf 2 is ``line_buffer/pipe_gate.gate_clone_21`` at -35.0 ps). Cts
leaf 2 was adopted (commit 1280cf7) for its smaller spread and skew. Its
global route (run route leaf 2) reached -17.9 ps after two repair rounds, with
37.3 ps of spread at SS and 25.2 ps at FF on the global routes, and it was not
detailed-routed. The TT slew of the routed tree is measured by the full run of
that commit.
