===========================================
Clock balance on routed wires (balance 1)
===========================================

1 Cause
=======

The clock stage balances the pixel clock tree on estimated wires. On routed
and extracted wires the arrivals spread further, and rebuild 20 (commit
92b2b86) missed three of the project's clock limits at SS: skew over
registers and macros, register spread from the mean, and the SRAM lead on
the register mean. The tap means ranged from 42.1 ps early
(``clk_pix_tap_61``) to 42.7 ps late (``clk_pix_tap_63``) at SS, and the
branches of macros 1 and 2 led by 41.5 and 40.0 ps, against the clock
stage's aim of 5 to 25 ps.

2 Stage
=======

The balance stage (flow/clock_balance.sh, flow/clock_balance.tcl, make
target ``balance``) runs between the route and the timing ECO, from
5_route.odb to 5_balance.odb. It extracts the routed design in a session
of its own, as the ECO does, and reads the SPEF at SS and FF. Each tap whose
register mean lies more than 3 ps off the register mean at either corner is
tried in every tap size with the swap in place on the extracted parasitics,
and keeps the size that brings its registers nearest the mean at the worse
corner, if that gains at least 1 ps and the tap's slew stays within 80 ps at
SS. Two passes are made, the second from the measured mean of the first.
Each SRAM branch whose lead lies outside 5 to 25 ps is then tried in the
buffer sizes of its last buffer, aiming at 15 ps, with the macro pin's slew
held to 60 ps at SS. Only the resized cells are legalized, the nets on them
are routed again incrementally, and the stage fails on any router marker or
any such net left without a wire. A second extraction measures the result
and writes 5_balance.trims.txt.

3 Run
=====

The stage of commit 1782260 ran on a copy of rebuild 20's routed database
(5_route.odb of commit 92b2b86) in a build folder of its own, with
FLOW_THREADS=4 for every session. Its report was written by a second run of
the last step after a fix of its trim list reader (the first run stopped at
the report with a Tcl error, after its figures were logged). The figures
below are the project's clock script (scripts/clock_report.tcl) on each
database with the SPEF of the stage's own extractions.

.. list-table::
   :header-rows: 1

   * - step
     - run time
   * - extraction and figures of 5_route.odb
     - 3 min 8 s
   * - size trials (two tap passes, branches)
     - 16 min
   * - legalization, incremental route of 49 nets
     - 49 min 25 s
   * - extraction and figures of 5_balance.odb
     - 2 min 41 s

The size trials moved no cell (zero displacement after the swaps), and the
detailed route ended clean:

::

    [INFO DRT-0199]   Number of violations = 139.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0133] route of 49 nets took 2965 s

4 Result
========

The clock figures before and after the stage are given below (ps).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS before
     - SS after
     - FF before
     - FF after
   * - latest insertion (350)
     - 345.8
     - 336.7
     - 260.3
     - 254.7
   * - skew, registers and macros (80)
     - 88.8
     - 65.8
     - 78.3
     - 65.2
   * - registers from their mean (25)
     - 46.0
     - 33.1
     - 40.3
     - 36.6
   * - SRAM lead, most (30)
     - 41.5
     - 32.7
     - 36.7
     - 28.6
   * - SRAM lead, least (0)
     - 18.0
     - 6.9
     - 17.0
     - 15.6
   * - clk_ctl mean from clk_pix mean (30)
     - 8.7
     - 9.1
     - 24.0
     - 22.2
   * - setup worst slack at SS, hold at FF
     - -24.7
     - -31.9
     - -6.8
     - -6.8

The skew now passes at both corners. The spread and the SRAM lead at SS
improve but still miss. The predicted figures of 38 of the 40 trims came
within 2 ps of the routed result. ``clk_pix_tap_31`` ended 5.2 ps later
and ``clk_pix_tap_53`` 5.8 ps earlier than predicted, at FF, once their nets
were routed again.
A few lines of 5_balance.trims.txt (ps, tap figures are the tap's register
mean less the register mean):

::

    trim              size before          size after      SS before SS pred SS after FF before FF pred FF after
    clk_pix_tap_63    HB3xp67_ASAP7_75t_R  HB2xp67_ASAP7_75t_R    42.7    17.8    17.4    12.8    -0.8    -0.9
    clk_pix_tap_61    BUFx8_ASAP7_75t_SL   BUFx4_ASAP7_75t_SL    -42.1   -27.4   -26.6   -34.6   -25.5   -24.7
    clk_pix_tap_67    BUFx24_ASAP7_75t_SL  BUFx4_ASAP7_75t_SL    -27.8    -7.1    -8.5   -15.8    -8.3    -9.3
    clk_pix_tap_31    BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL   22.0    21.2    25.3    24.3    24.3    29.5
    sram_clock_1_pin  BUFx4f_ASAP7_75t_SL  BUFx4_ASAP7_75t_SL     41.5    33.2    32.7    36.7    29.1    28.6
    sram_clock_7_pin  BUFx12f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL     25.2     7.1     6.9    27.8    17.7    17.5

5 Open points
=============

The stage made 40 trims (37 taps, 3 branches), more than a few: with a gain
of 1 ps accepted, many taps changed for 1 to 2 ps, and the second tap pass
added 5 trims that left the predicted figures unchanged. Neither a higher
least gain nor a single pass was run. The register spread is held by
``clk_pix_tap_46``, whose registers lie 7 to 38 ps late at SS behind one
tap: its own window is 30 ps wide, so no tap size brings it within 25 ps,
and only its leaf drivers can. Branches 1 and 2 stay 31 to 33 ps ahead at
SS, because every slower last buffer passed the 60 ps slew held at the
macro pin. A delay cell at a tap input was not used. Setup at SS lost
7.2 ps, which the timing ECO repairs from this database. The ECO, sign-off
port skew and the other sign-off checks were not run on 5_balance.odb, and
the stage was not run through make. Its stops on router markers and on a
rerouted net without a wire have not yet been seen to fail on a bad input.

6 Rebuild 22's route (balance 2)
================================

The stage of commit 11cd7a3 ran through flow/clock_balance.sh on a copy of
rebuild 22's routed database (5_route.odb of commit 8c30d0a, the release
run), with FLOW_THREADS=6, beside the release run (55 min 53 s). It made 40
trims (35 taps, 5 branches), routed 52 nets again in 2,208 s and ended with 0
router markers. Its report gives the figures below (ps, late arrivals with
the derates).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS before
     - SS after
     - FF before
     - FF after
   * - registers from their mean (25)
     - 39.7
     - 30.0
     - 33.9
     - 31.1
   * - skew, registers and macros (80)
     - 73.6
     - 59.1
     - 63.8
     - 54.8
   * - SRAM lead, most (30)
     - 34.2
     - 27.2
     - 29.9
     - 23.7
   * - SRAM lead, least (at least 0)
     - 23.2
     - 13.9
     - 22.8
     - 19.3
   * - setup worst slack at SS, hold at FF
     - -36.8
     - -35.6
     - -10.9
     - -5.5

The SRAM lead comes within its limit at both corners. The register spread
does not: the west strip taps stay early behind the smallest buffer, as the
report lines below show, and a delay cell at a tap input is not yet offered.

::

    trim              size before          size after         SS before SS pred SS after FF before FF pred FF after
    clk_pix_tap_51    BUFx24_ASAP7_75t_SL  HB2xp67_ASAP7_75t_R    -39.7    -0.9    -2.1   -27.0   -10.6   -11.0
    clk_pix_tap_49    BUFx24_ASAP7_75t_SL  BUFx2_ASAP7_75t_SL     -33.9   -21.7   -21.3   -22.8   -17.3   -17.0
    clk_pix_tap_50    BUFx24_ASAP7_75t_SL  BUFx2_ASAP7_75t_SL     -29.4   -26.2   -26.4   -19.2   -18.9   -18.9
    clk_pix_tap_26    BUFx24_ASAP7_75t_SL  BUFx16f_ASAP7_75t_SL    14.7    11.5     9.2    15.0    13.1     9.9
    sram_clock_1_pin  BUFx4f_ASAP7_75t_SL  BUFx4_ASAP7_75t_SL      34.2    26.4    26.4    29.9    22.6    22.5

The ECO, the threshold-voltage recovery and the sign-off were not run on
this 5_balance.odb, since the release run had already passed its route. The
next change that these figures point to is a delay cell at the input of a
tap that stays early behind its smallest size (``clk_pix_tap_49`` and
``clk_pix_tap_50``), followed by a full run with the stage in make's chain.

The stage's measure step, given rebuild 22's placed database (3_place.odb,
no routes), stopped at extraction with RCX-0134 ("no extraction data"). Its
own stops on a tree without its taps (FLW-0121), on router markers
(FLW-0135) and on a rerouted net without a wire (FLW-0136) have still not
been seen to fail on a bad input.

7 Stops on bad inputs (balance stops 1)
=======================================

The stage's marker and wire stops were moved into
flow/lib/balance_checks.tcl (``check_route_markers``,
``check_net_wires``), which the stage calls after its route, with the
same message ids. ``make check-balance-stops`` runs each stop on a bad
input on the placed database of the current flow (3_place.odb), with the
SS and FF views and the functional SDC read as the stage reads them. The
tree and arrival procedures are taken from flow/clock_balance.tcl as
they stand. The marker file with three markers is written by hand in the
router's format (tests/cases/balance_stops_bad/route_markers.rpt). The
run of commit dc3ea95 took 55 s, and every case gave its stop:

::

    [INFO FLW-0120] clk_pix: 0 taps over 0 of 8591 registers, 0 SRAM branches
    PASS tree case stopped: FLW-0121
    PASS arrival case, beat_delay/_1144_/CLK
    PASS arrival case, beat_delay/_1144_/D stopped: FLW-0122
    PASS no-file case stopped: FLW-0134
    PASS markers case stopped: FLW-0135
    PASS clean case, empty marker file
    PASS wires case stopped: FLW-0136
    PASS wires case, one segment each
    balance stops test: all cases pass

With the marker stop changed locally to fire only above 1,000 markers,
the test failed as it should (``FAIL markers case: failed 0``, make
error 1), and the change was not kept. The target runs in ``ci-layout``.

A positive case of ``find_tree`` needs a database with a clock tree and is
not run, since CI stops at placement. The wire case draws one M2 segment
by hand, so it shows that the check reads the wire of each net, not that
the router leaves one.

8 Budget aims, delay cells and leaf drivers
===========================================

Run balance 2 made 40 trims, many of 1 to 2 ps, and left the register spread
at 30.0 ps. The stage of commit 0f88234 tries only a driver whose own figure
lies outside an aim inside the specification's budgets, at SS and FF, and
keeps a size only if it gains 3 ps at the worse corner. A tap is outside its
aim when its registers reach more than 18 ps from the register mean. An SRAM
branch is outside when its lead lies beyond 5 to 25 ps. A tap still early
beyond the aim in its slowest usable size gets a delay cell at its input
(``HB1xp67_ASAP7_75t_R`` to ``BUFx4_ASAP7_75t_R``, placed on the tap and
legalized), and so does a branch still too far ahead. Leaf drivers outside
the aim are sized with the clock stage's gate and buffer lists.

Four runs of the trim step alone (``BALANCE_DRY``, no legalization or route)
on a copy of rebuild 22's routed database chose the rules. The first stopped
because ``insert_buffer`` appends a number to the name given (FLW-0138). The
third aimed every driver at a centre raised until the latest register lay
within the aim, since the latest registers sit behind full-size gain-grid
taps. It put delay cells at 37 taps and moved the predicted mean at SS by
11 ps but not at FF, because a delay cell slows at SS about twice as much as
at FF while the gain-grid tap stages are mostly wire. It was dropped. The
fourth gave the trims below.

::

    [INFO FLW-0126] delay clk_pix_tap_50_delay9553: HB1xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_R, worst distance 28.3 to 7.2 ps, predicted SS 7.2, FF -7.1
    [INFO FLW-0126] delay clk_pix_tap_49_delay9554: HB1xp67_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst distance 27.3 to 10.7 ps, predicted SS 9.6, FF -10.7
    [INFO FLW-0126] delay clk_pix_tap_57_delay9555: HB1xp67_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst distance 18.3 to 8.1 ps, predicted SS 8.1, FF -6.6
    [INFO FLW-0143] 56 leaf drivers outside the aim, 0 trimmed
    [INFO FLW-0128] after all trims, predicted: register mean SS 303.1, FF 219.6, spread SS 32.5, FF 33.8, ...
    [INFO FLW-0129] 26 trims

The west strip taps now reach the aim. The spread is held by the late side.
``clk_pix_tap_29``, ``_25`` and ``_31`` in the gain grid stand at full size
with registers 27 to 34 ps after the mean at both corners, and their late
leaf drivers are already at the largest gate. No size of any leaf driver
outside the aim gained 3 ps within the slew held at the register pins.

Two branch delay cells that gained nothing were taken out again. The net
that they had cut keeps no trustworthy wire and lost its parasitics, so the
predicted lead of those branches at the end of dry 4 (47.9 ps) is not a
figure of the design. From 0f88234 such a net is routed again with the
trimmed nets.

The router log of run balance 2 shows where its 37 minutes went. Pin access
ran over every instance of the block (60,705 instances, 34,106 access
groups) in 16 min 49 s, and the first two search-and-repair iterations
visited the whole die in 9 min 21 s and 9 min 44 s. The later iterations
took seconds. The route is not held to the trimmed nets and their
neighbourhood.

Run balance 4 tried to skip the pin access. It ran the trim step of
0f88234 with ``-no_pin_access`` added to its ``detailed_route`` (a local
edit, not committed) on the same copy of rebuild 22's route, 3 threads. The
router read the guides and then stopped the process while it covered the
pins of the resized taps, whose new masters have no access points in the
routed database:

::

    [WARNING DRT-0215] Pin clk_pix_tap_0/Y not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net clk_pix_tap_0_out
    Signal 6 received
     8# drt::io::GuideProcessor::coverPins(drt::frNet*, std::vector<drt::frRect, std::allocator<drt::frRect> >&) in /usr/local/bin/openroad.bin

The full pin access therefore stays. Run balance 3, the same trim step as
committed on 3 threads, spent 35 min 5 s in it (1 h 39 min of processor
time, as in run balance 2).

9 Rebuild 22's route with the budget aims (balance 3)
=====================================================

The stage of commit 0f88234 ran through flow/clock_balance.sh on a copy of
rebuild 22's routed database, 3 threads, beside the two release builds
(1 h 43 min). It made the 26 trims of dry 4, legalized them and routed 39
nets again with 0 markers in 5,145 s, of which pin access took 35 min.
Its report gives the figures below (ps, late arrivals with the derates).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS before
     - SS after
     - FF before
     - FF after
   * - registers from their mean (25)
     - 39.7
     - 32.3
     - 33.9
     - 34.9
   * - skew, registers and macros (80)
     - 73.6
     - 57.7
     - 63.8
     - 58.5
   * - SRAM lead, most (30)
     - 34.2
     - 25.4
     - 29.9
     - 23.5
   * - SRAM lead, least (at least 0)
     - 23.2
     - -14.4
     - 22.8
     - 0.7
   * - setup worst slack at SS, hold at FF
     - -36.8
     - -16.3
     - -10.9
     - -9.1

The early side now lies within 17 ps of the mean at SS and 20 ps at FF. The
delay cells at the west strip taps came 2 to 7 ps later than predicted. The
late side is held by the gain-grid taps ``clk_pix_tap_29``, ``_25``,
``_31`` and ``_24`` at full size, whose own registers span up to 35 ps (0.6
ps early to 34.9 ps late at FF behind ``clk_pix_tap_29``). No tap or leaf
size reaches them, and they need their leaf drivers split by arrival at the
clock stage.

The two SRAM branch delay cells came 23 and 24 ps later than predicted, and
brought their macro pins 13.5 and 14.4 ps after the register mean at SS, a
new miss of the lead's lower limit.

::

    trim                                 kind         size before            size after             SS before   SS pred  SS after FF before   FF pred  FF after
    clk_pix_tap_50_delay9553             delay        none                   BUFx4_ASAP7_75t_R          -32.1       6.8      11.3     -21.7      -7.3      -2.9
    clk_pix_tap_57_delay9555             delay        none                   BUFx3_ASAP7_75t_R          -22.3       8.1      14.8     -13.0      -6.6       6.1
    sram_clock_1_pin_delay9556           branch_delay none                   BUFx4_ASAP7_75t_R           34.2       9.7     -13.5      29.9      21.8       1.1
    sram_clock_6_pin_delay9559           branch_delay none                   BUFx4_ASAP7_75t_R           25.7      10.4     -14.4      24.8      22.7       0.7

The delay cell takes the load pin off the net in front of it, and that net
loses its extracted parasitics, so the prediction reads it as no wire. In
front of a strip tap that is a short level 3 net. In front of an SRAM
branch's last buffer it is the long branch net. Commit 0f88234, the commit
of the release builds, still puts delay cells at the branches. Main drops
them after it, and the branches are sized only, as in run balance 2.

10 Rebuild 24's route with the route retry (balance 5)
======================================================

The stage of commit 8e46357 ran through flow/clock_balance.sh on a copy of
rebuild 24's routed database (5_route.odb of 0f88234, the route on which
the release run stopped), 14 threads, alone on the machine but for a CI run
at the lowest priority (78 min 48 s). It sizes the SRAM branches only. It
made 24 trims and routed 41 nets again. The router stopped on the same pin
as in rebuild 24, retried, and left 32 markers, which the second route in a
session of its own removed:

::

    [ERROR DRT-1231] Pin gain_grid/_31632_/D does not have access point
    [WARNING FLW-0104] route attempt 1 stopped with DRT-1231 on gain_grid/_31632_/D: 5 nets of their cells routed again
    [INFO FLW-0133] route of 41 nets took 2599 s
    [WARNING FLW-0144] 32 DRC markers left after the route, routed once more in a session of its own
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0145] route of the whole block took 1058 s

Its report gives the figures below (ps, late arrivals with the derates).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS before
     - SS after
     - FF before
     - FF after
   * - registers from their mean (25)
     - 33.9
     - 33.2
     - 38.4
     - 38.8
   * - skew, registers and macros (80)
     - 75.8
     - 60.3
     - 68.0
     - 62.0
   * - SRAM lead, most (30)
     - 41.9
     - 27.1
     - 29.5
     - 23.2
   * - SRAM lead, least (at least 0)
     - 22.7
     - 11.5
     - 19.6
     - 16.9
   * - setup worst slack at SS, hold at FF
     - -35.7
     - -34.5
     - -2.3
     - -1.6

The SRAM lead now lies within its budget at both corners, and the branch
sizes came within 1 ps of their prediction. The register spread does not
move, because it is held by the late gain-grid taps at full size. The
leaf-driver trims came 8 to 10 ps later than predicted, and the tap delay
cells 3 to 7 ps later at SS and 5 to 14 ps later at FF. The ECO, the
threshold-voltage recovery and the sign-off were not run on this
5_balance.odb.

::

    clk_pix_tap_49_delay9249             delay        none                   BUFx3_ASAP7_75t_R          -24.8      15.3      17.9     -18.9      -7.5       6.1
    window/pipe_gate.gate_clone_2        leaf         ICGx5_ASAP7_75t_SL     ICGx2_ASAP7_75t_SL         -14.7     -24.1     -14.8     -13.9     -25.3     -15.6
    sram_clock_2_pin                     branch       BUFx6f_ASAP7_75t_SL    BUFx4_ASAP7_75t_SL          41.9      23.6      24.3      29.5      18.7      19.3

11 The level 2 buffers (balance 6 and 7)
========================================

Rebuild 41 (8b94fd6), the release run of release 1.5, left the registers
25.6 ps from their mean at FF on the final database, against 25 ps; its
balance stage measured 24.6 ps at SS and 25.7 ps at FF. The late end at FF
was a set of leaf drivers behind ``clk_pix_tap_23`` and ``clk_pix_tap_5``
(``clk_pix_h3_7``) and ``clk_pix_tap_6`` (``clk_pix_h3_1``), all behind
``clk_pix_h2_0``. On the balanced and extracted database the registers
behind ``clk_pix_h2_0`` arrived at 301.1 ps (SS) and 215.7 ps (FF) on
average, and those behind ``clk_pix_h2_1`` at 295.3 and 205.3 ps. The latest
leaf driver, ``gain_grid/node_buffer[2].entry[1].entry_gate.gate``
(``ICGx8DC``, the largest gate), drives five registers in two clusters, three
at x = 136 to 141 um and two at x = 178 to 181 um, so its own registers differ
by 7 ps.

11.1 Trials on the balanced tree
--------------------------------

Each size was swapped in place on rebuild 41's 5_balance.odb with its own
extraction read at SS and FF, and the register spread read with the stage's
procedures (late arrivals with the SDC's derates, ps). The slew is the
worst at the level 3 inputs at SS.

.. list-table::
   :header-rows: 1

   * - ``clk_pix_h2_0``
     - ``clk_pix_h2_1``
     - slew behind ``clk_pix_h2_0``
     - half means SS
     - half means FF
     - spread SS
     - spread FF
   * - BUFx24 (as built)
     - BUFx24 (as built)
     - 110.8
     - 301.1 / 295.3
     - 215.7 / 205.3
     - 24.6
     - 25.7
   * - BUFx16f
     - BUFx24
     - 115.6
     - 298.1 / 295.3
     - 212.3 / 205.3
     - 24.6
     - 23.9
   * - BUFx12f
     - BUFx24
     - 123.5
     - 298.9 / 295.3
     - 211.1 / 205.3
     - 24.3
     - 23.4
   * - BUFx10
     - BUFx24
     - 131.1
     - 309.2 / 295.1
     - 216.1 / 205.2
     - 29.3
     - 26.2
   * - BUFx24
     - BUFx16f
     - 110.8
     - 301.1 / 291.2
     - 215.7 / 201.3
     - 27.0
     - 28.0
   * - BUFx24
     - BUFx10
     - 110.8
     - 300.8 / 298.5
     - 215.6 / 203.5
     - 25.0
     - 26.7

A smaller level 2 buffer down to BUFx12f was the faster, and a swap of one
level 2 buffer left the other half within 0.3 ps. A larger level 3 buffer or
tap at the late end made the tree worse: ``clk_pix_h3_7`` in BUFx16f gave
25.8 and 27.4 ps, in BUFx24 29.8 and 31.1 ps, and ``clk_pix_tap_23`` in
BUFx24 23.6 ps at SS but 26.9 ps at FF, through the other taps of
``clk_pix_h3_7``. A smaller level 3 buffer made its own registers later
(``clk_pix_h3_7`` in BUFx10: 33.1 and 30.4 ps). At the leaf drivers at the
ends, a larger gate than the present one was either the largest already or
left the spread as it was, and a smaller gate passed the 69 ps slew limit at
the register pins or moved the end further.

11.2 Level 2 first, with a last tree pass (balance 6)
-----------------------------------------------------

Commit 323cc33 sized the level 2 buffers before all other trims, judged by
the difference of the half means, and added a last pass that sized leaf
drivers, taps and level 3 buffers by the whole tree's registers beyond 22 ps
of the mean. It ran through flow/clock_balance.sh on a copy of rebuild 41's
build folder (run s1 of runs.rst). ``clk_pix_h2_0`` went to BUFx16f, and
the half means came within 0.4 ps of their prediction (SS 298.5 predicted,
298.1 measured; FF 212.5 and 212.3). The trims after it did not:

.. list-table::
   :header-rows: 1

   * - trim
     - SS predicted
     - SS after
     - FF predicted
     - FF after
   * - ``clk_pix_h3_2`` BUFx10 to BUFx24
     - 16.8
     - 21.2
     - 19.0
     - 24.9
   * - ``clk_pix_tap_30`` BUFx24 to BUFx8 (moved)
     - 8.8
     - -6.5
     - -6.4
     - -5.1
   * - ``gain_grid/node_buffer[1].entry[6].entry_gate.gate_clone_4``
     - -22.8
     - -15.6
     - -22.5
     - -15.8
   * - registers from their mean, whole tree
     - 24.5
     - 26.9
     - 24.9
     - 27.5

The late end stayed behind ``clk_pix_tap_23`` (+26.9 ps at SS, +27.5 ps at
FF), so the run was stopped during the ECO and the order was not kept.

11.3 Level 2 after the leaf trims, with one more tap pass (balance 7)
---------------------------------------------------------------------

Commit c6014e2 keeps the trims of rebuild 41's stage in their order and adds
the level 2 buffers after the leaf drivers, each judged by the register
spread of the whole tree at the worse corner and kept if that gains 1 ps,
with the slew at the level 3 inputs held to 120 ps at SS. Since a level 2
swap moves the register mean, the taps then have one more pass on the usual
rules. It ran through flow/clock_balance.sh on a copy of rebuild 41's build
folder (23 min, beside the release run): ``clk_pix_h2_0`` went from BUFx24 to
BUFx16f and ``clk_pix_tap_36`` from BUFx4 to BUFx8, beside the 19 trims of
rebuild 41's stage; 44 nets were routed again without markers.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - SS predicted
     - SS after
     - FF predicted
     - FF after
   * - registers from their mean (25)
     - 23.0
     - 24.2
     - 24.5
     - 23.9
   * - skew, registers and macros (80)
     - 47.2
     - 49.2
     - 50.1
     - 50.0
   * - SRAM lead, most (30)
     - 24.2
     - 25.0
     - 25.6
     - 26.1
   * - SRAM lead, least (at least 0)
     - 15.7
     - 15.3
     - 8.1
     - 8.4

The half means came within 0.4 ps of their prediction and within 0.2 ps of
the trial on the balanced tree (298.1 ps at SS and 212.3 ps at FF behind
``clk_pix_h2_0``, 295.1 and 205.2 ps behind ``clk_pix_h2_1``). The late end
at SS is now behind ``clk_pix_tap_8`` and
``gain_grid/table_port.data_gate.gate`` (+24.2 ps), and at FF behind
``clk_pix_tap_5``, ``clk_pix_tap_23`` and
``pd_locator/table_port.data_gate.gate_clone_3`` (+23.9 ps); the early end
lies at -18.5 ps (SS) and -15.9 ps (FF) behind ``clk_pix_tap_48``.
