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

The block is **not signed off**. The latest full `signoff run` of the routed
design is still run signoff 2 (runs/signoff_run2.rst), of the flow at commits
413908e to 6b343ec. It ended in SIGNOFF FAIL: 24 checks pass, routing, DRC and
LVS among them, and IR, setup and hold slack and slew fail. Since then the
routed ECO has been mended, the table macros have their own power straps, and
the clock tree is built by the flow's own script, but no full run of these
changes has been made. The table gives the specification's targets against the
latest figure of each, with its run; runs/runs.rst lists every run, and
runs/signoff.csv is the figure record that `make signoff SIGNOFF_ARGS=--record`
wrote in run signoff 2.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` (every commit since c6a7515) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C), 909 ps, placed, with a 25 ps SRAM clock lead | met before the tree | +2.0 ps | placement of route 6 (2910df8) |
| setup at SS, routed | 0 | -62.1 ps in signoff 2; +8.3 ps after one round of the mended ECO on a rebuild of that flow | signoff 2 (6b343ec); eco 2 and signoff 3, timing checks only (5de04d1) |
| hold at FF, routed | 0 | -13.6 ps in signoff 2; +3.7 ps after the ECO round | signoff 2; eco 2 and signoff 3 |
| slew | 320 ps | 48 pins over at SS in signoff 2; none after the ECO round | signoff 2; eco 2 and signoff 3 |
| routing | no marker | 0, and 0 after the ECO round | route 5, signoff 2; eco 2 |
| DRC beyond the rules stock blocks break | none | 0 on 100 of 496 windows | signoff 2 |
| LVS (metal and vias to every pin) | clean | clean | signoff 2 |
| clock insertion delay, latest | at most 350 ps | 493.9 ps at SS (stock tree, routed); designed tree 330.7 ps at SS on global routes with the trunk on M6 and M7 | signoff 2; grt clock 12 (f73191a with the M6 to M7 clock range) |
| clock skew | within 80 ps | 87.9 ps at SS (routed); designed tree 62.2 ps | signoff 2; grt clock 12 |
| registers from their mean arrival | within 25 ps | 46.2 ps at SS (routed); designed tree 32.6 ps | signoff 2; grt clock 12 |
| SRAM clock lead | 0 to 30 ps | 10.1 to 41.7 ps at SS (routed); designed tree 14.4 to 23.5 ps | signoff 2; grt clock 12 |
| clk_ctl mean against clk_pix mean | within 30 ps | 10.9 ps at SS (routed); designed tree 6.4 ps | signoff 2; grt clock 12 |
| static IR drop per rail | at most 3% | VDD 2.59%, VSS 3.85% (sign-off); VDD 2.15%, VSS 2.43% with the table macro straps (own analysis, estimate) | signoff 2; ir 2 (1f3188a) |
| power, sustained workload, TT | recorded | 69.7 mW (SRAM 44.9, clock 14.8) | signoff 2 |
| SLVT share of placed cells | at most 35% | 30.8% in signoff 2; 3.6% after the recovery on the routed database of eco 2 | signoff 2, vt 6, scripts/vt_mix.py |
| RVT share of placed cells | at least 30% | 61.1% in signoff 2; 91.2% after the recovery | signoff 2, vt 6, scripts/vt_mix.py |
| standard-cell leakage at TT, sustained workload | recorded | 336.4 uW before, 177.4 uW after the recovery (doc/leakage.rst) | vt 6 (1f12949), power check on 6_eco and 6_final |
| starting utilization | 54% | 54.0% (56.8% routed) | signoff 2, scripts/utilization.py |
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
  parasitics checks pass on the routed design in both modes
- the final netlist, with its cloned clock gates and scan chains, proved equal
  to the synthesised one (equiv, rtl, structure, crossings)
- routed ECO: each extraction runs in a session of its own, and a round
  reroutes only the nets that repair changed (runs/eco_reroute.rst); one round
  took the routed design of the earlier flow from -53.0 ps setup, -5.6 ps hold
  and 41 slew misses to +8.3 ps, +3.7 ps and none, with no routing marker
- the project's own checks: four-state reset, scan flush of all eight chains
  of the final netlist, Vt mix and utilization pass on run signoff 2
- layout pictures by make targets: placement by unit, routing without power
  and fill, and the clock tree (runs/runs.rst, section 2)

Open (signoff/pending lists each miss with its figure):
- one full `make signoff` of the current flow, which has not been run; every
  routed figure above comes from the earlier flow, and the run of the current
  commit (route 10) reached the first repair round at global route
- the clock tree: the designed tree (trunk, H-tree, taps, gate clones driving
  their registers, runs/cts_tree_design.rst) meets 350 ps and 80 ps on global
  routes once the clock layer range keeps the trunk and the H-tree on M6 and
  M7 (runs/route_clock_layers.rst), but its register spread of 32.6 ps there,
  and 44.7 ps at the clock stage of the current placement (route 10), misses
  the 25 ps budget, and it has not been through repair, detailed routing and
  extraction; left free on M4 to M7, the router put the trunk on M4 and M5 and
  the tree missed by far (runs route 7 and 8)
- hold repair at global route: with the designed tree's spread, thousands of
  scan paths needed delay cells and the repair did not end on the global
  routes (route 8), while on placement estimates it cost 80 ps of setup
  (route 9); the flow now repairs hold there with a 10 ps margin and leaves
  the rest to the routed ECO, which has not been run on this tree
- setup, hold and slew after routing: closed by the ECO on the earlier flow,
  not yet on the current one
- VSS static drop: the table macro straps bring it to 2.43% in the project's
  own analysis (runs/floorplan_ir.rst), not yet in the sign-off check
- the threshold-voltage recovery (flow/vt_recovery.tcl, runs/vt_recovery.rst)
  is in make's chain between the ECO stage and the views; on the routed
  database of eco 2 it raised 19,344 cells with setup at +5.1 ps and hold
  unchanged in 20 minutes (run vt 6), but it has not yet run on the current
  flow's routed design, so the leakage record (doc/leakage.rst) holds the
  figures of the earlier flow
- the placer puts the disparity unit in the west half and the gain grid in the
  south-east, where section 8.3 of the specification plans the disparity
  trees in the east half; the unit regions are not held by any placement
  constraint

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
side (runs/ci_time.rst). The last landing's CI took 1,182 s in the earlier
serial order. The parallel order took 938 s from a clean clone of commit
834a658 with an empty build folder, run at low priority beside an 8-thread
flow run, so on an idle machine it should take less. `make place` runs the flow to
placement, and `make signoff` is the full rebuild (clock tree, routing, ECO,
threshold-voltage recovery, extraction, GDS and the views: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC), `signoff run` and the project's own
checks; it takes about three hours on 8 threads. `make leakage RUN=NAME` runs
the power check before and after the recovery and writes the tables of the
leakage record. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv.
