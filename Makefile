# Ester-DFT build

SHELL := /bin/bash
include tools/tools.mk

TOP := ester_dft
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_DIR

SDC := flow/constraints/ester_dft.sdc
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBERTY := $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_*)) \
	$(LIB_DIR)/fakeram_256x64.lib
SLVT_LIMIT := 32

# Build folders
SYNTH_DIR := build/synth
FLOW_WORK ?= build/flow
EQUIV_DIR ?= build/equiv
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
PLACED := $(FLOW_WORK)/placed
PLACED_DEF := $(PLACED)/$(TOP).def
PLACED_NETLIST := $(PLACED)/$(TOP).v
VIEWS := $(FLOW_WORK)/views

.PHONY: all synth place route final eco picture ir-sources activity views check-view-sdc update-views equiv early bench signoff ci clean FORCE
all: place

# Rewrite a stamp only when its inputs' content or its settings change, so
# that a stage reruns on a real change and never on a date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call update_stamp,$(RTL) $(SDC) tools/synthesis.tcl tools/synthesize.sh flow/netlist_stats.py,"files $(RTL)" "$(SYNTHESIS_VERSION)")

$(NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@
	printf '%s\n' $(RTL) > $(SYNTH_DIR)/rtl.f
	$(SYNTHESIZE) $(SYNTH_DIR)/rtl.f $(SDC) $(SYNTH_DIR) $(THREADS)
	$(PYTHON) flow/netlist_stats.py --netlist $@ --liberty $(SLOW_LIBERTY) --json $(SYNTH_DIR)/stats.json

# Layout flow
# The flow takes the synthesized netlist as it stands. Its own synthesis step
# is held off with -o, so a changed netlist starts the flow afresh instead.
# The platform overwrites DONT_USE_CELLS from the design's settings, so the
# list goes on the command line. It bars what synthesis bars.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc
FLOW_INPUTS = $(NETLIST) $(SDC) $(sort $(filter-out %.pyc,$(shell find flow -type f)))

$(FLOW_WORK)/inputs.stamp: FORCE $(NETLIST)
	$(call update_stamp,$(FLOW_INPUTS),"$(ROUTER_VERSION)" "flow $(FLOW_HOME)")

$(RESULTS)/1_2_yosys.v: $(FLOW_WORK)/inputs.stamp $(NETLIST)
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/asap7/$(TOP)) $(PLACED) $(VIEWS)
	mkdir -p $(RESULTS)
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

# Placement runs through global placement, repair and legalization, so that
# the checks judge cells in legal sites and out of the macro halos.
$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v
	$(FLOW_RUN) $(abspath $@)

$(RESULTS)/5_route.odb: $(RESULTS)/3_place.odb
	$(FLOW_RUN) $(abspath $@)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW_RUN) $(abspath $@) $(abspath $(RESULTS))/6_final.def $(abspath $(RESULTS))/6_final.v

# Export and check the placed design
# The export stands even where a check fails, so that the later steps can run.
$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED)/check.log &: $(RESULTS)/3_place.odb flow/check_flow.tcl
	rm -rf $(PLACED) && mkdir -p $(PLACED)
	PLACED_DB=$< PLACED_DEF=$(PLACED_DEF) PLACED_NETLIST=$(PLACED_NETLIST) SDC_FILE=$(abspath $(SDC)) \
	$(RUN_ROUTER) flow/check_flow.tcl 2>&1 | tee $(PLACED)/check.log
	grep -qE '^check_flow: [0-9]+ failures$$' $(PLACED)/check.log
	test -s $(PLACED_DEF) && test -s $(PLACED_NETLIST)

$(PLACED)/passed: $(PLACED)/check.log
	grep -qx 'check_flow: 0 failures' $< || { grep 'check_flow: FAIL' $<; exit 1; }
	touch $@

place: $(PLACED)/passed
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Timing ECO on the routed database, judged with sign-off's parasitics. It
# writes 7_eco.odb only where a violation is left to repair.
ECO_DIR := $(FLOW_WORK)/eco
eco: $(RESULTS)/6_final.gds flow/eco.tcl
	mkdir -p $(ECO_DIR)
	ROUTED_DB=$(RESULTS)/6_final.odb SPEF_DIR=build/signoff/$(TOP)/parasitics ECO_DIR=$(ECO_DIR) \
	SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	grep -qE '^eco: (nothing to repair|wrote)' $(ECO_DIR)/eco.log

# Layout picture for the README (doc/ester_dft.png is a copy of it)
picture: $(RESULTS)/6_final.gds flow/picture.tcl
	PICTURE_DEF=$(abspath $(RESULTS))/6_final.def PICTURE_PNG=$(abspath $(FLOW_WORK))/ester_dft.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl

# Feed points of the IR-drop check, taken from the routed layout's M9 straps
# (committed as signoff/ir_sources.toml)
ir-sources: $(RESULTS)/6_final.gds flow/ir_sources.py
	$(PYTHON) flow/ir_sources.py $(RESULTS)/6_final.def --output signoff/ir_sources.toml

# Switching activity of the workload's shared-carrier traffic on the routed
# netlist, for the IR-drop view. It takes two gate-level runs of the workload.
ACTIVITY := $(FLOW_WORK)/activity/workload.saif
ACTIVITY_INPUTS := $(RESULTS)/6_final.gds flow/ir_activity.py scripts/cell_models.py tb/run.py design.json \
	$(RTL) $(wildcard tb/*.sv tb/models/*) $(SIMULATE)

activity: $(ACTIVITY)

$(ACTIVITY): $(ACTIVITY_INPUTS)
	rm -f $@
	$(PYTHON) flow/ir_activity.py --netlist $(RESULTS)/6_final.v --work $(@D) --output $@ --threads $(THREADS)

# Hand-off views
# Each view is written by the tool that owns it, from the routed block. The
# text views that integration reads are committed under views/ by
# update-views, and sign-off holds them to the ones just built here.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TEXT_VIEWS := $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_%.lib) $(VIEW_MODES:%=$(TOP)_%.sdc) pins.csv scan_chains.tsv ir_summary.txt
VIEW_INPUTS := $(RESULTS)/6_final.gds flow/write_views.tcl flow/check_view_sdc.tcl flow/pin_file.py flow/scan_view.py \
	flow/ir_view.py signoff/ir_sources.toml $(ACTIVITY)
TYPICAL_LIBERTY = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_*))
VIEW_SESSION = VIEWS_DIR=$(VIEWS) FINAL_DB=$(RESULTS)/6_final.odb SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/write_views.tcl

comma := ,

# Put the make views line first, in place of the writer's own stamp
define stamp_view
	sed -i -e "1i $(1) generated by make views from the routed block$(2); do not edit$(3)" -e "1{/$(ROUTER_STAMP)/d}" $(4)
endef

views: $(VIEW_INPUTS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/ir
	@echo "views: layout, netlist, pins and scan chains"
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	$(PYTHON) flow/pin_file.py $(RESULTS)/6_final.def --output $(VIEWS)/pins.csv
	$(PYTHON) flow/scan_view.py --netlist $(VIEWS)/$(TOP).v --chains $(RESULTS)/scan_chains.txt \
		--output $(VIEWS)/scan_chains.tsv > $(VIEWS)/scan.log || { cat $(VIEWS)/scan.log; exit 1; }
	@echo "views: abstract and parasitics"
	VIEW_STEP=abstract $(VIEW_SESSION) > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	$(call stamp_view,#,,,$(VIEWS)/$(TOP).lef)
	VIEW_STEP=extract $(VIEW_SESSION) > $(VIEWS)/extract.log 2>&1 || { tail -20 $(VIEWS)/extract.log; exit 1; }
	mv $(VIEWS)/$(TOP)_max.spef $(VIEWS)/$(TOP)_SS.spef
	cp $(VIEWS)/$(TOP)_SS.spef $(VIEWS)/$(TOP)_FF.spef
	@# The typical model takes the max RC file, because the kit has one set of rules.
	for corner in $(VIEW_CORNERS); do \
		echo "views: timing model $$corner"; spef=$(VIEWS)/$(TOP)_$$([ $$corner = FF ] && echo FF || echo SS).spef; \
		VIEW_STEP=timing VIEW_CORNER=$$corner VIEW_SPEF=$$spef $(VIEW_SESSION) > $(VIEWS)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/timing_$$corner.log; exit 1; }; \
		$(call stamp_view,/*,$(comma) $$corner corner, */,$(VIEWS)/$(TOP)_$$corner.lib); \
	done
	@# The driving cells are written without their library, so that each
	@# mode's constraints read at every corner.
	for mode in $(VIEW_MODES); do \
		echo "views: constraints $$mode"; sdc=$(VIEWS)/$(TOP)_$$mode.sdc; \
		VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_SPEF=$(VIEWS)/$(TOP)_SS.spef VIEW_SDC=$$sdc.raw $(VIEW_SESSION) \
			> $(VIEWS)/sdc_$$mode.log 2>&1 || { tail -20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
		sed -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$sdc.raw | awk '!/^set_timing_derate/ || !seen[$$0]++' > $$sdc; \
		rm $$sdc.raw; $(call stamp_view,#,$(comma) mode $$mode,,$$sdc); \
	done
	for mode in $(VIEW_MODES); do \
		$(MAKE) --no-print-directory check-view-sdc VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc || exit 1; \
	done
	@echo "views: static IR drop at the workload's activity"
	$(PYTHON) flow/ir_view.py feed --dir $(VIEWS)/ir --sources signoff/ir_sources.toml \
		--limits signoff/$(TOP).limits.toml --liberty $(TYPICAL_LIBERTY)
	VIEW_STEP=ir IR_DIR=$(VIEWS)/ir VIEW_SPEF=$(VIEWS)/$(TOP)_SS.spef ACTIVITY_FILE=$(ACTIVITY) \
		ACTIVITY_WINDOW=$(ACTIVITY:.saif=.json) $(VIEW_SESSION) > $(VIEWS)/ir.log 2>&1 \
		|| { tail -20 $(VIEWS)/ir.log; exit 1; }
	$(PYTHON) flow/ir_view.py report --dir $(VIEWS)/ir --sources signoff/ir_sources.toml \
		--limits signoff/$(TOP).limits.toml --liberty $(TYPICAL_LIBERTY) --def-file $(RESULTS)/6_final.def \
		--activity $(ACTIVITY:.saif=.json) --output $(VIEWS)/ir_summary.txt
	@# The text views must rebuild byte for byte, so they name no path.
	@if grep -lE '(/var/|/opt/|/work/|/tmp/|/home/|/root/)' $(addprefix $(VIEWS)/,$(TEXT_VIEWS)); then \
		echo "views: FAIL, the views above name an absolute path"; exit 1; fi
	@ls -l $(addprefix $(VIEWS)/,$(TOP).gds $(TOP).v $(TOP)_SS.spef $(TOP)_FF.spef $(TEXT_VIEWS)) $(VIEWS)/ir/*.png

# Read one mode's constraints into a fresh session with the views alone, and
# fail on any warning or error from the constraints on
VIEW_SDC ?= $(VIEWS)/$(TOP)_func.sdc
check-view-sdc:
	@log=$(VIEWS)/check_$(notdir $(basename $(VIEW_SDC))).log; \
	VIEW_SDC=$(VIEW_SDC) VIEW_NETLIST=$(VIEWS)/$(TOP).v sta -no_init -exit flow/check_view_sdc.tcl > $$log 2>&1; \
	sed -n '/^check_view_sdc: reading/,$$p' $$log > $$log.part; \
	if grep -qE '^(Warning|Error)' $$log.part || ! grep -q '^check_view_sdc: done' $$log.part; then \
		echo "views: FAIL, $(VIEW_SDC) does not read cleanly (see $$log)"; grep -E '^(Warning|Error)' $$log.part | head -20; exit 1; \
	fi; \
	echo "views: $(notdir $(VIEW_SDC)) reads cleanly," $$(sed -n 's/^check_view_sdc: \([0-9].*\)/\1;/p' $$log.part)

# Copy the text views just built to views/ for a commit
update-views:
	@for view in $(TEXT_VIEWS); do test -s $(VIEWS)/$$view || { echo "update-views: $(VIEWS)/$$view is missing, run make views"; exit 1; }; done
	mkdir -p views && cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) views/

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/passed

# The proof goes through the synthesized netlist: the RTL against it, guided
# by the synthesis hints, then it against the placed netlist register by register.
$(EQUIV_DIR)/inputs.stamp: FORCE $(PLACED_NETLIST) $(NETLIST)
	$(call update_stamp,$(RTL) $(NETLIST) $(PLACED_NETLIST) tools/equivalence.sh $(wildcard tools/equivalence_*.yaml),"$(EQUIVALENCE_VERSION)")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp
	rm -f $@
	$(PROVE_EQUAL) $(PLACED_NETLIST) $(NETLIST) $(SYNTH_DIR)/hints $(SYNTH_DIR)/rtl.f $(EQUIV_DIR) $(THREADS)
	touch $@

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# Testbench
bench:
	@test -f tb/run.py || { echo "bench: tb/run.py is missing"; exit 1; }
	$(PYTHON) tb/run.py --simulator tools

# Sign-off from a clean checkout
OWN_CHECKS = "$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --chains $(RESULTS)/scan_chains.txt"

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# The views are built first, so that sign-off holds the committed ones to
# them. The own checks and the ECO run even where the sign-off command fails,
# so that one run shows every miss. Sign-off's own IR results join the
# hand-off views beside those of make views.
signoff: $(PLACED)/passed final views
	@status=0; signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	mkdir -p $(VIEWS)/signoff_ir && cp build/signoff/$(TOP)/ir/*.csv build/signoff/$(TOP)/ir/*.log $(VIEWS)/signoff_ir/ || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	failed=0; for check in $(OWN_CHECKS); do \
		echo "== $$check"; sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "signoff: command status $$status, $$failed own check groups failed"; \
	test $$status -eq 0 && test $$failed -eq 0

# Own sign-off scripts, for what the sign-off command does not measure
# A check passes only when it exits with 0 and prints its PASS line, so a
# script that cannot run, or stops early, counts as failed.
OWN_CHECKS += "$(MAKE) --no-print-directory own-checks"
CHECKS_DIR := build/checks
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_DB := $(RESULTS)/6_final.odb
FINAL_SPEF := $(RESULTS)/6_final.spef
SCAN_CHAINS := $(RESULTS)/scan_chains.txt
ROUTED_SESSION = ROUTED_DB=$(FINAL_DB) SPEF_FILE=$(wildcard $(FINAL_SPEF)) SDC_FILE=$(abspath $(SDC)) \
	CHECKS_DIR=$(CHECKS_DIR)/timing LAYER_PARASITICS_FILE=$(abspath flow/parasitics.tcl)
OWN_CHECK_NAMES := scan_shift four_state vt_share outline clock_tree_SS clock_tree_FF farthest_bank_SS farthest_bank_FF
own_check_scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	--work $(CHECKS_DIR)/scan --threads $(THREADS)
own_check_four_state = $(PYTHON) scripts/four_state.py --netlist $(NETLIST) --netlist $(FINAL_NETLIST) \
	--work $(CHECKS_DIR)/four_state --threads $(THREADS)
own_check_vt_share = $(PYTHON) scripts/vt_share.py $(FINAL_DEF) --max-percent $(SLVT_LIMIT)
own_check_outline = $(PYTHON) scripts/outline.py $(FINAL_DEF) --synth-netlist $(NETLIST)
own_check_clock_tree_SS = CORNER=SS $(ROUTED_SESSION) $(RUN_ROUTER) scripts/clock_tree.tcl
own_check_clock_tree_FF = CORNER=FF $(ROUTED_SESSION) $(RUN_ROUTER) scripts/clock_tree.tcl
# The bank stages are timed with sign-off's own parasitics of each corner.
SIGNOFF_PARASITICS := build/signoff/$(TOP)/parasitics
own_check_farthest_bank_SS = CORNER=SS $(ROUTED_SESSION) SPEF_FILE=$(SIGNOFF_PARASITICS)/SS.spef $(RUN_ROUTER) scripts/farthest_bank.tcl
own_check_farthest_bank_FF = CORNER=FF $(ROUTED_SESSION) SPEF_FILE=$(SIGNOFF_PARASITICS)/FF.spef $(RUN_ROUTER) scripts/farthest_bank.tcl

.PHONY: own-checks $(addprefix own-check-,$(OWN_CHECK_NAMES))
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; for name in $(OWN_CHECK_NAMES); do \
		echo "== $$name"; \
		if $(MAKE) --no-print-directory own-check-$$name; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); echo "== $$name FAILED"; \
		fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed -eq 0

$(addprefix own-check-,$(OWN_CHECK_NAMES)): own-check-%:
	@mkdir -p $(CHECKS_DIR)
	$(own_check_$*) 2>&1 | tee $(CHECKS_DIR)/$*.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^PASS ' $(CHECKS_DIR)/$*.log || { echo "$*: no PASS line in $(CHECKS_DIR)/$*.log"; exit 1; }

# Continuous integration
CI_STEPS := ci-function ci-bench ci-place ci-equiv ci-early ci-floorplan
CI_FLOW_WORK := build/ci/flow

# Steps after the placement need its exported design, so they count as
# failed unrun when the flow did not get that far.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if [[ $$step =~ ^ci-(equiv|early|floorplan)$$ ]] && [ ! -s $(CI_FLOW_WORK)/placed/$(TOP).def ]; then \
			failed=$$((failed + 1)); echo "== $$step FAILED: not run, the flow did not place the design"; \
		elif $(MAKE) --no-print-directory $$step FLOW_WORK=$(CI_FLOW_WORK); then \
			passed=$$((passed + 1)); echo "== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "== $$step FAILED"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(CI_STEPS)
# The testbench's checks on the RTL, with coverage and mutants
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function

ci-place: place synth
	@cat $(SYNTH_DIR)/stats.json

ci-equiv: equiv

ci-early: early

ci-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --chains $(RESULTS)/scan_chains.txt

ci-bench: bench

clean:
	rm -rf build/synth build/flow build/equiv build/ci
