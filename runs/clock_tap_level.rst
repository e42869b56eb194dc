==============================
Clock tap level by cluster
==============================

1 Cause
=======

On a clean rebuild of 47f6354 on another machine, the ``clk_pix`` skew was
102.4 ps at SS on the extracted final database. Within one leaf driver's
registers the arrivals spread by 1.8 ps at the median and 12.6 ps at most, so
the spread came from above the leaf drivers. Their clock inputs ran from
210.4 ps (``line_buffer/pipe_gate`` clones in the northwest) to 307.9 ps
(gain-grid entry gates), while the tap inputs differed by about 50 ps. The
tap stage, from tap input to its latest load, took 35 to 90 ps.

The clock script of 92b2b86 hung every leaf driver of the band on its nearest
H-tree point. A point with more than 16 leaf drivers got further taps, all
placed on the point itself, each driving one median half of the point's
share. The eight gain-grid taps therefore stood within 2 um of one point and
each drove 13 or 14 clock gates spread across the gain grid. The taps of the
strips beside the macro row hung on the input of a level 3 buffer, one level
higher than the rest, and were delayed by small buffers or delay cells. In
rebuild 20 the same script gave tap stages of 29.7 to 107.9 ps at the clock
stage and the latest sink of the block sat behind such a tap
(``clk_pix_tap_63``, an ``HB3xp67``; clock_tables.rst).

2 Change
========

The script now builds the tap level from the placed leaf drivers.

- The leaf drivers nearest one H-tree point are split at the median into
  clusters of at most 16 drivers within 40 um on a side.
- Each cluster gets a tap at its centre, fed from the level 3 net of the
  point. The legalized tap then moves along its row to the nearest VDD via
  stack that no other tap has taken.
- The strip clusters nearest one level 3 buffer hang on a further level 3
  buffer at their centre, fed from the same level 2 net, so that every leaf
  driver is the same number of levels below the pin.
- The SRAM branch heads stay at the four level 3 buffers of the band.
- A leaf group is split while its register count times its half perimeter
  exceeds 800 um. This bounds the load of a leaf net and splits the gain-grid
  entry groups of 22 registers over about 22 x 25 um, one of which failed the
  clock slew at TT in rebuild 21 (71.16 ps against 60).

3 Trials at the clock stage
===========================

Each trial ran ``flow/cts.tcl`` on 8 threads on the placement of rebuild 21
(3_place.odb md5 4fb2573d, which the two-process synthesis and the
placement repeat; synth_repeat.rst). The figures are those of
``make clock-table`` (midpoint arrivals) and of scripts/clock_report.tcl
(late arrivals with the 5% derate) at SS on the clock stage's estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - leaf drivers
     - leaf inputs (ps)
     - within 10 ps of mean
     - tap stages (ps)
     - skew (ps)
     - spread (ps)
     - SRAM lead (ps)
   * - rebuild 21
     - script of 92b2b86
     - 608
     - 232.9 to 274.1
     - 374
     - 34.7 to 59.7
     - 57.3
     - 29.4
     - 25.8
   * - 1
     - clusters, taps at their centres, strip taps on a level 3 output
     - 608
     - 230.4 to 273.0
     - 454
     - 26.8 to 68.4
     - 56.9
     - 29.3
     - 29.9
   * - 2
     - and leaf groups bounded at 800 pin um
     - 636
     - 224.3 to 279.9
     - 496
     - 33.2 to 50.8
     - 57.1
     - 28.9
     - 28.3
   * - 3
     - and strip taps on level 3 buffers of their own
     - 636
     - 242.9 to 272.9
     - 509
     - 22.0 to 59.3
     - 74.8
     - 23.7
     - 54.7
   * - 4
     - and SRAM heads at the band's level 3 buffers
     - 636
     - 238.7 to 271.7
     - 587
     - 22.5 to 59.5
     - 50.3
     - 28.5
     - 23.7

In trial 2 the east strip drivers were the latest, with inputs of 278 to
280 ps, since the wire up the pin channel hung on a level 3 output. In trial 3
the head of ``line_buffer/bank[4]`` took the new strip buffer as its nearest
level 3 buffer, was moved up to ``clk_pix_h1`` for being late and then led by
39.5 ps behind the smallest buffer. Trial 4 is the committed script
(c7916f8). At FF it gave skew 39.3 ps, spread 18.5 ps and SRAM lead 21.2 ps.

The target of every leaf-driver input within 10 ps of one arrival is not
met: 587 of 636 are. The balancing rounds choose tap sizes that bring the
registers, not the leaf inputs, to the mean, and they still oscillate (trial
4 kept round 0, at 22.4 ps of midpoint spread, and rounds 1 to 4 gave 27.5
to 38.8 ps).

4 Rounds that stay (cts rounds 1)
=================================

The log of rebuild 22's clock stage shows why its rounds oscillate. One gate
clone, ``line_buffer/pipe_gate.gate_clone_22``, read 38.2 ps late in round 1,
29.4 ps early in round 2 and 38.8 ps late in round 3, because its sizes were
measured behind full-size taps and at one tap slew. It alone held the spread
of every later round above that of round 0, so the stage kept round 0 with
all 58 taps at ``BUFx24_ASAP7_75t_SL``.

::

    [INFO FLW-0063] balance round 0: register spread 22.4 ps, ...
    [INFO FLW-0063] balance round 1: register spread 38.2 ps, ... worst line_buffer/pipe_gate.gate_clone_22 ICGx5p33DC_ASAP7_75t_SL SS 38.2 to 38.2
    [INFO FLW-0063] balance round 2: register spread 29.4 ps, ... worst line_buffer/pipe_gate.gate_clone_22 ICGx5_ASAP7_75t_SL SS -29.4 to -29.4
    [INFO FLW-0064] balance keeps round 0, register spread 22.4 ps

A leaf driver whose registers now end a round more than 2 ps further from
the mean than in the round before, and beyond 12 ps, goes back to its size
of that round and keeps it (FLW-0078). The clock stage of commit 21769f9 ran
on rebuild 22's placed database (3_place.odb of 8c30d0a) with 8 threads in
22 min 34 s. It put back 10 leaf drivers after round 1 and 1 to 6 after each
later round, and kept round 3.

::

    [INFO FLW-0078] line_buffer/pipe_gate.gate_clone_22 back to ICGx1_ASAP7_75t_R: 38.2 ps from the mean, 21.4 ps the round before
    [INFO FLW-0063] balance round 1: register spread 20.6 ps, ...
    [INFO FLW-0063] balance round 2: register spread 19.2 ps, ...
    [INFO FLW-0063] balance round 3: register spread 19.1 ps, ...
    [INFO FLW-0064] balance keeps round 3, register spread 19.1 ps

The project's clock script (scripts/clock_report.tcl, late arrivals with the
derates, placement parasitics) gives the figures below on the two clock-stage
databases (ps).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - rebuild 22, SS
     - cts rounds 1, SS
     - cts rounds 1, FF
   * - latest insertion (350)
     - not recorded
     - 327.1
     - 237.6
   * - skew, registers and macros (80)
     - 50.3
     - 50.1
     - 39.1
   * - registers from their mean (25)
     - 28.5
     - 23.0
     - 20.7
   * - SRAM lead, most (30)
     - 23.7
     - 28.7
     - 18.3
   * - setup worst slack at SS, hold at FF, after the stage's repair
     - -4.9 and +6.1
     - -2.3
     - +5.4

The SRAM lead at SS rose by 5 ps, because the register mean moved later
while the branches stayed as sized. The balance stage on routed wires trims
the branches against that mean. The heavy gain-grid taps, whose registers
reach 25 to 34 ps after the mean on routed wires in rebuild 22, were not
split at this stage.
