=======================
Flow checks: bad inputs
=======================

1 Checks
========

The floorplan and placement stages stop on four faults: a name in the SDC that
matches nothing, an endpoint or register that the SDC leaves untimed, an
illegal macro placement and an unconnected supply. The clock stage also stops
on a net that has the name of an instance, since the SPEF reader takes the
net's internal nodes for pins of that instance. The routed ECO stops on any
line of the timer's slew report that it cannot read, since it buffers the
pins that the report lists (flow/lib/eco_slew.tcl). Each check was run once on
a bad input made from the placed database of place 3, in a separate OpenROAD
session, and each stopped the session.

2 Results
=========

The inputs and the lines that the checks printed are listed below.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - names in the SDC
     - ``s_axis_tready`` misspelt in the three commands that name it
     - ``[ERROR FLW-0002] ... 3 names match nothing``
   * - untimed logic
     - the output delays of the stream-out data, valid, first and last removed
     - ``There are 23 unconstrained endpoints``, then ``[ERROR FLW-0003]``
   * - macro placement
     - the grid macro unfixed and moved 10 um west, onto the mask macro
     - ``[WARNING FLW-0023] ... overlaps ...``, then ``[ERROR FLW-0024] 2 macro placement faults``
   * - supplies
     - the VDD pin of one standard cell disconnected
     - ``[ERROR FLW-0026] 1 supply pins unconnected``
   * - net names
     - the clock-stage database of run rebuild 12, whose tree nets had the
       names of their buffers
     - ``[WARNING FLW-0130] net clk_ctl_delay_8 has the name of an instance``,
       then ``[ERROR FLW-0131] 134 nets named as instances``
   * - slew report of the routed ECO
     - tests/cases/eco_slew/bad.txt, a violator line without its slack
       (``make check-eco-slew``, which also reads the good case
       tests/cases/eco_slew/good.txt as one pin at 337.3 ps)
     - ``[ERROR FLW-0084] unparsed line of the slew report bad.txt: ...``
   * - VDD via stacks for the tree's buffers (clock stage, FLW-0075)
     - rebuild 15's clock-stage database with every VDD special wire
       destroyed, and the tap placement of flow/gauze_pdc/clock.tcl run on it
       (run snap 2)
     - ``[ERROR FLW-0075] no VDD via stacks on the M2 rails to place the
       tree's buffers by``
   * - pin named by DRT-1231 in the routed ECO (FLW-0103)
     - a stand-in router that names ``no_such_unit/no_such_cell/A``
       (``make check-eco-route``, scripts/eco_route_retry_test.tcl, which
       also checks that a real pin gets a second route, that a second
       DRT-1231 brings a route of every wire, that markers are left to the
       next round, that the third DRT-1231 in a row stops the round and that
       another error stops it at once)
     - ``[ERROR FLW-0103] DRT-1231 names pin no_such_unit/no_such_cell/A,
       whose cell is not in the block``
   * - marker file of the routed ECO's detailed route (FLW-0105)
     - a stand-in router that routes and writes no marker file (``make
       check-eco-route``)
     - ``[ERROR FLW-0105] the router wrote no marker file ...``
   * - marker file of each routed ECO round (flow/eco.sh)
     - a stand-in openroad whose round writes no marker file (``make
       check-eco-rounds``, scripts/eco_rounds_test.sh, which also checks
       that markers left by a round bring another round and that a clean or
       repeated round ends the loop)
     - ``ECO round 1 wrote no marker file .../6_eco.round1.odb.drc.rpt``
   * - the router's V1 cut spacing rule (FLW-0107, kit_router_rules in
       flow/lib/asap7.tcl)
     - a second V1 cut spacing rule added to the placed database's
       technology (``make check-router-rules``,
       scripts/router_rules_test.tcl, which also checks that the spacing
       reads 23 nm after the procedure); with the spacing set back to 18 nm
       in flow/lib/asap7.tcl the test's good case failed
     - ``[ERROR FLW-0107] the kit's V1 layer has 2 cut spacing rules, not
       one``
   * - the ECO's lookup of a pin and a net that the timer names (FLW-0085
       and FLW-0146, pin_inst and timer_net in flow/lib/eco_slew.tcl)
     - a pin and a net not in the block (``make check-eco-pins``,
       scripts/eco_pin_names_test.tcl, which also checks that a pin of a
       cell with bus brackets in its name, named as the timer names it,
       gives that cell and its net); with the lookup of commit ec439b6,
       which stopped rebuilds 26 and 27, the bracket case failed with
       FLW-0085
     - ``[ERROR FLW-0085] no instance for pin no_such_unit/no_such_cell/A``
       and ``[ERROR FLW-0146] no net no_such_unit/no_such_net in the
       database``

   * - the clock balance stage's route sessions (flow/clock_balance.sh)
     - a stand-in router (tests/cases/balance_route/openroad, ``make
       check-balance-route``) whose sessions end with markers three times,
       and one whose session writes no status, first at once and then
       after a retry; the clean, retry and markers-then-retry cases must
       pass
     - ``clock balance: the route of the trimmed nets ends with 'markers
       4' after 3 sessions`` and ``clock balance: no route status``
   * - the balance stage's marker count (FLW-0134, route_markers in
       flow/lib/balance_checks.tcl)
     - no marker file (``make check-balance-stops``); a file of three
       markers must count 3 and an empty one 0
     - ``[ERROR FLW-0134] the router wrote no marker file ...``
   * - the balance stage's level 2 buffers (FLW-0174, find_tree in
       flow/clock_balance.tcl)
     - one register of the placed design put behind a tap and a level 3
       buffer on its own clock net, with no level 2 buffer (``make
       check-balance-stops``)
     - ``[ERROR FLW-0174] level 3 buffer clk_pix_h3_0 hangs on no level 2
       buffer``
   * - the timing correlation join (scripts/timing_correlation.py)
     - a view without the start kind column, one with an unparsed slack
       and a missing file (tests/cases/timing_correlation, ``make
       check-timing-correlation``)
     - ``FAIL  ...bad_columns.csv: columns [...]``, ``FAIL
       ...bad_value.csv:2: unparsed line`` and ``FAIL  ...missing.csv:
       [Errno 2] No such file or directory``
   * - the ECO's clock tree stop (flow/eco.sh with scripts/clock_wires.tcl
       and scripts/clock_wires.py)
     - pairs of tree files (tests/cases/clock_wires, ``make
       check-clock-wires``): a moved wire, a wire left FIXED, a moved cell,
       a missing net and an unparsed line must fail and an equal pair pass;
       on real databases it fails on rebuild 31's 5_balance.odb against
       its 6_eco.odb (117 wires differ) and passes in run hold 5's ECO
       stage (eco_clock_hold.rst)
     - ``FAIL  clock tree changed: 1 wires differ, 0 nets missing, 0 extra;
       0 cells differ, 0 gone, 0 new``
   * - the die against the core (FLW-0014 in flow/gauze_pdc/floorplan.tcl)
     - the floorplan stage of commit 648e4d4 with a die margin of 0 um, on
       rebuild 43's netlist, so that the 2:1 die of the core's own area is
       lower than the 1.979:1 core
     - ``[ERROR FLW-0014] die 305.100 x 152.550 um does not hold the core
       303.426 x 153.360 um``
   * - the ECO's routed-again set (FLW-0168 in flow/eco.tcl)
     - the routed-again set of commit 5920999, which routes every net of a
       reconnected cell (run trace 1, from rebuild 31's 5_balance.odb)
     - ``[ERROR FLW-0168] 110 clock nets would be routed again: ...``

The supply check had also stopped a real run once, when the scan flops were
created after the global connection (floorplan_grid.rst). The floorplan check
in ``scripts/check_floorplan.py`` rejects its bad case in
``tests/cases/floorplan_bad`` with 17 faults, among them a wrong macro
orientation, a stream pin on the wrong edge, a non-scan flop, a broken chain
and supply pins off M9. Its die check fails on that case (``FAIL  die  die
313.362 x 159.840 um, aspect 1.9605 against 2.0``) and on rebuild 39's placed
design (aspect 1.9541) when no open-item list is given. With an open-item
list that names ``die``, both report ``MISS`` there instead, and the bad
case still fails on its other 17 faults. On rebuild 43's placed design
(2:1 die) the die check passes.

``make check-scan-exit`` first runs scripts/scan_exit.sh on an RTL copy whose
SRAM wrappers hold the chip enable low in the shift only
(tests/cases/scan_exit_bad/derive.sh), which it must reject (``FAIL  scan
exit checked 19 words, 11 changed``). scripts/crossing_slack.tcl refuses a
missing database or SPEF and a corner other than SS or FF, and fails when a
direction has no path between registers.

3 Not checked
=============

The shift-mode SDC cannot pass the flow's own untimed-logic check, because
OpenSTA passes no clock edge through a clock gate whose SE pin is held high, so
every gated register is untimed there (17,197 endpoints). The flow therefore
checks the functional SDC only, and the shift SDC is judged by the sign-off
run.
