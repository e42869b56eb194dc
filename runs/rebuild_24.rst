====================================
Release run of 0f88234 (rebuild 24)
====================================

1 Run
=====

Rebuild 24 was to be the release run of release 1.2. It is one ``make signoff
SIGNOFF_ARGS=--record`` of commit 0f88234 from a clean clone beside the
project, with an empty build folder and 8 threads, started at 03:08. Rebuild
25, a second clean clone of the same commit, ran ``make gds views`` beside it
on 8 threads to test that the build repeats to GDS. Commit 0f88234 is the
first with the clock balance stage in make's chain, and its clock stage puts
back a leaf driver that a balancing round moves further from the mean
(clock_tap_level.rst, section 4).

Both builds stopped in the balance stage at 05:43, 2 h 35 min in, so release
1.2 was not made. Release 1.1 (commit 8c30d0a) stays the latest release.

2 Failure
=========

The balance stage chose 27 trims and routed their 45 nets again. In the
second search-and-repair iteration of that route, 34 min in, the router
stopped on a pin of a net that the stage had not touched, in both builds:

::

    [INFO FLW-0132] 27 cells resized, 45 nets to route again
    [INFO DRT-0199]   Number of violations = 1049.
    [INFO DRT-0199]   Number of violations = 44.
    [ERROR DRT-1231] Pin gain_grid/_31632_/D does not have access point
    Error: clock_balance.tcl, 790 DRT-1231
    make: *** [flow/backend.mk:30: balance] Error 1

The ECO's routes met the same stop in rebuilds 15 and 17, and the ECO has
retried since then: it destroys the wires of every net on the named cell and
routes again, and routes again in a session of its own while markers are
left. The balance stage called the router directly and had no retry. The
stage's stops had been seen to fail on bad inputs (run balance stops 1), and
the stage had run on copies of rebuild 22's route (runs balance 2 and 3),
where the router did not stop.

Commit 8e46357 moves the retry into flow/lib/route_retry.tcl, used by the ECO
and by the balance stage. The balance stage then routes once more in a
session of its own (step ``clean``) when markers are left, and stops only if
that route leaves any. Run balance 5 ran it on a copy of rebuild 24's
route (clock_balance.rst, section 10). The router stopped on the same pin,
retried, and the second route removed the 32 markers left. The stage then
brought the SRAM lead to 27.1 ps at SS and 23.2 ps at FF, while the register
spread stayed at 33.2 ps and 38.8 ps.

3 Figures up to the stop
========================

The stages ended at the times below, both builds within a minute of each
other.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - figures
   * - synthesis
     - 03:09
     - netlist 489acb1f, as in rebuild 22
   * - floorplan and placement
     - 03:25
     - equal to rebuild 22's placement (3_place.def a536f163)
   * - clock tree
     - 03:52
     - round 3 kept, register spread 19.1 ps on the estimate; setup -2.3 ps,
       hold +5.4 ps
   * - global and detailed route
     - 05:00
     - setup -27.4 ps at global route after one repair round; 0 router
       markers
   * - balance, extraction and trims
     - 05:09
     - 27 trims chosen
   * - balance, route of the trimmed nets
     - 05:43
     - stopped with DRT-1231

``scripts/stage_digests.py record`` of both builds after the stop, compared
by ``scripts/stage_digests.py compare``, gave ``EQUAL   synth floorplan place
cts route``. The stages from the balance stage on were not reached, so the
repeat to GDS is still untested.

The extraction of the routed database at the start of the balance stage
gives the clock figures below (ps, late arrivals with the derates, the
balance stage's own measure), against rebuild 22's route.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - rebuild 22, SS
     - rebuild 24, SS
     - rebuild 22, FF
     - rebuild 24, FF
   * - registers from their mean (25)
     - 39.7
     - 33.9
     - 33.9
     - 38.4
   * - skew, registers and macros (80)
     - 73.6
     - 75.8
     - 63.8
     - 68.0
   * - SRAM lead, most (30)
     - 34.2
     - 41.9
     - 29.9
     - 29.5
   * - SRAM lead, least (at least 0)
     - 23.2
     - 22.7
     - 22.8
     - 19.6

The clock stage's new rounds brought the early side in at SS. The late side,
the full-size gain-grid taps, grew at FF. The largest SRAM lead at SS grew
from 34.2 to 41.9 ps, already 28.7 ps at the clock stage against 23.7 ps in
rebuild 22, and its cause was not analysed. The
per-tap tables of rebuild 24's clock stage are in clock_tables/ beside those
of rebuild 22 (``rebuild24.4_cts.*``). At SS the strip taps
``clk_pix_tap_49``, ``_50`` and ``_51`` now take ``BUFx2_ASAP7_75t_SL``,
``BUFx2_ASAP7_75t_SL`` and ``BUFx4_ASAP7_75t_SL`` in place of full size, and
the leaf driver inputs within 10 ps of their mean fell from 587 to 498 of 636,
because the taps are now sized to bring the registers, not the leaf inputs, to
the mean.

The trims that the stage chose, with their predicted figures, were these
(FLW-0126, ps):

::

    tap clk_pix_tap_56: BUFx8_ASAP7_75t_SL to BUFx2_ASAP7_75t_SL, worst distance 24.7 to 9.9 ps, predicted SS 5.8, FF -9.9
    delay clk_pix_tap_49_delay9249: HB1xp67_ASAP7_75t_R to BUFx3_ASAP7_75t_R, worst distance 25.8 to 15.2 ps, predicted SS 15.2, FF -7.8
    leaf window/pipe_gate.gate_clone_2: ICGx5_ASAP7_75t_SL to ICGx2_ASAP7_75t_SL, worst distance 27.2 to 23.9 ps, predicted SS -22.0, FF -23.9
    branch_delay sram_clock_3_pin_delay9254: HB1xp67_ASAP7_75t_R to BUFx4_ASAP7_75t_R, worst distance 10.5 to 5.0 ps, predicted SS 10.0, FF 19.8
    [INFO FLW-0143] 70 leaf drivers outside the aim, 7 trimmed
    [INFO FLW-0128] after all trims, predicted: register mean SS 300.0, FF 214.4, spread SS 32.7, FF 38.2, skew SS 57.3, FF 63.5, SRAM lead SS 10.0, FF 17.0 to SS 24.1, FF 22.7 ps

Three of them are branch delay cells, which run balance 3 showed to come
about 23 ps later than predicted. Main takes them out after 0f88234.

4 Not run
=========

The balance stage's route and measure, the ECO, the threshold-voltage
recovery, GDS, the views, the sign-off run, the project's own checks and
``signoff run --release`` were not reached in either build. No figure of
the README's table comes from this run.
