==========================
gauze_pdc leakage record
==========================

1 Design
========

The block's leakage budget serves the always-on preview of the camera, so the
specification holds the standard cells to at most 35% SLVT and at least 30%
RVT, and asks for the TT leakage of the sustained workload before and after
the threshold-voltage recovery (gauze_pdc block specification, sections 11.6
and 11.7). This record holds those figures and the threshold mix of each unit.

2 Method
========

The leakage comes from the sign-off power analysis. It runs the testbench's
sustained workload (``test=workload``) on the final netlist that it writes
from the routed database, takes the switching activity of every pin from that
simulation, and computes the power of each instance with OpenSTA at the
typical corner (TT, 0.7 V, 25 C), with the ports' drivers and loads from the
functional constraints and parasitics extracted from the layout. The leakage
of a cell is the mean of its Liberty leakage states, each weighted by its
probability from the simulated duty of the cell's pins. The analysis writes every instance with
its cell and its internal, switching and leakage power to
``power/instances.tsv`` in its output folder.

``make leakage`` runs that analysis on the database before the recovery
(``6_eco.odb``) and on the final one, and ``scripts/leakage_record.py``
writes the tables of section 3 from the two instance files. The script splits
the instances into standard cells, by the flavour suffix of their cell, and
the SRAM macros, and leaves out the tap and filler cells, which carry no
logic. A unit is the first level of an instance's name. The tables are
generated, so they change only with a new run of the script.

The three SRAM macro types have a Liberty view that is typical only and no
layout in the kit, so their leakage, and every total that includes it, is an
estimate. The standard-cell figures rest on the kit's characterised Liberty.

3 Results
=========

The figures below come from run rebuild 43 (commit 2b3a698, whose flow
inputs are those of release 1.6): a clean-checkout ``make signoff
SIGNOFF_ARGS=--record``, followed by ``make leakage RUN="rebuild 43"`` on
its build folder, which runs the sign-off power check on the routed ECO
database before the recovery and on the final database after it. The
recovery raised 19,621 cells and took the standard-cell leakage on the
workload from 222.4 uW to 63.3 uW, and the block's power check from
61.95 mW to 61.42 mW. The 992 SLVT cells left still give 83% of the
standard-cell leakage; the cells of the clock network keep their flavour,
as the tree design needs. In the flow's own timing, setup at SS went from
+6.1 ps to +5.0 ps and hold at FF stayed at +5.0 ps, with the functional
constraints and with scan_en free; the sign-off slack check of the same run
then read +5.0 ps and +5.0 ps. The recovery routed no net again and left 0
router markers. Release 1.5 (run rebuild 42, commit c6014e2) gave 224.7 uW
and 62.0 uW, its first release run (run rebuild 41, commit 8b94fd6) 225.0
uW and 61.8 uW, release 1.4 (run rebuild 33, commit 277c5b7) 217.1 uW and
55.5 uW, release 1.2 (run rebuild 30, commit e4805e1) 220.4 uW and 59.7 uW,
release 1.0 (run rebuild 16, commit 42e0ef1) 221.7 uW and 60.4 uW, and the
earlier flows 215.0 uW and 54.6 uW (run vt 8, rebuild 13 with three ECO
rounds) and 336.4 uW and 177.4 uW (run vt 6).

.. include:: leakage_tables.rst

4 What was not run
==================

The recovery's own log gives the Liberty leakage of the standard cells at TT
as the plain mean of each cell's leakage states, without the workload's
activity: 290.0 uW before and 80.0 uW after in rebuild 43. Leakage at SS
and FF is not recorded, because the budget is set at the typical corner. The
leakage of the SRAM macros is not judged against any limit.
