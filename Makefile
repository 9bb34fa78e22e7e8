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

# The layout that a make call builds: its settings, the synthesis that it
# lays out and the sign-off configuration that judges it. The compact
# derivative sets them for its own calls (see Release 2.0 below).
FLOW_CONFIG ?= flow/config.mk
FLOW_SYNTH ?= $(SYNTH_DIR)
FLOW_NETLIST = $(FLOW_SYNTH)/$(TOP).v
SIGNOFF_NAME ?= $(TOP)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
IR_SOURCES ?= signoff/ir_sources.toml
LIMITS ?= signoff/$(TOP).limits.toml
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
PLACED := $(FLOW_WORK)/placed
PLACED_DEF := $(PLACED)/$(TOP).def
PLACED_NETLIST := $(PLACED)/$(TOP).v
VIEWS := $(FLOW_WORK)/views

.PHONY: all synth place global-route route final eco picture ir-sources activity views check-view-sdc update-views equiv early bench signoff ci clean FORCE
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
FLOW_RUN = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(ROUTER) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	-o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc
# The layout reads its settings, the constraints and the hook scripts. The
# scripts of the checks and views are prerequisites of their own targets, so
# a change to them, or to another layout's settings, starts no layout afresh.
FLOW_NOT_READ := flow/check_flow.tcl flow/check_view_sdc.tcl flow/eco.tcl flow/picture.tcl flow/write_views.tcl
FLOW_INPUTS = $(FLOW_NETLIST) $(SDC) flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) \
	$(sort $(filter-out $(FLOW_NOT_READ),$(wildcard flow/*.tcl)))

$(FLOW_WORK)/inputs.stamp: FORCE $(FLOW_NETLIST)
	$(call update_stamp,$(FLOW_INPUTS),"$(ROUTER_VERSION)" "flow $(FLOW_HOME)")

$(RESULTS)/1_2_yosys.v: $(FLOW_WORK)/inputs.stamp $(FLOW_NETLIST)
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/asap7/$(TOP)) $(PLACED) $(VIEWS)
	mkdir -p $(RESULTS)
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(FLOW_NETLIST) $@

# Placement runs through global placement, repair and legalization, so that
# the checks judge cells in legal sites and out of the macro halos.
$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v
	$(FLOW_RUN) $(abspath $@)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/3_place.odb
	$(FLOW_RUN) $(abspath $@)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW_RUN) $(abspath $@)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(FLOW_RUN) $(abspath $@) $(abspath $(RESULTS))/6_final.def $(abspath $(RESULTS))/6_final.v

$(RESULTS)/6_final.def $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds ;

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
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# Timing ECO on the routed database, judged with sign-off's parasitics. It
# writes 7_eco.odb only where a violation is left to repair.
ECO_DIR := $(FLOW_WORK)/eco
eco: $(RESULTS)/6_final.gds flow/eco.tcl
	mkdir -p $(ECO_DIR)
	ROUTED_DB=$(RESULTS)/6_final.odb SPEF_DIR=build/signoff/$(SIGNOFF_NAME)/parasitics ECO_DIR=$(ECO_DIR) \
	SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	grep -qE '^eco: (nothing to repair|wrote)' $(ECO_DIR)/eco.log

# Release 1.1 sources
# The patched sources are built beside the release, which stays as it is.
# Release 2.0 lays out their synthesis, and the later releases patch them
# further. Release 1.1's own layout ECO on release 1.0 runs at commit e8e5ead.
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_SRC_INPUTS := $(sort $(shell git ls-files rtl tb tests) design.json $(ECO_PATCHES) flow/ir_activity.py scripts/cell_models.py)
ECO_SYNTH_DIR := $(ECO_WORK)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)

$(ECO_WORK)/src.stamp: FORCE
	$(call update_stamp,$(ECO_SRC_INPUTS),"patches $(ECO_PATCHES)")

# The activity script and its cell models go with the sources, as they find
# the testbench and the RTL beside themselves.
$(ECO_SRC)/patched: $(ECO_WORK)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/flow $(ECO_SRC)/scripts
	cp -r rtl tb tests design.json $(ECO_SRC)/
	cp flow/ir_activity.py $(ECO_SRC)/flow/
	cp scripts/cell_models.py $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "eco-src: FAIL, rejected hunks above"; exit 1; fi
	touch $@

# Synthesis of the patched RTL, as the release runs it
$(ECO_SYNTH_DIR)/inputs.stamp: FORCE $(ECO_SRC)/patched
	$(call update_stamp,$(ECO_WORK)/src.stamp $(SDC) tools/synthesis.tcl tools/synthesize.sh flow/netlist_stats.py,"$(SYNTHESIS_VERSION)")

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.stamp
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints $@
	mkdir -p $(ECO_SYNTH_DIR)
	$(PYTHON) -c 'import json; print("\n".join("$(ECO_SRC)/" + name for name in json.load(open("$(ECO_SRC)/design.json"))["files"]))' \
		> $(ECO_SYNTH_DIR)/rtl.f
	$(SYNTHESIZE) $(ECO_SYNTH_DIR)/rtl.f $(SDC) $(ECO_SYNTH_DIR) $(THREADS)
	$(PYTHON) flow/netlist_stats.py --netlist $@ --liberty $(SLOW_LIBERTY) --json $(ECO_SYNTH_DIR)/stats.json

# Layout picture of release 1.0
picture: $(RESULTS)/6_final.gds flow/picture.tcl
	PICTURE_DEF=$(abspath $(RESULTS))/6_final.def PICTURE_PNG=$(abspath $(FLOW_WORK))/ester_dft.png \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/picture.tcl

# Feed points of the IR-drop check, taken from the routed layout's M9 straps
# (committed as signoff/ir_sources.toml)
ir-sources: $(RESULTS)/6_final.gds flow/ir_sources.py
	$(PYTHON) flow/ir_sources.py $(RESULTS)/6_final.def --output $(IR_SOURCES)

# Switching activity of the workload's shared-carrier traffic on the routed
# netlist, for the IR-drop view. It takes two gate-level runs of the workload.
# The activity script runs beside the testbench and RTL that it simulates.
ACTIVITY := $(FLOW_WORK)/activity/workload.saif
ACTIVITY_SCRIPT ?= flow/ir_activity.py
ACTIVITY_SOURCES ?= flow/ir_activity.py scripts/cell_models.py tb/run.py design.json $(RTL) $(wildcard tb/*.sv tb/models/*)
ACTIVITY_INPUTS := $(RESULTS)/6_final.gds $(ACTIVITY_SOURCES) $(SIMULATE)

activity: $(ACTIVITY)

$(ACTIVITY): $(ACTIVITY_INPUTS)
	rm -f $@
	$(PYTHON) $(ACTIVITY_SCRIPT) --netlist $(RESULTS)/6_final.v --work $(@D) --output $@ --threads $(THREADS)

# Hand-off views
# Each view is written by the tool that owns it, from the routed block. The
# text views that integration reads are committed under views/ by
# update-views, and sign-off holds them to the ones just built here.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
TEXT_VIEWS := $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_%.lib) $(VIEW_MODES:%=$(TOP)_%.sdc) pins.csv scan_chains.tsv ir_summary.txt
VIEW_INPUTS := $(RESULTS)/6_final.gds flow/write_views.tcl flow/check_view_sdc.tcl flow/pin_file.py flow/scan_view.py \
	flow/ir_view.py $(IR_SOURCES) $(ACTIVITY)
TYPICAL_LIBERTY = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_*))
view_session = VIEWS_DIR=$(2) FINAL_DB=$(1)/6_final.odb SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/write_views.tcl

comma := ,

# Put the make views line first, in place of the writer's own stamp
define stamp_view
	sed -i -e "1i $(1) generated by make views from the routed block$(2); do not edit$(3)" -e "1{/$(ROUTER_STAMP)/d}" $(4)
endef

# Build the views of the routed block in $(1) into $(2), with the switching
# activity $(3) for the IR view
define build_views
	rm -rf $(2) && mkdir -p $(2)/ir
	@echo "views: layout, netlist, pins and scan chains"
	cp $(1)/6_final.gds $(2)/$(TOP).gds
	cp $(1)/6_final.v $(2)/$(TOP).v
	$(PYTHON) flow/pin_file.py $(1)/6_final.def --output $(2)/pins.csv
	$(PYTHON) flow/scan_view.py --netlist $(2)/$(TOP).v --chains $(1)/scan_chains.txt \
		--output $(2)/scan_chains.tsv > $(2)/scan.log || { cat $(2)/scan.log; exit 1; }
	@echo "views: abstract and parasitics"
	VIEW_STEP=abstract $(call view_session,$(1),$(2)) > $(2)/abstract.log 2>&1 || { tail -20 $(2)/abstract.log; exit 1; }
	$(call stamp_view,#,,,$(2)/$(TOP).lef)
	VIEW_STEP=extract $(call view_session,$(1),$(2)) > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
	mv $(2)/$(TOP)_max.spef $(2)/$(TOP)_SS.spef
	cp $(2)/$(TOP)_SS.spef $(2)/$(TOP)_FF.spef
	@# The typical model takes the max RC file, because the kit has one set of rules.
	for corner in $(VIEW_CORNERS); do \
		echo "views: timing model $$corner"; spef=$(2)/$(TOP)_$$([ $$corner = FF ] && echo FF || echo SS).spef; \
		VIEW_STEP=timing VIEW_CORNER=$$corner VIEW_SPEF=$$spef $(call view_session,$(1),$(2)) > $(2)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(2)/timing_$$corner.log; exit 1; }; \
		$(call stamp_view,/*,$(comma) $$corner corner, */,$(2)/$(TOP)_$$corner.lib); \
	done
	@# The driving cells are written without their library, so that each
	@# mode's constraints read at every corner.
	for mode in $(VIEW_MODES); do \
		echo "views: constraints $$mode"; sdc=$(2)/$(TOP)_$$mode.sdc; \
		VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_SPEF=$(2)/$(TOP)_SS.spef VIEW_SDC=$$sdc.raw $(call view_session,$(1),$(2)) \
			> $(2)/sdc_$$mode.log 2>&1 || { tail -20 $(2)/sdc_$$mode.log; exit 1; }; \
		sed -e 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$sdc.raw | awk '!/^set_timing_derate/ || !seen[$$0]++' > $$sdc; \
		rm $$sdc.raw; $(call stamp_view,#,$(comma) mode $$mode,,$$sdc); \
	done
	for mode in $(VIEW_MODES); do \
		$(MAKE) --no-print-directory check-view-sdc VIEWS=$(2) VIEW_SDC=$(2)/$(TOP)_$$mode.sdc || exit 1; \
	done
	@echo "views: static IR drop at the workload's activity"
	$(PYTHON) flow/ir_view.py feed --dir $(2)/ir --sources $(IR_SOURCES) \
		--limits $(LIMITS) --liberty $(TYPICAL_LIBERTY)
	VIEW_STEP=ir IR_DIR=$(2)/ir VIEW_SPEF=$(2)/$(TOP)_SS.spef ACTIVITY_FILE=$(3) \
		ACTIVITY_WINDOW=$(3:.saif=.json) $(call view_session,$(1),$(2)) > $(2)/ir.log 2>&1 \
		|| { tail -20 $(2)/ir.log; exit 1; }
	$(PYTHON) flow/ir_view.py report --dir $(2)/ir --sources $(IR_SOURCES) \
		--limits $(LIMITS) --liberty $(TYPICAL_LIBERTY) --def-file $(1)/6_final.def \
		--activity $(3:.saif=.json) --output $(2)/ir_summary.txt
	@# The text views must rebuild byte for byte, so they name no path.
	@if grep -lE '(/var/|/opt/|/work/|/tmp/|/home/|/root/)' $(addprefix $(2)/,$(TEXT_VIEWS)); then \
		echo "views: FAIL, the views above name an absolute path"; exit 1; fi
	@ls -l $(addprefix $(2)/,$(TOP).gds $(TOP).v $(TOP)_SS.spef $(TOP)_FF.spef $(TEXT_VIEWS)) $(2)/ir/*.png
endef

views: $(VIEW_INPUTS)
	$(call build_views,$(RESULTS),$(VIEWS),$(ACTIVITY))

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

# Copy the text views just built for a commit: those of release 1.0 to
# views/release_1.0/ and those of release 2.0 to views/release_2.0/
VIEWS_COMMITTED ?= views/release_1.0
update-views:
	@for view in $(TEXT_VIEWS); do test -s $(VIEWS)/$$view || { echo "update-views: $(VIEWS)/$$view is missing, run make views"; exit 1; }; done
	mkdir -p $(VIEWS_COMMITTED) && cp $(addprefix $(VIEWS)/,$(TEXT_VIEWS)) $(VIEWS_COMMITTED)/

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/passed

# The proof goes through the synthesized netlist: the RTL against it, guided
# by the synthesis hints, then it against the placed netlist register by register.
$(EQUIV_DIR)/inputs.stamp: FORCE $(PLACED_NETLIST) $(FLOW_NETLIST)
	$(call update_stamp,$(FLOW_SYNTH)/inputs.stamp $(FLOW_NETLIST) $(PLACED_NETLIST) tools/equivalence.sh $(wildcard tools/equivalence_*.yaml),"$(EQUIVALENCE_VERSION)")

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.stamp
	rm -f $@
	$(PROVE_EQUAL) $(PLACED_NETLIST) $(FLOW_NETLIST) $(FLOW_SYNTH)/hints $(FLOW_SYNTH)/rtl.f $(EQUIV_DIR) $(THREADS)
	touch $@

# Constraints and taps before routing
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Testbench
bench:
	@test -f tb/run.py || { echo "bench: tb/run.py is missing"; exit 1; }
	$(PYTHON) tb/run.py --simulator tools

# Sign-off from a clean checkout
OWN_CHECKS = "$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --chains $(RESULTS)/scan_chains.txt --config $(FLOW_CONFIG)"

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# make signoff judges release 2.2, the release at hand-off. It builds release
# 2.0's layout, release 2.1's metal-only ECO on it and release 2.2's
# functional ECO on that, then the views of release 2.2, runs the sign-off
# command and the release's own checks, and leaves their status behind. The
# views are built first, so that sign-off holds the committed ones to them.
# Sign-off's own IR results join the hand-off views beside those of make
# views. The release counts as signed off only where the sign-off command
# ends SIGNOFF PASS; SIGNOFF OPEN, with items pending, does not count.
# make signoff-compact and make signoff-metal judge releases 2.0 and 2.1 on
# the same layouts, and may run beside it.
# SIGNOFF_JOBS sets each sign-off run's jobs; one run peaks at
# about 21 GB.
SIGNOFF_JOBS ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
SIGNOFF_LOGS := build/signoff_logs

.PHONY: signoff-release signoff-compact signoff-metal signoff-compact-layout signoff-2.2
# Release 2.0 runs the release branch on the derivative's layout. Every
# sign-off run waits for one of two slots, so that no more than two run at
# once.
BRANCH ?= release
LABEL ?= release 1.0
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status $(SIGNOFF_LOGS)/slot_*
	-@$(MAKE) --no-print-directory signoff-2.2
	@result="1 -"; test -s $(SIGNOFF_LOGS)/mend.status && result=$$(cat $(SIGNOFF_LOGS)/mend.status); \
		verdict="not signed off"; [ "$${result% *}" = 0 ] && verdict="SIGNOFF PASS"; \
		echo "signoff: release 2.2 $$verdict, $${result#* } own check groups failed"; \
		test "$$result" = "0 0"

signoff-compact: eco-synth signoff-compact-layout
	-@$(MAKE) --no-print-directory compact-signoff-release BRANCH=compact LABEL="release 2.0"

# Release 2.0's routed database, which every later release starts from. A
# failure leaves no status, so the branches that wait for it count as failed.
signoff-compact-layout: eco-synth
	-@$(MAKE) --no-print-directory compact-final

# Run a command in a free sign-off slot, waiting for one (each sign-off run
# peaks at about 21 GB, and two fit the machine)
in_signoff_slot = code=75; while [ $$code -eq 75 ]; do for slot in 1 2; do flock -n -E 75 $(SIGNOFF_LOGS)/slot_$$slot $(1); \
	code=$$?; [ $$code -eq 75 ] || break; done; if [ $$code -eq 75 ]; then sleep 30; fi; done; [ $$code -eq 0 ]

signoff-release: views $(PLACED)/passed
	@mkdir -p $(SIGNOFF_LOGS); status=0; echo "signoff: $(LABEL), log in $(SIGNOFF_LOGS)/$(BRANCH).log"; \
	{ $(call in_signoff_slot,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)); } > $(SIGNOFF_LOGS)/$(BRANCH).log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/$(BRANCH).log; grep -q '^SIGNOFF PASS ' $(SIGNOFF_LOGS)/$(BRANCH).log || status=1; \
	mkdir -p $(VIEWS)/signoff_ir && cp build/signoff/$(SIGNOFF_NAME)/ir/*.csv build/signoff/$(SIGNOFF_NAME)/ir/*.log $(VIEWS)/signoff_ir/ || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	failed=0; for check in $(OWN_CHECKS); do \
		echo "== $(LABEL): $$check"; sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "$$status $$failed" > $(SIGNOFF_LOGS)/$(BRANCH).status

# Release 2.1: the metal-only ECO on release 2.0's routed database, judged
# by its own configuration, with its own checks in place of release 2.0's
METAL_SIGNOFF = signoff/$(COMPACT)_eco.toml
METAL_SIGNOFF_OUT = build/signoff/$(COMPACT)_eco
signoff-metal: signoff-compact-layout release-2.1-synth
	@status=0; echo "signoff: release 2.1, log in $(SIGNOFF_LOGS)/metal.log"; \
	$(MAKE) --no-print-directory compact-eco-views > $(SIGNOFF_LOGS)/metal_layout.log 2>&1 \
		|| { status=1; tail -30 $(SIGNOFF_LOGS)/metal_layout.log; }; \
	{ $(call in_signoff_slot,signoff run $(METAL_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)); } > $(SIGNOFF_LOGS)/metal.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/metal.log; grep -q '^SIGNOFF PASS ' $(SIGNOFF_LOGS)/metal.log || status=1; \
	mkdir -p $(METAL_VIEWS)/signoff_ir && cp $(METAL_SIGNOFF_OUT)/ir/*.csv $(METAL_SIGNOFF_OUT)/ir/*.log $(METAL_VIEWS)/signoff_ir/ || status=1; \
	failed=0; for check in $(METAL_OWN_CHECKS); do \
		echo "== release 2.1: $$check"; sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "$$status $$failed" > $(SIGNOFF_LOGS)/metal.status

# Release 2.1's own checks: the change keeps to its nets and layers, the
# routed netlist equals release 2.1's synthesis and that the patched RTL,
# the timing ECO finds nothing to repair on sign-off's parasitics, and the
# release's own checks run on its database, chains, views and parasitics.
METAL_OWN_CHECKS = "$(MAKE) --no-print-directory compact-eco-check" "$(MAKE) --no-print-directory compact-eco-equiv" \
	"$(MAKE) --no-print-directory compact-eco-signoff-timing" \
	"$(MAKE) --no-print-directory own-checks $(foreach file,$(METAL_CHECK_FILES),$(file)) \
		FLOW_NETLIST=$(RELEASE_2_1_NETLIST) FLOW_CONFIG=flow/compact.mk VIEWS=$(METAL_VIEWS) \
		CHECKS_DIR=$(METAL_WORK)/checks SIGNOFF_PARASITICS=$(METAL_SIGNOFF_OUT)/parasitics"
METAL_CHECK_FILES = FINAL_NETLIST=$(METAL_RESULTS)/6_final.v FINAL_DEF=$(METAL_RESULTS)/6_final.def \
	FINAL_DB=$(METAL_RESULTS)/6_final.odb FINAL_SPEF=$(METAL_RESULTS)/6_final.spef SCAN_CHAINS=$(METAL_RESULTS)/scan_chains.txt

# Release 2.0's routed netlist proved equal to the RTL by the project's
# equivalence chain, beside sign-off's rtl check, whose undecided points rest
# on random runs
final-equiv:
	rm -rf $(CHECKS_DIR)/equiv_final && mkdir -p $(CHECKS_DIR)/equiv_final
	$(PROVE_EQUAL) $(FINAL_NETLIST) $(FLOW_NETLIST) $(FLOW_SYNTH)/hints $(FLOW_SYNTH)/rtl.f $(CHECKS_DIR)/equiv_final $(THREADS)

OWN_CHECKS += $(if $(filter compact,$(BRANCH)),"$(MAKE) --no-print-directory final-equiv")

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
OWN_CHECK_NAMES := scan_shift four_state vt_share outline clock_tree_SS clock_tree_FF farthest_bank_SS farthest_bank_FF ir_share
own_check_scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	--work $(CHECKS_DIR)/scan --threads $(THREADS)
own_check_four_state = $(PYTHON) scripts/four_state.py --netlist $(FLOW_NETLIST) --netlist $(FINAL_NETLIST) \
	--work $(CHECKS_DIR)/four_state --threads $(THREADS)
own_check_vt_share = $(PYTHON) scripts/vt_share.py $(FINAL_DEF) --max-percent $(SLVT_LIMIT)
# The block keeps 2.0% of the specification's 3% static drop on each rail
# and leaves 1.0% to the chip grid (the integration notes, Power). The
# sign-off command holds the drop to the 3%, and this check holds the IR
# view, the project's own analysis, to the share.
IR_SHARE_PERCENT := 2.0
own_check_ir_share = $(PYTHON) scripts/ir_share.py $(VIEWS)/ir_summary.txt --max-percent $(IR_SHARE_PERCENT)
own_check_outline = $(PYTHON) scripts/outline.py $(FINAL_DEF) --config $(FLOW_CONFIG) --synth-netlist $(FLOW_NETLIST)
own_check_clock_tree_SS = CORNER=SS $(ROUTED_SESSION) $(RUN_ROUTER) scripts/clock_tree.tcl
own_check_clock_tree_FF = CORNER=FF $(ROUTED_SESSION) $(RUN_ROUTER) scripts/clock_tree.tcl
# The bank stages are timed with sign-off's own parasitics of each corner.
SIGNOFF_PARASITICS := build/signoff/$(SIGNOFF_NAME)/parasitics
own_check_farthest_bank_SS = CORNER=SS $(ROUTED_SESSION) SPEF_FILE=$(SIGNOFF_PARASITICS)/SS.spef $(RUN_ROUTER) scripts/farthest_bank.tcl
own_check_farthest_bank_FF = CORNER=FF $(ROUTED_SESSION) SPEF_FILE=$(SIGNOFF_PARASITICS)/FF.spef $(RUN_ROUTER) scripts/farthest_bank.tcl

.PHONY: own-checks final-equiv $(addprefix own-check-,$(OWN_CHECK_NAMES))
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

# Release 2.0: the compact derivative
# The release 1.1 netlist laid out afresh in the smaller outline, with its
# own settings (flow/compact.mk) and its own build folder. Each compact-NAME
# target runs the release's target NAME on the derivative.
COMPACT := $(TOP)_compact
COMPACT_WORK := build/compact
COMPACT_FLOW := $(COMPACT_WORK)/flow
COMPACT_RESULTS := $(COMPACT_FLOW)/results/asap7/$(TOP)/base
COMPACT_VARS = FLOW_CONFIG=flow/compact.mk FLOW_SYNTH=$(ECO_SYNTH_DIR) FLOW_WORK=$(COMPACT_FLOW) \
	EQUIV_DIR=$(COMPACT_WORK)/equiv CHECKS_DIR=$(COMPACT_WORK)/checks SIGNOFF_NAME=$(COMPACT) \
	IR_SOURCES=signoff/$(COMPACT).ir_sources.toml LIMITS=signoff/$(COMPACT).limits.toml \
	ACTIVITY_SCRIPT=$(ECO_SRC)/flow/ir_activity.py ACTIVITY_SOURCES=$(ECO_SRC)/patched \
	VIEWS_COMMITTED=views/release_2.0

compact-%: FORCE
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# Copy the derivative's layout picture for a commit
compact-update-picture: compact-picture
	cp $(COMPACT_FLOW)/ester_dft.png doc/ester_dft_compact.png

# Release 2.1: the ID revision on top of release 1.1
# The revision patches go onto a copy that carries the release 1.1 patches,
# and the copy is synthesized as the release runs it, for sign-off's equiv
# check and the ECO's logic check.
RELEASE_2_1 := build/release_2_1
RELEASE_2_1_SRC := $(RELEASE_2_1)/src
RELEASE_2_1_PATCHES := $(ECO_PATCHES) eco/release_2_1_rtl.patch $(wildcard eco/release_2_1_tb.patch)
RELEASE_2_1_SYNTH := $(RELEASE_2_1)/synth
RELEASE_2_1_NETLIST := $(RELEASE_2_1_SYNTH)/$(TOP).v

.PHONY: release-2.1-src release-2.1-synth release-2.1-bench
release-2.1-src: $(RELEASE_2_1_SRC)/patched
release-2.1-synth: $(RELEASE_2_1_NETLIST)

$(RELEASE_2_1)/src.stamp: FORCE
	$(call update_stamp,$(ECO_SRC_INPUTS) $(RELEASE_2_1_PATCHES),"patches $(RELEASE_2_1_PATCHES)")

$(RELEASE_2_1_SRC)/patched: $(RELEASE_2_1)/src.stamp
	rm -rf $(RELEASE_2_1_SRC) && mkdir -p $(RELEASE_2_1_SRC)/flow $(RELEASE_2_1_SRC)/scripts
	cp -r rtl tb tests design.json $(RELEASE_2_1_SRC)/
	cp flow/ir_activity.py $(RELEASE_2_1_SRC)/flow/
	cp scripts/cell_models.py $(RELEASE_2_1_SRC)/scripts/
	for patch in $(RELEASE_2_1_PATCHES); do \
		echo "release-2.1-src: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_2_1_SRC) < $$patch || exit 1; \
	done
	@if find $(RELEASE_2_1_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "release-2.1-src: FAIL, rejected hunks above"; exit 1; fi
	touch $@

$(RELEASE_2_1_SYNTH)/inputs.stamp: FORCE $(RELEASE_2_1_SRC)/patched
	$(call update_stamp,$(RELEASE_2_1)/src.stamp $(SDC) tools/synthesis.tcl tools/synthesize.sh flow/netlist_stats.py,"$(SYNTHESIS_VERSION)")

$(RELEASE_2_1_NETLIST): $(RELEASE_2_1_SYNTH)/inputs.stamp
	rm -rf $(RELEASE_2_1_SYNTH)/stages $(RELEASE_2_1_SYNTH)/hints $@
	mkdir -p $(RELEASE_2_1_SYNTH)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/release_2_1_design.json"))["files"]))' \
		> $(RELEASE_2_1_SYNTH)/rtl.f
	$(SYNTHESIZE) $(RELEASE_2_1_SYNTH)/rtl.f $(SDC) $(RELEASE_2_1_SYNTH) $(THREADS)
	$(PYTHON) flow/netlist_stats.py --netlist $@ --liberty $(SLOW_LIBERTY) --json $(RELEASE_2_1_SYNTH)/stats.json

# The patched testbench with the team's simulator
release-2.1-bench: release-2.1-src
	$(PYTHON) $(RELEASE_2_1_SRC)/tb/run.py --simulator tools

# Metal-only layout of release 2.1
# Release 2.0's routed database takes two changes on its spare gates alone:
# the core port reset rebuilt as a multiplexer on scan_mode, and the ID
# register's revision raised to 2. The patch joins spare gates to nets that
# it finds by query. A scratch design from the patched DEF then routes the
# changed nets with every other net held as special wiring, and their routing
# is spliced into the patched DEF. Each stage saves its files in
# build/compact/eco, and the release database (make compact-final) is read
# and never written.
METAL_WORK := $(COMPACT_WORK)/eco
METAL_VARIANT := metal_eco
METAL_RESULTS := $(COMPACT_FLOW)/results/asap7/$(TOP)/$(METAL_VARIANT)
METAL_SESSION = RELEASE_DB=$(COMPACT_RESULTS)/6_final.odb ECO_DIR=$(METAL_WORK) ECO_RESULTS=$(METAL_RESULTS)
METAL_FLOW_RUN = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/compact.mk) WORK_HOME=$(abspath $(COMPACT_FLOW)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) FLOW_VARIANT=$(METAL_VARIANT)

.PHONY: compact-eco-patch compact-eco-route compact-eco-layout compact-eco-check compact-eco-equiv \
	compact-eco-parasitics compact-eco-timing-check
compact-eco-patch: $(METAL_WORK)/patched.def
compact-eco-route: $(METAL_WORK)/spliced.def
compact-eco-layout: $(METAL_RESULTS)/6_final.gds

$(METAL_WORK)/patched.def $(METAL_WORK)/eco_nets.txt &: $(COMPACT_RESULTS)/6_final.odb eco/spare_patch.tcl
	mkdir -p $(METAL_WORK)
	$(METAL_SESSION) $(RUN_ROUTER) eco/spare_patch.tcl 2>&1 | tee $(METAL_WORK)/patch.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^spare_patch: wrote' $(METAL_WORK)/patch.log

$(METAL_WORK)/spliced.def: $(METAL_WORK)/patched.def $(METAL_WORK)/eco_nets.txt eco/spare_route.tcl eco/spare_splice.py tools/wiring_check.tcl
	$(METAL_SESSION) $(RUN_ROUTER) eco/spare_route.tcl 2>&1 | tee $(METAL_WORK)/route.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) eco/spare_splice.py --patched $(METAL_WORK)/patched.def --routed $(METAL_WORK)/routed.def \
		--nets $(METAL_WORK)/eco_nets.txt --output $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_WORK)/spliced.def eco/spare_final.tcl tools/wiring_check.tcl
	mkdir -p $(METAL_RESULTS)
	$(METAL_SESSION) $(RUN_ROUTER) eco/spare_final.tcl 2>&1 | tee $(METAL_WORK)/final.log; test $${PIPESTATUS[0]} -eq 0
	cp $(COMPACT_RESULTS)/scan_chains.txt $(COMPACT_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/

# The stock flow writes the variant's final files, one step at a time
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW_RUN) do-6_report
	$(METAL_FLOW_RUN) do-gds
	test -s $@ && test -s $(METAL_RESULTS)/6_final.def && test -s $(METAL_RESULTS)/6_final.v

$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.gds ;

# Cells, wires and layers of release 2.1 against release 2.0. The change
# keeps to M1 to M4 and their vias, so V4 and everything above must not move.
METAL_FROZEN_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
compact-eco-check: $(METAL_RESULTS)/6_final.def $(METAL_WORK)/eco_nets.txt scripts/metal_only.py
	$(PYTHON) scripts/metal_only.py --start $(COMPACT_RESULTS)/6_final.def --final $(METAL_RESULTS)/6_final.def \
		--nets $(METAL_WORK)/eco_nets.txt --frozen-layers "$(METAL_FROZEN_LAYERS)" 2>&1 | tee $(METAL_WORK)/metal_only.log; test $${PIPESTATUS[0]} -eq 0

# Release 2.1's routed netlist proved equal to its own synthesis, and that
# to the patched RTL, by the project's equivalence chain. Release 2.0's
# routed-netlist proof compares with the release 1.1 synthesis and fails on
# the new revision, so release 2.1 has this check in its place.
# METAL_EQUIV_NETLIST names another netlist to prove.
METAL_EQUIV_NETLIST ?= $(METAL_RESULTS)/6_final.v
compact-eco-equiv: $(METAL_EQUIV_NETLIST) $(RELEASE_2_1_NETLIST)
	rm -rf $(METAL_WORK)/equiv && mkdir -p $(METAL_WORK)/equiv
	$(PROVE_EQUAL) $(METAL_EQUIV_NETLIST) $(RELEASE_2_1_NETLIST) $(RELEASE_2_1_SYNTH)/hints $(RELEASE_2_1_SYNTH)/rtl.f \
		$(METAL_WORK)/equiv $(THREADS)

# Parasitics of the new layout, extracted from its DEF as sign-off extracts
# them, and the timing ECO check on them, which must find nothing to repair
METAL_PARASITICS := $(METAL_WORK)/parasitics
METAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
compact-eco-parasitics: $(METAL_PARASITICS)/SS.spef

$(METAL_PARASITICS)/SS.spef: $(METAL_RESULTS)/6_final.def eco/spare_parasitics.tcl
	mkdir -p $(METAL_PARASITICS)
	LEF_FILES="$(METAL_LEFS)" ROUTED_DEF=$(METAL_RESULTS)/6_final.def SPEF_FILE=$(METAL_PARASITICS)/extracted.spef \
		openroad -no_splash -no_init -threads $(THREADS) -exit eco/spare_parasitics.tcl > $(METAL_PARASITICS)/extract.log 2>&1 \
		|| { tail -20 $(METAL_PARASITICS)/extract.log; exit 1; }
	cp $(METAL_PARASITICS)/extracted.spef $(METAL_PARASITICS)/FF.spef
	mv $(METAL_PARASITICS)/extracted.spef $@

# The report gives each mode's worst slack at each corner, the paths through
# the spare gates in use and the registers that rst_n reaches. The timing ECO
# judges func mode alone, so each mode's report also fails below its margin.
compact-eco-timing-check: $(METAL_PARASITICS)/SS.spef eco/spare_timing.tcl
	mkdir -p $(METAL_WORK)/timing
	ROUTED_DB=$(METAL_RESULTS)/6_final.odb SPEF_DIR=$(METAL_PARASITICS) ECO_DIR=$(METAL_WORK)/timing \
	SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/eco.tcl 2>&1 | tee $(METAL_WORK)/timing/eco.log
	for mode in func shift; do \
		ROUTED_DB=$(METAL_RESULTS)/6_final.odb SPEF_DIR=$(METAL_PARASITICS) SDC_FILE=$(abspath $(SDC)) SDC_MODE=$$mode \
		$(RUN_ROUTER) eco/spare_timing.tcl 2>&1 | tee $(METAL_WORK)/timing/report_$$mode.log; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	@grep -q '^eco: nothing to repair' $(METAL_WORK)/timing/eco.log || { echo "compact-eco-timing-check: FAIL, the timing ECO found work or did not run (see $(METAL_WORK)/timing/eco.log)"; exit 1; }

# The timing ECO's check on sign-off's own parasitics of release 2.1
.PHONY: compact-eco-signoff-timing
compact-eco-signoff-timing:
	mkdir -p $(METAL_WORK)/signoff_timing
	ROUTED_DB=$(METAL_RESULTS)/6_final.odb SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics ECO_DIR=$(METAL_WORK)/signoff_timing \
	SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/eco.tcl 2>&1 | tee $(METAL_WORK)/signoff_timing/eco.log
	@grep -q '^eco: nothing to repair' $(METAL_WORK)/signoff_timing/eco.log || { echo "compact-eco-signoff-timing: FAIL, the timing ECO found work or did not run (see $(METAL_WORK)/signoff_timing/eco.log)"; exit 1; }

# Hand-off views of release 2.1, with the activity of release 2.1's
# testbench on its routed netlist and release 2.0's bump feed.
# compact-eco-update-views copies the text views to views/release_2.1/.
METAL_VIEWS := $(METAL_WORK)/views
METAL_ACTIVITY := $(METAL_WORK)/activity/workload.saif
METAL_IR_SOURCES := signoff/$(COMPACT).ir_sources.toml

.PHONY: compact-eco-activity compact-eco-views compact-eco-update-views
compact-eco-activity: $(METAL_ACTIVITY)

$(METAL_ACTIVITY): $(METAL_RESULTS)/6_final.gds $(RELEASE_2_1_SRC)/patched $(SIMULATE)
	rm -f $@ && mkdir -p $(@D)
	$(PYTHON) $(RELEASE_2_1_SRC)/flow/ir_activity.py --netlist $(METAL_RESULTS)/6_final.v --work $(@D) --output $@ \
		--threads $(THREADS)

compact-eco-views: IR_SOURCES := $(METAL_IR_SOURCES)
compact-eco-views: LIMITS := signoff/$(COMPACT).limits.toml
compact-eco-views: $(METAL_RESULTS)/6_final.gds $(METAL_ACTIVITY) $(METAL_IR_SOURCES) flow/write_views.tcl \
	flow/check_view_sdc.tcl flow/pin_file.py flow/scan_view.py flow/ir_view.py
	$(call build_views,$(METAL_RESULTS),$(METAL_VIEWS),$(METAL_ACTIVITY))

compact-eco-update-views:
	@for view in $(TEXT_VIEWS); do test -s $(METAL_VIEWS)/$$view || { echo "compact-eco-update-views: $(METAL_VIEWS)/$$view is missing, run make compact-eco-views"; exit 1; }; done
	mkdir -p views/release_2.1 && cp $(addprefix $(METAL_VIEWS)/,$(TEXT_VIEWS)) views/release_2.1/

# Layout pictures of release 2.1: the whole die and each spare group in use,
# with the spare gates that the ECO wires in and their nets highlighted
METAL_PICTURE_SESSION = PICTURE_DEF=$(abspath $(METAL_RESULTS))/6_final.def QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -no_splash -exit flow/picture.tcl
.PHONY: compact-eco-picture compact-eco-update-picture
compact-eco-picture: $(METAL_RESULTS)/6_final.gds $(METAL_WORK)/eco_nets.txt flow/picture.tcl
	mkdir -p $(METAL_WORK)/picture
	awk '!/^#/ && split($$1, pin, "/") == 2 && pin[1] ~ /^spare_/ {print "inst", pin[1]}' $(METAL_WORK)/mapping.txt | sort -u \
		> $(METAL_WORK)/picture/gates.txt
	test -s $(METAL_WORK)/picture/gates.txt
	{ cat $(METAL_WORK)/picture/gates.txt; awk '{print "net", $$1}' $(METAL_WORK)/eco_nets.txt; } > $(METAL_WORK)/picture/all.txt
	PICTURE_HIGHLIGHT_FILE=$(abspath $(METAL_WORK))/picture/all.txt PICTURE_PNG=$(abspath $(METAL_WORK))/picture/ester_dft.png \
		$(METAL_PICTURE_SESSION)
	for group in $$(awk '{split($$2, name, "_"); print name[2]}' $(METAL_WORK)/picture/gates.txt | sort -u); do \
		grep "^inst spare_$${group}_" $(METAL_WORK)/picture/gates.txt > $(METAL_WORK)/picture/group_$$group.txt; \
		awk '{print "net", $$1}' $(METAL_WORK)/eco_nets.txt >> $(METAL_WORK)/picture/group_$$group.txt; \
		PICTURE_HIGHLIGHT_FILE=$(abspath $(METAL_WORK))/picture/group_$$group.txt PICTURE_ZOOM=6 \
			PICTURE_PNG=$(abspath $(METAL_WORK))/picture/spare_group_$$group.png $(METAL_PICTURE_SESSION) || exit 1; \
	done

compact-eco-update-picture: compact-eco-picture
	cp $(METAL_WORK)/picture/ester_dft.png doc/ester_dft_release_2_1.png
	for picture in $(METAL_WORK)/picture/spare_group_*.png; do \
		cp $$picture doc/ester_dft_release_2_1_$$(basename $$picture); \
	done

# Release 2.2: the slot order mend on top of release 2.1
# The mend and the ID revision 3 go onto a copy that carries the patches of
# releases 1.1 and 2.1, and the copy is synthesized as the release runs it.
RELEASE_2_2 := build/release_2_2
RELEASE_2_2_SRC := $(RELEASE_2_2)/src
RELEASE_2_2_PATCHES := $(RELEASE_2_1_PATCHES) eco/release_2_2_rtl.patch $(wildcard eco/release_2_2_tb.patch)
RELEASE_2_2_SYNTH := $(RELEASE_2_2)/synth
RELEASE_2_2_NETLIST := $(RELEASE_2_2_SYNTH)/$(TOP).v
RELEASE_2_2_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/release_2_2_design.json"))["files"]))')

.PHONY: release-2.2-src release-2.2-synth release-2.2-bench release-2.2-cones
release-2.2-src: $(RELEASE_2_2_SRC)/patched
release-2.2-synth: $(RELEASE_2_2_NETLIST)
release-2.2-cones: $(RELEASE_2_2_SYNTH)/cones.json

$(RELEASE_2_2)/src.stamp: FORCE
	$(call update_stamp,$(ECO_SRC_INPUTS) $(RELEASE_2_2_PATCHES),"patches $(RELEASE_2_2_PATCHES)")

$(RELEASE_2_2_SRC)/patched: $(RELEASE_2_2)/src.stamp
	rm -rf $(RELEASE_2_2_SRC) && mkdir -p $(RELEASE_2_2_SRC)/flow $(RELEASE_2_2_SRC)/scripts
	cp -r rtl tb tests design.json $(RELEASE_2_2_SRC)/
	cp flow/ir_activity.py $(RELEASE_2_2_SRC)/flow/
	cp scripts/cell_models.py $(RELEASE_2_2_SRC)/scripts/
	for patch in $(RELEASE_2_2_PATCHES); do \
		echo "release-2.2-src: applying $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_2_2_SRC) < $$patch || exit 1; \
	done
	@if find $(RELEASE_2_2_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "release-2.2-src: FAIL, rejected hunks above"; exit 1; fi
	touch $@

# Synthesis reruns when the patched RTL changes, and not for a testbench patch
$(RELEASE_2_2_SYNTH)/inputs.stamp: FORCE $(RELEASE_2_2_SRC)/patched
	$(call update_stamp,$(RELEASE_2_2_FILES) $(SDC) tools/synthesis.tcl tools/synthesize.sh \
		flow/netlist_stats.py,"$(SYNTHESIS_VERSION)")

$(RELEASE_2_2_NETLIST): $(RELEASE_2_2_SYNTH)/inputs.stamp
	rm -rf $(RELEASE_2_2_SYNTH)/stages $(RELEASE_2_2_SYNTH)/hints $@
	mkdir -p $(RELEASE_2_2_SYNTH)
	printf '%s\n' $(RELEASE_2_2_FILES) > $(RELEASE_2_2_SYNTH)/rtl.f
	$(SYNTHESIZE) $(RELEASE_2_2_SYNTH)/rtl.f $(SDC) $(RELEASE_2_2_SYNTH) $(THREADS)
	$(PYTHON) flow/netlist_stats.py --netlist $@ --liberty $(SLOW_LIBERTY) --json $(RELEASE_2_2_SYNTH)/stats.json

# The patched testbench with the team's simulator
release-2.2-bench: release-2.2-src
	$(PYTHON) $(RELEASE_2_2_SRC)/tb/run.py --simulator tools

# Registers whose next-state cone differs from release 2.1's synthesis
$(RELEASE_2_2_SYNTH)/cones.json: $(RELEASE_2_2_NETLIST) $(RELEASE_2_1_NETLIST) eco/eco_cones.py eco/release_2_2_rtl.patch
	$(PYTHON) eco/eco_cones.py compare --old $(RELEASE_2_1_NETLIST) --new $(RELEASE_2_2_NETLIST) --liberty $(SLOW_LIBERTY) \
		--patch eco/release_2_2_rtl.patch --work $(RELEASE_2_2_SYNTH)/cones --threads $(THREADS) --output $@

# Functional ECO of release 2.2 on release 2.1's routed database
# The changed cones are copied into release 2.1's database, which is read and
# never written, and the stock flow writes the variant's final files. Each
# step saves a database in build/compact/release_2_2, and MEND_FROM names the
# step to start from.
MEND_WORK := $(COMPACT_WORK)/release_2_2
MEND_VARIANT := release_2_2
MEND_RESULTS := $(COMPACT_FLOW)/results/asap7/$(TOP)/$(MEND_VARIANT)
MEND_FROM ?= patch
MEND_SESSION = RELEASE_DB=$(METAL_RESULTS)/6_final.odb ECO_DIR=$(MEND_WORK) ECO_RESULTS=$(MEND_RESULTS) ECO_FROM=$(MEND_FROM) \
	SDC_FILE=$(abspath $(SDC)) LAYER_PARASITICS_FILE=$(abspath flow/parasitics.tcl) \
	ECO_SPEF=$(METAL_RESULTS)/6_final.spef $(RUN_ROUTER) eco/functional_eco.tcl
MEND_FLOW_RUN = $(FLOW_RUN) DESIGN_CONFIG=$(abspath flow/compact.mk) WORK_HOME=$(abspath $(COMPACT_FLOW)) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) FLOW_VARIANT=$(MEND_VARIANT)

.PHONY: release-2.2-layout release-2.2-logic release-2.2-frozen release-2.2-update-frozen release-2.2-equiv \
	release-2.2-signoff-timing
release-2.2-layout: $(MEND_RESULTS)/6_final.gds

$(MEND_WORK)/eco_patch.tcl: $(RELEASE_2_2_SYNTH)/cones.json $(METAL_RESULTS)/6_final.gds eco/eco_cones.py
	mkdir -p $(MEND_WORK)
	$(PYTHON) eco/eco_cones.py patch --new $(RELEASE_2_2_NETLIST) --liberty $(SLOW_LIBERTY) \
		--cones $(RELEASE_2_2_SYNTH)/cones.json --layout $(METAL_RESULTS)/6_final.v --work $(MEND_WORK)/matches --output $@

$(MEND_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_final.gds $(MEND_WORK)/eco_patch.tcl eco/functional_eco.tcl
	mkdir -p $(MEND_WORK) $(MEND_RESULTS)
	$(MEND_SESSION) 2>&1 | tee $(MEND_WORK)/eco.log; test $${PIPESTATUS[0]} -eq 0
	cp $(METAL_RESULTS)/scan_chains.txt $(METAL_RESULTS)/6_1_fill.sdc $(MEND_RESULTS)/

$(MEND_RESULTS)/6_final.gds: $(MEND_RESULTS)/6_1_fill.odb
	$(MEND_FLOW_RUN) do-6_report
	$(MEND_FLOW_RUN) do-gds
	test -s $@ && test -s $(MEND_RESULTS)/6_final.def && test -s $(MEND_RESULTS)/6_final.v

$(MEND_RESULTS)/6_final.def $(MEND_RESULTS)/6_final.v $(MEND_RESULTS)/6_final.odb: $(MEND_RESULTS)/6_final.gds ;

# The cells that the ECO removed, as the sign-off configuration excepts them
# from the frozen placement, and the cells that it added, for the picture
# (release-2.2-update-frozen copies the list for a commit)
MEND_REMOVED := $(MEND_WORK)/removed.toml
release-2.2-frozen: $(MEND_RESULTS)/6_final.gds eco/removed_cells.py
	$(PYTHON) eco/removed_cells.py --start $(METAL_RESULTS)/6_final.def --final $(MEND_RESULTS)/6_final.def \
		--output $(MEND_REMOVED) --target release-2.2-frozen --added $(MEND_WORK)/added.txt

release-2.2-update-frozen: release-2.2-frozen
	cp $(MEND_REMOVED) signoff/$(COMPACT)_2_2.removed.toml

# The ECO's logic against release 2.2's synthesis: the changed registers
# proved, every register under random patterns
release-2.2-logic: $(MEND_RESULTS)/6_final.gds $(RELEASE_2_2_SYNTH)/cones.json
	$(PYTHON) eco/eco_cones.py verify --new $(RELEASE_2_2_NETLIST) --layout $(MEND_RESULTS)/6_final.v --liberty $(SLOW_LIBERTY) \
		--cones $(RELEASE_2_2_SYNTH)/cones.json --work $(MEND_WORK)/logic 2>&1 | tee $(MEND_WORK)/logic.log; \
		test $${PIPESTATUS[0]} -eq 0

# Release 2.2's routed netlist proved equal to its own synthesis, and that to
# the patched RTL, by the project's equivalence chain
release-2.2-equiv: $(MEND_RESULTS)/6_final.v $(RELEASE_2_2_NETLIST)
	rm -rf $(MEND_WORK)/equiv && mkdir -p $(MEND_WORK)/equiv
	$(PROVE_EQUAL) $(MEND_RESULTS)/6_final.v $(RELEASE_2_2_NETLIST) $(RELEASE_2_2_SYNTH)/hints $(RELEASE_2_2_SYNTH)/rtl.f \
		$(MEND_WORK)/equiv $(THREADS)

# The timing ECO's check on sign-off's own parasitics of release 2.2
MEND_SIGNOFF = signoff/$(COMPACT)_2_2.toml
MEND_SIGNOFF_OUT = build/signoff/$(COMPACT)_2_2
release-2.2-signoff-timing:
	mkdir -p $(MEND_WORK)/signoff_timing
	ROUTED_DB=$(MEND_RESULTS)/6_final.odb SPEF_DIR=$(MEND_SIGNOFF_OUT)/parasitics ECO_DIR=$(MEND_WORK)/signoff_timing \
	SDC_FILE=$(abspath $(SDC)) $(RUN_ROUTER) flow/eco.tcl 2>&1 | tee $(MEND_WORK)/signoff_timing/eco.log
	@grep -q '^eco: nothing to repair' $(MEND_WORK)/signoff_timing/eco.log || { echo "release-2.2-signoff-timing: FAIL, the timing ECO found work or did not run (see $(MEND_WORK)/signoff_timing/eco.log)"; exit 1; }

# Hand-off views of release 2.2, with the activity of release 2.2's
# testbench on its routed netlist and release 2.0's bump feed.
# release-2.2-update-views copies the text views to views/release_2.2/.
MEND_VIEWS := $(MEND_WORK)/views
MEND_ACTIVITY := $(MEND_WORK)/activity/workload.saif

.PHONY: release-2.2-activity release-2.2-views release-2.2-update-views
release-2.2-activity: $(MEND_ACTIVITY)

$(MEND_ACTIVITY): $(MEND_RESULTS)/6_final.gds $(RELEASE_2_2_SRC)/patched $(SIMULATE)
	rm -f $@ && mkdir -p $(@D)
	$(PYTHON) $(RELEASE_2_2_SRC)/flow/ir_activity.py --netlist $(MEND_RESULTS)/6_final.v --work $(@D) --output $@ \
		--threads $(THREADS)

release-2.2-views: IR_SOURCES := $(METAL_IR_SOURCES)
release-2.2-views: LIMITS := signoff/$(COMPACT).limits.toml
release-2.2-views: $(MEND_RESULTS)/6_final.gds $(MEND_ACTIVITY) $(METAL_IR_SOURCES) flow/write_views.tcl \
	flow/check_view_sdc.tcl flow/pin_file.py flow/scan_view.py flow/ir_view.py
	$(call build_views,$(MEND_RESULTS),$(MEND_VIEWS),$(MEND_ACTIVITY))

release-2.2-update-views:
	@for view in $(TEXT_VIEWS); do test -s $(MEND_VIEWS)/$$view || { echo "release-2.2-update-views: $(MEND_VIEWS)/$$view is missing, run make release-2.2-views"; exit 1; }; done
	mkdir -p views/release_2.2 && cp $(addprefix $(MEND_VIEWS)/,$(TEXT_VIEWS)) views/release_2.2/

# Layout picture of release 2.2, with the cells that the ECO added
.PHONY: release-2.2-picture release-2.2-update-picture
release-2.2-picture: release-2.2-frozen flow/picture.tcl
	mkdir -p $(MEND_WORK)/picture
	test -s $(MEND_WORK)/added.txt && test -s $(MEND_WORK)/touched_nets.txt
	{ cat $(MEND_WORK)/added.txt; awk 'NF {print "net", $$1}' $(MEND_WORK)/touched_nets.txt; } > $(MEND_WORK)/picture/highlight.txt
	PICTURE_DEF=$(abspath $(MEND_RESULTS))/6_final.def PICTURE_HIGHLIGHT_FILE=$(abspath $(MEND_WORK))/picture/highlight.txt \
		PICTURE_PNG=$(abspath $(MEND_WORK))/picture/ester_dft.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl
	PICTURE_DEF=$(abspath $(MEND_RESULTS))/6_final.def PICTURE_HIGHLIGHT_FILE=$(abspath $(MEND_WORK))/picture/highlight.txt \
		PICTURE_ZOOM=6 PICTURE_PNG=$(abspath $(MEND_WORK))/picture/close_up.png QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -exit flow/picture.tcl

release-2.2-update-picture: release-2.2-picture
	cp $(MEND_WORK)/picture/ester_dft.png doc/ester_dft_release_2_2.png
	cp $(MEND_WORK)/picture/close_up.png doc/ester_dft_release_2_2_close_up.png

# Sign-off of release 2.2: its views, the sign-off command, and its own
# checks. These are the ECO's logic against its synthesis, the equivalence
# chain, the power grid and the removed cells against release 2.1's, the
# timing ECO on sign-off's parasitics, and the release's own checks on its
# database, chains, views and parasitics.
signoff-2.2: signoff-compact-layout release-2.2-synth release-2.1-synth
	@status=0; echo "signoff: release 2.2, log in $(SIGNOFF_LOGS)/mend.log"; \
	$(MAKE) --no-print-directory release-2.2-views > $(SIGNOFF_LOGS)/mend_layout.log 2>&1 \
		|| { status=1; tail -30 $(SIGNOFF_LOGS)/mend_layout.log; }; \
	{ $(call in_signoff_slot,signoff run $(MEND_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)); } > $(SIGNOFF_LOGS)/mend.log 2>&1 || status=1; \
	cat $(SIGNOFF_LOGS)/mend.log; grep -q '^SIGNOFF PASS ' $(SIGNOFF_LOGS)/mend.log || status=1; \
	mkdir -p $(MEND_VIEWS)/signoff_ir && cp $(MEND_SIGNOFF_OUT)/ir/*.csv $(MEND_SIGNOFF_OUT)/ir/*.log $(MEND_VIEWS)/signoff_ir/ || status=1; \
	failed=0; for check in $(MEND_OWN_CHECKS); do \
		echo "== release 2.2: $$check"; sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "$$status $$failed" > $(SIGNOFF_LOGS)/mend.status

MEND_OWN_CHECKS = "$(MAKE) --no-print-directory release-2.2-logic" "$(MAKE) --no-print-directory release-2.2-equiv" \
	"$(PYTHON) scripts/grid_unchanged.py --start $(METAL_RESULTS)/6_final.def --final $(MEND_RESULTS)/6_final.def" \
	"$(MAKE) --no-print-directory release-2.2-frozen && cmp signoff/$(COMPACT)_2_2.removed.toml $(MEND_REMOVED) \
		&& echo 'PASS removed cells: the committed exceptions name exactly the cells that the ECO removed'" \
	"$(MAKE) --no-print-directory release-2.2-signoff-timing" \
	"$(MAKE) --no-print-directory own-checks $(foreach file,$(MEND_CHECK_FILES),$(file)) \
		FLOW_NETLIST=$(RELEASE_2_2_NETLIST) FLOW_CONFIG=flow/compact.mk VIEWS=$(MEND_VIEWS) \
		CHECKS_DIR=$(MEND_WORK)/checks SIGNOFF_PARASITICS=$(MEND_SIGNOFF_OUT)/parasitics"
MEND_CHECK_FILES = FINAL_NETLIST=$(MEND_RESULTS)/6_final.v FINAL_DEF=$(MEND_RESULTS)/6_final.def \
	FINAL_DB=$(MEND_RESULTS)/6_final.odb FINAL_SPEF=$(MEND_RESULTS)/6_final.spef SCAN_CHAINS=$(MEND_RESULTS)/scan_chains.txt

# Continuous integration
# CI judges release 2.2's RTL and testbench, with the patches of releases 1.1
# and 2.1 beneath them, and the derivative's layout through placement. The
# later layouts are built and judged by make signoff alone.
CI_STEPS := ci-function ci-bench ci-place ci-equiv ci-early ci-floorplan
CI_PLACED_DEF := $(COMPACT_FLOW)/placed/$(TOP).def

# Steps after the placement need its exported design, so they count as
# failed unrun when the flow did not get that far.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if [[ $$step =~ ^ci-(equiv|early|floorplan)$$ ]] && [ ! -s $(CI_PLACED_DEF) ]; then \
			failed=$$((failed + 1)); echo "== $$step FAILED: not run, the flow did not place the design"; \
		elif $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "== $$step FAILED"; \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(CI_STEPS)
# The sign-off command's function checks under release 2.2's configuration,
# with coverage and mutants, every supported length among the testbench's runs
ci-function: release-2.2-src
	signoff run signoff/$(COMPACT)_2_2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function

# The patched testbench with the team's simulator
ci-bench: release-2.2-bench

ci-place: compact-place
	@cat $(ECO_SYNTH_DIR)/stats.json

ci-equiv: compact-equiv

ci-early: compact-early

ci-floorplan: compact-placed-floorplan

placed-floorplan: $(PLACED_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --chains $(RESULTS)/scan_chains.txt --config $(FLOW_CONFIG)

clean:
	rm -rf build/synth build/flow build/equiv build/ci build/eco build/compact build/release_2_1 build/release_2_2
