# gauze_pdc

gauze_pdc is the phase-detection pixel correction and 2x1 on-chip-lens
remosaic block of a phone camera ISP. It takes a RAW10 Bayer stream of up to
8,192 x 6,144 pixels at two pixels per clock and corrects the sparse pairs of
green pixels that share one lens. Flat areas get a gain correction and edges
a directional same-colour interpolation, and the pair sum is blended in by
the confidence of a disparity search. The stream leaves two line periods plus
37 clocks after it enters. The block is one flat hard macro in ASAP7 for
1.1 GHz with eight SRAM macros, configured over AXI4-Lite, and the
application processor places it twice (main and ultra-wide camera).

<img src="runs/gauze_pdc_place.png" width="640" alt="placed layout, one colour per unit">

## 1 Release

Release 1.6 is commit 648e4d4, and it is signed off. Its release run,
rebuild 44, was one `make signoff SIGNOFF_ARGS=--release` of that commit
from a clean clone on 8 threads (2 h 17 min). It ended in **SIGNOFF PASS
gauze_pdc: 29 passed** with the release bars, every check of the project's
own passed, and signoff/pending is empty. Its record check compared the
figures with runs/signoff.csv, which rebuild 43 wrote: a clean clone of
commit 2b3a698, whose flow inputs are those of 648e4d4, with `make signoff
SIGNOFF_ARGS=--record` (SIGNOFF PASS, 28 passed). Every stage output of the
two rebuilds, from synthesis through the views, has the same digest.

The floorplan takes the cell area of the synthesis at the RTL freeze, so
the core and the die area are those of the freeze, and the die is the 2:1
rectangle of that area (block specification, section 8.1). The worst slacks between `clk_pix` and
`clk_ctl` registers are reported by `make crossing-slack`, and the
integration notes list them as the clock pin offset that the block allows.

The release record, runs/release_1_6.rst, gives what the release changes
and the runs behind it; releases 1.5 to 1.1 are recorded in
runs/release_1_5.rst to runs/release_1_1.rst. Release 1.5 (commit
c6014e2) is not signed off, because its die was 1.952:1 against the 2:1
outline, a listed miss. Main after 648e4d4 changes
records and documents only; no flow input.

## 2 Targets and results

The table gives the specification's targets against rebuild 43 of commit
2b3a698, whose stage outputs equal those of the release run, rebuild 44 of
648e4d4. A figure from another run names that run and its commit in its
row.

| target | limit | rebuild 43 (2b3a698) | measured by |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` on the RTL, synthesized and final netlists |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| outline | 2:1 at 54% starting utilization | die 311.580 x 155.790 um, 2.000:1 (core 1.979:1), 48,541 um2 | scripts/check_floorplan.py and the sign-off goals |
| setup at SS (0.63 V, 100 C, 909 ps) and hold at FF | 0 | setup +5.0 ps (func mode; +6,313 ps in shift mode), hold +5.0 ps in both modes | sign-off slack check |
| slew | 320 ps | 0 pins over, worst 293 ps at SS | sign-off electrical check |
| routing | no marker | 0 | sign-off routing check |
| DRC beyond the rules stock blocks break | none | 0 on the deck's 103 windows | sign-off drc check |
| LVS (metal and vias to every pin) | clean | clean | sign-off |
| clock insertion delay, latest | at most 350 ps | 295.7 ps at SS, 214.1 ps at FF | scripts/clock_report.tcl, extracted final database |
| clock skew, registers and macros | within 80 ps | 41.0 ps at SS, 38.5 ps at FF | scripts/clock_report.tcl |
| registers from their mean arrival | within 25 ps | 18.4 ps at SS, 20.0 ps at FF | scripts/clock_report.tcl |
| SRAM clock lead | 0 to 30 ps | 14.7 to 22.5 ps at SS, 4.8 to 18.4 ps at FF | scripts/clock_report.tcl |
| `clk_ctl` mean against `clk_pix` mean | within 30 ps | 10.2 ps at SS, 2.9 ps at FF | scripts/clock_report.tcl |
| clock slew at register pins, TT | 60 ps | 45.5 ps | sign-off clocks check |
| port skew at SS | 45.45 ps | 14.4 ps | sign-off clocks check |
| static IR drop per rail | at most 3% | VDD 1.34% at `pd_locator/mask_memory.macro`, VSS 2.00% at `sram_clock_5_pin` | sign-off ir check |
| power, sustained workload, TT | recorded | 61.42 mW | sign-off power check |
| Vt mix of placed cells | SLVT at most 35%, RVT at least 30% | SLVT 1.8%, RVT 93.3% | scripts/vt_mix.py |
| standard-cell leakage at TT, sustained workload | recorded | 63.3 uW (222.4 uW before the recovery) | `make leakage` (doc/leakage.rst) |
| starting utilization | 54% | 54.1% | scripts/utilization.py, floorplan |
| line and branch coverage | at least 90% | 99.6% and 98.8% | sign-off coverage check |
| cells | about 48,000 | 49,225 logic cells (52,165 with buffers and ties, 55,404 in the final database without taps and fill) | sign-off size check and the final database |

## 3 Status

Release 1.6 is signed off. The specification, the reference model, the RTL
at `DISPARITY_CANDIDATES` = 7 with its testbench, and the constraints by
mode are complete. Every check of the signoff command passes on rebuilds 43
and 44, with the release bars on rebuild 44. Every check of the project's
own passes there:

- the clock insertion delay, the skew, the register spread and the SRAM
  clock lead, at SS and FF;
- the floorplan and scan targets, the 2:1 die among them;
- the scan flush of all eight chains, and the scan exit;
- the four-state reset;
- the Vt mix and the utilization.

signoff/pending is empty. The register spread has 6.6 ps of margin at SS
and 5.0 ps at FF, and the ECO kept every clock wire and clock cell. The
specification's floorplan section describes the placement that the flow
builds. Each closed item is listed in runs/runs.rst, section 2.5.

Records that guide the next change of the design:

- runs/release_1_6.rst, section 5, gives the 2:1 outline and how its clock
  tree compares with release 1.5's.
- runs/timing_correlation.rst gives where placed, global-routed and
  extracted setup part (its tables from rebuild 31; rebuild 43's in
  runs/timing_correlation_rebuild43_tables.txt).
- runs/eco_clock_hold.rst gives why the ECO had moved the clock tree and
  how it is now held.
- runs/clock_balance.rst, section 11, gives the level 2 trim, the trials
  behind it and how far the balance stage's predictions missed.

Every open point is listed with its cause in runs/runs.rst, section 2.6.

## 4 Tools

The project needs Yosys (with read_slang), Verilator 5, Icarus Verilog,
OpenROAD with the OpenROAD-flow-scripts ASAP7 platform at `$FLOW_HOME`,
KLayout, Python 3 with numpy and pytest, and the machine's `signoff`
command, which is the project's sign-off.

## 5 Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, `signoff run --only
lock,design,bench,coverage,mutants` and the four-state reset check beside
the flow through placement. The checks of the placed design and `signoff run
--early` then run side by side (runs/ci_time.rst). The other main targets
are listed below.

| command | result |
|---|---|
| `make place` | the flow through placement |
| `make signoff` | the full rebuild (clock tree, routing, clock balance, ECO, threshold-voltage recovery, extraction, GDS, and the views GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC), then `signoff run` and the project's own checks, failing if any check fails |
| `make signoff SIGNOFF_ARGS=--record` | the same, and runs/signoff.csv renewed from the run |
| `make leakage RUN=NAME` | the power check before and after the recovery, and the tables of the leakage record |
| `make timing-correlation` | setup paths of the place, clock, global-route, routed, balanced and final databases joined by endpoint, into runs/timing_correlation_tables.txt |
| `make clock-table` | the tap and leaf tables of a database (`CLOCK_DB`, `CLOCK_SPEF`) |
| `make bus-wires` | unit centroids and main bus wire lengths of a placed database (`BUS_DB`) |
| `make check-clock-compare` | the clock arrivals of two databases compared sink by sink (`CLOCK_A`, `CLOCK_B`) |
| `scripts/stage_digests.py record build/flow` | every stage output with its digest |
| `make check-stage-digests DIGESTS_A=a DIGESTS_B=b` | the first stage at which two builds differ |
