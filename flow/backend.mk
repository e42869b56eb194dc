# ----------------------------------------------------------------------
# backend.mk
# Clock tree, routing, GDS and hand-off view stages
# ----------------------------------------------------------------------

.PHONY: cts route balance eco vt final gds views pictures picture-route picture-clock

KIT        := $(FLOW_HOME)/platforms/asap7
VIEWS      := $(BUILD)/views
PYTHON_KL  ?= $(or $(PYTHON_EXE),python3)
STAGE_LIBS := flow/lib/asap7.tcl flow/lib/views.tcl flow/lib/corners.tcl flow/lib/clocks.tcl flow/lib/checks.tcl flow/lib/reports.tcl

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

cts: place
	$(STAGE) cts --inputs $(BUILD)/3_place.odb $(SDC) flow/cts.tcl flow/gauze_pdc/clock.tcl flow/gauze_pdc/enable_tree.tcl $(SETUP) $(STAGE_LIBS) \
	    --outputs $(BUILD)/4_cts.odb -- \
	    $(OPENROAD) -log $(BUILD)/4_cts.log flow/cts.tcl

route: cts
	$(STAGE) route --inputs $(BUILD)/4_cts.odb $(SDC) flow/route.tcl $(SETUP) $(STAGE_LIBS) flow/lib/fill.tcl \
	    --outputs $(BUILD)/5_route.odb -- \
	    $(OPENROAD) -log $(BUILD)/5_route.log flow/route.tcl

# The taps and SRAM branches are trimmed on routed and extracted wires,
# where the arrivals differ from the clock stage's estimate
balance: route
	$(STAGE) balance --inputs $(BUILD)/5_route.odb $(SDC) flow/clock_balance.sh flow/clock_balance.tcl $(SETUP) $(STAGE_LIBS) flow/lib/fill.tcl flow/lib/balance_checks.tcl \
	    --outputs $(BUILD)/5_balance.odb $(BUILD)/5_balance.trims.txt -- \
	    env FLOW_BUILD=$(BUILD) flow/clock_balance.sh

# Timing repair on the extracted routed design, a round at a time
eco: balance
	$(STAGE) eco --inputs $(BUILD)/5_balance.odb $(SDC) flow/eco.sh flow/eco.tcl $(SETUP) $(STAGE_LIBS) flow/lib/fill.tcl flow/lib/route_retry.tcl flow/lib/eco_slew.tcl \
	    flow/lib/clock_hold.tcl scripts/clock_wires.tcl scripts/clock_wires.py \
	    --outputs $(BUILD)/6_eco.odb $(BUILD)/6_eco.def $(BUILD)/6_eco.v $(BUILD)/6_eco.spef -- \
	    env FLOW_BUILD=$(BUILD) flow/eco.sh

# Cells with slack move to a higher threshold by a master swap, which
# changes no wire. The second session times the same swaps for hold in
# the shift mode.
vt: eco
	$(STAGE) vt --inputs $(BUILD)/6_eco.odb $(BUILD)/6_eco.spef $(SDC) flow/vt_recovery.tcl $(SETUP) \
	    flow/lib/views.tcl flow/lib/corners.tcl flow/lib/reports.tcl \
	    --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_vt.swaps.txt -- \
	    bash -c 'export FLOW_BUILD=$(BUILD) && \
	             $(OPENROAD) -log $(BUILD)/6_vt.log flow/vt_recovery.tcl && \
	             VT_STEP=shift $(OPENROAD) -log $(BUILD)/6_vt.shift.log flow/vt_recovery.tcl'

final: vt
	$(STAGE) final --inputs $(BUILD)/6_final.odb $(SDC) flow/final.tcl $(SETUP) $(STAGE_LIBS) \
	    --outputs $(VIEWS)/gauze_pdc.SS.spef $(VIEWS)/gauze_pdc.lef $(VIEWS)/gauze_pdc.v -- \
	    $(OPENROAD) -log $(BUILD)/6_final.log flow/final.tcl

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The fakeram macros have no layout in the kit and stay empty cells
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram7_256x256 fakeram_256x64 fakeram7_128x64,$(KIT)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: vt
	$(STAGE) gds --inputs $(BUILD)/6_final.def flow/stream_gds.py \
	    --outputs $(BUILD)/6_final.gds -- \
	    $(PYTHON_KL) flow/stream_gds.py --def $(BUILD)/6_final.def --top gauze_pdc \
	        --tech $(KIT)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	        --allow-empty "fakeram*" --out $(BUILD)/6_final.gds

# ----------------------------------------------------------------------
# Pictures of the routed database
# ----------------------------------------------------------------------

pictures: picture picture-route picture-clock

picture-route: route
	$(STAGE) picture-route --inputs $(BUILD)/5_route.odb flow/picture_route.tcl $(PICTURE_LIBS) \
	    --outputs runs/gauze_pdc_route.png -- \
	    bash -c 'env PICTURE=$(BUILD)/5_route.wires.png $(GUI) flow/picture_route.tcl && \
	             $(PYTHON_KL) flow/png_palette.py $(BUILD)/5_route.wires.png runs/gauze_pdc_route.png'

picture-clock: route
	$(STAGE) picture-clock --inputs $(BUILD)/5_route.odb flow/picture_clock.tcl $(PICTURE_LIBS) \
	    --outputs runs/gauze_pdc_clock.png -- \
	    bash -c 'env PICTURE=$(BUILD)/5_route.clock.png $(GUI) flow/picture_clock.tcl && \
	             $(PYTHON_KL) flow/png_palette.py $(BUILD)/5_route.clock.png runs/gauze_pdc_clock.png'

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Each Liberty model is written in a session with its corner alone
views: final
	$(STAGE) views --inputs $(BUILD)/6_final.odb $(VIEWS)/gauze_pdc.SS.spef $(SDC) flow/timing_model.tcl $(SETUP) flow/lib/views.tcl \
	    --outputs $(foreach corner,SS TT FF,$(VIEWS)/gauze_pdc_$(corner).lib) \
	              $(VIEWS)/gauze_pdc.func.sdc $(VIEWS)/gauze_pdc.shift.sdc -- \
	    bash -c 'for corner in SS TT FF; do \
	                 VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD)/6_views.$$corner.log flow/timing_model.tcl || exit 1; \
	             done && cp $(SDC) $(VIEWS)/'
