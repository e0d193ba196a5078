# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_TOP ?= ogm_mapper
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT RVT SLVT
SYNTH_SDC ?= constraints/ogm_mapper_func.sdc
SYNTH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_CELL_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
KIT_MACRO_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib
KIT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram7_128x64.lef

# gatesyn's Tcl reads no gzip, so synthesis reads plain copies of the libraries, whose limits the grade check needs.
SYNTH_CELL_LIBS = $(addprefix $(SYNTH_DIR)/lib/,$(notdir $(KIT_CELL_LIBS:.gz=)))
SYNTH_MACRO_LIBS = $(addprefix $(SYNTH_DIR)/lib/,$(notdir $(KIT_MACRO_LIBS)))
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

$(SYNTH_DIR)/lib/%.lib: $(KIT_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(SYNTH_DIR)/lib/%.lib: $(KIT_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The run record turns a constraint that fails or matches nothing into a failed run; gatesyn alone only warns.
SYNTH_CMD = SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_VT_SUFFIXES="$(patsubst %VT,%,$(SYNTH_VT))" \
	SYNTH_LIBS="$(realpath $(SYNTH_LIBS))" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_SDC_DIRS=/opt/signoff \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_LIBS) tools/synth.tcl $(wildcard constraints/*)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/vt.txt

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real build
# folder with its inputs copied one level below.
EQCHECK ?= eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(shell realpath -m build/eqcheck)
EQUIV_CONSTANTS ?=
# An x of the RTL (a read past the end of an array, say) may take any value in the netlist only where the
# reference's findings name one.
EQUIV_GOLDEN_X ?= $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings \
	&& echo dont_care || echo free)
EQUIV_REMOVE_PORTS ?=
EQUIV_WALL ?= 3600
EQUIV_THREADS ?= $(SYNTH_THREADS)
EQUIV_LIBS = $(realpath $(SYNTH_LIBS))
EQUIV_PASS = $(EQUIV_DIR)/pass

EQUIV_REF_CMD = $(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --threads $(EQUIV_THREADS) \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL)

# Ports that layout rewires (the scan outputs) leave the netlist copy as plain wires, as --remove-port takes
# them off the reference.
EQUIV_STRIP_CMD = python3 tools/strip_ports.py $(EQUIV_DIR)/in/net.v $(EQUIV_REMOVE_PORTS)

EQUIV_JOB_CMD = sed -e 's|@TOP@|$(SYNTH_TOP)|' \
	-e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" \
	-e 's|@WALL@|$(EQUIV_WALL)|; s|@THREADS@|$(EQUIV_THREADS)|' -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	$(if $(EQUIV_CONSTANTS),-e 's|@CONSTANTS@|$(EQUIV_CONSTANTS)|',-e '/@CONSTANTS@/d') \
	tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml

$(EQUIV_PASS): $(EQUIV_NETLIST) $(SYNTH_RTL) $(SYNTH_LIBS) tools/eqcheck.yaml.in tools/strip_ports.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF_CMD) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -30 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_REMOVE_PORTS),$(EQUIV_STRIP_CMD))
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB_CMD)
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -5 $(EQUIV_DIR)/eqcheck.log
	touch $@

# SIMULATION
# The kit's model of the clock gate cell is the only cell that the RTL instantiates.
POPPY ?= poppy
SIM_DIR ?= build/sim
SIM_CELL_MODEL = $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TESTS ?= workload hazards frames edges ring resets
SIM_SEED ?= 1

# Runs every test of the bench on the bench top $(1); each run must end on BENCH PASS.
define sim_top
mkdir -p $(SIM_DIR)
for test in $(SIM_TESTS); do \
	log=$(SIM_DIR)/$(1).$$test.log; \
	$(POPPY) sim -f tb/tb.f $(SIM_CELL_MODEL) --top $(1) --seed $(SIM_SEED) \
		+test=$$test +seed=$(SIM_SEED) +period_ns=0.938 > $$log 2>&1; \
	if [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then tail -20 $$log; exit 1; fi; \
	grep FIGURE $$log || true; \
	echo "$(1) $$test: BENCH PASS"; \
done
endef
