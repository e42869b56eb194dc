==========================================
Placed, global-routed and extracted timing
==========================================

This record compares setup at SS path by path, from the placed database to
the final one. For each step it says where slack is lost, and why. It then
names the setting of an earlier stage that would carry that margin. No
placement or clock setting was changed for release 1.3; the next change of
the design will use this record.

1 Method
========

scripts/timing_correlation.tcl times one stage's database as that stage
times it, and writes the 3,000 worst endpoints of each path group (3,604
paths) to a CSV file. The views are:

- **place**: 3_place.odb, ideal clocks, SRAM clock pins 25 ps early (as in
  flow/place.tcl), wires estimated from placement.
- **cts**: 4_cts.odb, the built tree, wires estimated from placement, with
  the clock wire model of the clock stage.
- **grt**: 5_1_grt.odb, the global route run again with the route stage's
  layers and adjustments, wires estimated from it.
- **routed**: 5_route.odb with the balance stage's extraction of it
  (5_balance.before.spef).
- **balanced**: 5_balance.odb with its extraction.
- **final**: 6_final.odb with the views' SS SPEF.

For every path the script gives:

- slack;
- the launch and capture clock arrivals at the two registers' clock pins;
- the data path split into cell arcs (those that end on a driver pin) and
  wire arcs (those that end on a load pin);
- the path's depth and its slowest wire arc;
- the wire and pin capacitance of the nets that the path's cells drive.

scripts/timing_correlation.py joins the views on the endpoint and leaves
out the paths from input ports. It splits each change of slack into four
parts, so that slack change = clock + rest - cell - wire:

- clock: capture less launch arrival;
- rest: required time less capture arrival, which holds the period, the
  setup time, the uncertainty and the clock reconvergence credit;
- cell;
- wire.

``make timing-correlation`` runs all six views and the join. It writes
runs/timing_correlation_tables.txt, a generated file. The tables committed
with this record were made by the same two scripts, run one view at a
time:

- runs/timing_correlation_tables.txt joins all six views;
- runs/timing_correlation_routed_tables.txt joins the first four, so that
  its worst 100 endpoints are those of the routed view.

``make check-timing-correlation`` shows that the join fails on a file without
the start kind column, on an unparsed value and on a missing file.

The figures below come from the release run, rebuild 31 (commit a4f0c40),
all six views timed on its own databases with the script of this record's
commit (3,000 worst endpoints of each path group, 3,604 paths). The
placement is that of releases 1.1 to 1.3. Up to commit 5920999 the spef
views read the SDC before the SPEF; section 2 gives what that changed.

2 Worst slack by view
=====================

========  ===========  =================================================
view      worst slack  note
========  ===========  =================================================
place     +2.2 ps      ideal clocks
cts       +1.1 ps      register paths; -15.0 ps from the rst_pix_n port
grt       -23.9 ps     after the route stage's repair at global route
routed    -32.1 ps     line_buffer/_7176_ to an SRAM address pin
balanced  -13.0 ps     after the clock balance stage
final     +4.7 ps      gain_grid/_31748_ to the output port scan_out[6]
========  ===========  =================================================

**Agreement with the sign-off.** The final view's worst path ends on an
output port. Up to commit 5920999 the script read it at -5.5 ps, where the
sign-off reads +4.7 ps on the same database. The cause was the order of
reading: the SDC's port budgets count from the register that the sign-off
helper at_mean_arrival finds nearest the mean clock arrival when the SDC
is read, and the script read the SDC before the SPEF, so the reference
was chosen on unextracted wires. The sign-off reads its SPEF first
(its timing/func/SS/sta.tcl). The spef views now read the SPEF first too.
With that change, the final view of rebuild 31's 6_final.odb was compared
endpoint by endpoint with the setup slacks of the sign-off's
timing/func/SS/sta.tsv of the same run:

- with the views' SS SPEF (views/gauze_pdc.SS.spef): the 20 worst
  endpoints of either list agree to 0.0 ps (scan_out[6] +4.70 ps,
  gain_grid/_31746_/D +5.06 ps, line_buffer/_7527_/D +5.08 ps, ...);
- with the sign-off's own SS SPEF: the same, 0.0 ps.

The final view of release 1.4's release run (rebuild 33's 6_final.odb
with its views' SS SPEF) agrees with that run's sign-off to 0.01 ps on the
20 worst endpoints of either list (control/_3957_/D from the rst_pix_n
port, +2.74 ps). The tables committed with this record stay those of
rebuild 31, the run the sections below discuss; rebuild 33's databases
equal rebuild 31's up to the balance stage.

``make timing-correlation`` on the build folder of release 1.5's release
run, rebuild 42 (commit c6014e2), wrote
runs/timing_correlation_rebuild42_tables.txt, which the sections below do
not discuss. Its worst setup slack at SS is +1.4 ps placed, -0.2 ps after
the clock stage, -59.6 ps after the global route, -19.8 ps routed, -19.7 ps
balanced and +5.0 ps final; the sign-off slack check of the same run read
+4.0 ps (``rst_pix_n`` to ``control/_3956_/D``). The final view and the
sign-off were not compared endpoint by endpoint in that run.

``make timing-correlation CORRELATION_RUN="rebuild 43"`` on the build
folder of rebuild 43 (commit 2b3a698, the flow of release 1.6) wrote
runs/timing_correlation_rebuild43_tables.txt. Its worst setup slack at SS
is +2.4 ps placed, -3.0 ps after the clock stage, -11.1 ps after the global
route, -17.1 ps routed, -23.4 ps balanced and +5.0 ps final. The final view
was compared endpoint by endpoint with the setup slacks of the same run's
timing/func/SS/sta.tsv: the 20 worst endpoints of either list, 20 in all,
agree to 0.005 ps (``window/_3824_/D`` +5.00 ps, ``gain_grid/_31739_/D``
+5.03 ps, ``disparity/_16917_/D`` +5.04 ps, ...).

Derates, the SPEF corner, clock reconvergence credit and the macro derate
needed no change: both read the same SDC with its derates, at SS alone.
Register-to-register paths did not move with the change; only paths that
start or end on a port did.

From the balanced view to the final one, the median path loses 73.3 ps,
all of it in cell delay (+74.0 ps). That is the threshold-voltage recovery
spending slack on RVT cells, as it is meant to.

3 Where slack is lost
=====================

Over all the endpoints that two neighbouring views share (2,300 to 2,600
endpoints), the median changes are these:

- **place to cts: -15.7 ps.** The clock part loses 44.0 ps. Once the tree
  exists, the launch register's clock takes the late derate of 1.05 over
  about 300 ps of insertion, and the capture register's clock the early
  derate of 0.95. The real skew between the two registers comes on top.
  The rest gains 25.8 ps, mostly the clock reconvergence credit of the
  common part of the tree.
- **cts to grt: -5.2 ps.** Cells lose 4.0 ps on the global-route wire
  estimate.
- **grt to routed: +21.6 ps.** The typical path is faster on its extracted
  wires than on the global-route estimate: cells gain 16.9 ps.

The worst paths behave otherwise. Over the 100 worst endpoints of the
routed view, the medians by kind are these:

========  ======  =====  =====  =====  =====  =====  =======  ======
kind      view    slack  clock  rest   cell   wire   wire fF  pin fF
========  ======  =====  =====  =====  =====  =====  =======  ======
register  place   84.6   0.0    850.0  657.0  100.3  90.3     33.5
register  cts     62.5   -48.8  876.1  655.0  101.7  97.8     33.5
register  grt     59.8   -48.1  878.2  682.6  76.9   100.6    34.3
register  routed  20.6   -45.6  877.0  728.9  84.5   85.9     32.4
macro     place   43.6   -25.0  832.0  584.3  185.9  111.8    36.0
macro     cts     29.3   -62.0  852.3  578.5  183.7  111.1    35.2
macro     grt     40.5   -66.7  852.7  581.0  152.3  128.3    36.7
macro     routed  16.2   -61.5  851.3  564.5  217.5  137.1    36.2
========  ======  =====  =====  =====  =====  =====  =======  ======

There are 80 register endpoints and 20 SRAM inputs.

Register paths (flop D pins):

- They lose 22.1 ps from place to cts. The clock part loses 48.8 ps and the
  reconvergence credit returns 26.1 ps.
- They lose 39.2 ps from grt to routed, at the same depth. Cell delay rises
  by 46.3 ps, while the wire capacitance that the path's cells drive falls
  from 100.6 to 85.9 fF.
- The extracted wires therefore load the drivers less than the estimate,
  but deliver slower edges to the next cell. That points to the resistance
  of the routed M2 and M3 segments and their via stacks, which the
  estimate's per-layer resistance does not show. The slews along the path
  were not written, so this is inferred, not measured.

SRAM inputs (address, data and write enables):

- The placement stage models the SRAM clock pins as 25 ps early. After the
  tree, the clock part of these paths is -62.0 ps at cts and -61.5 ps
  routed, since the derates come on top of the measured lead of 15 to 40
  ps.
- From grt to routed, their wire arcs rise by 65.2 ps. These are long nets
  to the macros' pins on the left edge. The slowest single arc is 83.7 ps,
  into line_buffer/place5251/A on the path to
  line_buffer/bank[1].sram.macro/addr_in[4], which is the block's worst
  routed path at -32.1 ps.

4 Which stage loses the margin
==============================

Between the placed and the extracted database, the 100 worst endpoints lose
these medians:

- **Registers: 64.0 ps.**

  - 22.1 ps go at the clock tree: the derates on the built tree, less the
    reconvergence credit.
  - 39.2 ps go between global route and extraction. The estimate is
    optimistic for exactly these paths, though not for the typical one.

- **SRAM inputs: 27.4 ps.**

  - 14.3 ps go at the clock tree: the modelled 25 ps lead against an
    effective 41.7 ps once the derates and the credit are counted (clock
    part -62.0 ps, rest +20.3 ps).
  - 24.3 ps go between global route and extraction, on long wires.

The clock estimate and the wire model each carry part of it. Detours were
not measured separately; each worst path keeps its depth, which rules out
a new topology as the cause.

5 Settings that would carry the margin
======================================

- **Route stage (flow/route.tcl).** The repair at global route takes
  ``route_setup_margin`` = 10 ps. A margin of 40 ps would carry the median
  loss from global route to extraction of the 80 worst register endpoints
  (39.2 ps). The block's worst slack moved from -23.9 ps at global route to
  -32.1 ps extracted.
- **Placement stage (flow/place.tcl).** Two settings would serve:

  - the SRAM clock pins' latency of -25 ps could go to -42 ps for setup,
    the effective lead after derates and credit on the SRAM inputs;
  - ``setup_margin`` (0 ps at placement and clock stage) could go to 20 ps,
    for the 22.1 ps that register paths lose when the ideal clock gives
    way to the derated tree.
- **Wire model.** A capacitance scale is not supported: the extracted wire
  capacitance of the worst paths is lower than estimated. A resistance
  scale of the global-route estimate is the candidate, but it needs the
  path slews, which this record did not write.

The routed ECO now carries all of this. In release 1.2 it closed -34.5 ps
after the balance stage to +4.6 ps (runs/release_1_2.rst section 7). The
settings above would move that work to the stages where sizing and
buffering still have room.
