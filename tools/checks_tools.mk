# OWN CHECKS
# Simulator lines of the scan shift and reset runs. Gate-level runs take the kit's cell models
# without their timing blocks, so they run at zero delay from an unknown start.
POPPY ?= poppy
CHECKS_SIM_SEED ?= 1
CHECKS_SIM_GATE = -nospecify

# $(call checks_sim,FILES AND OPTIONS,TOP,PLUSARGS,LOG): the run's exit status is the simulator's,
# which fails on $error and $fatal.
checks_sim = $(POPPY) sim --timescale 1ns/1ps $(1) --top $(2) --seed $(CHECKS_SIM_SEED) $(3) > $(4) 2>&1

# $(call checks_random_start,SEED,MODULE): starts MODULE and everything below it from random two-state
# values, in place of unknown ones.
checks_random_start = --two-state=random:$(1) --two-state-module $(2)

# BENCH RUNS
# $(call bench_run,TOP,FILES,TEST,SEED,LOG): one test of the bench's file list and FILES on top TOP, with
# the simulator's seed equal to the bench's. Each run keeps to one thread, so that four can share the machine.
BENCH_RUN_THREADS ?= 1
bench_run = $(POPPY) sim --threads $(BENCH_RUN_THREADS) --build-threads $(BENCH_RUN_THREADS) -f tb/tb.f \
	$(SIM_CELL_MODEL) $(2) --top $(1) --seed $(4) +test=$(3) +seed=$(4) +period_ns=0.938 > $(5) 2>&1

# TOOL NAMES
# Only this folder may name the synthesis, layout, simulation and equivalence tools.
TOOL_NAMES = gatesyn|laypnr|poppy|eqcheck
tool_names_grep = grep -r -n -i -I -E '$(TOOL_NAMES)' --exclude-dir=.git --exclude-dir=build --exclude-dir=tools

.PHONY: tool-names tool-names-fails

tool-names:
	@if $(tool_names_grep) .; then echo "tool names outside tools/"; exit 1; fi
	@echo "TOOL NAMES PASS"

# A scratch tree with one file that names the router must fail.
tool-names-fails:
	rm -rf build/tool-names && mkdir -p build/tool-names/doc
	echo "placed with laypnr" > build/tool-names/doc/note.rst
	if cd build/tool-names && $(tool_names_grep) . > /dev/null; then echo "TOOL NAMES found the planted name"; \
		else echo "tool name check missed a planted name"; exit 1; fi
