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

own-checks: clock-report cell-report scan-sim reset-sim reset-sim-random
own-checks-fails: clock-report-fails cell-report-fails scan-sim-fails reset-sim-fails reset-sim-random-fails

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
