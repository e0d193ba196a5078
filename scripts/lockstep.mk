# MUTANT LOCKSTEP
# The released RTL and a patched copy run side by side in ogm_tb_lockstep on the bench's stimulus, which
# stops at the first port or macro pin where they differ. Not part of CI.
ifndef bench_run
$(error bench_run is not set: include tools/checks_tools.mk ahead of scripts/lockstep.mk)
endif

LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_MUTANT ?= walker_last_row
LOCKSTEP_TESTS ?= $(SIM_TESTS)
LOCKSTEP_SEEDS ?= 1 2 3
LOCKSTEP_JOBS ?= 4
LOCKSTEP_BENCH = $(wildcard tb/*.sv tb/*.svh) tb/tb.f model/ogm_ref_model.sv
LOCKSTEP_MODULES = $(shell sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(CHECKS_RTL))

.PHONY: mutant-lockstep mutant-lockstep-fails lockstep-runs

# PATCHED COPY
# Every module of the copy takes the suffix _mutant, so that both copies elaborate in one top. The patch must
# apply exactly, because the RTL is frozen and a shifted hunk would mutate the wrong line.
$(LOCKSTEP_DIR)/%/mutant.f: tests/mutants/%.patch $(CHECKS_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/copy
	cp -r rtl $(@D)/copy/rtl
	patch -d $(@D)/copy -p1 --fuzz=0 --no-backup-if-mismatch < $<
	! diff -rq rtl $(@D)/copy/rtl > /dev/null
	sed -i $(foreach module,$(LOCKSTEP_MODULES),-e 's/\b$(module)\b/$(module)_mutant/g') $(@D)/copy/rtl/*.sv
	printf '%s\n' $(addprefix $(@D)/copy/,$(CHECKS_RTL)) > $@

# RUNS
# One run for each test and seed of LOCKSTEP_MUTANT. A run passes when the simulator exits cleanly and both
# the bench and the comparison report a pass.
LOCKSTEP_RUN_DIR = $(LOCKSTEP_DIR)/$(LOCKSTEP_MUTANT)
LOCKSTEP_NAMES = $(foreach test,$(LOCKSTEP_TESTS),$(addprefix $(test).,$(LOCKSTEP_SEEDS)))
LOCKSTEP_RUNS = $(addprefix $(LOCKSTEP_RUN_DIR)/,$(addsuffix .pass,$(LOCKSTEP_NAMES)))

lockstep-runs: $(LOCKSTEP_RUNS)

$(LOCKSTEP_RUNS): $(LOCKSTEP_RUN_DIR)/%.pass: $(LOCKSTEP_RUN_DIR)/mutant.f $(LOCKSTEP_BENCH)
	$(call bench_run,ogm_tb_lockstep,$$(cat $<) tb/ogm_tb_lockstep.sv,$(basename $*),$(subst .,,$(suffix $*)),\
		$(@:.pass=.log)) || { tail -4 $(@:.pass=.log); exit 1; }
	grep -q '^BENCH PASS$$' $(@:.pass=.log) && grep -q '^LOCKSTEP PASS' $(@:.pass=.log) \
		|| { tail -4 $(@:.pass=.log); exit 1; }
	touch $@

# SURVIVOR 12
# Sign-off's mutant 12, the walker's step without its last-row term, on every test at three seeds. Each call
# starts again from an empty folder. A run that fails or never ran fails the target.
LOCKSTEP_SURVIVOR_DIR = $(LOCKSTEP_DIR)/walker_last_row

mutant-lockstep:
	rm -rf $(LOCKSTEP_SURVIVOR_DIR)
	@start=$$(date +%s); status=0; passed=0; logs=/dev/null; \
	$(MAKE) --no-print-directory -k -j$(LOCKSTEP_JOBS) lockstep-runs LOCKSTEP_MUTANT=walker_last_row || status=1; \
	for run in $(LOCKSTEP_NAMES); do \
		if [ -f $(LOCKSTEP_SURVIVOR_DIR)/$$run.pass ]; then \
			passed=$$((passed + 1)); logs="$$logs $(LOCKSTEP_SURVIVOR_DIR)/$$run.log"; \
			echo "$$run: $$(grep '^LOCKSTEP PASS' $(LOCKSTEP_SURVIVOR_DIR)/$$run.log)"; \
		else \
			status=1; echo "$$run: FAIL $$(grep -m1 '^LOCKSTEP MISMATCH\|^BENCH FAIL' $(LOCKSTEP_SURVIVOR_DIR)/$$run.log)"; \
		fi; \
	done; \
	cat $$logs | awk '/^INFO walker:/ { gsub(/[^0-9]+/, " "); split($$0, count); \
			steps += count[1]; outputs += count[2]; offers += count[3] } \
		END { printf "walker step differed in %d cycles, stamp outputs in %d, with a stamp offered in %d\n", \
			steps, outputs, offers }'; \
	totals=$$(cat $$logs | awk '/^LOCKSTEP PASS:/ { core += $$3; ring += $$6 } \
		END { printf "%d core and %d ring cycles compared", core, ring }'); \
	verdict=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	echo "MUTANT LOCKSTEP $$verdict walker_last_row: $$passed of $(words $(LOCKSTEP_NAMES)) runs passed, $$totals," \
		"$$(($$(date +%s) - start)) s"; \
	exit $$status

# $(call lockstep_fails,MUTANT,TEST,PIN): the run of MUTANT on TEST at seed 1 must fail and name PIN as the
# first difference.
define lockstep_fails
rm -rf $(LOCKSTEP_DIR)/$(1)
$(MAKE) --no-print-directory $(LOCKSTEP_DIR)/$(1)/mutant.f
if $(call bench_run,ogm_tb_lockstep,$$(cat $(LOCKSTEP_DIR)/$(1)/mutant.f) tb/ogm_tb_lockstep.sv,$(2),1,\
	$(LOCKSTEP_DIR)/$(1)/$(2).1.log); then echo "lockstep passed $(1) on $(2)"; exit 1; fi
grep -m1 '^LOCKSTEP MISMATCH.*: $(3) is' $(LOCKSTEP_DIR)/$(1)/$(2).1.log
endef

# A walker whose finish term has lost its last row never lets a triangle go, which shows first at the FIFO
# macros' enable. A ring node that leaves the response flag off a local packet differs at ring_out_data alone.
mutant-lockstep-fails:
	$(call lockstep_fails,walker_finish_last_row,workload,u_fifo\.u_sram\.u_low ce_in)
	$(call lockstep_fails,ring_response_flag,ring,ring_out_data)
	@echo "MUTANT LOCKSTEP FAILS as expected on walker_finish_last_row and ring_response_flag"
