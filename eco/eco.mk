# ECO 1 (RELEASE 1.1)
# The frozen sources stay as they are. The patch goes onto a copy in the build folder, the copy is
# synthesized, and the ECO stage takes the release 1.0 routed database to the new netlist.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch
ECO1_COPIED = rtl tb model tests sim design.json
ECO1_INPUTS = $(sort $(wildcard rtl/* tb/* model/* tests/cases/* sim/*)) design.json $(ECO1_PATCH)
ECO1_DESIGN = $(ECO1_DIR)/design.json

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DESIGN)

# The copy is made again only when the content of a source or of the patch changes.
$(ECO1_DIR)/src.hash: FORCE
	@mkdir -p $(@D)
	@cat $(ECO1_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's design file names the copy's files, from the project's root.
$(ECO1_DESIGN): $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $(ECO1_PATCH)
	python3 eco/copy_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# SYNTHESIS OF THE COPY
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/$(SYNTH_TOP).v

eco1-synth: $(ECO1_NETLIST)

# The inner call synthesizes with the main rule, so this one stays out of it.
ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): $(ECO1_DESIGN) tools/synth.tcl $(wildcard constraints/*)
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH_DIR) \
		SYNTH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')"
endif

# LAYOUT
# Four sessions on the release 1.0 database: the new netlist with the release's scan chains, the
# netlist update with the new cells placed and the spare cells added, routing of the changed nets
# with every other net held, and the final stage on the spliced wiring. The release layout is made
# by the frozen flow first.
ECO1_PNR = $(ECO1_DIR)/pnr
ECO1_START = $(PNR_DIR)
ECO1_LAYOUT_INPUTS = $(ECO1_NETLIST) $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.def \
	$(ECO1_START)/3_place.chains $(wildcard eco/eco1_*.tcl) eco/splice_nets.py $(pnr_common) flow/timing.tcl \
	$(wildcard $(PNR_HOOKS)/6_final.tcl $(PNR_HOOKS)/routing.tcl $(PNR_HOOKS)/scenes.tcl) $(PNR_SDC)
eco1_env = ECO_RESULTS=$(ECO1_PNR) PNR_NETLIST=$(ECO1_NETLIST) PNR_SDC=$(PNR_SDC) PNR_THREADS=$(PNR_THREADS)
# $(call eco1_session,SCRIPT,RESULTS): one session, logged beside the results.
eco1_session = $(eco1_env) PNR_RESULTS=$(2) $(PNR) $(PNR_STRICT) -exit -no_init -threads $(PNR_THREADS) \
	-log $(ECO1_PNR)/$(1).log eco/$(1).tcl > /dev/null || { tail -20 $(ECO1_PNR)/$(1).log; exit 1; }

.PHONY: eco1-layout eco1-gds eco1-views eco1-own-checks eco1-timing-reports

eco1-layout: $(ECO1_PNR)/6_final.odb

# Calls that take a layout as given (the views and checks below) leave it as it is.
ifneq ($(PNR_GIVEN),1)

$(ECO1_PNR)/layout.hash: FORCE $(ECO1_LAYOUT_INPUTS)
	@mkdir -p $(@D)
	@cat $(ECO1_LAYOUT_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PNR)/6_final.odb: $(ECO1_PNR)/layout.hash
	rm -f $(ECO1_PNR)/6_final.*
	ECO_NETLIST=$(ECO1_NETLIST) ECO_START_DEF=$(ECO1_START)/6_final.def ECO_CHAINS=$(ECO1_START)/3_place.chains \
		ECO_TARGET=$(ECO1_PNR)/eco1_target.v $(call eco1_session,eco1_target,$(ECO1_START))
	ECO_TARGET=$(ECO1_PNR)/eco1_target.v $(call eco1_session,eco1_edit,$(ECO1_START))
	$(call eco1_session,eco1_route,$(ECO1_START))
	python3 eco/splice_nets.py $(ECO1_PNR)/eco1_edit.def $(ECO1_PNR)/eco1_routed.def $(ECO1_PNR)/eco1_edit.txt \
		$(ECO1_PNR)/eco1_moved.txt > $(ECO1_PNR)/eco1_spliced.def
	$(call eco1_session,eco1_final,$(ECO1_PNR)) || { rm -f $@; exit 1; }

$(ECO1_PNR)/6_final.def $(ECO1_PNR)/6_final.v $(ECO1_PNR)/6_final.spef $(ECO1_PNR)/6_final.sdc: $(ECO1_PNR)/6_final.odb

endif

# VIEWS AND OWN CHECKS OF THE ECO LAYOUT
# The release rules run on the ECO's folders, with the layout taken as it is.
ECO1_GIVEN = PNR_GIVEN=1 PNR_DIR=$(ECO1_PNR) PNR_VIEWS=$(ECO1_DIR)/views CHECKS_DIR=$(ECO1_DIR)/checks \
	CHECKS_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')" \
	RESET_NETLIST=$(ECO1_NETLIST)

eco1-gds: $(ECO1_PNR)/6_final.odb
	$(MAKE) $(ECO1_GIVEN) $(ECO1_PNR)/6_final.gds

eco1-views: eco1-gds
	$(MAKE) $(ECO1_GIVEN) views pnr-routed-picture

eco1-own-checks: eco1-gds
	$(MAKE) $(ECO1_GIVEN) own-checks

# DRC OF THE WINDOWS THAT SIGN-OFF'S DRAWS LEFT UNREAD
# Sign-off's drc check reads a draw of 77 of the die's 384 windows, and its draws rarely take the
# windows over the bank macros. Run r13 lists the windows that its full drc runs on this layout
# read, and the rules whose markers those runs left unjudged as a stock block's. This check, which
# stands in for the rest, runs the platform's deck on a clip of each unread window and allows no
# marker in any other rule.
ECO1_DRC_DECK = $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
ECO1_DRC_READ = runs/r13_drc_windows.txt
ECO1_DRC_STOCK = runs/r13_drc_stock_rules.txt
DRC_JOBS ?= 8

.PHONY: eco1-drc-clips eco1-drc-clips-fails

eco1-drc-clips: eco1-gds
	$(PYTHON_EXE) scripts/drc_clips.py $(ECO1_PNR)/6_final.gds $(ECO1_DRC_DECK) $(ECO1_DRC_STOCK) \
		$(ECO1_DIR)/drc_clips $(ECO1_DRC_READ) --jobs $(DRC_JOBS)

# A bar of 10 nm on M3 in the centre of one window must be judged (M3.W.1), and fail the check.
eco1-drc-clips-fails: eco1-gds
	status=0; $(PYTHON_EXE) scripts/drc_clips.py $(ECO1_PNR)/6_final.gds $(ECO1_DRC_DECK) $(ECO1_DRC_STOCK) \
		$(ECO1_DIR)/drc_clips_fails all --inject 14,4 --jobs 1 > /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check ended with status $$status on a layout with a 10 nm bar"; exit 1; fi
	grep -E '^M3\.W\.1 +JUDGED +1$$' $(ECO1_DIR)/drc_clips_fails/summary.txt

# Placing sign-off's window files (scripts/drc_windows.py): a file that holds as many shapes in one
# window as in another must be left unplaced, with status 1; a clear file must be placed; and a draw
# whose markers lie outside its placed window must be reported as not confirming the placing.
.PHONY: drc-windows-fails

drc-windows-fails:
	@mkdir -p $(ECO1_DIR)/drc_windows_fails
	$(PYTHON_EXE) scripts/drc_windows_fixture.py $(ECO1_DIR)/drc_windows_fails
	$(PYTHON_EXE) scripts/drc_windows.py --place $(ECO1_DIR)/drc_windows_fails/clear.gds | grep -F 'window (5,3)'
	status=0; $(PYTHON_EXE) scripts/drc_windows.py --place $(ECO1_DIR)/drc_windows_fails/split.gds \
		> $(ECO1_DIR)/drc_windows_fails/split.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the placing ended with status $$status on a split file"; exit 1; fi
	grep -F 'not placed' $(ECO1_DIR)/drc_windows_fails/split.log
	status=0; $(PYTHON_EXE) scripts/drc_windows.py $(ECO1_DIR)/drc_windows_fails/run \
		> $(ECO1_DIR)/drc_windows_fails/run.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the listing ended with status $$status on a draw of unconfirmed markers"; exit 1; fi
	grep -F 'at least 0 in each placed window, at most 50 in another, which does not confirm' \
		$(ECO1_DIR)/drc_windows_fails/run.log

# The latch-up distance on the whole ECO layout (scripts/checks.mk).
.PHONY: eco1-latchup eco1-latchup-fails

eco1-latchup: eco1-gds
	$(MAKE) $(ECO1_GIVEN) latchup

eco1-latchup-fails: eco1-gds
	$(MAKE) $(ECO1_GIVEN) latchup-fails

# SPARE CELLS OF THE ECO LAYOUT
# The clusters' mix, places, tie nets, open outputs and flip-flop clocks, against the specification
# and the integration notes' table (scripts/spare_cells.py).
SPARE_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_NOTES = doc/integration.rst

.PHONY: eco1-spares eco1-spares-fails

eco1-spares: eco1-gds
	@mkdir -p $(ECO1_DIR)/checks
	$(PYTHON_EXE) scripts/spare_cells.py $(ECO1_PNR)/6_final.def $(PNR_DIR)/6_final.def $(SPARE_NOTES) \
		$(ECO1_DIR)/checks/spare_cells.txt $(SPARE_LEFS)

# A copy of the layout with one input of a spare NOR2 taken off its tie net, one spare flip-flop moved to
# the leaf net of a far cluster and one to the output of a clock gate, and a copy of the notes that
# names another leaf net for one cluster's flip-flops: the check must fail on each, and on nothing else.
eco1-spares-fails: eco1-gds
	@mkdir -p $(ECO1_DIR)/checks/spares_fails
	sed -e 's/ ( spare_05_nor2_1 B )//' \
		-e 's/ ( spare_09_flop_0 CLK )//' -e 's/( spare_00_flop_1 CLK )/& ( spare_09_flop_0 CLK )/' \
		-e 's/ ( spare_11_flop_1 CLK )//' -e 's/( u_fifo.u_head_gate.u_cell GCLK )/& ( spare_11_flop_1 CLK )/' \
		$(ECO1_PNR)/6_final.def > $(ECO1_DIR)/checks/spares_fails/eco.def
	sed '/``spare_07``/,+2 s/``clknet_leaf_[0-9]*_/``clknet_leaf_0_/' $(SPARE_NOTES) \
		> $(ECO1_DIR)/checks/spares_fails/notes.rst
	status=0; $(PYTHON_EXE) scripts/spare_cells.py $(ECO1_DIR)/checks/spares_fails/eco.def $(PNR_DIR)/6_final.def \
		$(ECO1_DIR)/checks/spares_fails/notes.rst $(ECO1_DIR)/checks/spares_fails/report.txt $(SPARE_LEFS) \
		> /dev/null || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check ended with status $$status on a bad layout and table"; exit 1; fi
	grep -x 'FAULT spare_05_nor2_1 B is not on spare_05_tie_lo' $(ECO1_DIR)/checks/spares_fails/report.txt
	grep -E '^FAULT spare_07_flop_0 CLK is on \S+, the integration notes say clknet_leaf_0_' \
		$(ECO1_DIR)/checks/spares_fails/report.txt
	grep -E '^FAULT spare_09_flop_0 CLK is on \S+, whose nearest release register lies' \
		$(ECO1_DIR)/checks/spares_fails/report.txt
	grep -E '^FAULT spare_11_flop_1 CLK is on \S+, which is not a plain core_clk or ring_clk tree \(root cell u_fifo' \
		$(ECO1_DIR)/checks/spares_fails/report.txt
	test $$(grep -c '^FAULT' $(ECO1_DIR)/checks/spares_fails/report.txt) -eq 8

# SPARE CELLS IN SIMULATION
# The ECO's views netlist with the clocks running after both resets: every spare cell's open output
# must settle to its value with all inputs tied low, so the tie cells drive, no input floats and
# every spare flip-flop sees clock edges.
SPARE_SIM_DIR = $(ECO1_DIR)/checks/spare_sim
SPARE_SIM_NETLIST = $(ECO1_DIR)/views/$(PNR_TOP).v

# $(call spare_sim_run,NETLIST,RUN DIRECTORY)
spare_sim_run = mkdir -p $(2) && python3 scripts/spare_sim.py $(1) $(2)/spare_cells.svh && \
	$(call checks_sim,$(CHECKS_SIM_GATE) +incdir+$(2) tb/ogm_spare_tb.sv $(1) $(CHECKS_MACRO_MODELS) \
	$(CHECKS_CELL_MODELS),ogm_spare_tb,,$(2)/sim.log)

.PHONY: eco1-spares-sim eco1-spares-sim-fails

eco1-spares-sim: eco1-views $(CHECKS_CELL_MODELS) tb/ogm_spare_tb.sv scripts/spare_sim.py
	$(call spare_sim_run,$(SPARE_SIM_NETLIST),$(SPARE_SIM_DIR)) || { tail -15 $(SPARE_SIM_DIR)/sim.log; exit 1; }
	tail -1 $(SPARE_SIM_DIR)/sim.log
	grep -q "^SPARE PASS" $(SPARE_SIM_DIR)/sim.log

# A copy of the netlist with one input of a spare NOR2 and the clock of a spare flip-flop left open:
# both must fail, and nothing else.
eco1-spares-sim-fails: eco1-views $(CHECKS_CELL_MODELS) tb/ogm_spare_tb.sv scripts/spare_sim.py
	@mkdir -p $(SPARE_SIM_DIR)/fails
	awk '/ spare_05_nor2_1 \(/ { cell = 1 } cell && sub(/\.B\(spare_05_tie_lo\)/, ".B()") { cell = 0 } \
		/ spare_09_flop_0 \(/ { sub(/\.CLK\([^)]*\)/, ".CLK()") } { print }' \
		$(SPARE_SIM_NETLIST) > $(SPARE_SIM_DIR)/fails/netlist.v
	test $$(diff $(SPARE_SIM_NETLIST) $(SPARE_SIM_DIR)/fails/netlist.v | grep -c '^>') -eq 2
	if $(call spare_sim_run,$(SPARE_SIM_DIR)/fails/netlist.v,$(SPARE_SIM_DIR)/fails); then \
		echo "spare-cell run passed an open input and an open clock"; exit 1; fi
	grep "SPARE MISMATCH" $(SPARE_SIM_DIR)/fails/sim.log
	grep -q "SPARE MISMATCH spare_05_nor2_1 " $(SPARE_SIM_DIR)/fails/sim.log
	grep -q "SPARE MISMATCH spare_09_flop_0 " $(SPARE_SIM_DIR)/fails/sim.log
	test $$(grep -c "SPARE MISMATCH" $(SPARE_SIM_DIR)/fails/sim.log) -eq 2
