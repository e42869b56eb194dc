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

The figures below come from run vt 6, the recovery on the routed database of
run eco 2, which is the earlier flow with one round of the routed ECO. The
recovery took the standard-cell leakage on the workload from 336.4 uW to
177.4 uW, and the block's power check from 69.18 mW to 68.65 mW. An SLVT
cell leaked 18.8 nW on average before the recovery against 0.14 nW for an RVT
cell, so the 2,049 SLVT cells left still give 94% of the standard-cell
leakage. Most of them (1,863) are at the top level of the netlist, where the
clock tree keeps its flavour.

.. include:: leakage_tables.rst

4 What was not run
==================

The recovery's own log gives the Liberty leakage of the standard cells at TT
as the plain mean of each cell's leakage states, without the workload's
activity: 445.8 uW before and 235.4 uW after. The routed database of the
current flow, with its designed clock tree, has not been through the
recovery or the power check, so the figures above will change with it.
Leakage at SS and FF is not recorded, because the budget is set at the
typical corner. The leakage of the SRAM macros is not judged against any
limit.
