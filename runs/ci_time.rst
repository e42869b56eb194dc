===================
CI time (run ci 1)
===================

1 Cause
=======

``make ci`` took 1,182 s on its last landing, against the aim of 20 minutes.
It ran its parts one after the other: the model tests, the function checks of
``signoff run`` (lock, design, bench, coverage and mutants), synthesis,
floorplan and placement, then the five checks of the placed design, each
after the one before. A fresh clone also built the flow from nothing on every
landing, although most landings leave the RTL and the flow scripts as they
are, and the stage stamps of flow/stage.py already tell when a stage's
result still holds.

Each part was timed alone at commit 5b1ca88, with ``-j 4`` for ``signoff``,
and the flow stages from the file times of a rebuild of commit 5b1ca88 on 8
threads. The parts are listed below in seconds.

.. list-table::
   :header-rows: 1

   * - part
     - needs
     - time (s)
   * - model tests (pytest)
     - sources
     - 3
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - sources
     - 268
   * - synthesis
     - sources
     - 70
   * - floorplan
     - synthesis
     - 97
   * - placement
     - floorplan
     - 534
   * - ``check-floorplan``, ``check-vt``, ``check-utilization``
     - placement
     - 11
   * - ``check-reset`` (four-state simulation)
     - sources
     - 3
   * - ``check-scan`` (scan flush of the placed netlist)
     - placement
     - 138
   * - ``early`` (``signoff run --early``)
     - placement
     - 109
   * - sum, in the old order
     -
     - 1,233

2 Fix
=====

No check was dropped. The function checks and the reset check need only the
sources, so ``make ci`` now runs them beside the flow (``make -j 2``), with 6
cores for ``signoff`` beside the flow's 8 threads. The five checks of the
placed design run side by side once placement is done.

A build folder kept between CI runs was tried as well (``.ci/run`` linking
``build`` to a cache of the machine, so that a stage whose inputs, settings
and outputs match its stamp is kept). It was not adopted, because CI must
start from a clean checkout with an empty build folder, and every CI run
therefore builds the flow through placement.

The critical path is the flow and its longest check, about
70 + 97 + 534 + 138 = 839 s.

3 Result
========

``make ci`` was run once in the working tree with the flow stages kept by
their stamps (the cache case, not adopted), at the lowest priority, with ``CI_SIGNOFF_JOBS=4`` and beside
an 8-thread routing run. It passed in 370 s, against 1,182 s for the last
landing.

.. code-block:: text

   PASS  design       14 of 14 items passed, 31 s
   PASS  bench        16 of 16 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 360 s
   PASS  SCAN FLUSH PASS, 0 faults
   PASS  exceptions   3 of 3 items passed, 108 s
   ci 369.88 s

.. list-table::
   :header-rows: 1

   * - case
     - before (s)
     - after (s)
   * - flow stages kept by their stamps
     - 1,182 (last landing)
     - 370 (measured)
   * - flow built from nothing
     - 1,233 (sum of the parts)
     - about 840 (critical path of the parts, not measured)

The case with the flow built from nothing, which is the one that CI runs, was
then run as CI runs it (run ci 2): ``.ci/run`` in a clean clone of commit
834a658 with an empty build folder and an empty home folder, at low priority
beside an 8-thread flow run. It passed in 938 s (15 min 38 s), against
1,182 s for the serial order.

Run ci 3 repeated it on commit eb2a942, which adds the routed ECO's
slew-report parser check (``make check-eco-slew``) to the placed-design
checks, with no other run on the machine: ``.ci/run`` in a clean clone with an
empty home folder passed in 857 s (14 min 17 s).

Run ci 4 repeated it on commit 297563d, which adds the routed ECO's route
retry and round loop checks (``make check-eco-route`` and ``make
check-eco-rounds``): ``.ci/run`` in a clean clone with an empty home folder,
at the lowest priority beside an 8-thread flow run and a 6-thread detailed
route, passed in 1,064 s (17 min 44 s).

Run ci 5 repeated it on commit cee4668, the landing of this record's
session, with no other run on the machine: ``.ci/run`` in a clean clone with
an empty home folder passed in 798 s (13 min 18 s).

Run ci 6 repeated it on commit 67ce36f, which adds the router's V1 rule
check (``make check-router-rules``) to the placed-design checks, on a newly
booted machine, beside two 8-thread flow runs in their synthesis and
placement stages: ``.ci/run`` in a clean clone with an empty home folder
passed in 760 s (12 min 40 s).

Run ci 7 repeated it on commit 841babe, the records of rebuild 20, with no
other run on the machine: ``.ci/run`` in a clean clone with an empty home
folder passed in 960 s (16 min 0 s).

Run ci 8 repeated it on commit 11cd7a3, which adds ``make
check-synth-repeat`` (two syntheses, 154 s alone) to the layout checks, at
the lowest priority beside rebuild 22's routed ECO and an OpenROAD run of
6 threads (run balance 2): ``.ci/run`` in a clean clone with an empty home
folder passed in 1,336 s (22 min 16 s).

Run ci 9 repeated it on commit 29b9e26, which adds ``make
check-balance-stops`` to the layout checks, at the lowest priority beside the two 8-thread release builds
(rebuilds 24 and 25) and a 3-thread balance run: ``.ci/run`` in a clean
clone with an empty home folder passed in 1,243 s (20 min 43 s).

Run ci 10 repeated it on commit 98bb732, which moves the route retry after
DRT-1231 into flow/lib/route_retry.tcl for the ECO and the balance stage, at
the lowest priority beside a 14-thread balance run: ``.ci/run`` in a clean
clone with an empty home folder passed in 1,273 s (21 min 13 s).

Run ci 11 repeated it on commit 7ef2ae4, which adds ``make check-eco-pins``
to the layout checks, at a lower priority beside rebuilds 29 and 30 on a
newly booted machine: ``.ci/run`` in a clean clone with an empty home folder
passed in 964 s (16 min 4 s).

Run ci 12 repeated it on commit 6513836, which adds ``make
check-balance-route`` and ``make check-timing-correlation`` to the layout
checks, alone on a newly booted machine: ``.ci/run`` in a clean clone with
an empty home folder passed in 537 s (8 min 57 s). A first try that called
``make ci`` directly, without ``.ci/run``, stopped at once, because pytest
was not installed on the new machine; ``.ci/run`` installs it.

Run ci 13 ran ``.ci/run`` on commit 277c5b7, which adds ``make
check-clock-wires`` and the ECO's clock tree stop, beside the release run
(rebuild 33) and the 8-thread ECO run hold 5. It **failed** after 519 s:
``make check-eco-rounds`` stopped in every case with ``ECO_STEP: unbound
variable``, because its stand-in openroad did not know the new stop's calls
of scripts/clock_wires.tcl. The flow itself was not at fault.

Run ci 14 repeated it on commit 5798f5e, which teaches the stand-in the
stop and adds a case where a moved clock wire must fail the stage, at the
lowest priority beside rebuilds 33 and 34: ``.ci/run`` in a clean clone
with an empty home folder passed in 580 s (9 min 40 s).

Run ci 15 repeated it on commit a1548b9, the release 1.4 record, whose flow
inputs are those of 277c5b7 and whose signoff/pending is empty, alone on
the machine: ``.ci/run`` in a clean clone with an empty home folder passed
in 669 s (11 min 9 s).

Run ci 16 ran ``.ci/run`` on commit 8b94fd6, the release commit of release
1.5, which adds ``make check-scan-exit`` to the function checks and the
listed die miss to the floorplan check, on a newly booted machine beside
the first stages of rebuild 41: ``.ci/run`` in a clean clone with an empty
home folder passed in 707 s (11 min 47 s).

Run ci 17 repeated it on commit 37f4b50, the release 1.5 record, whose flow
inputs are those of 8b94fd6, alone on the machine: ``.ci/run`` in a clean
clone with an empty home folder passed in 583 s (9 min 43 s).

Run ci 18 ran ``.ci/run`` on commit 7676fe1, whose flow inputs are those
of c6014e2 (the release commit, with the level 2 trim of the balance
stage) and which adds the level 2 case to ``make check-balance-stops``,
beside the ECO of rebuild 42 and the sign-off of run balance 7: ``.ci/run``
in a clean clone with an empty home folder passed in 501 s (8 min 21 s),
and the new case stopped ``find_tree`` with FLW-0174 as it must.

Run ci 19 repeated it on commit 34af9a3, the release 1.5 record from
rebuild 42, whose flow inputs are those of c6014e2, alone on the machine:
``.ci/run`` in a clean clone with an empty home folder passed in 454 s
(7 min 34 s).

Run ci 20 ran ``.ci/run`` on commit 648e4d4, the release commit of release
1.6, whose floorplan draws the 2:1 die and whose signoff/pending is empty,
beside the first stages of rebuild 44 and the leakage runs of rebuild 43:
``.ci/run`` in a clean clone with an empty home folder passed in 787 s
(13 min 7 s), and the floorplan check passed the die (``pass  die  die
311.580 x 155.790 um, aspect 2.0000 against 2.0``).

Run ci 21 repeated it on commit 6fa3edb, the release 1.6 record, whose flow
inputs are those of 648e4d4, beside the route and balance stages of
rebuild 44: ``.ci/run`` in a clean clone with an empty home folder passed
in 711 s (11 min 51 s).
