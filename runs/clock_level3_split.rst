=====================================
Level 3 split of the gain-grid nets
=====================================

1 Cause
=======

On rebuild 26's route (commit ec439b6, before its balance stage) the
registers furthest from the mean lie behind the gain-grid taps
``clk_pix_tap_24``, 25, 29 and 31, up to 34 ps after the register mean at
SS and 38 ps at FF, every one of them at full size (BUFx24). The late leaf
drivers are the gain grid's entry gate clones, each 1 to 3 ps wide, so the
delay lies above the leaf level. A timing report of rebuild 26's extracted
route gives the load of each level 3 H-tree net:

.. list-table::
   :header-rows: 1

   * - level 3 buffer
     - taps (and SRAM heads)
     - slew at SS (ps)
     - output arrival at SS (ps)
   * - ``clk_pix_h3_0``
     - 6
     - 33.0
     - 207.2
   * - ``clk_pix_h3_1``
     - 10 and 1
     - 48.9
     - 203.2
   * - ``clk_pix_h3_2``
     - 18 and 1
     - 56.6
     - 205.4
   * - ``clk_pix_h3_3``
     - 14
     - 44.4
     - 203.0
   * - ``clk_pix_h3_4``, 5, 6 (strips)
     - 3, 1, 6
     - 21.2 to 29.9
     - 209.6 to 218.2

``clk_pix_h3_2`` serves the H-tree point over the dense gain grid, whose
leaf drivers split into 18 taps, and its full-size buffer drives 76 fF.
Its 57 ps of slew slows each of its taps by 10 to 15 ps against a tap on
a net of six, and the balance stage can only slow a tap, never speed a
tap that is already at full size.

2 Change
========

The clock stage splits a band level 3 net that carries more than 10
taps. Its taps are cut at the median of the longer side of their box; the
half nearer the buffer stays, and the other half hangs on a new level 3
buffer at its centre, fed from the same level 2 net, so that every leaf
driver keeps the same number of levels below the root. The strip level 3
buffers already hang on the level 2 nets in this way. On rebuild 26's
placement the change split two nets:

::

    [INFO FLW-0147] clk_pix_h3_2: 18 taps, 9 moved to clk_pix_h3_7 at (215.8, 39.9)
    [INFO FLW-0147] clk_pix_h3_3: 14 taps, 7 moved to clk_pix_h3_8 at (245.9, 44.7)

The change is in flow/gauze_pdc/clock.tcl on main after the release
commit of release 1.2, and it is not in release 1.2.

3 Run split 1
=============

Run split 1 took rebuild 26's placed database (3_place.odb of commit
ec439b6, digest d97cf27a) and ran the clock stage with the change, on 4
threads, then the route stage on 8 threads and the balance stage on 4,
beside other runs and at a lower priority. The balance stage chose its
trims; its route was stopped at 15:42 by the kernel's out-of-memory killer
while four runs shared the machine's 47 GB, so the ECO, the
threshold-voltage recovery and the final figures of this tree were not
reached. A second attempt ran the balance stage again from the same route,
with the ECO's pin lookup of commit e4805e1 in place. It made the same 11
trims and routed their 20 nets in 3,068 s, past one DRT-1231 stop on
``gain_grid/_29522_/SE`` and its retry, and left 551 markers, where the
release tree's balance route left 32. Its route of the whole block in a
session of its own was stopped at 18:28 to leave the machine to the release
run's sign-off. A third attempt, alone on the machine on 8 threads after the
release run, ran the balance stage once more from the same route: the same
11 trims, their 20 nets routed in 1,423 s past the same DRT-1231 stop, 551
markers left, and the route of the whole block in a session of its own
(1,338 s) left none, so the stage ended with its extraction of the balanced
database. The ECO, the recovery and the final figures of this tree were not
run. The figures below are those of the balance stage's extractions before
and after its trims, and its prediction, beside the same figures of rebuild
26, whose route and balance stage are the release tree's.

.. list-table::
   :header-rows: 1

   * - figure (limit), ps
     - rebuild 26, routed
     - rebuild 26, balanced
     - split 1, routed
     - split 1, predicted after trims
     - split 1, balanced
   * - registers from their mean at SS (25)
     - 33.9
     - 33.2
     - 26.5
     - 25.8
     - 27.3
   * - registers from their mean at FF (25)
     - 38.4
     - 38.8
     - 26.7
     - 26.4
     - 28.4
   * - skew, registers and macros, SS / FF (80)
     - 75.8 / 68.0
     - 60.3 / 62.0
     - 67.1 / 52.0
     - 57.1 / 52.0
     - 59.0 / 54.3
   * - SRAM lead, most, SS / FF (30)
     - 41.9 / 29.5
     - 27.1 / 23.2
     - 40.7 / 25.3
     - 31.3 / 25.6
     - 31.7 / 26.0
   * - SRAM lead, least, SS / FF (at least 0)
     - 22.7 / 19.6
     - 11.5 / 16.9
     - 14.8 / 11.1
     - 15.3 / 9.7
     - 13.9 / 9.6
   * - register mean, SS / FF
     - 299.3 / 214.4
     - 300.6 / 214.9
     - 291.0 / 204.9
     - 291.6 / 205.2
     - 291.8 / 205.4
   * - setup worst slack at SS, hold at FF (before the ECO)
     - -35.7 / -2.3
     - -34.5 / -1.6
     - -32.1 / -6.8
     - not predicted
     - -24.1 / -8.3

At the clock stage, on estimated wires, the register spread came to
22.4 ps against 19.1 ps for rebuild 26, and the setup slack to -19.0 ps
against -2.3 ps; the estimate is not the measure that holds the budget
(clock_wire_model.rst). On the routed wires the spread fell by 7.4 ps at SS
and 11.7 ps at FF, and the skew by 8.7 and 16.0 ps. After the balance stage
the split tree reads 27.3 ps at SS and 28.4 ps at FF, against 33.2 and
38.8 ps for the release tree on its balance stage's extraction: closer to
the budget, but not within it, and its trims came 1.5 to 2 ps worse than
predicted.

The latest registers now lie behind ``clk_pix_tap_26``, 24 and 23, at
+26.4 ps at SS. The clock stage, balancing on the estimate, left the split
level 3 buffers at BUFx10 (``clk_pix_h3_2``, 3, 7 and 8), so on routed
wires their taps stay late while their buffers have three sizes of
headroom. The balance stage trims taps, delay cells, leaf drivers and SRAM
branches, not level 3 buffers, and its 11 trims moved the spread by
0.7 ps. Its branch trims left the largest SRAM lead at a predicted 31.3 ps (31.7 ps measured)
at SS, where the release tree's balance stage reached 26.6 ps predicted
and 27.1 ps routed (clock_balance.rst, section 10), since the lighter
``clk_pix_h3_2`` net now brings ``sram_clock_0_head`` earlier and the
branches are at their smallest buffer.

4 Next
======

- Let the balance stage size the level 3 buffers on the extracted route,
  as it sizes the taps, so that the late gain-grid nets take their
  headroom.
- Run the split tree through the balance route, the ECO and the final
  figures on a machine that runs at most two routes at once, and read
  why its balance route left 551 markers where the release tree's left 32.
- Find the SRAM branch that holds the largest lead on the split tree
  and give it the delay that its figure asks for, since the branches are
  at their smallest buffer.
