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
