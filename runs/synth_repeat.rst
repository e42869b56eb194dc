=====================================
Synthesis repeat: two Yosys processes
=====================================

1 Cause and fix
===============

In one Yosys process the passes after ABC put the buffers between the line
buffer's ``copy_slot`` aliases in an order that followed the process's own
history, so one commit gave another netlist on another machine
(runs/rebuild18_19.rst, section 3). ABC's merged Liberty cache in the
temporary folder is one part of that history. The old single-process
flow/synth.tcl, run twice on one machine from the same checkout, gave:

.. list-table::
   :header-rows: 1

   * - temporary folder
     - 1_synth.v md5
   * - empty (cache written by the run)
     - 34c1beefd886a046ca4c0de0ff8a1b19
   * - cache present, first run
     - 551f8572e0389a09443365b3b8ae28ac
   * - cache present, second run
     - 551f8572e0389a09443365b3b8ae28ac

flow/synth.tcl now stops after ABC and writes ``1_synth.mapped.il``.
flow/synth_finish.tcl reads it in a fresh process and runs ``hierarchy``,
``setundef``, ``splitnets``, ``opt_clean -purge``, ``hilomap``, ``insbuf``,
the checks, the statistics and ``write_verilog``. The mapped file did not
change with the cache, so the second process starts from the same file and
the same state in every run. A fix inside Yosys, in the way ``insbuf``
picks the driving alias, was not attempted.

2 Runs
======

Both clean clones of commit 632da2e ran ``make synth`` and then
``make place``, one clone after the other, each with its own empty build
folder and 8 threads. The table gives the md5 digests, with those of the
earlier two-process build (branch synth-repeat) for comparison.

.. list-table::
   :header-rows: 1

   * - file
     - clone a
     - clone b
     - earlier build
   * - 1_synth.mapped.il
     - afb7e97b9f69d2c6e48c14fd9d3613f6
     - afb7e97b9f69d2c6e48c14fd9d3613f6
     - afb7e97b9f69d2c6e48c14fd9d3613f6
   * - 1_synth.v
     - 489acb1fe09d7ffcfa6858a1037524ca
     - 489acb1fe09d7ffcfa6858a1037524ca
     - 489acb1fe09d7ffcfa6858a1037524ca
   * - 2_floorplan.odb
     - 85adc21fc06b8f07658adfbddc84b9b7
     - 85adc21fc06b8f07658adfbddc84b9b7
     - 85adc21fc06b8f07658adfbddc84b9b7
   * - 3_place.odb
     - 4fb2573decf97fbbd231b6dd848eb2d6
     - 4fb2573decf97fbbd231b6dd848eb2d6
     - 4fb2573decf97fbbd231b6dd848eb2d6
   * - 3_place.def
     - 07300e67f3e38e9969a875e73c999315
     - 07300e67f3e38e9969a875e73c999315
     - 07300e67f3e38e9969a875e73c999315

The netlist has 51,650 cells (synth_cells.txt). Both placements report setup
WNS +2.2 ps, TNS 0, hold WNS +12.5 ps and 55.0% utilization. Since the
databases are equal byte for byte, neither holds a run-dependent field at
these two stages. ``make check-stage-digests`` on the two clones' records
gives ``EQUAL   synth floorplan place``.

The steps took the following times on this machine, each alone.

.. list-table::
   :header-rows: 1

   * - step
     - clone a (s)
     - clone b (s)
   * - ``make synth``
     - 100
     - 79
   * - ``make place`` (floorplan and placement)
     - 708
     - 678

3 Checks
========

``make check-synth-repeat`` synthesizes twice under build/repeat, the first
run with an empty temporary folder and the second with the cache that the
first left, and compares the digests of the synthesis outputs. Both runs gave
489acb1f. It took 154 s (178 s before the temporary folder was its own),
and it runs in CI with the layout checks from commit 8c30d0a on. Both digest
targets first compare the pair in tests/cases/stage_digests_bad, which
differs at placement, and stop unless the compare names that stage.

The target was not run on the single-process synthesis. Its digests in
section 1 were taken by running that script by hand in two build folders.

4 Rebuilds 22 and 23
====================

Commit 8c30d0a was built twice from clean clones beside the project, side by
side on 8 threads each, from 22:46: rebuild 22 with ``make signoff
SIGNOFF_ARGS=--record`` and rebuild 23 with ``make route``. The records of
``scripts/stage_digests.py record`` of the two builds compare equal through
routing.

::

    EQUAL   synth floorplan place cts route

The outputs of the two builds, with the first eight hex digits of their
SHA-256, are listed below. The clock stage of trial 4 of the tap level
(clock_tap_level.rst), run from rebuild 21's placement with the same
scripts, gave the same 4_cts.odb (md5 7f2bb3b9).

.. list-table::
   :header-rows: 1

   * - stage
     - output
     - SHA-256, rebuilds 22 and 23
   * - synth
     - 1_synth.mapped.il
     - 47f3eed5
   * - synth
     - 1_synth.v
     - 85151aeb
   * - floorplan
     - 2_floorplan.odb
     - b8ddd6c7
   * - place
     - 3_place.def
     - a536f163
   * - place
     - 3_place.odb
     - d97cf27a
   * - place
     - scan_chains.txt
     - 44d66a2d
   * - cts
     - 4_cts.odb
     - fe1f04ae
   * - route
     - 5_route.odb
     - 854347fe

The stages after routing ran in rebuild 22 alone, so their repeat was not
tested. The digests of every stage of rebuild 22 are in release_1_1.rst.

5 Repeat writers 1
==================

Rebuild 22's outputs after routing were read for fields that change from
run to run while the design stays the same. Three files carried the time of
writing, and each is now fixed at its writer.

.. list-table::
   :header-rows: 1

   * - output
     - writer
     - field
     - fix
   * - 6_final.gds
     - flow/stream_gds.py (KLayout)
     - date of BGNLIB and of 179 BGNSTR records
     - written with ``gds2_write_timestamps`` off, so every date is zero
   * - 6_eco.spef and each round's SPEF
     - flow/eco.tcl, ``write_spef``
     - ``*DATE`` line
     - set to a fixed value right after writing
   * - views/gauze_pdc.SS.spef and its TT and FF copies
     - flow/final.tcl, ``write_spef``
     - ``*DATE`` line
     - set to a fixed value right after writing

The fixed line is ``*DATE "00:00:00 Thursday January 1, 1970"``, in the
format that ``write_spef`` uses, so a reader still finds a date string. The
Liberty models from ``write_timing_model`` hold an empty ``comment`` and no
date in this OpenROAD version. The DEF, Verilog, abstract LEF and odb files,
the SDC copies and 6_vt.swaps.txt hold no date, host, user, absolute path or
run id. 5_balance.trims.txt names its database by the path given in
FLOW_BUILD, which is build/flow in both clones of a repeat. It was read in
flow/clock_balance.tcl only, because rebuild 22 predates the balance stage.

Each writer was then run again in this branch's build folder from rebuild
22's own inputs, with the scripts of commit e4ed04a. Extraction and the
timing models ran on 2 threads and the stream in one KLayout process. The
table gives the first eight hex digits of each SHA-256.

.. list-table::
   :header-rows: 1

   * - output
     - input from rebuild 22
     - rebuild 22
     - first run
     - second run
   * - 6_final.gds, old stream_gds.py
     - 6_final.def
     - 643f75f0
     - f4f501b2
     -
   * - 6_final.gds
     - 6_final.def
     -
     - 1f65e3b8
     - 1f65e3b8
   * - views/gauze_pdc.SS.spef
     - 6_final.odb
     - 38634105
     - 2daca052
     - 2daca052
   * - views/gauze_pdc_SS.lib
     - 6_final.odb, SS SPEF
     - a088afd6
     - a088afd6
     - a088afd6
   * - views/gauze_pdc_TT.lib
     - 6_final.odb, SS SPEF
     - 28bf788f
     - 28bf788f
     -
   * - views/gauze_pdc_FF.lib
     - 6_final.odb, SS SPEF
     - f93804d1
     - f93804d1
     -
   * - 6_final.def
     - 6_final.odb
     - 42f600eb
     - 42f600eb
     -
   * - 6_final.v and views/gauze_pdc.v
     - 6_final.odb
     - fd19a86b
     - fd19a86b
     -
   * - views/gauze_pdc.lef
     - 6_final.odb
     - e2abc180
     - e2abc180
     -
   * - 6_final.odb, read and written again
     - 6_final.odb
     - 4ac175d1
     - 4ac175d1
     -

With the 180 date records set to zero, rebuild 22's GDS and the stream of
the old script both give 1f65e3b8, the digest of the new stream, so the dates
were the whole difference. Rebuild 22's SPEF with its date line set to the
fixed value gives 2daca052, the digest of both new extractions. A stream
took 20 s, an extraction 50 s and a timing model 70 s.

``scripts/stage_digests.py`` now records and compares the balance stage
between route and eco, and the views after gds. The bad pair still stops the
compare at placement.

Several things were not shown by this test. The extraction ran from
final.tcl's extraction lines on 2 threads, not from final.tcl itself on 8,
and the extraction step of flow/eco.tcl did not run. Its date line is fixed
by the same command, which was run in OpenROAD on a copy of rebuild 22's
SPEF. The balance, eco and vt stages were not run twice, so whether the
trims, the ECO repair and route, and the threshold swaps give equal
databases in two builds is still open. Only two full builds side by side,
compared with ``make check-stage-digests``, can show that.
