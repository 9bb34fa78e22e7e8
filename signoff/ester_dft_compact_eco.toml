# Ester-DFT release 2.1 sign-off configuration
#
# Release 2.1 is a metal-only ECO on the routed database of release 2.0: the
# core port reset rebuilt from spare gates, and the ID revision 2 (the patches
# eco/release_2_1_rtl.patch and eco/release_2_1_tb.patch on top of release
# 1.1's, applied to a copy under build/release_2_1/src). Limits and bump feed
# are those of release 2.0. make compact-eco-layout builds the layout.

include = ["signoff/ester_dft_compact.limits.toml", "signoff/ester_dft_compact.ir_sources.toml"]
name = "ester_dft_compact_eco"
design = "eco/release_2_1_design.json"

# Time-outs at ten times the command's own, as for release 2.0, whose
# netlist this layout keeps but for the nine spare gates' connections. The
# rtl check's longest SAT pass, at a conflict limit of 3,000 over the radix
# engines' terms and products and the drain controller's modular address
# adders, took 118 s alone on release 2.0's layout and up to 468 s under the
# load of a clean make signoff; ten times the 180 s cut-off is 1,800 s, almost
# four times that. A cut-off pass makes the check fail through its second
# reading of the RTL (the run record of release 2.0, section Time of the rtl
# check), and a configuration does not inherit the factor. On release 2.1
# that pass took 392 s in a clean make signoff and 395 s in the release run
# (the run record of release 2.1). The factor only lengthens time-outs:
# nothing that is judged changes.
patience = 10

[vars]
layout = "build/compact/flow/results/asap7/ester_dft/metal_eco/6_final"

[files]
synth = "build/release_2_1/synth/ester_dft.v"
def = "$layout.def"
gds = "$layout.gds"

# Metal-only: every cell keeps its master and place, fill too, and only the
# ECO's own nets are routed. They change M1 to M4 and V1 to V3, so V4 and
# every layer above it stay as in release 2.0, the grid and supply pins on M8
# and M9 among them.
[frozen]
start = "build/compact/flow/results/asap7/ester_dft/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO: nine spare gates that release 2.0 placed are wired in on M1 to M4 and V1 to V3, and no other net is rerouted"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO's own nets: 17 nets that gain or lose pins and the two spare
# groups' tie nets, whose pins move to the new logic
[[goal]]
figure = "nets_rerouted"
max = 19

[[mode]]
name = "func"
sdc = ["flow/constraints/ester_dft.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/ester_dft.sdc"]
vars = { SDC_MODE = "shift" }

# The gate simulations use the testbench's SRAM model, as the RTL runs do.
# The bank trace port is the block's own addition for the testbench, which
# times every bank access from it, and is not in the specification's limits.
# It is budgeted at half of clk, like the other test ports.
[[timing.port]]
name = ["trace_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement, so the RTL has scan ports but no chains"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift scan_mode bypasses the reset synchronizers, so each reset port drives its own domain directly and is timed as an input of that domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted and released through its three-flop synchronizer, so both edges are synchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is asserted and released through its three-flop synchronizer, so both edges are synchronous to pclk"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "four-phase request, held until the acknowledge is seen, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
reason = "four-phase acknowledge, held until the request falls, into the APB side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_address", "u_apb_slave.request_data"]
reason = "the access is held from before the request rises until the acknowledge returns, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
reason = "the response is held from before the acknowledge rises until the next request, and the APB side loads it only on its synchronized acknowledge"

# Reset flags, each domain's reset seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_2", "u_core_reset.stage_3", "u_apb_reset.stage_2", "u_apb_reset.stage_3"]
modes = ["func"]
reason = "a domain's reset state is a level that changes only through its own synchronizer and is synchronized again by two flops on the other side"

# Static drop is fed at points that stand for the chip grid's bumps over the
# block's M9 straps (signoff/ester_dft_compact.ir_sources.toml, written by
# make compact-ir-sources from the routed layout).
# Power is taken over the shared-carrier traffic of the workload, which the
# testbench marks, and not over its boot and idle time.
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# sources.VDD = [["M9", X, Y], ...]
# sources.VSS = [["M9", X, Y], ...]

# Hand-off views of release 2.1: make compact-eco-update-views copies them to
# views/release_2.1/ from the ones that make compact-eco-views has just built.
[[rebuilt]]
committed = "views/release_2.1/ester_dft.lef"
built = "build/compact/eco/views/ester_dft.lef"

[[rebuilt]]
committed = "views/release_2.1/ester_dft_*.lib"
built = "build/compact/eco/views/ester_dft_*.lib"

[[rebuilt]]
committed = "views/release_2.1/ester_dft_*.sdc"
built = "build/compact/eco/views/ester_dft_*.sdc"

[[rebuilt]]
committed = "views/release_2.1/pins.csv"
built = "build/compact/eco/views/pins.csv"

[[rebuilt]]
committed = "views/release_2.1/scan_chains.tsv"
built = "build/compact/eco/views/scan_chains.tsv"

[[rebuilt]]
committed = "views/release_2.1/ir_summary.txt"
built = "build/compact/eco/views/ir_summary.txt"

# Registers are 32 bits at word-aligned byte addresses, so the low two
# address bits carry nothing (the interface, section Registers).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and the interface ignores their two low bits"

# Release 2.0's forms planted back: its ID revision into the patched RTL, and
# its port reset cone into the layout's netlist, which the crossing check must
# then find with no exception to cover it
[[fault]]
patch = "eco/faults/release_2_0_revision.patch"
fails = "bench:run/test=lengths"

[[fault]]
name = "release_2_0_port_reset"
build = "python3 eco/faults/release_2_0_port_reset.py --mapping build/compact/eco/mapping.txt --def build/compact/flow/results/asap7/ester_dft/metal_eco/6_final.def"
needs = ["build/compact/eco/mapping.txt"]
fails = "crossings"
