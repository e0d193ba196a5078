# OWN CHECKS BESIDE SIGN-OFF
ifndef checks_sim
$(error checks_sim is not set: include tools/checks_tools.mk ahead of scripts/checks.mk)
endif

OPENROAD ?= openroad
PNR_DIR ?= build/pnr
CHECKS_DIR ?= build/checks
CHECKS_KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_MACRO_MODELS = sim/fakeram_256x128.sv sim/fakeram7_128x64.sv

# The layout that the clock, cell and scan checks read. Set CHECK_STAGE=3_place to try them on
# the placed database, where the clock and cell reports fail for want of a tree and hold repair.
CHECK_STAGE ?= 6_final
CHECK_DEF ?= $(PNR_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(PNR_DIR)/$(CHECK_STAGE).v

.PHONY: own-checks own-checks-fails clock-report clock-report-fails cell-report cell-report-fails \
	scan-sim scan-sim-fails reset-sim reset-sim-fails reset-sim-random reset-sim-random-fails

own-checks: clock-report cell-report scan-sim stil-sim reset-sim reset-sim-random model-check flat-timing
own-checks-fails: clock-report-fails cell-report-fails scan-sim-fails stil-sim-fails reset-sim-fails reset-sim-random-fails \
	model-check-fails flat-timing-fails

# CELL MODELS
# The kit models the R flavor only. The L and SL copies differ from it in the cell names alone.
CHECKS_KIT_MODELS = $(sort $(wildcard $(CHECKS_KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(CHECKS_KIT_DIR)/verilog/stdcell/empty.v
CHECKS_CELL_MODELS = $(CHECKS_KIT_MODELS) $(CHECKS_DIR)/cells/cells_L.v $(CHECKS_DIR)/cells/cells_SL.v

$(CHECKS_DIR)/cells/cells_%.v: $(CHECKS_KIT_MODELS)
	@mkdir -p $(@D)
	for model in $^; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$model; done > $@

# CLOCK REPORT
# One run for each corner and mode, four at a time with make -j4, then the table and the limits.
# Each run extracts the layout's parasitics itself.
CLOCK_DIR = $(CHECKS_DIR)/clock/$(CHECK_STAGE)
CLOCK_CORNERS = SS TT FF
CLOCK_MODES = func shift
CLOCK_SCENES = $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(corner)_$(mode).txt))

clock-report: $(CLOCK_SCENES)
	tclsh scripts/clock_summary.tcl $(CHECKS_DIR)/clock_report.txt $(CHECK_DEF) $^

define clock_scene
$(CLOCK_DIR)/$(1)_$(2).txt: $(CHECK_DEF) scripts/clock_report.tcl $(wildcard constraints/*)
	@mkdir -p $$(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_PARASITICS=extracted CHECK_CORNER=$(1) CHECK_MODE=$(2) \
		CHECK_SDC=constraints/ogm_mapper_$(2).sdc CHECK_FIGURES=$$@ $(OPENROAD) -exit -no_init \
		scripts/clock_report.tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(CLOCK_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(eval $(call clock_scene,$(corner),$(mode)))))

# The placed database has no tree, so its clock pins hang on the port net. Measured with
# placement estimates, the report must fail on the clock slew.
clock-report-fails: $(PNR_DIR)/3_place.def
	@mkdir -p $(CHECKS_DIR)/clock/fails
	CHECK_DEF=$< CHECK_PARASITICS=estimated CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/ogm_mapper_func.sdc \
		CHECK_FIGURES=$(CHECKS_DIR)/clock/fails/SS_func.txt $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
		> $(CHECKS_DIR)/clock/fails/SS_func.log 2>&1
	if tclsh scripts/clock_summary.tcl $(CHECKS_DIR)/clock/fails/report.txt $< \
		$(CHECKS_DIR)/clock/fails/SS_func.txt > $(CHECKS_DIR)/clock/fails/summary.log; then \
		echo "clock report passed a layout without a clock tree"; exit 1; fi
	grep "clock pins over 60 ps" $(CHECKS_DIR)/clock/fails/report.txt

# CELL REPORT
# Hold buffers are found by the name prefix that the hold repair gives them.
HOLD_PREFIX ?= hold

cell-report: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	CHECK_DEF=$< CHECK_HOLD_PREFIX=$(HOLD_PREFIX) CHECK_REPORT=$(CHECKS_DIR)/cell_report.txt $(OPENROAD) -exit -no_init scripts/cell_report.tcl \
		> $(CHECKS_DIR)/cell_report.log 2>&1 || { tail -25 $(CHECKS_DIR)/cell_report.log; exit 1; }
	cat $(CHECKS_DIR)/cell_report.txt

# Every R cell of the layout turned to SL must break the SLVT share.
cell-report-fails: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)/cell_fails
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(CHECKS_DIR)/cell_fails/slvt.def
	! cmp -s $< $(CHECKS_DIR)/cell_fails/slvt.def
	if CHECK_DEF=$(CHECKS_DIR)/cell_fails/slvt.def CHECK_HOLD_PREFIX=$(HOLD_PREFIX) CHECK_REPORT=$(CHECKS_DIR)/cell_fails/report.txt \
		$(OPENROAD) -exit -no_init scripts/cell_report.tcl > $(CHECKS_DIR)/cell_fails/report.log 2>&1; then \
		echo "cell report passed a layout with every R cell turned to SL"; exit 1; fi
	grep "FAIL SLVT share" $(CHECKS_DIR)/cell_fails/report.txt

# SCAN SHIFT
# Chain lengths and inversions come from the netlist. Where the stitching stage wrote a chain
# file beside it, the netlist must hold exactly that order.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAIN_FILE ?= $(wildcard $(basename $(SCAN_NETLIST)).chains)
SCAN_SEED ?= 1

# $(call scan_run,NETLIST,RUN DIRECTORY): follows the chains, then shifts through all of them.
scan_run = mkdir -p $(2) && CHECK_NETLIST=$(1) CHECK_SCAN_ARGS=$(2)/chains.args CHECK_SCAN_CHAINS=$(SCAN_CHAIN_FILE) \
	$(OPENROAD) -exit -no_init scripts/scan_chains.tcl > $(2)/chains.log 2>&1 && grep "^chain" $(2)/chains.log && \
	$(call checks_sim,$(CHECKS_SIM_GATE) tb/ogm_scan_tb.sv $(1) $(CHECKS_MACRO_MODELS) $(CHECKS_CELL_MODELS),\
	ogm_scan_tb,$$(cat $(2)/chains.args) +seed=$(SCAN_SEED),$(2)/sim.log)

scan-sim: $(SCAN_NETLIST) $(CHECKS_CELL_MODELS) tb/ogm_scan_tb.sv scripts/scan_chains.tcl
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)) || { tail -5 $(SCAN_DIR)/chains.log; tail -15 $(SCAN_DIR)/sim.log; exit 1; }
	tail -10 $(SCAN_DIR)/sim.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

# A scan flop whose enable is tied low loads its functional input while the chain shifts, so
# the shift must fail on that chain.
scan-sim-fails: $(SCAN_NETLIST) $(CHECKS_CELL_MODELS) tb/ogm_scan_tb.sv scripts/scan_chains.tcl
	@mkdir -p $(SCAN_DIR)/fails
	awk '!done && /^ *SDFH/ { inside = 1 } inside && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); \
		done = 1 } { print }' $(SCAN_NETLIST) > $(SCAN_DIR)/fails/netlist.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/fails/netlist.v
	if $(call scan_run,$(SCAN_DIR)/fails/netlist.v,$(SCAN_DIR)/fails); then \
		echo "scan shift passed a flop with its enable tied low"; exit 1; fi
	grep -m3 "SCAN MISMATCH\|SCAN FAIL" $(SCAN_DIR)/fails/sim.log

# STIL LOAD, CAPTURE AND UNLOAD
# The views' netlist with each scan cell read where the STIL file puts it: four random loads,
# each followed by one capture edge and an unload, compared cell by cell and bit by bit.
STIL_DIR = $(CHECKS_DIR)/stil
STIL_FILE = $(PNR_VIEWS)/$(PNR_TOP)_scan.stil
STIL_NETLIST = $(PNR_VIEWS)/$(PNR_TOP).v

# $(call stil_run,STIL,RUN DIRECTORY)
stil_run = mkdir -p $(2) && python3 scripts/stil_cells.py $(1) $(STIL_NETLIST) $(2)/stil_cells.svh && \
	$(call checks_sim,$(CHECKS_SIM_GATE) +incdir+$(2) tb/ogm_stil_tb.sv $(STIL_NETLIST) $(CHECKS_MACRO_MODELS) \
	$(CHECKS_CELL_MODELS),ogm_stil_tb,+seed=$(SCAN_SEED),$(2)/sim.log)

.PHONY: stil-sim stil-sim-fails

stil-sim: $(STIL_FILE) $(STIL_NETLIST) $(CHECKS_CELL_MODELS) tb/ogm_stil_tb.sv scripts/stil_cells.py
	$(call stil_run,$(STIL_FILE),$(STIL_DIR)) || { tail -15 $(STIL_DIR)/sim.log; exit 1; }
	tail -3 $(STIL_DIR)/sim.log
	grep -q "^STIL PASS" $(STIL_DIR)/sim.log

# A STIL file with the first inversion mark of chain 1 taken off must fail the load.
stil-sim-fails: $(STIL_FILE) $(STIL_NETLIST) $(CHECKS_CELL_MODELS) tb/ogm_stil_tb.sv scripts/stil_cells.py
	@mkdir -p $(STIL_DIR)/fails
	awk '/ScanChain "chain1"/ { chain = 1 } chain && !done && sub(/^ *! /, "            ") { done = 1 } { print }' \
		$(STIL_FILE) > $(STIL_DIR)/fails/scan.stil
	! cmp -s $(STIL_FILE) $(STIL_DIR)/fails/scan.stil
	if $(call stil_run,$(STIL_DIR)/fails/scan.stil,$(STIL_DIR)/fails); then \
		echo "STIL run passed a chain with an inversion mark taken off"; exit 1; fi
	grep -m3 "STIL MISMATCH\|STIL FAIL" $(STIL_DIR)/fails/sim.log

# RESET
# Both resets at their minimum length from an unknown state, on the RTL and on the
# synthesized netlist. Both runs go ahead before either failure stops the target.
RESET_DIR = $(CHECKS_DIR)/reset
RESET_NETLIST ?= build/synth/ogm_mapper.v
RESET_ICG_MODEL = $(CHECKS_KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_ARGS ?=

reset-sim: $(RESET_NETLIST) $(CHECKS_CELL_MODELS) tb/ogm_reset_tb.sv
	@mkdir -p $(RESET_DIR)
	status=0; \
	$(call checks_sim,$(CHECKS_MACRO_MODELS) $(CHECKS_RTL) $(RESET_ICG_MODEL) tb/ogm_reset_tb.sv,\
		ogm_reset_tb,$(RESET_ARGS),$(RESET_DIR)/rtl.log) || status=1; \
	echo "RTL:"; grep -m5 "RESET ERROR" $(RESET_DIR)/rtl.log; tail -4 $(RESET_DIR)/rtl.log; \
	$(call checks_sim,$(CHECKS_SIM_GATE) $(CHECKS_MACRO_MODELS) $(RESET_NETLIST) $(CHECKS_CELL_MODELS) \
		tb/ogm_reset_tb.sv,ogm_reset_tb,$(RESET_ARGS),$(RESET_DIR)/netlist.log) || status=1; \
	echo "Netlist $(RESET_NETLIST):"; grep -m5 "RESET ERROR" $(RESET_DIR)/netlist.log; tail -4 $(RESET_DIR)/netlist.log; \
	grep -q "^RESET PASS" $(RESET_DIR)/rtl.log && grep -q "^RESET PASS" $(RESET_DIR)/netlist.log && exit $$status; \
	exit 1

# The same on the RTL from random start values, so that the design's own assertions, which hold only
# from reset on, are checked from the first cycle after reset.
RESET_RANDOM_SEEDS ?= 1 2 3

reset-sim-random: $(CHECKS_CELL_MODELS) tb/ogm_reset_tb.sv
	@mkdir -p $(RESET_DIR)
	for seed in $(RESET_RANDOM_SEEDS); do \
		$(call checks_sim,$(CHECKS_MACRO_MODELS) $(CHECKS_RTL) $(RESET_ICG_MODEL) tb/ogm_reset_tb.sv \
			$(call checks_random_start,$$seed,ogm_mapper),ogm_reset_tb,+random_start,$(RESET_DIR)/random$$seed.log) \
			|| { grep -m5 "ERROR" $(RESET_DIR)/random$$seed.log; exit 1; }; \
		echo "random start $$seed: $$(tail -1 $(RESET_DIR)/random$$seed.log)"; \
	done

# A hazard queue whose allocation history comes out of reset set must trip its assertion at the first
# cycle after reset, from a random start.
reset-sim-random-fails: tb/ogm_reset_tb.sv
	@mkdir -p $(RESET_DIR)/fails
	sed "s/allocated_before_q <= '0;/allocated_before_q <= '1;/" rtl/ogm_hazard.sv > $(RESET_DIR)/fails/ogm_hazard.sv
	! cmp -s rtl/ogm_hazard.sv $(RESET_DIR)/fails/ogm_hazard.sv
	if $(call checks_sim,$(CHECKS_MACRO_MODELS) $(filter-out rtl/ogm_hazard.sv,$(CHECKS_RTL)) \
		$(RESET_DIR)/fails/ogm_hazard.sv $(RESET_ICG_MODEL) tb/ogm_reset_tb.sv \
		$(call checks_random_start,1,ogm_mapper),ogm_reset_tb,+random_start,$(RESET_DIR)/fails/random.log); then \
		echo "random start run passed a hazard queue reset to the wrong history"; exit 1; fi
	grep -m3 "not filled at the edge after its allocation" $(RESET_DIR)/fails/random.log

# tri_tready loaded with an unknown value in reset, in place of zero, must fail the RTL run.
reset-sim-fails: tb/ogm_reset_tb.sv
	@mkdir -p $(RESET_DIR)/fails
	sed "s/tri_tready <= 1'b0;/tri_tready <= 1'bx;/" rtl/ogm_input.sv > $(RESET_DIR)/fails/ogm_input.sv
	! cmp -s rtl/ogm_input.sv $(RESET_DIR)/fails/ogm_input.sv
	if $(call checks_sim,$(CHECKS_MACRO_MODELS) $(filter-out rtl/ogm_input.sv,$(CHECKS_RTL)) \
		$(RESET_DIR)/fails/ogm_input.sv $(RESET_ICG_MODEL) tb/ogm_reset_tb.sv,ogm_reset_tb,,$(RESET_DIR)/fails/rtl.log); then \
		echo "reset run passed an unknown tri_tready"; exit 1; fi
	grep -m3 "tri_tready is x" $(RESET_DIR)/fails/rtl.log

# TIMING REPORTS
# The routed layout with its parasitics in each mode: setup and hold at SS with the aged derates,
# hold at FF with the capture-clock derate, as the mode constraints set them at each corner.
# The reports are written among the hand-off views, and their excerpts and logs beside the
# other checks.
TIMING_DIR = $(CHECKS_DIR)/timing
TIMING_LAYOUT ?= $(PNR_DIR)/6_final.odb
TIMING_SPEF ?= $(PNR_DIR)/6_final.spef
TIMING_MODES = $(PNR_VIEW_MODES)
TIMING_PATHS ?= 5
TIMING_SCENES = $(foreach mode,$(TIMING_MODES),$(PNR_VIEWS)/$(PNR_TOP)_timing_$(mode)_SS.rpt \
	$(PNR_VIEWS)/$(PNR_TOP)_timing_$(mode)_FF.rpt)
timing_command = make timing-reports$(if $(filter 1,$(PNR_GIVEN)), PNR_GIVEN=1) PNR_DIR=$(PNR_DIR)

.PHONY: clock-figures timing-reports model-check model-check-fails

# The clock report's figures alone, for the hand-off views.
clock-figures: $(CLOCK_SCENES)

timing-reports: $(TIMING_SCENES)
	@for report in $^; do sed -n '/^mode /,/^$$/p' $$report; done | awk 'NR == 1 || !/^mode /'

define timing_scene
$(PNR_VIEWS)/$(PNR_TOP)_timing_$(1)_$(2).rpt: $(TIMING_LAYOUT) $(TIMING_SPEF) scripts/timing_reports.tcl \
		$(wildcard constraints/*)
	@mkdir -p $$(@D) $(TIMING_DIR)
	CHECK_LAYOUT=$(TIMING_LAYOUT) CHECK_SPEF=$(TIMING_SPEF) CHECK_CORNER=$(2) CHECK_MODE=$(1) \
		CHECK_SDC=constraints/ogm_mapper_$(1).sdc CHECK_CHECKS="$(3)" CHECK_PATHS=$(TIMING_PATHS) \
		CHECK_REPORT=$$@ CHECK_EXCERPT=$(TIMING_DIR)/$(1)_$(2).excerpt.txt \
		CHECK_TITLE='Excerpt of "$(timing_command)" (scripts/timing_reports.tcl)' \
		$(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/timing_reports.tcl > $(TIMING_DIR)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(TIMING_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_scene,$(mode),SS,setup hold)))
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_scene,$(mode),FF,hold)))

# MODEL CHECK
# The written timing model against the routed layout at each view corner, for ports on each edge.
# The router times the layout with its parasitics, and OpenROAD times the model from the written
# Liberty and LEF. The margin is derived in the integration notes.
MODEL_DIR = $(CHECKS_DIR)/model
MODEL_CORNERS = $(PNR_VIEW_CORNERS)
MODEL_INPUTS ?= tri_tvalid tri_tdata[64] frame_sync grid_tready ring_in_data[3] scan_in[0]
MODEL_OUTPUTS ?= tri_tready grid_tvalid grid_tdata[0] grid_tdata[255] ring_out_valid scan_out[8]
MODEL_SLEW ?= 20
MODEL_LOAD ?= 5
MODEL_MARGIN ?= 10

$(MODEL_DIR)/%/layout.txt: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.spef scripts/model_check.tcl \
		$(wildcard constraints/*)
	@mkdir -p $(@D)
	CHECK_SIDE=layout CHECK_CORNER=$* CHECK_WORK=$(@D) CHECK_LAYOUT=$(PNR_DIR)/6_final.odb \
		CHECK_SPEF=$(PNR_DIR)/6_final.spef CHECK_SDC=$(PNR_SDC) CHECK_INPUTS='$(MODEL_INPUTS)' \
		CHECK_OUTPUTS='$(MODEL_OUTPUTS)' CHECK_SLEW=$(MODEL_SLEW) CHECK_LOAD=$(MODEL_LOAD) \
		$(PNR) -exit -no_init -threads 1 scripts/model_check.tcl > $(@D)/layout.log 2>&1 \
		|| { tail -20 $(@D)/layout.log; rm -f $@; exit 1; }

# $(call model_run,CORNER,LIBERTY,TABLE): times the model and compares; fails on a figure outside
# the margin.
model_run = CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_WORK=$(MODEL_DIR)/$(1) CHECK_LIBERTY=$(2) \
	CHECK_LEF=$(PNR_VIEWS)/$(PNR_TOP).lef CHECK_MARGIN=$(MODEL_MARGIN) CHECK_TABLE=$(3) \
	$(OPENROAD) -exit -no_init scripts/model_check.tcl > $(basename $(3)).log 2>&1

model-check: $(foreach corner,$(MODEL_CORNERS),$(MODEL_DIR)/$(corner)/layout.txt \
		$(PNR_VIEWS)/$(PNR_TOP)_$(corner).lib) $(PNR_VIEWS)/$(PNR_TOP).lef
	status=0; \
	for corner in $(MODEL_CORNERS); do \
		rm -f $(MODEL_DIR)/$$corner/table.txt; \
		$(call model_run,$$corner,$(PNR_VIEWS)/$(PNR_TOP)_$$corner.lib,$(MODEL_DIR)/$$corner/table.txt) || status=1; \
		cat $(MODEL_DIR)/$$corner/table.txt 2> /dev/null || { tail -10 $(MODEL_DIR)/$$corner/table.log; status=1; }; \
		grep -q " PASS: " $(MODEL_DIR)/$$corner/table.txt 2> /dev/null || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "MODEL CHECK PASS"; else echo "MODEL CHECK FAIL"; fi; exit $$status

# The SS model with 25 ps added to the setup arc of tri_tvalid must fail on that arc.
model-check-fails: $(MODEL_DIR)/SS/layout.txt $(PNR_VIEWS)/$(PNR_TOP)_SS.lib $(PNR_VIEWS)/$(PNR_TOP).lef
	@mkdir -p $(MODEL_DIR)/fails
	awk '/pin\("tri_tvalid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
		arc && /^ *(values\(|")/ { line = $$0; out = ""; \
			while (match(line, /-?[0-9]+(\.[0-9]+)?/)) { \
				out = out substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 25); \
				line = substr(line, RSTART + RLENGTH) } \
			$$0 = out line } \
		arc && /^      }$$/ { arc = 0; pin = 0 } { print }' \
		$(PNR_VIEWS)/$(PNR_TOP)_SS.lib > $(MODEL_DIR)/fails/$(PNR_TOP)_SS.lib
	! cmp -s $(PNR_VIEWS)/$(PNR_TOP)_SS.lib $(MODEL_DIR)/fails/$(PNR_TOP)_SS.lib
	if $(call model_run,SS,$(MODEL_DIR)/fails/$(PNR_TOP)_SS.lib,$(MODEL_DIR)/fails/table.txt); then \
		echo "model check passed a setup arc 25 ps late"; exit 1; fi
	cat $(MODEL_DIR)/fails/table.txt
	grep -q "^SS  *tri_tvalid .* setup .*FAIL$$" $(MODEL_DIR)/fails/table.txt

# FLAT TIMING ACROSS THE HIERARCHY
# The block's netlist and SPEF from the views, timed alone and as a child of a chip wrapper
# (read_spef -path), in each mode with the view's constraints: setup and hold at SS, hold at FF.
# The chip drives each clock pin from a BUFx12f whose load takes the pin's transition from ideal
# to just under the 60 ps limit at each corner. Fails on a negative slack between the block's
# registers, and on a load that takes a pin past the limit.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_LOADS_SS ?= 0 25 55
FLAT_LOADS_FF ?= 0 30 60 100
FLAT_SLEW_LIMIT = 60
FLAT_SCENES = $(foreach mode,$(PNR_VIEW_MODES),$(mode):SS:setup+hold $(mode):FF:hold)
FLAT_VIEWS = $(PNR_VIEWS)/$(PNR_TOP).v $(PNR_VIEWS)/$(PNR_TOP).spef \
	$(foreach mode,$(PNR_VIEW_MODES),$(PNR_VIEWS)/$(PNR_TOP)_$(mode)_SS.sdc $(PNR_VIEWS)/$(PNR_TOP)_$(mode)_FF.sdc)

# $(call flat_run,MODE,CORNER,CHECKS,FLAT,EXTRA HOLD UNCERTAINTY,RUN DIRECTORY,LOADS)
flat_run = mkdir -p $(6) && CHECK_VIEWS=$(PNR_VIEWS) CHECK_DESIGN=$(PNR_TOP) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	CHECK_CHECKS="$(3)" CHECK_FLAT=$(4) CHECK_LOADS="$(7)" CHECK_SLEW_LIMIT=$(FLAT_SLEW_LIMIT) \
	CHECK_EXTRA_HOLD=$(5) \
	CHECK_RESULT=$(6)/$(1)_$(2)_$(4).txt $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/flat_timing.tcl \
	> $(6)/$(1)_$(2)_$(4).log 2>&1 || { tail -5 $(6)/$(1)_$(2)_$(4).log; false; }

.PHONY: flat-timing flat-timing-fails

flat-timing: $(FLAT_VIEWS) scripts/flat_timing.tcl
	@status=0; \
	for scene in $(FLAT_SCENES); do \
		mode=$${scene%%:*}; rest=$${scene#*:}; corner=$${rest%%:*}; checks=$$(echo $${rest#*:} | tr + ' '); \
		if [ $$corner = SS ]; then loads='$(FLAT_LOADS_SS)'; else loads='$(FLAT_LOADS_FF)'; fi; \
		for flat in 0 1; do \
			rm -f $(FLAT_DIR)/$${mode}_$${corner}_$${flat}.txt; \
			$(call flat_run,$${mode},$${corner},$${checks},$${flat},0,$(FLAT_DIR),$${loads}) || status=1; \
		done; \
	done; \
	echo "mode  corner check timing  load fF  core_clk pin ps  ring_clk pin ps  slack ps  endpoint"; \
	for scene in $(FLAT_SCENES); do \
		mode=$${scene%%:*}; rest=$${scene#*:}; corner=$${rest%%:*}; \
		cat $(FLAT_DIR)/$${mode}_$${corner}_0.txt $(FLAT_DIR)/$${mode}_$${corner}_1.txt 2> /dev/null || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; fi; exit $$status

# With 6 ps more hold uncertainty the chip's copy must fail hold at FF in func mode.
flat-timing-fails: $(FLAT_VIEWS) scripts/flat_timing.tcl
	@mkdir -p $(FLAT_DIR)/fails
	if $(call flat_run,func,FF,hold,1,6,$(FLAT_DIR)/fails,$(FLAT_LOADS_FF)); then \
		echo "flat timing passed with 6 ps more hold uncertainty"; exit 1; fi
	grep -m1 "internal hold slack of" $(FLAT_DIR)/fails/func_FF_1.log

# LATCH-UP DISTANCE
# The platform deck's latch-up rule reaches 30 um, beyond the margin of a DRC window or clip, so
# this measures it on the whole GDS, flat. It is not part of own-checks, which releases 1.0 and
# 1.1 were signed off with.
.PHONY: latchup latchup-fails

latchup: $(PNR_DIR)/6_final.gds
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/latchup_check.py $< $(CHECKS_DIR)/latchup.txt

# With the taps of a 70 um band removed, the transistors in its middle must be out of reach.
latchup-fails: $(PNR_DIR)/6_final.gds
	@mkdir -p $(CHECKS_DIR)
	status=0; $(PYTHON_EXE) scripts/latchup_check.py $< $(CHECKS_DIR)/latchup_fails.txt \
		--remove-taps TAPCELL_ASAP7_75t_R 100 170 > /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check ended with status $$status with taps removed"; exit 1; fi
	grep -E "^NMOS active out of reach of a p-tap: [1-9][0-9]* pieces$$" $(CHECKS_DIR)/latchup_fails.txt
	grep -E "^PMOS active out of reach of an n-tap in its well: [1-9][0-9]* pieces$$" $(CHECKS_DIR)/latchup_fails.txt
