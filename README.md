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

Commit 92b2b86 is **signed off** by the signoff command, with three of the
project's own clock limits open: rebuild 20, a clean-checkout `make signoff
SIGNOFF_ARGS=--record` of that commit, ran every stage in one make (3 h 27
min) and ended in SIGNOFF PASS with 28 checks passed (setup +5.0 ps at SS and
hold +2.6 ps at FF in both modes, static IR drop VDD 1.63% and VSS 2.86%,
clock slew 48.4 ps at TT, no DRC marker outside the rules that stock blocks
break). runs/signoff.csv is its record. The three clock limits of the
specification that the signoff command does not measure stay **open**: the
project's clock script gives, on the extracted final database at SS, a skew of
88.8 ps over registers and macros (limit 80), registers up to 46.0 ps from
their mean (limit 25) and SRAM clock pins up to 41.5 ps ahead of it (limit
30), so `make signoff` exits with an error after the sign-off's PASS. Each
stands in signoff/pending with its cause and at least three recorded tree
designs. The scan flush, four-state reset, Vt mix, utilization and insertion
delay (345.7 ps against 350) checks pass. runs/rebuild20_21.rst holds the
run, and runs/runs.rst every run.

Release 1.0 is commit 42e0ef1, made with open items before this closure
(runs/release_1_0.rst); its release run, rebuild 16, ended in SIGNOFF FAIL on
static IR drop on VDD (3.44%) and five V1.S.2 DRC markers. Placing the clock
taps at the power grid's VDD via stacks (rebuild 17, commit c045a88) brought
VDD to 1.42%. Each V1.S.2 marker paired a router V1 on a clock tap net with
the V1 that a clock gate's own CLK pin carries, 18.4 to 20.6 nm apart corner
to corner, where the kit's router rules give 18 nm and the deck wants 23 nm;
commit 61b8ca9 gives the router 23 nm between V1 cuts before every detailed
route (runs/drc_v1_spacing.rst), and rebuild 20 is its first full run to reach
sign-off. Rebuild 18 (commit 6858cbb, before the V1 rule) had ended in
SIGNOFF OPEN on two V1.S.2 markers under the pending row it carried, and
rebuild 19 (61b8ca9) was cut off by the machine's shutdown before sign-off
(runs/rebuild18_19.rst).

The table gives the specification's targets against the figures of the
signed-off run, rebuild 20 of commit 92b2b86, unless a row names another run.

| target | limit | measured | run (commit) |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` (every commit since c6a7515; rebuild 20, on the RTL, synthesised and final netlists) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload`, rebuild 20 |
| setup at SS (0.63 V, 100 C), 909 ps, placed | met before the tree | +0.7 ps | rebuild 20 (92b2b86) |
| setup at SS, routed | 0 | -24.7 ps extracted, +5.7 ps after ECO round 1, +5.0 ps after the recovery (flow); +5.0 ps (sign-off slack check, both modes) | rebuild 20 |
| hold at FF, routed | 0 | -6.8 ps extracted, +2.6 ps after ECO round 1 and after the recovery; +2.6 ps (sign-off, both modes) | rebuild 20 |
| slew | 320 ps | 0 pins over; worst 303 ps at SS (sign-off electrical check) | rebuild 20 |
| routing | no marker | 0 after routing and after ECO round 1; sign-off routing check passes | rebuild 20 |
| DRC beyond the rules stock blocks break | none | 0 on the deck's 100 windows (sign-off drc check), and 0 on 292 of the 496 windows with two more draws (run drc seeds); 5 V1.S.2 in rebuild 16, before the V1 rule | rebuild 20; rebuild 16 (42e0ef1) |
| LVS (metal and vias to every pin) | clean | clean | rebuild 20 |
| clock insertion delay, latest | at most 350 ps | 345.7 ps at SS, 260.2 ps at FF (scripts/clock_report.tcl, extracted final database) | rebuild 20 |
| clock skew | within 80 ps | **88.8 ps at SS (open)**, 78.3 ps at FF; best 81.7 ps at SS | rebuild 20; rebuild 16 |
| registers from their mean arrival | within 25 ps | **46.0 ps at SS (open)**, 40.3 ps at FF; best 41.1 ps at SS | rebuild 20; rebuild 16 |
| SRAM clock lead | 0 to 30 ps | **18.0 to 41.5 ps at SS (open)**, 17.0 to 36.6 ps at FF; best 30.8 ps at SS | rebuild 20; rebuild 17 (c045a88) |
| clock slew at register pins, TT | 60 ps | 48.4 ps, 0 of 8,873 pins over (sign-off clocks check; port skew 44.1 ps against 45.45 ps) | rebuild 20 |
| clk_ctl mean against clk_pix mean | within 30 ps | 8.5 ps at SS, 24.0 ps at FF | rebuild 20 |
| static IR drop per rail | at most 3% | VDD 1.63% at clk_pix_tap_41, VSS 2.86% at clk_pix_tap_23 (sign-off ir check) | rebuild 20 |
| power, sustained workload, TT | recorded | 62.76 mW (sign-off power check, final database) | rebuild 20 |
| SLVT share of placed cells | at most 35% | 29.0% before the recovery (flow) and 1.8% after it (scripts/vt_mix.py) | rebuild 20 |
| RVT share of placed cells | at least 30% | 62.3% before and 92.8% after the recovery | rebuild 20 |
| standard-cell leakage at TT, sustained workload | recorded | 221.7 uW before, 60.4 uW after the recovery (doc/leakage.rst); the flow's Liberty figure in rebuild 20, 302.1 and 89.2 uW | rebuild 16, `make leakage`; rebuild 20 |
| starting utilization | 54% | 54.0% (floorplan); cell area 8,314.7 um2 final | rebuild 20 |
| line and branch coverage | at least 90% | 99.2% and 98.1% | rebuild 20 |
| cells | about 48,000 | 48,699 logic cells (51,650 with buffers and ties) | rebuild 20 |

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
- sign-off: one uninterrupted `make signoff SIGNOFF_ARGS=--record` of commit
  92b2b86 from a clean checkout (rebuild 20) gave SIGNOFF PASS, 28 checks
  passed; runs/signoff.csv is its record
- specification, interface document, integration notes and review table (doc/)
- bit-exact reference model with its self-test (model/)
- full RTL at `DISPARITY_CANDIDATES` = 7, chosen by the first synthesis, and
  frozen at commit b67291c with the outline derived from it: core
  303.4 x 153.4 um, die 307.7 x 157.7 um (doc/specification.rst, section 8.1)
- self-checking testbench: all twelve runs pass on the RTL, the synthesised
  and the final netlist; line and branch coverage and mutants pass (rebuild
  20)
- constraints by mode; the clocks, sdc, constrained, exceptions, corners and
  parasitics checks pass on the routed design in both modes (rebuild 20)
- the final netlist, with its cloned clock gates, enable trees and scan
  chains, proved equal to the synthesised one (equiv, rtl, structure,
  crossings, rebuild 20)
- setup and hold after the routed ECO and the threshold-voltage recovery:
  every slack item of the sign-off passes, +5.0 ps at SS and +2.6 ps at FF
  (rebuild 20). The ECO and the recovery read the parasitics before the SDC,
  as the sign-off does (run sdc order 1)
- DRC: the V1.S.2 markers of rebuilds 16 to 18 came from 18 nm between V1
  cuts in the kit's router rules against the deck's 23 nm; with 23 nm given to
  the router (commit 61b8ca9, `make check-router-rules`), rebuild 20 passes
  the drc check with no marker outside the rules that stock blocks break
- static IR drop: VDD 1.63% and VSS 2.86% (rebuild 20), with the clock taps at
  the power grid's VDD via stacks
- clock slew at the register pins and port skew: the sign-off clocks check
  passes (48.4 ps at TT, port skew 44.1 ps against 45.45 ps, rebuild 20)
- clock insertion delay: 345.7 ps at SS against 350 on the extracted final
  database (rebuild 20; 361.5 ps in rebuild 17, whose row is removed)
- slew and capacitance: no pin over after one routed ECO round (rebuild 20).
  The routed ECO also buffers, half way from its driver, any load still over
  the limit on the extracted parasitics (flow/lib/eco_slew.tcl, `make
  check-eco-slew` for its report parser), and stops when a round repeats the
  last
- routed ECO: each extraction runs in a session of its own, and a round
  reroutes only the nets that repair changed (runs/eco_reroute.rst); on
  rebuild 20 one round took -24.7 ps, -6.8 ps and 3 slew misses to +5.7 ps,
  +2.6 ps and none, routing 1,520 nets in 1,845 s with 0 markers
- the threshold-voltage recovery (flow/vt_recovery.tcl) in make's chain: on
  rebuild 20 it raised 19,631 cells with no wire changed (SLVT 29.0% to 1.8%,
  RVT 62.3% to 92.8%), shift-mode hold kept at every endpoint; the leakage
  record (doc/leakage.rst) holds rebuild 16's figures
- the project's own checks: four-state reset, scan flush of all eight chains,
  Vt mix and utilization pass (rebuild 20)
- release 1.0 (commit 42e0ef1, not signed off; runs/release_1_0.rst)
- layout pictures by make targets, from rebuild 20: placement by unit,
  routing without power and fill, and the clock tree (runs/runs.rst,
  section 2)

Open (signoff/pending lists each miss of the project's own checks in rebuild
20, with its figure, cause and attempts):
- clock skew and register spread (clock_skew): 88.8 ps at SS against 80 and
  46.0 ps against 25 on the extracted final database of rebuild 20; the best
  figures were 81.7 ps and 41.1 ps (rebuild 16). A clock-gate clone drives its
  enable group wherever the placer put its registers, up to 24 registers over
  26 x 29 um (run late 1), and routing adds 13 to 22 ps of spread after the
  clock stage (rebuilds 20 and 21). Five tree designs were run: designed tree
  (rebuild 13), balanced tree (14), balanced tree with 52 ps leaf drivers
  (16), the same with the tree's buffers at the VDD via stacks (17, 18, 20).
  The figures move with the netlist that synthesis hands the placer: up to
  15 ps of latest insertion and 10 ps of spread between clean runs of one flow
- SRAM clock lead (clock_sram_early): 41.5 ps at SS against 30 (rebuild 20),
  best 30.8 ps at SS and 32.1 ps at FF (rebuild 17). The tree is balanced at
  the clock stage on estimated wires; on routed wires the SRAM branches arrive
  earlier while the register mean stays put (the flow's figures at SS in
  rebuild 20: mean 278.8 ps at the clock stage and 278.0 ps final, lead
  18.7 ps and 32.4 ps)
- synthesis does not repeat: the passes after ABC in one Yosys process put
  the buffers between the line buffer's copy-slot aliases in another order
  from run to run, so the instance names and the placement differ between
  clean runs (runs/rebuild18_19.rst, section 3). Running those passes in a
  second process gives one netlist, on two machines (branch synth-repeat), but
  its full run, rebuild 21, failed the sign-off clock slew at TT (71.16 ps
  against 60 at one gain-grid leaf gate whose 22 registers spread over
  22 x 25 um), so the branch is not on main
- the leaf clock gates are not sized for their group's spread: rebuild 21's
  slew miss shows that a placement can put a group far enough from its gate
  to break the 60 ps clock slew, which the flow does not repair
- VSS drop is 2.86% against 3% (rebuild 20), at a tap whose VSS stack sits
  5.4 um away: a thin margin
- the mutants check of rebuild 20 lists mutant 10 (`corrector.even_low[2]`
  stuck at 1) as a survivor, because the command's proof of it gave an empty
  log on that build; run ci 6 proved it equivalent, and it is equivalent by
  reasoning (runs/rebuild20_21.rst, section 6), so no test can catch it and
  none was added
- the routed ECO's detailed route: in rebuilds 15 and 17 it stopped with
  DRT-1231 on a scan-enable pin of a gain-grid flop that the round had not
  touched; the cause of the stop was not found. The flow runs another round,
  in a session of its own, while markers are left, and routes every wire
  again after a second stop (commit 71938c9). Rebuilds 18 to 21 each ended
  their rounds with 0 markers and no stop, so the fall-backs have run only
  against stand-ins (`make check-eco-route`, `make check-eco-rounds`)
- the sign-off drc check reads 100 of the die's 496 windows a run; with two
  more draws on rebuild 20 (run drc seeds), 292 windows were read, and 204
  were not
- the placer puts the disparity unit in the west half and the gain grid in the
  south-east, where section 8.3 of the specification plans the disparity
  trees in the east half; the unit regions are not held by any placement
  constraint

Figures in this README come from commit 92b2b86 (rebuild 20, the signed-off
run) unless they name another run: 42e0ef1 (rebuild 16, the release run),
c045a88 (rebuild 17), 6858cbb (rebuild 18), 61b8ca9 (rebuild 19 and runs v1
rule 1 and 2), 55f6028 (rebuild 21, branch synth-repeat-run), and eb2a942,
297563d, cee4668, 67ce36f and 841babe (CI time); the README itself is of the commit
that holds it.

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
cases, the ECO route's retry and round loop against stand-ins, the router's V1
rule and `signoff run --early` on the placed database side by side
(runs/ci_time.rst). The parallel order took 938 s from a clean clone of
commit 834a658 with an empty build folder, run at low priority beside an
8-thread flow run, and CI took 924 s on the landing of commit a0643dc. `.ci/run`
with an empty HOME took 857 s from a clean clone of commit eb2a942, with no
other run on the machine, 1,064 s from a clean clone of commit 297563d at
the lowest priority beside two flow runs (run ci 4), 798 s from a clean
clone of commit cee4668 alone (run ci 5), 760 s from a clean clone of
commit 67ce36f beside two flow runs on a newly booted machine (run ci 6), and
960 s from a clean clone of commit 841babe alone (run ci 7). `make place` runs the flow to
placement, and `make signoff` is the full rebuild (clock tree, routing, ECO,
threshold-voltage recovery, extraction, GDS and the views: GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC), `signoff run` and the project's own
checks; it took 3 h 27 min on 8 threads in rebuild 20, beside another
8-thread run. It exits with an error while any of the project's own checks
misses, as the clock script does in rebuild 20, after the sign-off's own
verdict. `make leakage RUN=NAME` runs
the power check before and after the recovery and writes the tables of the
leakage record. `make signoff SIGNOFF_ARGS=--record` also renews
runs/signoff.csv.
