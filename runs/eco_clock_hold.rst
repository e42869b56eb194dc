===================================
The clock tree kept through the ECO
===================================

Release 1.3 met the register spread budget at the clock balance stage
(23.7 ps at SS, 24.6 ps at FF) and lost it in the routed timing ECO that
follows (27.7 ps and 28.9 ps on the final database). This record traces
which step of the ECO changed the clock wires, gives the fix and the stop
that now guards it, and the figures of the fixed ECO.

1 Trace
=======

Method
------

scripts/clock_wires.tcl writes, for one database, every clock net that
the timer finds (751 in this block) with its wire as sorted shapes (each
segment as layer and rectangle, each via as name and point, and the type
of each path), and every cell with a pin on a clock net with its master,
place, orientation and placement status. scripts/clock_wires.py compares
two such files and fails on any difference.

Rebuild 31's databases were read with it: 5_balance.odb, the three ECO
rounds' outputs and 6_eco.odb. (The release 1.3 record gave 109 changed
clock nets from another count; this one compares every shape.)

========================  =================  ======================
compared                  clock wires moved  cells on clock nets
========================  =================  ======================
balance to ECO round 1    110                0 changed
round 1 to round 2        34                 0 changed
round 2 to round 3        4                  0 changed
balance to 6_eco.odb      117                0 changed
6_eco.odb to 6_final.odb  0                  0 changed
========================  =================  ======================

No flop, clock gate, clock buffer or SRAM changed its master or place. So
the wires moved because the ECO routed the clock nets again, not because a
sink moved.

The tool lines of rebuild 31's ECO rounds (6_eco.roundN.repair.log):

::

    [INFO FLW-0081] ECO repair: 332 cells new, resized or moved, 0 removed, 717 nets to route again
    [WARNING FLW-0104] route attempt 1 stopped with DRT-1231 on corrected_delay/_1174_/SI: 4 nets of their cells routed again
    [INFO FLW-0082] ECO route of 717 nets took 1601 s
    [INFO FLW-0083] ECO route left 42 DRC markers
    [INFO FLW-0081] ECO repair: 90 cells new, resized or moved, 0 removed, 711 nets to route again
    [INFO FLW-0082] ECO route of 711 nets took 801 s
    [INFO FLW-0083] ECO route left 0 DRC markers
    [INFO FLW-0081] ECO repair: 9 cells new, resized or moved, 0 removed, 19 nets to route again
    [INFO FLW-0082] ECO route of 19 nets took 688 s
    [INFO FLW-0083] ECO route left 0 DRC markers

Cause
-----

flow/eco.tcl routed again every net of a cell whose state changed, and the
state held the nets on the cell's pins. A flop whose scan input took a
hold buffer, or a clock gate whose test enable took a slew buffer, changed
state while it kept its master and place, and so its clock net was routed
again with the rest.

Run trace 1 repeated round 1 of rebuild 31 from its 5_balance.odb (c10750e3)
and the round 0 extraction, with the clock nets named before the route.
Its repair equals rebuild 31's (332 cells, 717 nets). The new stop FLW-0168
ended it and listed each clock net in the routed-again set with the cells
that put it there:

::

    [ERROR FLW-0168] 110 clock nets would be routed again: line_buffer/pipe_gate.gate_clone_20_gclk (line_buffer/pipe_gate.gate_clone_20 ...

These are the 110 nets that moved in rebuild 31's round 1. For each cell so
named, scripts/eco_trace_pins.tcl read the nets of its pins on
5_balance.odb and on rebuild 31's 6_eco.round1.odb, and
scripts/eco_clock_trace.py named the pin that repair moved and the step
that made the pin's new driver. The whole list is runs/eco_clock_trace.txt
(generated). Its summary:

========================================  ====  ==============================
step (new driver)                         pins  pins
========================================  ====  ==============================
repair_timing -hold (hold*)               72    flop SI
repair_design, slew (load_slew*)          64    flop and clock gate SE
repair_design, long wire (wire*)          57    flop and clock gate SE, flop D
split_slew_nets (eco_slew_buffer*)        1     flop D
========================================  ====  ==============================

The 110 nets are 18 tap output nets, 24 gain-grid entry_clock nets, 67
gated clock nets and one pipeline clock; 146 cells (99 flops, 47 clock
gates) put them there. The scan enable tree and the scan shift paths,
which the ECO repairs for slew and hold, sit on the same cells as the
clock.

Router
------

Run trace 2 repeated round 1 with the fix of section 2 to the routed-again
set and without the hold of the clock wires: no clock net was in the set,
the route of 233 nets left 0 markers, and one clock wire still moved
(gain_grid/node_buffer[0].entry[1].entry_clock: 3 shapes replaced by 7, a
local detour of the detailed router around a new wire). So the router alone
moves clock wires too, though little.

2 Fix
=====

In flow/eco.tcl and flow/lib/clock_hold.tcl:

- **Routed-again set.** A cell that keeps its master and place but has a
  pin on another net has only the nets of those pins routed again. A new,
  resized, moved or removed cell still has all its nets routed again. If a
  clock net is in the set, the ECO stops (FLW-0168) and writes the list with
  its causes to ECO_OUT.clock_nets.txt.
- **Repair.** The clock nets, and the buffers whose every signal pin is on
  one, are marked dont_touch for the repair and unmarked after it. The kit's
  dont_use list (SDF*, ICG*) already keeps repair from resizing or swapping
  a flop or clock gate. Flops, clock gates and SRAMs are not marked: a
  dont_touch load takes no buffer on its data pins (run hold 1 stopped with
  RSZ-3017 in split_slew_nets).
- **Route.** Each clock net's wire is encoded again as FIXED before the
  detailed route and as ROUTED after it. The router reads a wire whose
  encoding is FIXED as a fixed net, and does not destroy or write it back.
  Marking the net (dbNet setWireType) does not reach the router. The
  route's retries after DRT-1231 never destroy such a wire.
- **Stage stop.** flow/eco.sh compares the clock tree of 6_eco.odb with
  that of 5_balance.odb (scripts/clock_wires.tcl and .py) and fails the
  stage on any difference, writing 6_eco.clock_wires.txt.

Other holds tried first:

- **Run hold 2**: as run hold 1 with only the clock buffers marked, and
  each clock net made special, with a special wire of its shapes. It
  stopped before the route: line_buffer/pipe_gate.gate_clone_20_gclk had
  no wire left to hold, since the routed-again set had destroyed it. That
  was the first sign of the cause of section 1.
- **Run hold 3**: special nets, with the routed-again set fixed. The
  router stopped at once on the special nets' global guides (DRT-0218,
  guide not connected to design, 735 lines).
- **Run hold 4**: the same with the guides kept aside. The route converged
  (863, 32, 20 and 0 markers), and the router then crashed while writing
  the pin access points of the special nets' pins (signal 11 in
  odb::dbITerm::setAccessPoint from drt::io::Writer::updateDbAccessPoints).
  The router's write-back also destroys every wire that is not FIXED, the
  special nets' own wires with them, so this hold could not have kept them.

Stop seen to fail and to pass:

- ``make check-clock-wires`` passes an equal pair of files and refuses a
  moved wire, a wire left FIXED, a moved cell, a missing net and an unparsed
  line (tests/cases/clock_wires).
- On real databases the comparison fails on rebuild 31's 5_balance.odb
  against its 6_eco.odb (117 wires differ) and on run trace 2's round 1
  (1 wire differs).
- It passes on the hold's own round trip: all 751 clock wires of
  5_balance.odb encoded as FIXED and back as ROUTED compare equal; encoded
  as FIXED alone, all 751 differ, in the path type only.

3 Fixed ECO
===========

Run hold 5 ran flow/eco.sh of commit 277c5b7 (the code of this record)
from rebuild 31's 5_balance.odb (c10750e3), 8 threads, 20 minutes in all.
Its tool lines:

::

    [INFO FLW-0080] extracted: setup -13.0 ps at SS, hold -10.0 ps at FF, 10 slew and 0 capacitance violations
    [INFO FLW-0167] 751 clock nets: 921 nets and buffers of the tree marked dont_touch for the repair
    [INFO FLW-0081] ECO repair: 117 cells new, resized or moved, 215 reconnected, 0 removed, 233 nets to route again
    [INFO FLW-0165] 751 clock nets held for the route (wires encoded as FIXED)
    [INFO FLW-0169] 751 clock nets released after the route (wires encoded as ROUTED)
    [INFO FLW-0082] ECO route of 233 nets took 677 s
    [INFO FLW-0083] ECO route left 0 DRC markers
    [INFO FLW-0080] extracted: setup 14.0 ps at SS, hold 5.1 ps at FF, 0 slew and 0 capacitance violations
    ECO: 1 rounds, final figures 14.0 5.1 0 0 (setup ps, hold ps, slew, capacitance), 0 router markers
    PASS  clock tree unchanged: 751 wires and 9630 cells equal

The repair is the same as rebuild 31's first round (the same 332 cells).
Its route takes 233 nets in place of 717, 677 s in place of 1,601 s, with
no DRT-1231 stop and no marker left, so the ECO needs one round where
rebuild 31 needed three (about 65 minutes). Setup and hold close without
any flop or clock gate resized, so balancing after the ECO was not needed.

scripts/clock_report.tcl on run hold 5's 6_eco.odb with its extraction
(6_eco.spef), beside rebuild 31's final database:

====================================  ==============  ==============  =========
figure                                run hold 5      rebuild 31      limit
====================================  ==============  ==============  =========
registers from their mean, SS / FF    23.7 / 24.7 ps  27.7 / 28.9 ps  25 ps
skew, registers and macros, SS / FF   48.4 / 44.7 ps  52.3 / 48.9 ps  80 ps
insertion, latest sink, SS / FF       313.7 / 228.9   317.7 / 233.1   350 ps
SRAM lead, SS                         7.8 to 24.7 ps  7.8 to 24.6 ps  0 to 30
SRAM lead, FF                         8.3 to 20.1 ps  8.2 to 20.0 ps  0 to 30
clk_ctl mean from clk_pix mean        4.1 / 6.0 ps    4.1 / 5.9 ps    30 ps
ECO setup at SS / hold at FF          +14.0 / +5.1    +14.7 / +5.0    0
====================================  ==============  ==============  =========

The register spread is that of the balance stage (23.7 ps at SS and 24.6 ps
at FF on its own extraction), now kept through the ECO. The threshold-
voltage recovery that follows changes no wire and no cell of the clock
network. The release run of release 1.4, rebuild 33 of commit 277c5b7, ran
the same ECO (with the same outputs as run hold 5 at every figure above)
and read on its final database, with the views' SPEF: registers from their
mean 23.7 ps at SS and 24.7 ps at FF, skew 48.4 and 44.7 ps, latest
insertion 313.7 and 228.9 ps, and from the sign-off setup +2.7 ps at SS
and hold +5.1 ps at FF (runs/release_1_4.rst).

4 DRT-1231
==========

Every route on the routed block in rebuilds 30 and 31 stopped once with
DRT-1231 (pin without access point) on a cell that the step had not
changed: gain_grid/_29522_/SE in rebuild 31's balance route and
corrected_delay/_1174_/SI in its ECO round 1. What was read, in about an
hour:

- Neither cell nor any neighbour within 0.5 um across and one row up or
  down changed between the route's input and output databases (5_route.odb
  against 5_balance.odb for _29522_; 5_balance.odb against
  6_eco.round1.odb for _1174_, where the nearest new cell, hold9054, stands
  0.4 um away).
- Both pins have a preferred access point stored in the input database, as
  every flop pin has (50,096 connected flop pins; the 3,415 without are SRAM
  pins).
- The stops come late in the router's iteration 0 (90 to 100% of the
  work), after its pin access step, which in these sessions analyses only
  about 6,500 pins of the changed cells' unique-instance classes.
- In ECO round 1, the stopped pin's net (corrected_delay/_0058_, from
  _1258_/QN to _1174_/SI) had been routed again because another load of it
  took a hold buffer; neither _1258_ nor _1174_ changed. So the router was
  routing a net to a pin of a cell whose access it had not analysed in
  that session.

That explains where the stop can come from, not why the stored access point
is refused; the router's source was not read further. With the smaller
routed-again set of section 2, the ECO's route of run hold 5 did not stop;
the balance stage's route is unchanged and may still stop once, which its
session loop handles (runs/balance_route.rst).
