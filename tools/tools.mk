# Team tools

SYNTHESIS := gatesyn
ROUTER := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Step commands
SYNTHESIZE := tools/synthesize.sh
PROVE_EQUAL := tools/equivalence.sh
RUN_ROUTER = $(ROUTER) -exit -no_init -threads $(THREADS)
export SIMULATE := $(abspath tools/simulate.sh)
export WIRING_CHECK := $(abspath tools/wiring_check.tcl)

# Versions, so that a new tool reruns its steps
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version 2>&1 | tail -1)
ROUTER_VERSION = $(shell $(ROUTER) -version 2>&1 | tail -1)
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE) --version 2>&1 | tail -1)

# Clock tree: bound the skew, which the router's tree builder otherwise spends
# on timing, and cluster the sinks
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40

# The router's first line in each file that it writes, which the hand-off
# views replace with their own
ROUTER_STAMP := generated-by:
