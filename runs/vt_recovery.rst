===========================================
Threshold-voltage recovery (runs vt 1 to 7)
===========================================

1 Runs vt 1 to 3
================

The recovery stage (flow/vt_recovery.tcl, specification section 11.7) was run
with ``make vt_recovery`` on 4 threads, in a build folder that took
synthesis, placement, the clock tree and routing of a rebuild of commit
5b1ca88 with their stamps. The ECO stage of this branch ran on that route and
kept its outputs as ``6_eco.*``. The routed design before the recovery had
the figures below.

.. code-block:: text

   [INFO FLW-0080] routed: setup -53.0 ps at SS, hold -5.6 ps at FF, 41 electrical violations
   [INFO FLW-0083] ECO: 0 rounds, 0 nets routed again, 0 DRC markers left
   [INFO FLW-0090] before recovery: 56767 cells, SL 17244 (30.4%), L 4722 (8.3%), R 34801 (61.3%), Liberty leakage at TT 445.3 uW
   [INFO FLW-0091] before recovery: SS setup -53.0 hold -0.3, FF setup 198.9 hold -5.6 ps, 41 slew and 0 capacitance violations
   [INFO FLW-0092] 2536 clock-tree cells keep their threshold

The stage was first tried on the placed database of the same rebuild, with
placement parasitics written to SPEF, where it took SLVT from 29.1% to 0.3%
and RVT from 62.1% to 94.9% with setup at +2.7 ps before and +3.3 ps after.
Those trials showed that ``estimate_parasitics`` drops the wire load of every
net on a swapped cell, while parasitics read from SPEF stay, so the stage
reads its extraction back as SPEF.

2 Cause and fix of vt 1 and vt 2
================================

Run vt 1 raised every cell that the screen let through, in chunks of 3,000,
and in each chunk undid the swaps whose own pins fell below the 5 ps margin.
It stopped at its final comparison of the endpoints:

.. code-block:: text

   [INFO FLW-0094] pass 1: 20456 cells raised one step
   [INFO FLW-0094] pass 2: 14239 cells raised one step
   [WARNING FLW-0095] 54 endpoints lost slack, round 1 of undoing swaps
   [INFO FLW-0103] control/_3935_/D: setup 94.9 to -1.4, hold 42.8 to 42.8 ps
   [INFO FLW-0103] pd_locator/_6655_/SI: setup 713.9 to 750.7, hold 17.2 to -17.3 ps
   [ERROR FLW-0096] swaps left endpoints with less slack than before

The growth of one step is far above the 25 to 30% of the screen for weak
cells on large loads. On the reset path into ``control``, ``AND3x1`` went
from 52.5 to 113.2 ps between SLVT and RVT with 11 loads, and eight swaps on
that path took it from +94.9 to -79.8 ps in a separate session, where the
incremental timing agreed with a fresh read of the parasitics. Why the check
of the swapped cells let such endpoints through was not found. A worst slack
of -1,075 ps read after one chunk was -53 ps at the next update, so the stage
now starts every check from a full timing update. After each chunk it also
compares every endpoint with its slack before the recovery, and undoes the
latest-ranked half of the chunk's swaps on the worst path of an endpoint that
fell below the lower of that slack and the margin, and on the loads of that
path, which carry the hold lost through the drivers' smaller loads.

Run vt 2 stopped in that comparison, because an endpoint name with bus
indices matched no pin as a pattern and an output port was looked up as a
pin:

.. code-block:: text

   [WARNING STA-0473] no valid objects specified for -to.
   [ERROR STA-0511] find_timing_paths command failed.

Its names are now matched literally, and ports are looked up as ports.

3 Run vt 3
==========

Run vt 3 was started with both fixes. Its first pass raised 20,449 cells by
one step, but the endpoint check could not find the macro address pins that
already failed, such as ``line_buffer/bank[1].sram.macro/addr_in[0]``,
again by name, so the swaps behind them stayed:

.. code-block:: text

   [WARNING FLW-0105] endpoint line_buffer/bank[1].sram.macro/addr_in[0] not found again
   [WARNING FLW-0104] 4 endpoints lost slack with no swap of the chunk behind them
   [INFO FLW-0094] pass 1: 20449 cells raised one step

In the first chunk of its second pass a further 67 endpoints lost slack
with no swap of the chunk on their worst path or on its nets, which the
lookup does not explain. The run was stopped there for lack of time, and the
cause is open.

.. code-block:: text

   [WARNING FLW-0104] 67 endpoints lost slack with no swap of the chunk behind them
   [INFO FLW-0100] pass 2, chunk from rank 0: 3000 swapped, 2946 kept

The stage now looks endpoints up in a map of the endpoint objects that it
builds afresh, which found that pin and its worst path in a separate
session on the placed database. That version (commit e61494b) has not been
run on the routed design. The recovery therefore has no result yet, and the
Vt shares, the timing after the recovery, the wire comparison and the
Liberty leakage after it are not recorded, nor is the power check before and
after it (gauze_pdc leakage record). The shares before the recovery already
meet the specification (SLVT 30.4%, RVT 61.3%), so the recovery is for
leakage alone.

4 Rewritten stage (runs vt 4 to 7)
==================================

The stage was rewritten around one simple loop (specification, section 11.7).
It reads the extraction of the ECO stage instead of extracting again, so one
database is timed, swapped and written. Each chunk of 2,000 swaps is timed on
a full update, every endpoint is held to the lower of its slack before the
recovery and the 5 ps margin, and the latest-ranked half of the chunk's swaps
in the fan-in of the endpoints below that floor goes back, round after round.
A chunk that cannot be made clean goes back whole, and the stage stops with an
error if the design is not clean after any chunk. The clock network is found
from the timing graph, and a second session times the swap list for hold in
the shift mode.

The runs used the routed database of run eco 2 (one round of the mended
ECO on rebuild 1 of commit 5b1ca88's flow, setup +8.3 ps at SS and hold
+3.7 ps at FF) with the extraction of that round, which the ECO stage reads
for both corners. They ran on 4 threads beside an 8-thread flow run.

.. code-block:: text

   [INFO FLW-0090] before recovery: 56830 cells, SLVT 17261 (30.4%), LVT 4731 (8.3%), RVT 34838 (61.3%), Liberty leakage at TT 445.8 uW
   [INFO FLW-0091] before recovery: SS setup 8.3 hold 24.6, FF setup 218.5 hold 3.7 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0117] 0 endpoints below the setup margin and 2 below the hold margin before recovery

The walk back from the 8,881 register and macro clock pins found 2,081
cells, exactly the drivers of the timer's clock nets. With the 455 dummy loads
of the tree, which run vt 6 also keeps, that is 2,536 cells, the count of the
list that runs vt 1 to 3 kept. The hold that vt 1 and vt 3 lost at endpoints
with no swap on their data path is therefore not explained by swaps in the
clock network, and its cause is still open. No chunk of runs vt 4 to 6 left
an endpoint below its hold floor.

4.1 Run vt 4
------------

Run vt 4 undid half of the suspect swaps a round for six rounds and then the
whole chunk. Five of its chunks went back whole with one endpoint left below
its floor, and pass 2 raised only 7,760 cells. The script was edited while the
session was still reading it, and OpenROAD, which reads a script as it runs
it, stopped after pass 2 with nothing written:

.. code-block:: text

   [INFO FLW-0094] pass 1: 15901 cells raised one step
   [INFO FLW-0094] pass 2: 7760 cells raised one step
   [ERROR STA-0341] incomplete command at end of file.

Test runs are since made from a copy of the script. For setup, only the swaps
on a path below the margin now count as suspects, and the last round undoes
every suspect instead of the whole chunk.

4.2 Run vt 5
------------

Run vt 5 (commit c6a8a42) finished. Every chunk became clean, and the wires,
the router's markers in the database and the shift-mode hold were checked:

.. code-block:: text

   [INFO FLW-0094] pass 1: 19570 cells raised one step
   [INFO FLW-0094] pass 2: 13128 cells raised one step
   [INFO FLW-0101] slew and capacitance violations: 0 and 0 before, 0 and 0 after, slew limit 320 ps
   [INFO FLW-0090] after recovery: 56830 cells, SLVT 1851 (3.3%), LVT 2853 (5.0%), RVT 52126 (91.7%), Liberty leakage at TT 233.1 uW
   [INFO FLW-0091] after recovery, functional mode: SS setup 5.1 hold 24.6, FF setup 203.7 hold 3.7 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0097] wires before: 57906 routed nets, length 5953095, 0 router markers; after: 57906 routed nets, length 5953095, 0 router markers
   [INFO FLW-0099] 19573 cells raised, no net routed again, master geometry equal for every swapped pair, 1946 s of passes
   [INFO FLW-0091] shift mode before recovery: SS setup 6427.7 hold 51.3, FF setup 6600.8 hold 7.6 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0091] shift mode after recovery: SS setup 6382.5 hold 52.0, FF setup 6586.6 hold 8.8 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0115] shift hold kept at every endpoint with 19573 swaps

It took 35 minutes, over the 30 that the stage is allowed, because every round
was timed on a full update (about 15 s) and the late chunks of each pass
needed up to eleven rounds. It also raised 248 of the tree's dummy loads
(``clkload*``), whose pin capacitance is part of the tree's balance.

4.3 Run vt 6
------------

Run vt 6 (commit 1f12949) times the rounds that only undo swaps incrementally
and the result of each chunk in full, undoes every suspect in the last of
eight rounds, and keeps the dummy loads. It took 1,190 s from start to the
written database, 1,019 s of them in the passes, and the shift session took
under two minutes more. No full update disagreed with the incremental rounds
before it (no chunk went back whole), and none of the 72 rounds found an
endpoint below its hold floor.

.. code-block:: text

   [INFO FLW-0092] clock network: 2081 cells in the fan-in of 8881 register and macro clock pins, 0 more drivers and 455 other loads of clock nets, 2536 cells keep their flavour
   [INFO FLW-0094] pass 1: 19341 cells raised one step
   [INFO FLW-0094] pass 2: 12868 cells raised one step
   [INFO FLW-0101] slew and capacitance violations: 0 and 0 before, 0 and 0 after, slew limit 320 ps
   [INFO FLW-0090] after recovery: 56830 cells, SLVT 2049 (3.6%), LVT 2946 (5.2%), RVT 51835 (91.2%), Liberty leakage at TT 235.4 uW
   [INFO FLW-0091] after recovery, functional mode: SS setup 5.1 hold 24.6, FF setup 204.0 hold 3.7 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0097] wires before: 57906 routed nets, length 5953095, 0 router markers; after: 57906 routed nets, length 5953095, 0 router markers
   [INFO FLW-0099] 19344 cells raised, no net routed again, master geometry equal for every swapped pair, 1019 s of passes
   [INFO FLW-0091] shift mode after recovery: SS setup 6382.4 hold 52.0, FF setup 6586.5 hold 8.8 ps, 0 slew and 0 capacitance violations
   [INFO FLW-0115] shift hold kept at every endpoint with 19344 swaps

The shift session was seen to stop with exit code 1 on a swap list that
gives a cell a master that the ECO database does not hold:

.. code-block:: text

   [ERROR FLW-0112] swap list names clkload1 as CKINVDCx8_ASAP7_75t_R, which the ECO database does not hold

Of the 19,344 cells raised, 12,865 went from SLVT to RVT, 2,347 from SLVT to
LVT and 4,132 from LVT to RVT. scripts/vt_mix.py on the written DEF gives the
same shares (PASS SLVT 3.6%, PASS RVT 91.2%). The figures before and after
the two runs that finished are listed below, with Liberty leakage as the mean
of each cell's TT leakage states, without the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - vt 5
     - vt 6
   * - SLVT cells
     - 17,261 (30.4%)
     - 1,851 (3.3%)
     - 2,049 (3.6%)
   * - LVT cells
     - 4,731 (8.3%)
     - 2,853 (5.0%)
     - 2,946 (5.2%)
   * - RVT cells
     - 34,838 (61.3%)
     - 52,126 (91.7%)
     - 51,835 (91.2%)
   * - Liberty leakage at TT (uW)
     - 445.8
     - 233.1 (-47.7%)
     - 235.4 (-47.2%)
   * - setup at SS, functional mode (ps)
     - +8.3
     - +5.1
     - +5.1
   * - hold at FF, ``scan_en`` free (ps)
     - +3.7
     - +3.7
     - +3.7
   * - hold at FF, shift mode (ps)
     - +7.6
     - +8.8
     - +8.8
   * - slew and capacitance violations
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - routed nets and wire length (database units)
     - 57,906 and 5,953,095
     - unchanged
     - unchanged
   * - time on 4 threads
     - none
     - 35 min
     - 20 min

Run vt 7 repeated vt 6 through ``flow/stage.py`` with the command line of
``make vt`` on the same build folder and 4 threads (``FLOW_THREADS=4``). Both
sessions ended with exit code 0 after 1,143 s in all, 901 s of them in the
passes, the stage wrote its stamp, and the swap list was byte for byte that of
vt 6.

4.4 Power check before and after
--------------------------------

The sign-off power check ran on the ECO database (``-D database=6_eco``) and
on the database of vt 6, each with its own output folder, as ``make leakage``
runs it, and ``scripts/leakage_record.py`` wrote the tables of the gauze_pdc
leakage record from the two. The script was first seen to stop on a folder
without a power report.

.. code-block:: text

   6_eco:    PASS  power  4 of 4 items passed, 350 s    figures: power_mw=69.18
   6_final:  PASS  power  4 of 4 items passed, 347 s    figures: power_mw=68.65

On the sustained workload at TT the standard-cell leakage fell from 336.4 uW
to 177.4 uW (-47.3%). The SRAM leakage, an estimate from the typical-only
macro views, stayed at 1,031.2 uW.

4.5 What was not checked
------------------------

The router's markers were counted in the database, which holds none after the
ECO stage, since that stage writes its markers to a report. No detailed-route
check, DRC deck or sign-off timing check was run on the recovered database,
only the power check, so the claim that a swap changes no wire rests on the
equal master geometry of every swapped pair and the equal wires of every net.
The errors of the recover step (a changed wire, an endpoint below its floor
after a chunk or after the last pass, more slew or capacitance violations)
never fired and were not seen to fire on a bad input. The runs used the
routed database of the earlier flow, because no routed database of the
current flow with its designed clock tree existed in time, and the stage has
not run in a full rebuild. The cause of the hold lost in runs vt 1 and vt 3
is still open.
