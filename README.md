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

Release 1.2 is commit e4805e1. Its release run, rebuild 30, was one
`make signoff SIGNOFF_ARGS=--record` of that commit from a clean clone on 8
threads (3 h 4 min), with the clock balance stage in make's chain. It ended in
**SIGNOFF PASS**, and runs/signoff.csv is its figure record. A second clean
build of the same commit, rebuild 29, gave outputs equal byte for byte at
every stage from synthesis through the balance stage, the ECO, the
threshold-voltage recovery, GDS and the views. The project's own clock check
misses one budget of the specification's clock section: registers lie up to
33.7 ps at SS and 40.0 ps at FF from their mean arrival (limit
25 ps). **The block is therefore not signed off by the project**, and
`signoff run --release` was not run. The release record is
runs/release_1_2.rst; release 1.1 (commit 8c30d0a) is recorded in
runs/release_1_1.rst.

Main has moved on from the release commit with a clock-stage change that is
not in release 1.2: a level 3 H-tree net of more than 10 taps is split onto a
second buffer. On the release's placement it took the routed register spread
before the balance stage from 33.9 to 26.5 ps at SS and from 38.4 to 26.7 ps
at FF, and to 27.3 and 28.4 ps after the balance stage, with the SRAM lead
then at 31.7 ps at SS (run split 1, runs/clock_level3_split.rst); it has not
yet run through the ECO.

## 2 Targets and results

The table gives the specification's targets against the release run,
rebuild 30 of commit e4805e1. A figure from another run names that run and
its commit in its row.

| target | limit | rebuild 30 (e4805e1) | measured by |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` on the RTL, synthesized and final netlists |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C, 909 ps) and hold at FF | 0 | setup +4.6 ps (func mode; +6,342 ps in shift mode), hold +5.0 ps in both modes | sign-off slack check |
| slew | 320 ps | 0 pins over, worst 291 ps at SS | sign-off electrical check |
| routing | no marker | 0 | sign-off routing check |
| DRC beyond the rules stock blocks break | none | 0 on the deck's 100 windows | sign-off drc check |
| LVS (metal and vias to every pin) | clean | clean | sign-off |
| clock insertion delay, latest | at most 350 ps | 334.3 ps at SS, 254.9 ps at FF | scripts/clock_report.tcl, extracted final database |
| clock skew, registers and macros | within 80 ps | 60.7 ps at SS, 63.1 ps at FF | scripts/clock_report.tcl |
| registers from their mean arrival | within 25 ps | **33.7 ps at SS, 40.0 ps at FF (open)** | scripts/clock_report.tcl |
| SRAM clock lead | 0 to 30 ps | 11.5 to 27.1 ps at SS, 16.9 to 23.1 ps at FF | scripts/clock_report.tcl |
| `clk_ctl` mean against `clk_pix` mean | within 30 ps | 9.1 ps at SS, 18.8 ps at FF | scripts/clock_report.tcl |
| clock slew at register pins, TT | 60 ps | 48.5 ps | sign-off clocks check |
| port skew at SS | 45.45 ps | 22.2 ps | sign-off clocks check |
| static IR drop per rail | at most 3% | VDD 1.65% at `clk_pix_leaf_55`, VSS 1.92% at `clk_pix_tap_6` | sign-off ir check |
| power, sustained workload, TT | recorded | 61.42 mW | sign-off power check |
| Vt mix of placed cells | SLVT at most 35%, RVT at least 30% | SLVT 1.6%, RVT 93.8% | scripts/vt_mix.py |
| standard-cell leakage at TT, sustained workload | recorded | 59.7 uW (220.4 uW before the recovery) | `make leakage` (doc/leakage.rst) |
| starting utilization | 54% | 54.0% | scripts/utilization.py, floorplan |
| line and branch coverage | at least 90% | 99.2% and 98.1% | sign-off coverage check |
| cells | about 48,000 | 48,699 logic cells (51,650 with buffers and ties, 55,065 placed) | synthesis and placement |

## 3 Status

The specification, the reference model, the RTL at `DISPARITY_CANDIDATES`
= 7 with its testbench and the constraints by mode are complete, and every
check of the signoff command passes on rebuild 30. Of the project's own
checks, the clock insertion delay, the skew, the SRAM clock lead, the scan
flush of all eight chains, the four-state reset, the Vt mix and the
utilization pass. The build repeats through GDS and the views (rebuilds 29
and 30). The specification's floorplan section describes the placement
that the flow builds, with its bus wire lengths
(runs/floorplan_placement.rst). Each closed item is listed in runs/runs.rst,
section 2.5.

The one miss of the release run stands in signoff/pending:

- `clock_spread` holds the register spread, 33.7 ps at SS and
  40.0 ps at FF against 25 ps. The registers behind the gain-grid
  taps, on a level 3 net of 18 taps, arrive late on routed wires, and the
  balance stage cannot speed a tap that is at full size. Main's level 3
  split is the next change (runs/clock_level3_split.rst).

Every open point is listed with its cause in runs/runs.rst, section 2.6.
The points beside this one miss no target.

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
| `make clock-table` | the tap and leaf tables of a database (`CLOCK_DB`, `CLOCK_SPEF`) |
| `make bus-wires` | unit centroids and main bus wire lengths of a placed database (`BUS_DB`) |
| `make check-clock-compare` | the clock arrivals of two databases compared sink by sink (`CLOCK_A`, `CLOCK_B`) |
| `scripts/stage_digests.py record build/flow` | every stage output with its digest |
| `make check-stage-digests DIGESTS_A=a DIGESTS_B=b` | the first stage at which two builds differ |
