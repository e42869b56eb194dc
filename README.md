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

Release 1.4 is commit 277c5b7. Its release run, rebuild 33, was one
`make signoff SIGNOFF_ARGS=--record` of that commit from a clean clone on 8
threads (2 h 18 min). It ended in **SIGNOFF PASS**, and every one of the
project's own checks passed at SS and FF; runs/signoff.csv is its figure
record. A second clean build of the same commit, rebuild 34, gave outputs
equal byte for byte at every stage from synthesis through GDS and the
views. The release bars, `signoff run signoff/gauze_pdc.toml --release`
on rebuild 33's build folder (from a checkout of commit 5864574, whose flow
inputs are the release commit's and whose signoff/pending is empty), gave
`SIGNOFF PASS gauze_pdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`.

The release keeps the balanced clock tree through the routed ECO, which
had moved it in release 1.3 (runs/eco_clock_hold.rst):

- the ECO routes again only the nets of pins that its repair moved, where
  it had routed every net of a flop or clock gate behind a new buffer, its
  clock net too;
- the clock wires are held as fixed through the ECO's detailed route;
- the ECO stage fails if any clock wire or clock cell differs from the
  balance stage's database.

So the register spread of the specification's clock section, the one
budget that release 1.3 missed, now passes: registers lie up to 23.7 ps at
SS and 24.7 ps at FF from their mean (limit 25 ps), against 27.7 and
28.9 ps in release 1.3. The ECO needs one round where it needed three.

The release record is runs/release_1_4.rst; releases 1.3 to 1.1 are
recorded in runs/release_1_3.rst, runs/release_1_2.rst and
runs/release_1_1.rst. Main after 277c5b7 changes the ECO round-loop test's
stand-in (which the release commit's CI failed, ci 13), records, and
signoff/pending, which is now empty; no flow input.

## 2 Targets and results

The table gives the specification's targets against the release run,
rebuild 33 of commit 277c5b7. A figure from another run names that run and
its commit in its row.

| target | limit | rebuild 33 (277c5b7) | measured by |
|---|---|---|---|
| throughput, one 8,192-pixel line | 4,096 clocks | 4,096 | bench `workload` on the RTL, synthesized and final netlists |
| latency beyond two line periods | at most 64 clocks | 37 | bench `workload` |
| setup at SS (0.63 V, 100 C, 909 ps) and hold at FF | 0 | setup +2.7 ps (func mode, `rst_pix_n` port budget; +6,341 ps in shift mode), hold +5.1 ps in both modes | sign-off slack check |
| slew | 320 ps | 0 pins over, worst 290 ps at SS | sign-off electrical check |
| routing | no marker | 0 | sign-off routing check |
| DRC beyond the rules stock blocks break | none | 0 on the deck's 100 windows | sign-off drc check |
| LVS (metal and vias to every pin) | clean | clean | sign-off |
| clock insertion delay, latest | at most 350 ps | 313.7 ps at SS, 228.9 ps at FF | scripts/clock_report.tcl, extracted final database |
| clock skew, registers and macros | within 80 ps | 48.4 ps at SS, 44.7 ps at FF | scripts/clock_report.tcl |
| registers from their mean arrival | within 25 ps | 23.7 ps at SS, 24.7 ps at FF | scripts/clock_report.tcl |
| SRAM clock lead | 0 to 30 ps | 7.8 to 24.7 ps at SS, 8.3 to 20.1 ps at FF | scripts/clock_report.tcl |
| `clk_ctl` mean against `clk_pix` mean | within 30 ps | 4.1 ps at SS, 6.0 ps at FF | scripts/clock_report.tcl |
| clock slew at register pins, TT | 60 ps | 41.5 ps | sign-off clocks check |
| port skew at SS | 45.45 ps | 16.8 ps | sign-off clocks check |
| static IR drop per rail | at most 3% | VDD 1.34% at `pd_locator/mask_memory.macro`, VSS 1.88% at `clk_pix_tap_6` | sign-off ir check |
| power, sustained workload, TT | recorded | 60.85 mW | sign-off power check |
| Vt mix of placed cells | SLVT at most 35%, RVT at least 30% | SLVT 1.5%, RVT 93.9% | scripts/vt_mix.py |
| standard-cell leakage at TT, sustained workload | recorded | 55.5 uW (217.1 uW before the recovery) | `make leakage` (doc/leakage.rst) |
| starting utilization | 54% | 54.0% | scripts/utilization.py, floorplan |
| line and branch coverage | at least 90% | 99.2% and 98.1% | sign-off coverage check |
| cells | about 48,000 | 48,699 logic cells (51,650 with buffers and ties, 54,864 in the final database without taps and fill) | synthesis and scripts/vt_mix.py |

## 3 Status

The specification, the reference model, the RTL at `DISPARITY_CANDIDATES`
= 7 with its testbench, and the constraints by mode are complete. Every
check of the signoff command passes on rebuild 33, and so does every one
of the project's own checks:

- the clock insertion delay, the skew, the register spread and the SRAM
  clock lead, at SS and FF;
- the scan flush of all eight chains;
- the four-state reset;
- the Vt mix and the utilization.

signoff/pending lists nothing. The register spread passes with 1.3 ps of
margin at SS and 0.3 ps at FF. The build repeats through GDS and the views
(rebuilds 33 and 34). The specification's floorplan section describes the
placement that the flow builds, which is that of releases 1.1 to 1.4. Each
closed item is listed in runs/runs.rst, section 2.5.

Records that guide the next change of the design:

- runs/timing_correlation.rst gives where placed, global-routed and
  extracted setup part; its final view now agrees with the sign-off. The
  100 worst register endpoints lose 22.1 ps at the clock tree and 39.2 ps
  from global route to extraction.
- runs/eco_clock_hold.rst gives why the ECO had moved the clock tree and
  how it is now held.

Every open point is listed with its cause in runs/runs.rst, section 2.6.
None misses a target.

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
