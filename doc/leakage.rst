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

.. include:: leakage_tables.rst

4 What was not run
==================

The recovery was run on the routed database of run eco 2 (run vt 6,
runs/runs.rst), and its log gives the Liberty leakage of the standard cells
at TT without the workload's activity, 445.8 uW before and 235.4 uW after.
The power check before and after it has not been run to the end yet, so
section 3 holds no figure. Leakage at SS and FF is not recorded,
because the budget is set at the typical corner. The leakage of the SRAM
macros is not judged against any limit.
