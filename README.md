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

The block is **not signed off**. No `make signoff` of the current flow has
reached `signoff run`: run rebuild 13, a clean-checkout `make signoff` of
commit 86b8638, was cut by the end of the session after the ECO, the threshold-
voltage recovery, extraction and GDS, while it wrote the views. The latest full
`signoff run` is still run signoff 2 (runs/signoff_run2.rst), of the flow at
commits 413908e to 6b343ec, which ended in SIGNOFF FAIL on IR, setup and hold
slack and slew. On rebuild 13's databases, the sign-off IR check now passes
(run ir 3), and its timing checks on the database of the first ECO round pass
setup (+7.6 ps at SS) and hold (+3.6 ps at FF) in both modes at every corner,
with one slew miss left, and its clocks check fails on clock slew at TT (86.0
ps against 60 ps on 46 register clock pins, run signoff 4). The routed designed
tree misses the clock targets (363.0 ps latest insertion against 350). The tree
balanced on the register arrivals, which main now builds (commit cda0332 and
later), meets every clock target at the clock stage but has not been routed.
The table gives the specification's targets against the latest figure of each,
with its run and commit; runs/runs.rst lists every run, and runs/signoff.csv is
still the figure record of run signoff 2.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` (every commit since c6a7515) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C), 909 ps, placed | met before the tree | +0.7 ps | rebuild 13 (86b8638) |
| setup at SS, routed | 0 | -25.1 ps extracted, +7.6 ps after ECO round 1 (flow); +7.6 ps at SS in both modes after ECO round 1 (sign-off check) | rebuild 13; signoff 4 (86b8638) |
| hold at FF, routed | 0 | -15.0 ps extracted, +3.6 ps after ECO round 1 (flow); +3.6 ps at FF in both modes after ECO round 1 (sign-off check) | rebuild 13; signoff 4 |
| slew | 320 ps | 4 pins over after routing, 1 after ECO round 1 (337.3 ps); one pin at every corner after ECO round 1, line_buffer/place6222/A at 337.3 ps at SS (sign-off check) | rebuild 13; signoff 4 |
| routing | no marker | 0 after routing and after ECO round 1 | rebuild 13 |
| DRC beyond the rules stock blocks break | none | 0 on 100 of 496 windows | signoff 2 (6b343ec) |
| LVS (metal and vias to every pin) | clean | clean | signoff 2 |
| clock insertion delay, latest | at most 350 ps | 363.0 ps at SS, designed tree routed and extracted; 301.1 ps at the clock stage of the balanced tree | rebuild 13 after ECO round 1, scripts/clock_report.tcl; cts head 2 (cda0332) |
| clock skew | within 80 ps | 102.3 ps at SS (routed); balanced tree 48.0 ps at the clock stage | rebuild 13; cts head 2 |
| registers from their mean arrival | within 25 ps | 60.9 ps at SS, 56.9 ps at FF (routed); balanced tree 24.6 ps and 20.3 ps at the clock stage | rebuild 13; cts head 2 |
| SRAM clock lead | 0 to 30 ps | 16.3 to 38.1 ps at SS (routed); balanced tree 13.4 to 20.4 ps | rebuild 13; cts head 2 |
| clock slew at register pins, TT | 60 ps | 86.0 ps, 46 of 8,873 pins over (sign-off clocks check; port skew passes) | signoff 4 (86b8638) |
| clk_ctl mean against clk_pix mean | within 30 ps | 15.6 ps at SS (routed); balanced tree 3.4 ps | rebuild 13; cts head 2 |
| static IR drop per rail | at most 3% | VDD 2.87%, VSS 2.80% (sign-off check, routed database) | ir 3 (86b8638) |
| power, sustained workload, TT | recorded | 61.36 mW after the recovery (61.90 mW before) | power check on rebuild 13's databases (86b8638) |
| SLVT share of placed cells | at most 35% | 28.6% before and 1.3% after the recovery | vt 8 in rebuild 13 (86b8638), scripts/vt_mix.py on 6_final.def |
| RVT share of placed cells | at least 30% | 62.7% before and 93.5% after the recovery | vt 8 in rebuild 13 |
| standard-cell leakage at TT, sustained workload | recorded | 215.0 uW before, 54.6 uW after the recovery (doc/leakage.rst) | vt 8 in rebuild 13 (86b8638), power check on 6_eco and 6_final |
| starting utilization | 54% | 54.0% (54.9% placed, 56.3% routed) | signoff 2, rebuild 13 |
| line and branch coverage | at least 90% | 99.2% and 98.1% | signoff 2 |
| cells | about 48,000 | 48,933 (51,650 with buffers and ties) | runs/first_synthesis.rst |

The clock figures of the project's script and of the sign-off clocks check
differ by design. scripts/clock_report.tcl takes the late arrival, with the
5% late derate, at every register clock pin of both clocks and at the eight
SRAM clock pins, and reports the latest of them as the insertion delay and the
latest less the earliest as the skew. The sign-off clocks check takes register
clock pins only, each at the midpoint of its early and late arrival, and
reports the mean over a clock's registers as its latency and their range as
its skew. In run signoff 2 that gave 418 ps and 78.8 ps against the script's
493.9 ps and 87.9 ps, whose skew also counts SRAM pins up to 41.7 ps early.
The specification's limits are held to the script, the stricter measure.

## Status

Closed:
- specification, interface document, integration notes and review table (doc/)
- bit-exact reference model with its self-test (model/)
- full RTL at `DISPARITY_CANDIDATES` = 7, chosen by the first synthesis, and
  frozen at commit b67291c with the outline derived from it: core
  303.4 x 153.4 um, die 307.7 x 157.7 um (doc/specification.rst, section 8.1)
- self-checking testbench: all twelve runs pass on the RTL, the synthesised
  and the final netlist; line and branch coverage above 90%; mutants 96.7%,
  and 100% in control logic
- constraints by mode; the clocks, sdc, constrained, exceptions, corners and
  parasitics checks pass on the routed design in both modes (signoff 2)
- the final netlist, with its cloned clock gates and scan chains, proved equal
  to the synthesised one (equiv, rtl, structure, crossings, signoff 2)
- routed ECO: each extraction runs in a session of its own, and a round
  reroutes only the nets that repair changed (runs/eco_reroute.rst). On the
  designed tree, one round took the extracted design from -25.1 ps setup,
  -15.0 ps hold and 4 slew misses to +7.6 ps, +3.6 ps and one, rerouting
  1,291 nets with no marker (rebuild 13, runs/rebuild13.rst)
- static IR drop: with the table macros' own straps the sign-off IR check
  passes on the routed database, VDD 2.87% and VSS 2.80% (run ir 3)
- the enable of the gate clones gets a buffer tree by location at the clock
  stage, which took the clock stage from -42.1 ps to -9.6 ps on one placement
  (run cts enable 1); tree nets are named apart from their buffers, and the
  clock stage stops on any net named as an instance (runs/flow_checks.rst)
- the threshold-voltage recovery stage (flow/vt_recovery.tcl) is in make's
  chain; on the routed database of eco 2 it raised 19,344 cells with setup
  and hold held, no wire changed, and the swap list repeated exactly (runs vt
  6 and 7)
- the project's own checks: four-state reset, scan flush of all eight chains
  of the final netlist, Vt mix and utilization pass on run signoff 2
- layout pictures by make targets: placement by unit, routing without power
  and fill, and the clock tree (runs/runs.rst, section 2)

Open (signoff/pending lists each miss with its figure):
- one uninterrupted `make signoff` of the current flow to `signoff run`;
  rebuild 13 was cut while it wrote the views, and main has since changed
  the tree, so the next full run is of main
- the clock tree: routed and extracted, the designed tree of rebuild 13 gives
  363.0 ps latest insertion, 102.3 ps skew, 60.9 ps register spread and an
  SRAM lead of up to 38.1 ps at SS, against 322.5, 82.0, 41.5 and 19.2 ps at
  its clock stage; why the spread grows by half from the clock stage to the
  routed design was not traced. The tree balanced on the register arrivals
  (runs cts 12 to 17 and cts head 1 and 2, runs/cts_tree_design.rst) meets
  every clock target at the clock stage and has not been routed. The trees
  tried so far are the stock tree (signoff 2), the designed tree with the
  trunk left free on M4 to M7 (routes 7 and 8), the designed tree with the
  trunk on M6 and M7 (rebuild 13) and the balanced tree
- slew: one pin (line_buffer/place6222/A, 337.3 ps at SS against 320 ps) is
  left after all three ECO rounds (rebuild 13), which did not repair it; setup
  and hold pass the sign-off checks after round 1 (run signoff 4), not yet in
  a full run
- clock slew at the register pins: 46 pins over 60 ps at TT after routing
  (signoff 4); the worst pin reads 74.1 ps at SS on the clock stage's
  estimate and 99.0 ps extracted, and only 2 ps of that comes from the
  estimate's layer (run clock slew 1), so the leaf drivers need a slew
  target of about 52 ps at SS on the estimate, in place of 80 ps; most leaf
  groups of up to 32 registers cannot reach it with the sizes offered, and
  the clock stage crashed when it was tried (run cts head 3)
- the sign-off checks after the threshold-voltage recovery: it ran on
  rebuild 13's ECO result (run vt 8: setup 7.6 to 5.0 ps, hold 5.0 ps and
  shift hold 8.3 ps held, no wire changed, scripts/vt_mix.py passes with SLVT
  1.3% and RVT 93.5%), and the leakage record (doc/leakage.rst) holds its
  figures, but `signoff run` did not reach the recovered database
- synthesis does not repeat: two runs of flow/synth.tcl on the same inputs
  put 13 buffers on the line-buffer copy slots in a different order, so the
  instance names and the placement differ between clean runs (runs rebuild
  11 and 12), and every later figure with them
- the placer puts the disparity unit in the west half and the gain grid in the
  south-east, where section 8.3 of the specification plans the disparity
  trees in the east half; the unit regions are not held by any placement
  constraint
- release 1.0 has not been made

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
utilization check and `signoff run --early` on the placed database side by
side (runs/ci_time.rst). The parallel order took 938 s from a clean clone of
commit 834a658 with an empty build folder, run at low priority beside an
8-thread flow run, and CI took 924 s on the landing of commit a0643dc. `make place` runs the flow to
placement, and `make signoff` is the full rebuild (clock tree, routing, ECO,
threshold-voltage recovery, extraction, GDS and the views: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC), `signoff run` and the project's own
checks; it takes about three hours on 8 threads. `make leakage RUN=NAME` runs
the power check before and after the recovery and writes the tables of the
leakage record. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv.
