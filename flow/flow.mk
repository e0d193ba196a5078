# LAYOUT STAGES
PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/ogm_mapper.v
PNR_SDC ?= constraints/ogm_mapper_flow.sdc
PNR_THREADS ?= 8
OPENROAD ?= openroad

ifndef PNR
$(error PNR is not set: include tools/pnr.mk ahead of flow/flow.mk)
endif

pnr_env = PNR_RESULTS=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	PNR_THREADS=$(PNR_THREADS)
pnr_common = flow/settings.tcl flow/common.tcl

pnr_constraints = $(PNR_SDC) \
	$(filter-out $(PNR_SDC),$(wildcard $(dir $(PNR_SDC))*.sdc $(dir $(PNR_SDC))*.tcl))
pnr_inputs_1_floorplan = $(pnr_common) flow/scan.tcl flow/1_floorplan.tcl $(PNR_NETLIST) \
	$(pnr_constraints)
pnr_inputs_2_pdn = $(pnr_common) flow/2_pdn.tcl $(PNR_DIR)/1_floorplan.hash
pnr_inputs_3_place = $(pnr_common) flow/scan.tcl flow/3_place.tcl $(PNR_DIR)/2_pdn.hash

.PHONY: pnr pnr-floorplan pnr-pdn pnr-place pnr-picture check-floorplan check-floorplan-fails \
	pnr-clean FORCE

pnr: pnr-place pnr-picture check-floorplan
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn: $(PNR_DIR)/2_pdn.odb
pnr-place: $(PNR_DIR)/3_place.odb
pnr-picture: $(PNR_DIR)/placed.png

$(PNR_DIR):
	mkdir -p $@

# A layout made elsewhere (PNR_GIVEN = 1, as for the ECO) is taken as it is, and no stage runs.
ifneq ($(PNR_GIVEN),1)

# A stage runs again only when the content of its inputs changes. Each hash takes in the hash of
# the stage before, so a change reruns that stage and every later one.
$(PNR_DIR)/%.hash: FORCE | $(PNR_DIR)
	@cat $(pnr_inputs_$*) $(wildcard $(PNR_HOOKS)/$*.tcl) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.hash
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.hash | $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.hash | $(PNR_DIR)/2_pdn.odb

# The stage's checks end the run after the database is written, so a failed stage removes it.
$(PNR_DIR)/%.odb:
	$(pnr_env) $(PNR) $(PNR_STRICT) -exit -no_init -threads $(PNR_THREADS) \
		-log $(PNR_DIR)/$*.log flow/$*.tcl || { rm -f $@; exit 1; }

endif

$(PNR_DIR)/placed.png: $(PNR_DIR)/3_place.odb flow/picture.tcl
	$(pnr_env) PNR_DEF=$(PNR_DIR)/3_place.def PNR_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_DIR)/picture.log

# FLOORPLAN CHECK
check-floorplan: $(PNR_DIR)/3_place.odb
	$(pnr_env) PNR_CHECK_DEF=$(PNR_DIR)/3_place.def $(PNR) -exit -no_init \
		scripts/check_floorplan.tcl

# The check must reject a placement with the first bank turned to R0, its pins facing away from
# its channel.
check-floorplan-fails: $(PNR_DIR)/3_place.odb
	awk '!done && / fakeram_256x128 \+ / { sub(/\) F?S /, ") N "); done = 1 } { print }' \
		$(PNR_DIR)/3_place.def > $(PNR_DIR)/flipped.def
	! cmp -s $(PNR_DIR)/3_place.def $(PNR_DIR)/flipped.def
	if $(pnr_env) PNR_CHECK_DEF=$(PNR_DIR)/flipped.def $(PNR) -exit -no_init \
		scripts/check_floorplan.tcl > $(PNR_DIR)/flipped.log 2>&1; then \
		echo "check_floorplan passed a flipped bank"; exit 1; fi
	grep -q "orientation" $(PNR_DIR)/flipped.log

pnr-clean:
	rm -f $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.hash $(PNR_DIR)/*.log $(PNR_DIR)/*.rpt \
		$(PNR_DIR)/*.chains $(PNR_DIR)/*.spef $(PNR_DIR)/*.sdc $(PNR_DIR)/*.gds $(PNR_DIR)/placed.png \
		$(PNR_DIR)/routed.png
	rm -rf $(PNR_VIEWS)

# CLOCK TREE, ROUTING, ECO AND FINAL STAGES
# The ECO stage works on the routed database, and the final stage fills and writes what it leaves.
PNR_TOP ?= ogm_mapper
PNR_VIEWS ?= build/views
PNR_VIEW_CORNERS ?= SS FF
PYTHON_EXE ?= python3
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

pnr_later = $(pnr_common) flow/timing.tcl \
	$(wildcard $(PNR_HOOKS)/scenes.tcl $(PNR_HOOKS)/routing.tcl)
pnr_inputs_4_cts = $(pnr_later) flow/4_cts.tcl $(PNR_DIR)/3_place.hash
pnr_inputs_5_route = $(pnr_later) flow/5_route.tcl $(PNR_DIR)/4_cts.hash
pnr_inputs_7_eco = $(pnr_later) flow/7_eco.tcl $(PNR_DIR)/5_route.hash
pnr_inputs_6_final = $(pnr_later) flow/6_final.tcl $(PNR_DIR)/7_eco.hash

.PHONY: pnr-cts pnr-route pnr-eco pnr-final gds views pnr-routed-picture

pnr-cts: $(PNR_DIR)/4_cts.odb
pnr-route: $(PNR_DIR)/5_route.odb
pnr-eco: $(PNR_DIR)/7_eco.odb
pnr-final: $(PNR_DIR)/6_final.odb
gds: $(PNR_DIR)/6_final.gds
pnr-routed-picture: $(PNR_DIR)/routed.png

ifneq ($(PNR_GIVEN),1)

# Each hash is taken after the one of the stage before, so that a change upstream shows in the
# same call.
$(PNR_DIR)/2_pdn.hash: $(PNR_DIR)/1_floorplan.hash
$(PNR_DIR)/3_place.hash: $(PNR_DIR)/2_pdn.hash
$(PNR_DIR)/4_cts.hash: $(PNR_DIR)/3_place.hash
$(PNR_DIR)/5_route.hash: $(PNR_DIR)/4_cts.hash
$(PNR_DIR)/7_eco.hash: $(PNR_DIR)/5_route.hash
$(PNR_DIR)/6_final.hash: $(PNR_DIR)/7_eco.hash

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.hash | $(PNR_DIR)/3_place.odb
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.hash | $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/7_eco.odb: $(PNR_DIR)/7_eco.hash | $(PNR_DIR)/5_route.odb
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.hash | $(PNR_DIR)/7_eco.odb

endif

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.sdc $(PNR_DIR)/6_final.spef: $(PNR_DIR)/6_final.odb

# GDS
# Cells take the kit's layouts. The kit ships none for the macros, which are streamed empty.
gds_lefs = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef
gds_cells = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py --def $< --top $(PNR_TOP) --tech $(KIT_DIR)/KLayout/asap7.lyt \
		--lef $(gds_lefs) --gds $(gds_cells) --black-box 'fakeram.*' --out $@ \
		> $(PNR_DIR)/gds.log 2>&1 || { cat $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing model, and each mode's constraints at each corner, come from a session of
# their own. Each mode's aged timing reports, setup and hold at SS and hold at FF, are made by the
# rules of make timing-reports.
PNR_VIEW_MODES ?= func shift
views_work = $(PNR_VIEWS)/work
views_inputs = $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef $(pnr_common) flow/timing.tcl flow/scan.tcl \
	flow/views.tcl $(wildcard $(PNR_HOOKS)/views.tcl) $(wildcard constraints/*)

views: $(foreach corner,$(PNR_VIEW_CORNERS),$(PNR_VIEWS)/$(PNR_TOP)_$(corner).lib \
		$(foreach mode,$(PNR_VIEW_MODES),$(PNR_VIEWS)/$(PNR_TOP)_$(mode)_$(corner).sdc)) \
	$(PNR_VIEWS)/$(PNR_TOP).lef $(PNR_VIEWS)/$(PNR_TOP).gds $(PNR_VIEWS)/$(PNR_TOP).v \
	$(PNR_VIEWS)/$(PNR_TOP).spef $(PNR_VIEWS)/$(PNR_TOP)_scan.stil \
	$(PNR_VIEWS)/$(PNR_TOP)_clock_report.txt \
	$(foreach mode,$(PNR_VIEW_MODES),$(PNR_VIEWS)/$(PNR_TOP)_timing_$(mode)_SS.rpt \
		$(PNR_VIEWS)/$(PNR_TOP)_timing_$(mode)_FF.rpt)

$(PNR_VIEWS) $(views_work):
	mkdir -p $@

# $(call view_session,CORNER,MODE,CONSTRAINTS,TARGET)
view_session = $(pnr_env) PNR_VIEW_CORNER=$(1) PNR_VIEW_MODE=$(2) PNR_VIEW_SDC=$(3) PNR_VIEWS=$(PNR_VIEWS) \
	$(PNR) $(PNR_STRICT) -exit -no_init -threads $(PNR_THREADS) -log $(views_work)/$(2)_$(1).log \
	flow/views.tcl > /dev/null || { tail -20 $(views_work)/$(2)_$(1).log; rm -f $(4); exit 1; }

# The model is timed with the flow's constraints, which are the func mode's with scan_en left
# free, so that it carries the scan arcs as well.
$(PNR_VIEWS)/$(PNR_TOP)_%.lib: $(views_inputs) | $(views_work)
	$(call view_session,$*,model,$(PNR_SDC),$@)

$(PNR_VIEWS)/$(PNR_TOP).lef $(PNR_VIEWS)/$(PNR_TOP).v $(PNR_VIEWS)/$(PNR_TOP)_scan.stil: \
	$(PNR_VIEWS)/$(PNR_TOP)_$(firstword $(PNR_VIEW_CORNERS)).lib

# A mode's file is named MODE_CORNER.
view_mode = $(firstword $(subst _, ,$*))
view_corner = $(lastword $(subst _, ,$*))

$(PNR_VIEWS)/$(PNR_TOP)_%.sdc: $(views_inputs) | $(views_work)
	$(call view_session,$(view_corner),$(view_mode),constraints/$(PNR_TOP)_$(view_mode).sdc,$@)

$(PNR_VIEWS)/$(PNR_TOP).gds: $(PNR_DIR)/6_final.gds | $(PNR_VIEWS)
	cp $< $@

# The kit has one set of extraction rules, so one parasitics file serves every corner.
$(PNR_VIEWS)/$(PNR_TOP).spef: $(PNR_DIR)/6_final.spef | $(PNR_VIEWS)
	cp $< $@

# The clock report of the final layout. The view keeps it whatever its verdict, which
# make clock-report judges, and fails only where no report could be written.
$(PNR_VIEWS)/$(PNR_TOP)_clock_report.txt: clock-figures | $(PNR_VIEWS)
	rm -f $@
	tclsh scripts/clock_summary.tcl $@ $(CHECK_DEF) $(CLOCK_SCENES) > /dev/null || test -s $@

$(PNR_DIR)/routed.png: $(PNR_DIR)/6_final.def flow/picture.tcl
	$(pnr_env) PNR_DEF=$< PNR_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_DIR)/routed_picture.log
