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

The block is **not signed off**. Release 1.0 is commit 42e0ef1, made with
open items (runs/release_1_0.rst). Its release run, rebuild 16, a
clean-checkout `make signoff SIGNOFF_ARGS=--record` of that commit, ran every
stage in one make (3 h 7 min) and ended in SIGNOFF FAIL with 25 checks
passed. Every slack item passed (setup +4.8 ps at SS, hold +3.9 ps at FF, both
modes), but the slack and record checks failed on the pending rows that the
commit carried from before the run, since nothing failed under them. The open
items were static IR drop on VDD (3.44% against 3%, at a clock tap at a row
end beside the gain-grid SRAM) and five V1.S.2 DRC markers on clock tap nets.
The project's own clock script missed the skew at SS (81.7 ps against 80),
the register spread (41.1 ps against 25) and the SRAM clock lead (33.6 ps
against 30); the scan flush, four-state reset, Vt mix and utilization checks
passed.

Rebuild 17, the same of commit c045a88, which places the clock taps at the
power grid's via stacks, passed the static drop on both rails (VDD 1.42%,
VSS 2.76%) and left one V1.S.2 marker; its clock tree missed the insertion
target (361.5 ps at SS against 350). Rebuild 18, the same of commit 6858cbb,
with the routed ECO's round loop, ended in SIGNOFF OPEN: 27 checks passed and
the one miss, two V1.S.2 markers, stood under the pending row that the commit
carried (setup +3.6 ps at SS, hold +4.4 ps at FF, VDD 1.63%, VSS 2.86%).
runs/rebuild16_17.rst and runs/rebuild18_19.rst hold these runs, and
runs/runs.rst every run.

Each V1.S.2 marker pairs a router V1 on a clock tap net with the V1 that a
clock gate's own CLK pin carries, 18.4 to 20.6 nm apart corner to corner,
where the kit's router rules give 18 nm and the deck wants 23 nm. Commit
61b8ca9 gives the router 23 nm between V1 cuts before every detailed route
(runs/drc_v1_spacing.rst); two placements routed again with it, and the ECO
database of rebuild 19, had no V1 pair under 23 nm. Rebuild 19, the first
full run of that commit, was cut off by the machine's shutdown before its
sign-off step.

The table gives the specification's targets against the figures of the
release run, rebuild 16 of commit 42e0ef1, and, where the flow of main gave
another, rebuild 17 of commit c045a88.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` (every commit since c6a7515; rebuild 16, on the RTL, synthesised and final netlists) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C), 909 ps, placed | met before the tree | -13.6 ps | rebuild 16 (42e0ef1) |
| setup at SS, routed | 0 | -25.4 ps extracted, +8.0 ps after ECO round 1, +5.1 ps after the recovery (flow); +4.8 ps (sign-off slack check, both modes) | rebuild 16 (42e0ef1) |
| hold at FF, routed | 0 | -5.2 ps extracted, +3.9 ps after ECO round 1 and after the recovery; +3.9 ps (sign-off, both modes) | rebuild 16 |
| slew | 320 ps | 0 pins over; worst 302 ps at SS (sign-off electrical check) | rebuild 16 |
| routing | no marker | 0 after routing and after ECO round 1; sign-off routing check passes | rebuild 16 |
| DRC beyond the rules stock blocks break | none | 5 (V1.S.2, on V1 vias of clock tap nets); 1 in rebuild 17 | rebuild 16 (42e0ef1); rebuild 17 (c045a88) |
| LVS (metal and vias to every pin) | clean | clean | rebuild 16 |
| clock insertion delay, latest | at most 350 ps | 331.6 ps at SS, 255.4 ps at FF (scripts/clock_report.tcl, extracted final database); 361.5 ps at SS in rebuild 17 | rebuild 16; rebuild 17 |
| clock skew | within 80 ps | 81.7 ps at SS, 75.4 ps at FF; 104.9 and 95.3 ps in rebuild 17 | rebuild 16; rebuild 17 |
| registers from their mean arrival | within 25 ps | 41.1 ps at SS, 43.0 ps at FF; 61.0 and 62.4 ps in rebuild 17 | rebuild 16; rebuild 17 |
| SRAM clock lead | 0 to 30 ps | 17.1 to 33.6 ps at SS, 21.0 to 32.3 ps at FF; up to 30.8 and 32.1 ps in rebuild 17 | rebuild 16; rebuild 17 |
| clock slew at register pins, TT | 60 ps | 45.1 ps, 0 of 8,873 pins over (sign-off clocks check; port skew 34.7 ps against 45.45 ps) | rebuild 16 |
| clk_ctl mean against clk_pix mean | within 30 ps | 2.5 ps at SS, 20.4 ps at FF | rebuild 16 |
| static IR drop per rail | at most 3% | VDD 3.44% at clk_pix_tap_24, VSS passes (sign-off check); VDD 1.42% and VSS 2.76% in rebuild 17 | rebuild 16; rebuild 17 |
| power, sustained workload, TT | recorded | 61.55 mW (sign-off power check, final database) | rebuild 16 |
| SLVT share of placed cells | at most 35% | 29.2% before and 1.6% after the recovery | rebuild 16, scripts/vt_mix.py |
| RVT share of placed cells | at least 30% | 62.2% before and 93.5% after the recovery | rebuild 16 |
| standard-cell leakage at TT, sustained workload | recorded | 221.7 uW before, 60.4 uW after the recovery (doc/leakage.rst) | rebuild 16, `make leakage` |
| starting utilization | 54% | 54.0% (floorplan); cell area 8,194.8 um2 final | rebuild 16 |
| line and branch coverage | at least 90% | 99.2% and 98.1% | rebuild 16 |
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
  and the final netlist; line and branch coverage and mutants pass (rebuild
  16)
- constraints by mode; the clocks, sdc, constrained, exceptions, corners and
  parasitics checks pass on the routed design in both modes (rebuild 16)
- the final netlist, with its cloned clock gates, enable trees and scan
  chains, proved equal to the synthesised one (equiv, rtl, structure,
  crossings, rebuild 16)
- setup and hold after the routed ECO and the threshold-voltage recovery:
  every slack item of the sign-off passes, +4.8 ps at SS and +3.9 ps at FF
  (rebuild 16). The ECO and the recovery read the parasitics before the SDC,
  as the sign-off does (run sdc order 1); the former gauze_pdc:slack row is
  removed
- one uninterrupted `make signoff SIGNOFF_ARGS=--record` of one commit:
  rebuilds 16 (42e0ef1) and 17 (c045a88) ran every stage; runs/signoff.csv
  is rebuild 16's record, the release's; the former gauze_pdc:record row is
  removed
- release 1.0 (commit 42e0ef1, not signed off; runs/release_1_0.rst)
- clock slew at the register pins and port skew: the sign-off clocks check
  passes (45.1 ps at TT, port skew 34.7 ps, rebuild 16)
- slew and capacitance: no pin over after one routed ECO round (rebuild 16).
  The routed ECO also buffers, half way from its driver, any load still over
  the limit on the extracted parasitics (flow/lib/eco_slew.tcl, `make
  check-eco-slew` for its report parser), and stops when a round repeats the
  last
- clock insertion delay in the release: 331.6 ps at SS on the extracted
  final database (rebuild 16); rebuild 17 misses it (open, below)
- routed ECO: each extraction runs in a session of its own, and a round
  reroutes only the nets that repair changed (runs/eco_reroute.rst); on
  rebuild 16 one round took -25.4 ps, -5.2 ps and 8 slew misses to +8.0 ps,
  +3.9 ps and none with 0 markers
- the threshold-voltage recovery (flow/vt_recovery.tcl) in make's chain: on
  rebuild 16 it raised 19,687 cells with no wire changed (SLVT 29.2% to 1.6%,
  RVT 62.2% to 93.5%), shift-mode hold kept at every endpoint; the leakage
  record (doc/leakage.rst) holds rebuild 16's figures
- the project's own checks: four-state reset, scan flush of all eight chains,
  Vt mix and utilization pass (rebuild 16)
- layout pictures by make targets, from rebuild 16: placement by unit,
  routing without power and fill, and the clock tree (runs/runs.rst,
  section 2)

Open (signoff/pending lists each miss of main's flow, rebuild 17, with its
figure and attempts):
- DRC: V1.S.2 markers on clock tap nets (5 in rebuild 16, 1 in rebuild 17,
  2 in rebuild 18) come from 18 nm between V1 cuts in the router's rules; the
  router now keeps 23 nm (commit 61b8ca9), not yet in a full run that
  reached sign-off
- the clock tree: with its buffers at the via stacks (rebuild 17) the latest
  register pin is 361.5 ps at SS against 350 (clock_insertion), the skew
  104.9 ps against 80 and the register spread 61.0 ps against 25
  (clock_skew), against 331.6, 81.7 and 41.1 ps without the move (rebuild
  16). In rebuild 17 the 15 latest register pins all hang on one leaf gate
  whose 24 registers spread over 26 x 29 um (run late 1); whether the move or
  the placement caused that was not found, since the two runs' netlists
  differ too
- SRAM clock lead: up to 32.1 ps against 30 (clock_sram_early)
- static IR drop: passes with the taps at the VDD stacks (rebuild 17), but
  VSS, whose stacks sit 5.4 um away, is now at 2.76% against 3%; the release
  misses it on VDD (3.44%)
- the routed ECO's detailed route: in rebuilds 15 and 17 it stopped with
  DRT-1231 on a scan-enable pin of a gain-grid flop that the round had not
  touched; the cause of the stop was not found. The flow runs another round,
  in a session of its own, while markers are left, and routes every wire
  again after a second stop (commit 71938c9). Rebuild 18 needed one round and
  rebuild 19 two, each ending with 0 markers and no stop, so the fall-backs
  have run only against stand-ins (`make check-eco-route`, `make
  check-eco-rounds`)
- a commit's pending rows must be exactly the misses of its own run, so the
  rows written before a run can fail it (rebuilds 16 and 17)
- synthesis does not repeat: the passes after ABC in one Yosys process put
  the buffers between the line buffer's copy-slot aliases in another order
  from run to run, so the instance names and the placement differ between
  clean runs, and the clock figures move with them by up to 15 ps of latest
  insertion (runs/rebuild18_19.rst, section 2). Running those passes in a
  second process gave one netlist in four runs (branch synth-repeat), not yet
  on main
- the placer puts the disparity unit in the west half and the gain grid in the
  south-east, where section 8.3 of the specification plans the disparity
  trees in the east half; the unit regions are not held by any placement
  constraint

Figures in this README come from commit 42e0ef1 (rebuild 16, the release
run) unless they name another run: c045a88 (rebuild 17), 6858cbb (rebuild
18), 61b8ca9 (rebuild 19 and runs v1 rule 1 and 2), and eb2a942, 297563d and
cee4668 (CI time); the README itself is of the commit that holds it.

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
cases, the ECO route's retry and round loop against stand-ins and `signoff
run --early` on the placed database side by side (runs/ci_time.rst). The parallel order took 938 s from a clean clone of
commit 834a658 with an empty build folder, run at low priority beside an
8-thread flow run, and CI took 924 s on the landing of commit a0643dc. `.ci/run`
with an empty HOME took 857 s from a clean clone of commit eb2a942, with no
other run on the machine, 1,064 s from a clean clone of commit 297563d at
the lowest priority beside two flow runs (run ci 4), and 798 s from a clean
clone of commit cee4668 alone (run ci 5). `make place` runs the flow to
placement, and `make signoff` is the full rebuild (clock tree, routing, ECO,
threshold-voltage recovery, extraction, GDS and the views: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC), `signoff run` and the project's own
checks; it took 3 h 7 min on 8 threads in rebuild 16, beside another
8-thread run. `make leakage RUN=NAME` runs
the power check before and after the recovery and writes the tables of the
leakage record. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv.
