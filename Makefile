SHELL := /bin/bash
.DELETE_ON_ERROR:

TOP := ogm_mapper
CONFIG := signoff/$(TOP).toml

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include murphi/model.mk
include tools/checks_tools.mk
include scripts/checks.mk
include scripts/lockstep.mk
include eco/eco.mk

.PHONY: all ci synth equivalence place early function-checks eco1-function-checks sim-lanes8 sim-macros signoff clean

all: pnr

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# PLACEMENT
place: pnr

# The floorplan's input hash reads the netlist, so synthesis must have run first.
$(PNR_DIR)/1_floorplan.hash: $(SYNTH_NETLIST)

# EQUIVALENCE OF THE PLACED NETLIST
# The placed netlist holds the scan flops and chains, which the RTL lacks, so it is compared with scan_en held
# low and the scan outputs taken off both sides.
equivalence:
	$(MAKE) $(EQUIV_PASS) EQUIV_NETLIST=$(PNR_DIR)/3_place.v EQUIV_CONSTANTS='{scan_en: 0}' \
		EQUIV_REMOVE_PORTS=scan_out

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: $(PNR_DIR)/3_place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/3_place.def

# FUNCTION
# Sign-off's own checks on the sources: the lock, design.json, the bench, coverage and mutants.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-checks:
	signoff run $(CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function

# OTHER LANES VALUE
# Sign-off runs the released top (LANES = 4); this runs the same bench on LANES = 8.
sim-lanes8:
	$(call sim_top,ogm_tb_lanes8)

# MACRO ACCESSES
# The bench top with a monitor on each FIFO macro, which counts one write and one read for each accepted
# triangle. Sign-off's bench must not reach inside the design, so this top runs on its own.
sim-macros:
	$(call sim_top,ogm_tb_macros)

# FUNCTION OF THE ECO
# Sign-off's checks on the sources of the patched copy. Coverage is left to the whole run of make signoff, since CI
# with it took just over its 20-minute aim.
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_FUNCTION_CHECKS ?= lock,design,bench,mutants
eco1-function-checks: eco1-src
	signoff run $(ECO1_CONFIG) --only $(ECO1_FUNCTION_CHECKS) --out build/signoff/eco1-function

# CONTINUOUS INTEGRATION
ci: function-checks place equivalence early check-floorplan-fails sim-lanes8 sim-macros tool-names tool-names-fails \
	eco1-function-checks

# SIGN-OFF
# Release 1.0 and the ECO of release 1.1: every stage to GDS and the hand-off views of each, the project's own
# checks on each, then the whole sign-off run of each, which records its figures in runs/signoff.csv. A run ends
# on SIGNOFF OPEN (exit 0) while every failure stands in signoff/pending.
SIGNOFF_FLAGS ?= --record
signoff: pnr-final gds views pnr-routed-picture eco1-views
	$(MAKE) own-checks
	$(MAKE) eco1-own-checks
	$(MAKE) eco1-spares
	$(MAKE) eco1-spares-sim
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/*
