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

The figures below come from run vt 8, the recovery on the routed database of
run rebuild 13 (commit 86b8638, the designed clock tree) after three rounds
of the routed ECO. The power check ran on that database before and after the
recovery, beside the run. The recovery took the standard-cell leakage on the
workload from 215.0 uW to 54.6 uW, and the block's power check from
61.90 mW to 61.36 mW. The 740 SLVT cells left still give 81% of the
standard-cell leakage. Most of them are in the clock network, whose 610
cells keep their flavour. Setup at SS went from +7.6 ps to +5.0 ps and hold at FF stayed at
+5.0 ps, with the functional constraints and scan_en free. The earlier flow
gave 336.4 uW and 177.4 uW in run vt 6.

.. include:: leakage_tables.rst

4 What was not run
==================

The recovery's own log gives the Liberty leakage of the standard cells at TT
as the plain mean of each cell's leakage states, without the workload's
activity: 282.7 uW before and 69.5 uW after. The shift-mode hold check of
the recovery kept 8.3 ps at FF, and scripts/vt_mix.py passes on the final
database, but the sign-off timing checks did not run on it, because the
session ended first. Leakage at SS
and FF is not recorded, because the budget is set at the typical corner. The
leakage of the SRAM macros is not judged against any limit.
