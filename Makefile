# ----------------------------------------------------------------------
# Makefile
# Build, flow and check targets of gauze_pdc
# ----------------------------------------------------------------------

PYTHON               ?= python3
DISPARITY_CANDIDATES ?= 7
FLOW_BUILD           ?= build/flow
BUILD                := $(FLOW_BUILD)
STAGE                := $(PYTHON) flow/stage.py --stamps $(BUILD)/stamps

export DISPARITY_CANDIDATES FLOW_BUILD
export TMPDIR ?= /tmp

RTL       := $(sort $(wildcard rtl/*.sv))
SETUP     := flow/gauze_pdc/setup.tcl flow/lib/asap7.tcl
SDC       := constraints/gauze_pdc.func.sdc constraints/gauze_pdc.shift.sdc
OPENROAD  := openroad -no_init -exit

# Qt's offscreen platform lets the GUI draw without an X server
GUI          := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -no_settings -gui -exit
PICTURE_LIBS := flow/gauze_pdc/setup.tcl flow/lib/pictures.tcl flow/png_palette.py

# Cores of the function checks while the flow runs beside them on 8
CI_SIGNOFF_JOBS ?= 6

.PHONY: all synth floorplan place picture ir-picture check-floorplan check-eco-slew check-eco-pins check-eco-route check-eco-rounds check-balance-route check-clock-wires check-timing-correlation check-router-rules check-balance-stops check-stage-digests check-synth-repeat timing-correlation early ci ci-function ci-layout signoff leakage clean

all: place

# ----------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------

synth:
	@mkdir -p $(BUILD)
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl flow/synth_finish.tcl flow/synth_cells.py flow/lib/abc_delay.script $(SETUP) \
	    --setting DISPARITY_CANDIDATES=$(DISPARITY_CANDIDATES) \
	    --outputs $(BUILD)/1_synth.mapped.il $(BUILD)/1_synth.v $(BUILD)/synth_cells.txt -- \
	    bash -c 'yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl && \
	             yosys -q -l $(BUILD)/1_synth_finish.log -c flow/synth_finish.tcl && \
	             $(PYTHON) flow/synth_cells.py $(BUILD)/synth_stat.json gauze_pdc $(BUILD)/synth_cells.txt'

floorplan: synth
	$(STAGE) floorplan --inputs $(BUILD)/1_synth.v $(SDC) flow/floorplan.tcl flow/gauze_pdc/floorplan.tcl $(SETUP) \
	    flow/lib/views.tcl flow/lib/scan.tcl flow/lib/checks.tcl \
	    --outputs $(BUILD)/2_floorplan.odb -- \
	    $(OPENROAD) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

place: floorplan
	$(STAGE) place --inputs $(BUILD)/2_floorplan.odb $(SDC) flow/place.tcl $(SETUP) \
	    flow/lib/views.tcl flow/lib/scan.tcl flow/lib/checks.tcl flow/lib/reports.tcl \
	    --outputs $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/scan_chains.txt -- \
	    $(OPENROAD) -log $(BUILD)/3_place.log flow/place.tcl

# The GUI's image is reduced to a palette, which keeps it small
picture: place
	$(STAGE) picture --inputs $(BUILD)/3_place.odb flow/picture.tcl flow/lib/reports.tcl $(PICTURE_LIBS) \
	    --outputs runs/gauze_pdc_place.png -- \
	    bash -c 'env PICTURE=$(BUILD)/3_place.png $(GUI) flow/picture.tcl && \
	             $(PYTHON_KL) flow/png_palette.py $(BUILD)/3_place.png runs/gauze_pdc_place.png'

# Static drop maps of both supply nets, IR_PICTURE_VDD.png and _VSS.png
IR_DATABASE ?= $(BUILD)/4_cts.odb
IR_PICTURE  ?= runs/gauze_pdc_ir

ir-picture: cts
	$(STAGE) ir_picture --inputs $(IR_DATABASE) flow/ir_power.tcl flow/ir_picture.tcl signoff/gauze_pdc.limits.toml \
	    $(SETUP) flow/lib/views.tcl constraints/gauze_pdc.func.sdc \
	    --outputs $(IR_PICTURE)_VDD.png $(IR_PICTURE)_VSS.png -- \
	    bash -c 'DATABASE=$(IR_DATABASE) POWER_FILE=$(BUILD)/ir_power.txt $(OPENROAD) flow/ir_power.tcl && \
	             DATABASE=$(IR_DATABASE) POWER_FILE=$(BUILD)/ir_power.txt PICTURE=$(IR_PICTURE) \
	             QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/ir_picture.tcl'

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The placed design against the floorplan and scan targets, and the bad
# case, which the check must reject
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/3_place.def \
	    --chains $(BUILD)/scan_chains.txt --synth-cells $(BUILD)/synth_cells.txt --pending signoff/pending
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	    --chains tests/cases/floorplan_bad/scan_chains.txt \
	    --synth-cells tests/cases/floorplan_bad/synth_cells.txt > $(BUILD)/floorplan_bad.txt; then \
	    echo "check_floorplan.py accepted tests/cases/floorplan_bad" >&2; exit 1; \
	else \
	    echo "check_floorplan.py rejected tests/cases/floorplan_bad as it must"; \
	fi

early: place
	signoff run signoff/gauze_pdc.toml --early $(BUILD)/3_place.odb

# The function checks need only the sources and the flow needs no bench,
# so the two run side by side, and the checks of the placed design run
# together once placement is done. Output is kept in blocks per target.
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-layout

ci-function:
	$(PYTHON) -m pytest -q model
	signoff run signoff/gauze_pdc.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci
	$(MAKE) check-reset
	$(MAKE) check-scan-exit

ci-layout: place
	$(MAKE) -j 4 --output-sync=target check-floorplan check-scan check-vt check-utilization check-eco-slew check-eco-pins check-eco-route check-eco-rounds check-balance-route check-clock-wires check-timing-correlation check-router-rules check-balance-stops check-synth-repeat early

# The routed ECO's slew report parser takes its good case and must stop
# on its bad one
check-eco-slew:
	$(OPENROAD) scripts/eco_slew_parse_test.tcl

# The routed ECO's lookup of the pins and nets that the timer names, with
# bus brackets, and its stops on a pin and a net not in the block
check-eco-pins: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/eco_pin_names_test.tcl

# The routed ECO's further routes after DRT-1231, with a stand-in router:
# it must route again after a named pin, and stop on a pin whose cell is
# not in the block or a missing marker file
check-eco-route: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/eco_route_retry_test.tcl

# The router's V1 cut spacing: 23 nm after kit_router_rules, and a stop
# on a technology with more than the kit's one V1 spacing rule
check-router-rules: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/router_rules_test.tcl

# The balance stage's stops on a tree without taps, a pin without clock
# arrivals, router markers, a missing marker file and a net without wire
check-balance-stops: place
	DATABASE=$(BUILD)/3_place.odb $(OPENROAD) scripts/balance_stops_test.tcl

# The balance stage's route sessions with a stand-in openroad: DRT-1231
# or markers bring a session of its own, markers after three sessions or
# a session without a status stop the stage
check-balance-route:
	bash scripts/balance_route_test.sh build/balance_route_test

# The correlation table's reader on two small views, and its stops on a
# file without the start kind column, an unparsed value and a missing file
check-timing-correlation:
	$(PYTHON) scripts/timing_correlation.py cases a=tests/cases/timing_correlation/good_a.csv \
	    b=tests/cases/timing_correlation/good_b.csv > /dev/null
	@for bad in bad_columns bad_value missing; do \
	    if $(PYTHON) scripts/timing_correlation.py cases a=tests/cases/timing_correlation/good_a.csv \
	           b=tests/cases/timing_correlation/$$bad.csv > /dev/null 2>&1; then \
	        echo "FAIL timing_correlation.py accepted $$bad.csv" >&2; exit 1; \
	    fi; \
	    echo "PASS timing_correlation.py refused $$bad.csv"; \
	done

# The ECO's clock tree stop (scripts/clock_wires.py) passes an equal tree
# and must stop on a moved wire, a wire left FIXED, a moved cell, a missing net and an
# unparsed line
check-clock-wires:
	$(PYTHON) scripts/clock_wires.py tests/cases/clock_wires/before.txt tests/cases/clock_wires/same.txt > /dev/null
	@echo "PASS clock_wires.py passed same.txt"
	@for bad in wire_moved wire_fixed cell_moved net_missing unparsed; do \
	    if $(PYTHON) scripts/clock_wires.py tests/cases/clock_wires/before.txt \
	           tests/cases/clock_wires/$$bad.txt > /dev/null 2>&1; then \
	        echo "FAIL clock_wires.py accepted $$bad.txt" >&2; exit 1; \
	    fi; \
	    echo "PASS clock_wires.py refused $$bad.txt"; \
	done

# The ECO's round loop with a stand-in openroad: markers left by a round's
# route bring another round, and a round without a marker file stops it
check-eco-rounds:
	bash scripts/eco_rounds_test.sh build/eco_rounds_test

# ----------------------------------------------------------------------
# Stage digests
# ----------------------------------------------------------------------

DIGESTS      := $(PYTHON) scripts/stage_digests.py
DIGESTS_BAD  := tests/cases/stage_digests_bad
REPEAT_BUILD := build/repeat

# The bad pair first differs at placement, and the compare must name it
define compare-bad-digests
	@mkdir -p build/scripts
	@status=0; \
	$(DIGESTS) compare $(DIGESTS_BAD)/reference.digests $(DIGESTS_BAD)/rerun.digests \
	    > build/scripts/stage_digests_bad.txt || status=$$?; \
	cat build/scripts/stage_digests_bad.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^DIFFER  place:' build/scripts/stage_digests_bad.txt; then \
	    echo "FAIL  bad digest pair not told apart at place (exit $$status)"; exit 1; \
	fi
endef

# Two recorded builds, DIGESTS_A and DIGESTS_B, from stage_digests.py record
check-stage-digests:
	$(compare-bad-digests)
	@if [ -z "$(DIGESTS_A)" ] || [ -z "$(DIGESTS_B)" ]; then \
	    echo "FAIL  DIGESTS_A and DIGESTS_B must name two recorded files"; exit 1; \
	fi
	$(DIGESTS) compare $(DIGESTS_A) $(DIGESTS_B)

# Synthesis twice from the same checkout, one run after the other. The
# first run starts with an empty temporary folder and the second finds
# ABC's merged Liberty cache that the first left there, because that
# cache alone changed the netlist of a single-process synthesis.
check-synth-repeat:
	$(compare-bad-digests)
	rm -rf $(REPEAT_BUILD)
	mkdir -p $(REPEAT_BUILD)/tmp
	$(MAKE) synth FLOW_BUILD=$(REPEAT_BUILD)/first TMPDIR=$(abspath $(REPEAT_BUILD)/tmp)
	$(MAKE) synth FLOW_BUILD=$(REPEAT_BUILD)/second TMPDIR=$(abspath $(REPEAT_BUILD)/tmp)
	$(DIGESTS) record $(REPEAT_BUILD)/first > $(REPEAT_BUILD)/first.digests
	$(DIGESTS) record $(REPEAT_BUILD)/second > $(REPEAT_BUILD)/second.digests
	$(DIGESTS) compare $(REPEAT_BUILD)/first.digests $(REPEAT_BUILD)/second.digests

# ----------------------------------------------------------------------
# Clock tree, routing, GDS and views
# ----------------------------------------------------------------------

include flow/backend.mk

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The whole rebuild, the signoff command and the project's own checks. Every
# check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run, and the
# pictures in runs/ are drawn again from the new databases. The crossing
# slacks of the clock pins' offset are written beside the checks.
signoff: gds views pictures
	status=0; \
	signoff run signoff/gauze_pdc.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks STAGE_DEF=$(BUILD)/6_final.def CLOCK_DB=$(BUILD)/6_final.odb \
	    CLOCK_SPEF=$(BUILD)/views/gauze_pdc.SS.spef SCAN_DB=$(BUILD)/6_final.odb || status=1; \
	$(MAKE) crossing-slack || status=1; \
	exit $$status

# The power check before and after the threshold-voltage recovery, and the
# leakage record's tables from the two. RUN names the run in runs/runs.rst.
leakage: vt
	@test -n "$(RUN)" || { echo "make leakage needs RUN, the name of the run" >&2; exit 1; }
	signoff run signoff/gauze_pdc.toml --only power -D database=6_eco -j 4 --out build/signoff/power_eco
	signoff run signoff/gauze_pdc.toml --only power -j 4 --out build/signoff/power_final
	$(PYTHON) scripts/leakage_record.py --before build/signoff/power_eco --after build/signoff/power_final \
	    --units $(BUILD)/synth_cells.txt --run "$(RUN)" --out doc/leakage_tables.rst

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------
# Project checks beyond the signoff command
# ----------------------------------------------------------------------

.PHONY: checks check-reset check-scan-exit check-scan check-clocks check-vt check-utilization crossing-slack clock-table bus-wires check-clock-compare

SCRIPTS_BUILD := build/scripts
CLOCK_DB      ?= $(BUILD)/4_cts.odb
CLOCK_SPEF    ?=
STAGE_DEF     ?= $(BUILD)/3_place.def
SCAN_DB       ?= $(BUILD)/3_place.odb
CLOCK_TABLES  ?= $(SCRIPTS_BUILD)/clock_table
CLOCK_A       ?= $(CLOCK_TABLES)/4_cts.SS.sinks.txt
CLOCK_B       ?= $(CLOCK_TABLES)/6_final.SS.sinks.txt
BUS_DB        ?= $(BUILD)/3_place.odb
BUS_OUT       ?= $(SCRIPTS_BUILD)/bus_wires.txt

checks: check-reset check-scan-exit check-scan check-clocks check-vt check-utilization

# Each check first meets its bad input, which it must reject, and then
# the design. STAGE_DEF=$(BUILD)/6_final.def takes the Vt mix and the
# utilization to the routed design.

check-reset:
	@mkdir -p $(SCRIPTS_BUILD)
	tests/cases/four_state_reset_bad/derive.sh $(SCRIPTS_BUILD)/four_state_bad/rtl
	@if scripts/four_state_reset.sh -r $(SCRIPTS_BUILD)/four_state_bad/rtl -b $(SCRIPTS_BUILD)/four_state_bad \
	    > $(SCRIPTS_BUILD)/four_state_bad.txt || ! grep -q "UNKNOWN m_axis_tvalid" $(SCRIPTS_BUILD)/four_state_bad.txt; then \
	    echo "four_state_reset.sh missed the unknown m_axis_tvalid of an RTL copy without its reset" >&2; exit 1; \
	else \
	    echo "four_state_reset.sh rejected the RTL copy without a reset as it must"; \
	fi
	scripts/four_state_reset.sh

# The bad copy's wrappers gate the chip enable with scan_en alone, so the
# first clock after the shift must write all three macros
check-scan-exit:
	@mkdir -p $(SCRIPTS_BUILD)
	tests/cases/scan_exit_bad/derive.sh $(SCRIPTS_BUILD)/scan_exit_bad/rtl
	@if scripts/scan_exit.sh -r $(SCRIPTS_BUILD)/scan_exit_bad/rtl -b $(SCRIPTS_BUILD)/scan_exit_bad \
	    > $(SCRIPTS_BUILD)/scan_exit_bad.txt \
	    || ! grep -q "CHANGED mask word 5 .* after the first clock" $(SCRIPTS_BUILD)/scan_exit_bad.txt \
	    || ! grep -q "CHANGED grid word 9 .* after the first clock" $(SCRIPTS_BUILD)/scan_exit_bad.txt \
	    || ! grep -q "CHANGED line buffer macro .* after the first clock" $(SCRIPTS_BUILD)/scan_exit_bad.txt; then \
	    echo "scan_exit.sh missed a macro write of an RTL copy whose wrappers ignore the pixel reset" >&2; exit 1; \
	else \
	    echo "scan_exit.sh rejected the RTL copy whose wrappers ignore the pixel reset as it must"; \
	fi
	scripts/scan_exit.sh

check-scan: place
	$(PYTHON) scripts/scan_flush.py --odb $(SCAN_DB) --chains $(BUILD)/scan_chains.txt
	tests/cases/scan_flush_bad/derive.sh $(SCRIPTS_BUILD)/scan_flush/netlist.v $(BUILD)/scan_chains.txt \
	    $(SCRIPTS_BUILD)/scan_flush_bad/netlist.v
	@if $(PYTHON) scripts/scan_flush.py --netlist $(SCRIPTS_BUILD)/scan_flush_bad/netlist.v \
	    --chains $(BUILD)/scan_chains.txt --build $(SCRIPTS_BUILD)/scan_flush_bad > $(SCRIPTS_BUILD)/scan_flush_bad.txt \
	    || ! grep -q "^3 .*FAIL" $(SCRIPTS_BUILD)/scan_flush_bad.txt; then \
	    echo "scan_flush.py missed the cut in chain 3" >&2; exit 1; \
	else \
	    echo "scan_flush.py rejected the netlist with a cut chain as it must"; \
	fi

# The placed database has no clock tree, so it is the bad input here.
check-clocks: cts
	@mkdir -p $(SCRIPTS_BUILD)
	@if DATABASE=$(BUILD)/3_place.odb CORNER=SS $(OPENROAD) scripts/clock_report.tcl \
	    > $(SCRIPTS_BUILD)/clock_report_bad.txt 2>&1 \
	    || ! grep -q "clock tree is not built" $(SCRIPTS_BUILD)/clock_report_bad.txt; then \
	    echo "clock_report.tcl did not refuse a database without a clock tree" >&2; exit 1; \
	else \
	    echo "clock_report.tcl refused the database without a clock tree as it must"; \
	fi
	status=0; \
	DATABASE=$(CLOCK_DB) CORNER=SS $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) $(OPENROAD) scripts/clock_report.tcl || status=1; \
	DATABASE=$(CLOCK_DB) CORNER=FF $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF:.SS.spef=.FF.spef)) $(OPENROAD) scripts/clock_report.tcl || status=1; \
	exit $$status

# Worst setup and hold slacks of the register paths between clk_pix and
# clk_ctl, each way, at SS and FF, from the final database and its SPEF
crossing-slack: final
	@mkdir -p $(SCRIPTS_BUILD)
	status=0; rm -f $(SCRIPTS_BUILD)/crossing_slack.txt; \
	for corner in SS FF; do \
	    DATABASE=$(BUILD)/6_final.odb SPEF=$(VIEWS)/gauze_pdc.$$corner.spef CORNER=$$corner \
	        $(OPENROAD) scripts/crossing_slack.tcl >> $(SCRIPTS_BUILD)/crossing_slack.txt || status=1; \
	done; \
	grep -E "^(CROSSING|PASS|FAIL)" $(SCRIPTS_BUILD)/crossing_slack.txt; \
	exit $$status

# Tap, leaf and sink arrivals of CLOCK_DB at both corners, into
# CLOCK_TABLES as NAME.CORNER.{taps,leaves,summary,sinks}.txt
clock-table:
	@mkdir -p $(CLOCK_TABLES)
	DATABASE=$(CLOCK_DB) CORNER=SS $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) \
	    OUT=$(CLOCK_TABLES)/$(basename $(notdir $(CLOCK_DB))).SS $(OPENROAD) scripts/clock_table.tcl
	DATABASE=$(CLOCK_DB) CORNER=FF $(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF:.SS.spef=.FF.spef)) \
	    OUT=$(CLOCK_TABLES)/$(basename $(notdir $(CLOCK_DB))).FF $(OPENROAD) scripts/clock_table.tcl

# Setup paths of each stage's database at SS, timed as that stage times
# them, joined on their endpoints (scripts/timing_correlation.py): where
# placed, global-routed and extracted slack part. CORRELATION_RUN names
# the run in the table; the views after the route need the final stage.
CORRELATION     := $(BUILD)/correlation
CORRELATION_RUN ?= $(notdir $(realpath $(BUILD)/..))
timing-correlation: final
	@mkdir -p $(CORRELATION)
	DATABASE=$(BUILD)/3_place.odb VIEW=place OUT=$(CORRELATION)/place.csv $(OPENROAD) scripts/timing_correlation.tcl
	DATABASE=$(BUILD)/4_cts.odb VIEW=cts OUT=$(CORRELATION)/cts.csv $(OPENROAD) scripts/timing_correlation.tcl
	DATABASE=$(BUILD)/5_1_grt.odb VIEW=grt OUT=$(CORRELATION)/grt.csv $(OPENROAD) scripts/timing_correlation.tcl
	DATABASE=$(BUILD)/5_route.odb VIEW=spef SPEF=$(BUILD)/5_balance.before.spef OUT=$(CORRELATION)/routed.csv $(OPENROAD) scripts/timing_correlation.tcl
	DATABASE=$(BUILD)/5_balance.odb VIEW=spef SPEF=$(BUILD)/5_balance.spef OUT=$(CORRELATION)/balanced.csv $(OPENROAD) scripts/timing_correlation.tcl
	DATABASE=$(BUILD)/6_final.odb VIEW=spef SPEF=$(VIEWS)/gauze_pdc.SS.spef OUT=$(CORRELATION)/final.csv $(OPENROAD) scripts/timing_correlation.tcl
	$(PYTHON) scripts/timing_correlation.py "$(CORRELATION_RUN)" $(foreach view,place cts grt routed balanced final,$(view)=$(CORRELATION)/$(view).csv) \
	    > runs/timing_correlation_tables.txt

# Cells by unit and the wire lengths of the buses between units in BUS_DB,
# into BUS_OUT. The bad definitions name the disparity unit by its module,
# which matches no instance and must stop the script.
bus-wires:
	@mkdir -p $(SCRIPTS_BUILD)
	@if DATABASE=$(BUS_DB) DEFINITIONS=tests/cases/bus_wires_bad/definitions.txt \
	    OUT=$(SCRIPTS_BUILD)/bus_wires_bad.txt $(OPENROAD) scripts/bus_wires.tcl \
	    > $(SCRIPTS_BUILD)/bus_wires_bad.log 2>&1 \
	    || ! grep -q "^FAIL  unit pdc_disparity matches no cell" $(SCRIPTS_BUILD)/bus_wires_bad.log; then \
	    echo "bus_wires.tcl did not refuse tests/cases/bus_wires_bad" >&2; exit 1; \
	else \
	    echo "bus_wires.tcl refused tests/cases/bus_wires_bad as it must"; \
	fi
	DATABASE=$(BUS_DB) OUT=$(BUS_OUT) $(OPENROAD) scripts/bus_wires.tcl

# Sink arrivals of CLOCK_B against CLOCK_A. The bad pair has a register
# clock pin renamed, which must stop the comparison.
check-clock-compare:
	@mkdir -p $(SCRIPTS_BUILD)
	@if $(PYTHON) scripts/clock_compare.py tests/cases/clock_compare_bad/clock.sinks.txt \
	    tests/cases/clock_compare_bad/final.sinks.txt > $(SCRIPTS_BUILD)/clock_compare_bad.txt 2>&1 \
	    || ! grep -q "^FAIL  2 pins in one file only" $(SCRIPTS_BUILD)/clock_compare_bad.txt; then \
	    echo "clock_compare.py did not refuse tests/cases/clock_compare_bad" >&2; exit 1; \
	else \
	    echo "clock_compare.py refused tests/cases/clock_compare_bad as it must"; \
	fi
	$(PYTHON) scripts/clock_compare.py $(CLOCK_A) $(CLOCK_B)

check-vt: place
	@mkdir -p $(SCRIPTS_BUILD)
	@if $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_bad/placed.def > $(SCRIPTS_BUILD)/vt_mix_bad.txt \
	    || ! grep -q "^FAIL  SLVT" $(SCRIPTS_BUILD)/vt_mix_bad.txt; then \
	    echo "vt_mix.py missed the SLVT share of tests/cases/vt_mix_bad" >&2; exit 1; \
	else \
	    echo "vt_mix.py rejected tests/cases/vt_mix_bad as it must"; \
	fi
	$(PYTHON) scripts/vt_mix.py $(STAGE_DEF)

check-utilization: place
	@mkdir -p $(SCRIPTS_BUILD)
	@if $(PYTHON) scripts/utilization.py --floorplan tests/cases/utilization_bad/floorplan.def \
	    > $(SCRIPTS_BUILD)/utilization_bad.txt || ! grep -q "^FAIL  floorplan utilization" $(SCRIPTS_BUILD)/utilization_bad.txt; then \
	    echo "utilization.py missed the core of tests/cases/utilization_bad" >&2; exit 1; \
	else \
	    echo "utilization.py rejected tests/cases/utilization_bad as it must"; \
	fi
	$(PYTHON) scripts/utilization.py --floorplan $(BUILD)/2_floorplan.odb --current $(STAGE_DEF)
