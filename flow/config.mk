# Ester-DFT layout settings

export LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LAYOUT_SCRIPTS)/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = ester_dft
export DESIGN_NICKNAME = ester_dft
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/ester_dft.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/ester_dft.sdc

# The hooks run after the flow has dropped SDC_FILE, so they read it from here.
export LAYOUT_SDC := $(SDC_FILE)

export NUM_CORES ?= 4
export OR_SEED ?= 1

# Libraries
export ASAP7_USE_VT ?= LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(LAYOUT_SCRIPTS)/parasitics.tcl

# Floorplan: the outline was fixed at RTL freeze from the synthesized area at
# 46% utilization (flow/floorplan_size.py on the frozen RTL's netlist).
export DIE_AREA = 0 0 292.950 199.800
export CORE_AREA = 2.160 2.160 290.790 197.640

# Utilization of the core in cells, taps and macros, in percent: the sizing
# target at synthesis and the window that the floorplan check holds the
# placed design to
export FLOORPLAN_UTILIZATION_TARGET = 46
export FLOORPLAN_UTILIZATION_WINDOW = 40 52
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(LAYOUT_SCRIPTS)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LAYOUT_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl

# Power grid straps above the cell rails: width, spacing, pitch and offset
# in um, VDD first (flow/pdn.tcl gives the sizing)
export PDN_M5_STRAPS = 0.12 0.072 2.7 0.3
export PDN_M6_STRAPS = 0.288 0.096 5.4 0.513
export PDN_M7_STRAPS = 0.544 0.544 10.8 2.7
export PDN_M8_STRAPS = 1.6 1.6 10.0 2.5
export PDN_M9_STRAPS = 1.6 1.6 10.0 2.5

# Placement
export PLACE_DENSITY ?= 0.45
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_post.tcl
export HOLD_SLACK_MARGIN ?= 15

# Bins of 20 um around a port register in which the tree step looks for a
# leaf nearer the mean clock arrival
export PORT_REGISTER_SEARCH_RINGS = 1

# Routing: signals on M1 to M7, M8 and M9 carry the chip's power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
