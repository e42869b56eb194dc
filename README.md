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

Release 1.1 is commit 8c30d0a. Its release run, rebuild 22, was one
`make signoff SIGNOFF_ARGS=--record` of that commit from a clean clone on 8
threads (3 h 22 min). It ended in **SIGNOFF PASS** with 28 checks passed,
and runs/signoff.csv is its figure record. The project's own clock checks
miss two budgets of the specification's clock section at SS. Registers lie
up to 39.7 ps from their mean arrival (limit 25 ps), and SRAM clock pins
arrive up to 34.2 ps ahead of it (limit 30 ps). **The block is therefore not
signed off by the project**, and `signoff run --release` was not run. The
release record is runs/release_1_1.rst.

A release run of main, rebuild 24 of commit 0f88234 with rebuild 25 beside
it, stopped in the clock balance stage when the router met a pin without an
access point (DRT-1231). Release 1.2 was therefore not made, and the two
builds were equal through routing (runs/rebuild_24.rst). Main now retries
that route as the ECO does (commit 8e46357), and its balance stage then
routed rebuild 24's trims with no marker left (run balance 5).

## 2 Targets and results

The table gives the specification's targets against the release run,
rebuild 22 of commit 8c30d0a. A figure from another run names that run and
its commit in its row.

| target | limit | rebuild 22 (8c30d0a) | measured by |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` on the RTL, synthesized and final netlists (every commit since c6a7515) |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C, 909 ps) and hold at FF | 0 | +5.0 ps and +5.0 ps in both modes | sign-off slack check |
| slew | 320 ps | 0 pins over, worst 295 ps at SS | sign-off electrical check |
| routing | no marker | 0 | sign-off routing check |
| DRC beyond the rules stock blocks break | none | 0 on the deck's 100 windows | sign-off drc check |
| LVS (metal and vias to every pin) | clean | clean | sign-off |
| clock insertion delay, latest | at most 350 ps | 335.9 ps at SS, 253.4 ps at FF | scripts/clock_report.tcl, extracted final database |
| clock skew, registers and macros | within 80 ps | 73.8 ps at SS, 63.8 ps at FF | scripts/clock_report.tcl |
| registers from their mean arrival | within 25 ps | **39.7 ps at SS (open)**, 33.9 ps at FF | scripts/clock_report.tcl |
| SRAM clock lead | 0 to 30 ps | **23.2 to 34.2 ps at SS (open)**, 22.8 to 29.9 ps at FF | scripts/clock_report.tcl |
| `clk_ctl` mean against `clk_pix` mean | within 30 ps | 14.5 ps at SS, 7.1 ps at FF | scripts/clock_report.tcl |
| clock slew at register pins, TT | 60 ps | 34.4 ps | sign-off clocks check |
| port skew at SS | 45.45 ps | 32.3 ps | sign-off clocks check |
| static IR drop per rail | at most 3% | VDD 1.34% at pd_locator/mask_memory.macro, VSS 2.19% at clk_pix_tap_51 | sign-off ir check |
| power, sustained workload, TT | recorded | 62.70 mW | sign-off power check |
| Vt mix of placed cells | SLVT at most 35%, RVT at least 30% | SLVT 1.5%, RVT 93.9% (29.2% and 62.2% before the recovery) | scripts/vt_mix.py |
| standard-cell leakage at TT, sustained workload | recorded | 88.9 uW (301.7 uW before the recovery) | flow's Liberty figure. doc/leakage.rst gives 60.4 uW (221.7 uW before) from rebuild 16 (42e0ef1) by `make leakage` |
| starting utilization | 54% | 54.0% | scripts/utilization.py, floorplan |
| line and branch coverage | at least 90% | 99.2% and 98.1% | sign-off coverage check |
| cells | about 48,000 | 48,699 logic cells (51,650 with buffers and ties, 55,257 placed) | synthesis and placement |

## 3 Status

The specification, the reference model, the RTL at `DISPARITY_CANDIDATES`
= 7 with its testbench and the constraints by mode are complete, and every
check of the signoff command passes on rebuild 22. Of the project's own
checks, the clock insertion delay, the skew, the scan flush of all eight
chains, the four-state reset, the Vt mix and the utilization pass. The build
repeats through routing (rebuilds 22 and 23, and again 24 and 25). The
specification's floorplan section describes the placement that the flow
builds, with its bus wire lengths (runs/floorplan_placement.rst). Each
closed item is listed in
runs/runs.rst, section 2.5.

The two misses of the release run stand in signoff/pending under the keys
below.

- `clock_spread` holds the register spread, 39.7 ps at SS against 25 ps.
  The clock balance stage gave 30.0 ps on a copy of rebuild 22's route (run
  balance 2, commit 11cd7a3) and 32.3 ps at SS with 34.9 ps at FF with the
  budget aims of 0f88234 (run balance 3). The full-size gain-grid taps hold
  it.
- `clock_sram_early` holds the SRAM clock lead, 34.2 ps at SS against
  30 ps. The balance stage of main gave 27.1 ps at SS and 23.2 ps at FF on
  a copy of rebuild 24's route (run balance 5, commit 8e46357).

The clock balance stage has not yet completed in a full run, and the repeat
of the build is tested through routing only.

Every open point is listed with its cause in runs/runs.rst, section 2.6.
The points beside these two miss no target.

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
