# gauze_pdc

gauze_pdc is the phase-detection pixel correction and 2x1 on-chip-lens
remosaic block of a phone camera ISP. It takes a RAW10 Bayer stream of up to
8,192 x 6,144 pixels at two pixels per clock, corrects the sparse pairs of
green pixels that share one lens (gain correction in flat areas, directional
same-colour interpolation at edges, and a blend with the pair sum weighted by a
disparity search), and returns the stream two line periods plus 37 clocks
later. It is one flat hard macro in ASAP7 for 1.1 GHz, with eight SRAM macros,
configured over AXI4-Lite.

<img src="runs/gauze_pdc_place.png" width="640" alt="placed layout, one colour per unit">

The block is **not signed off**, and release 1.0 has not been made. No
uninterrupted `make signoff` of one commit has reached `signoff run` with the
current flow. Rebuild 14, a clean-checkout `make signoff SIGNOFF_ARGS=--record`
of commit dafd281 (the clock tree balanced on the register arrivals), stopped
at the flow's own gate to detailed routing (-48.1 ps on the global routes
against -45.45 ps). Rebuild 15, the same of commit 1280cf7 (leaf drivers held
to 52 ps in groups of 24), stopped in its routed ECO with a router error
(DRT-1231). Rebuild 14 was then carried past its gate by hand, outside make's
chain, and its `signoff run` (run signoff 6) ended in SIGNOFF FAIL: 22 checks
pass, and setup slack after the threshold-voltage recovery (-0.9 ps at SS on
10 endpoints), static IR drop on VDD (3.71% against 3%) and one DRC marker
fail, with the figure record left from run signoff 2. Before the recovery the
same database passed every slack, electrical and clocks item (run signoff 5).
The setup miss came from the order in which the flow read the constraints
and the parasitics; with the order fixed, the recovery on the same database
passes the sign-off slack check (runs vt 9 and signoff 7, by hand).
runs/rebuild14_15.rst holds both runs, and runs/runs.rst every run.

The table gives the specification's targets against the latest figure of
each, with its run and commit. "Rebuild 14 cont." is rebuild 14 carried past
its gate by hand (commit dafd281); its figures are not those of a sign-off run
of any commit.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` (every commit since c6a7515; signoff 6) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C), 909 ps, placed | met before the tree | +1.0 ps | rebuilds 14 (dafd281) and 15 (1280cf7) |
| setup at SS, routed | 0 | -25.1 ps extracted, +17.3 ps after ECO round 1, +5.0 ps after the recovery (flow); +17.3 ps before the recovery, -0.9 ps after it on 10 endpoints (sign-off check); +5.0 ps after the recovery that reads the parasitics first (sign-off check) | rebuild 14 cont.; signoff 5 and 6 (dafd281); vt 9 and signoff 7 (0bfdf3b, by hand) |
| hold at FF, routed | 0 | -5.3 ps extracted, +3.8 ps after ECO round 1 and after the recovery, both modes (sign-off check) | rebuild 14 cont.; signoff 5 and 6 |
| slew | 320 ps | 0 pins over; worst 301.8 ps at SS on the final database (sign-off check) | signoff 5 and 6 |
| routing | no marker | 0 after routing and after ECO round 1; sign-off routing check passes | rebuild 14 cont.; signoff 6 |
| DRC beyond the rules stock blocks break | none | 1 (V1.S.2 at (225.50, 31.15) um) on 100 of 496 windows | signoff 6 |
| LVS (metal and vias to every pin) | clean | clean | signoff 6 |
| clock insertion delay, latest | at most 350 ps | 326.0 ps at SS, 240.1 ps at FF (scripts/clock_report.tcl, extracted final database) | rebuild 14 cont. |
| clock skew | within 80 ps | 79.7 ps at SS, 65.2 ps at FF | rebuild 14 cont. |
| registers from their mean arrival | within 25 ps | 45.0 ps at SS, 32.6 ps at FF | rebuild 14 cont. |
| SRAM clock lead | 0 to 30 ps | 17.9 to 34.8 ps at SS, 15.9 to 29.3 ps at FF | rebuild 14 cont. |
| clock slew at register pins, TT | 60 ps | 59.3 ps at gain_grid/_30031_/CLK, 0 of 8,873 pins over (sign-off clocks check; port skew passes) | signoff 5 and 6 |
| clk_ctl mean against clk_pix mean | within 30 ps | 3.3 ps at SS, 15.7 ps at FF | rebuild 14 cont. |
| static IR drop per rail | at most 3% | VDD 3.71% at clk_pix_tap_23, VSS 2.29% (sign-off check) | signoff 6 |
| power, sustained workload, TT | recorded | 60.39 mW (sign-off power check, final database) | signoff 6 |
| SLVT share of placed cells | at most 35% | 28.8% before and 1.4% after the recovery | rebuild 14 cont., scripts/vt_mix.py on 6_final.def |
| RVT share of placed cells | at least 30% | 62.6% before and 93.5% after the recovery | rebuild 14 cont. |
| standard-cell leakage at TT, sustained workload | recorded | 215.0 uW before, 54.6 uW after the recovery (doc/leakage.rst); Liberty leakage at TT 278.2 to 64.8 uW in rebuild 14 cont. | vt 8 in rebuild 13 (86b8638); rebuild 14 cont. |
| starting utilization | 54% | 54.0% (floorplan); cell area 8,141.2 um2 routed | rebuild 14 cont.; signoff 6 |
| line and branch coverage | at least 90% | 99.2% and 98.1% | signoff 6 |
| cells | about 48,000 | 48,933 (51,650 with buffers and ties) | runs/first_synthesis.rst |

The clock figures of the project's script and of the sign-off clocks check
differ by design. scripts/clock_report.tcl takes the late arrival, with the
5% late derate, at every register clock pin of both clocks and at the eight
SRAM clock pins, and reports the latest of them as the insertion delay and the
latest less the earliest as the skew. The sign-off clocks check takes register
clock pins only, each at the midpoint of its early and late arrival, and
reports the mean over a clock's registers as its latency and their range as
its skew. The specification's limits are held to the script, the stricter
measure.

## Status

Closed:
- specification, interface document, integration notes and review table (doc/)
- bit-exact reference model with its self-test (model/)
- full RTL at `DISPARITY_CANDIDATES` = 7, chosen by the first synthesis, and
  frozen at commit b67291c with the outline derived from it: core
  303.4 x 153.4 um, die 307.7 x 157.7 um (doc/specification.rst, section 8.1)
- self-checking testbench: all twelve runs pass on the RTL, the synthesised
  and the final netlist; line and branch coverage and mutants pass (signoff 6)
- constraints by mode; the clocks, sdc, constrained, exceptions, corners and
  parasitics checks pass on the routed design in both modes (signoff 6)
- the final netlist, with its cloned clock gates, enable trees and scan
  chains, proved equal to the synthesised one (equiv, rtl, structure,
  crossings, signoff 6)
- clock slew at the register pins and port skew: the balanced tree passes the
  sign-off clocks check once routed (signoff 5 and 6); the former
  gauze_pdc:clocks row is removed
- slew and capacitance: no pin over after one routed ECO round (signoff 5 and
  6); the former gauze_pdc:electrical row is removed. The routed ECO also
  buffers, half way from its driver, any load still over the limit on the
  extracted parasitics (flow/lib/eco_slew.tcl, `make check-eco-slew` for its
  report parser), and stops when a round repeats the last
- clock insertion delay: 326.0 ps at SS on the extracted final database of the
  balanced tree (rebuild 14 cont.); the former clock_insertion row is removed
- routed ECO: each extraction runs in a session of its own, and a round
  reroutes only the nets that repair changed (runs/eco_reroute.rst); on
  rebuild 14 one round took -25.1 ps, -5.3 ps and 6 slew misses to +17.3 ps,
  +3.8 ps and none with 0 markers
- the threshold-voltage recovery (flow/vt_recovery.tcl) in make's chain: on
  rebuild 14 it raised 19,520 cells with no wire changed (SLVT 28.8% to 1.4%,
  RVT 62.6% to 93.5%), shift-mode hold kept at every endpoint
- the project's own checks: four-state reset, scan flush of all eight chains,
  Vt mix and utilization pass on rebuild 14 cont.
- layout pictures by make targets, now from rebuild 14 cont.: placement by
  unit, routing without power and fill, and the clock tree (runs/runs.rst,
  section 2)

Open (signoff/pending lists each miss with its figure and attempts):
- one uninterrupted `make signoff SIGNOFF_ARGS=--record` of one commit to
  `signoff run`. Rebuild 14 (dafd281) stopped at the gate to detailed routing,
  where the worst path runs from the `rst_pix_n` input budget through
  `pipe_enable` and its enable tree to a `DC` clock gate, whose enable setup
  time is 57 to 87 ps at SS against 34 to 49 ps for the plain gates; the ECO
  then closed it. Rebuild 15 (1280cf7) stopped in its routed ECO with
  DRT-1231 on `gain_grid/_31213_/SE`, also with one free site beside each
  moved cell; the cause was not found. runs/signoff.csv is therefore still
  the record of run signoff 2 (gauze_pdc:record)
- setup after the recovery: -0.9 ps at SS on 10 endpoints by the sign-off
  timer, where the recovery's own timing left +5.0 ps (signoff 6,
  gauze_pdc:slack). The cause was found (run sdc order 1): the ECO and the
  recovery read the SDC before the parasitics, so the port budgets counted
  from another reference register than the sign-off's. Both now read the
  parasitics first (commit 0bfdf3b): the recovery of that commit on rebuild
  14's ECO database (run vt 9) passes the sign-off slack check with +5.0 ps
  setup and +3.8 ps hold (run signoff 7), but no full run has been made with
  it
- static IR drop on VDD: 3.71% at a tap buffer of the balanced tree
  (gauze_pdc:ir); the designed tree gave 2.87% (run ir 3), and the grid was not
  changed for the new tree
- one DRC marker (V1.S.2) on the windows drawn (gauze_pdc:drc)
- register spread from the mean: 45.0 ps at SS and 32.6 ps at FF routed
  (clock_skew), against 31.2 and 21.8 ps at the clock stage; the skew itself
  passes with 0.3 ps to spare
- SRAM clock lead: up to 34.8 ps at SS (clock_sram_early)
- the 52 ps leaf drivers of commit 1280cf7, now on main, have not been routed
  to extraction; on global routes they gave 35.3 ps of spread (rebuild 15)
- synthesis does not repeat: two runs of flow/synth.tcl on the same inputs
  put 13 buffers on the line-buffer copy slots in a different order, so the
  instance names and the placement differ between clean runs, and every later
  figure with them
- the placer puts the disparity unit in the west half and the gain grid in the
  south-east, where section 8.3 of the specification plans the disparity
  trees in the east half; the unit regions are not held by any placement
  constraint
- release 1.0 has not been made: it needs a clean-checkout `make signoff` of
  the release commit, and none has reached `signoff run`
- the leakage record (doc/leakage.rst) holds the figures of run vt 8 on
  rebuild 13, not those of rebuild 14 cont.

Figures in this README come from commits dafd281 (rebuild 14 and its
continuation, signoff 5 and 6), 1280cf7 (rebuild 15), 0bfdf3b (vt 9 and
signoff 7, by hand on rebuild 14's ECO database) and eb2a942 (CI time), as
each row names; the README itself is of the commit that holds it.

## Layout

| path | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the three SRAM macros |
| tb/ | testbench and test plan |
| model/ | reference model, case generator and model tests |
| tests/cases/ | generated bench cases and bad inputs for the project's checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Tcl flow library, block settings and stage scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, leakage record, design review |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs yosys (with read_slang), Verilator 5, Icarus Verilog,
OpenROAD with the OpenROAD-flow-scripts ASAP7 platform at `$FLOW_HOME`,
KLayout, Python 3 with numpy and pytest, and the machine's `signoff` command,
which is the project's sign-off.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
and the four-state reset check beside the flow through placement with its stop
conditions, and then the floorplan check, the scan flush, the Vt mix, the
utilization check, the routed ECO's slew-report parser on its good and bad
cases and `signoff run --early` on the placed database side by
side (runs/ci_time.rst). The parallel order took 938 s from a clean clone of
commit 834a658 with an empty build folder, run at low priority beside an
8-thread flow run, and CI took 924 s on the landing of commit a0643dc. `.ci/run`
with an empty HOME took 857 s from a clean clone of commit eb2a942, with no
other run on the machine. `make place` runs the flow to
placement, and `make signoff` is the full rebuild (clock tree, routing, ECO,
threshold-voltage recovery, extraction, GDS and the views: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC), `signoff run` and the project's own
checks; it takes about four hours on 8 threads (rebuild 14 continued: 1.0 h to the gate to detailed routing, then about 2.6 h of stages to the end of its checks, beside another 8-thread run). `make leakage RUN=NAME` runs
the power check before and after the recovery and writes the tables of the
leakage record. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv.
