# Ester-DFT release 2.2 sign-off configuration
#
# Release 2.2 is a functional ECO on the routed database of release 2.1: the
# choice of the next slot holds back the slots of the pass after next, and the
# ID revision is 3 (the patches eco/release_2_2_rtl.patch and
# eco/release_2_2_tb.patch on top of those of releases 1.1 and 2.1, applied
# to a copy under build/release_2_2/src). Limits and bump feed are those of
# release 2.0. make release-2.2-layout builds the layout.

include = ["signoff/ester_dft_compact.limits.toml", "signoff/ester_dft_compact.ir_sources.toml",
           "signoff/ester_dft_compact_2_2.removed.toml"]
name = "ester_dft_compact_2_2"
design = "eco/release_2_2_design.json"

# Time-outs at ten times the command's own, as for releases 2.0 and 2.1,
# whose netlist this layout keeps but for the 22 cells of the patch. The rtl
# check's longest SAT pass took 392 s on release 2.1 in a clean make signoff,
# against the 1,800 s that ten times the 180 s cut-off gives. A cut-off pass
# makes the check fail through its second reading of the RTL (the run record
# of release 2.0, section Time of the rtl check). The factor only lengthens
# time-outs: nothing that is judged changes.
patience = 10

[vars]
layout = "build/compact/flow/results/asap7/ester_dft/release_2_2/6_final"

[files]
synth = "build/release_2_2/synth/ester_dft.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO starts from release 2.1's routed database, which make rebuilds
# unchanged from the committed RTL and scripts.
[frozen]
start = "build/compact/flow/results/asap7/ester_dft/metal_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: only the patch's logic, its placement and its routing change, and the cells of the old cones that nothing else uses are removed (listed in signoff/ester_dft_compact_2_2.removed.toml, written by make release-2.2-frozen)"

# ECO size. The patch, as the ECO script counted it before placement
# (build/compact/release_2_2/patch.json), adds 22 cells, removes 10 and
# changes the pins of 58 nets, for 5 changed register inputs. The bounds
# allow half as many cells again for repair and twice the changed nets for
# the router. No start cell may move or change its master. Fill cells that
# the new cells displace are not counted.
[[goal]]
figure = "cells_added"
max = 33

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 116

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
# views/release_2.2/ from the ones that make compact-eco-views has just built.
[[rebuilt]]
committed = "views/release_2.2/ester_dft.lef"
built = "build/compact/release_2_2/views/ester_dft.lef"

[[rebuilt]]
committed = "views/release_2.2/ester_dft_*.lib"
built = "build/compact/release_2_2/views/ester_dft_*.lib"

[[rebuilt]]
committed = "views/release_2.2/ester_dft_*.sdc"
built = "build/compact/release_2_2/views/ester_dft_*.sdc"

[[rebuilt]]
committed = "views/release_2.2/pins.csv"
built = "build/compact/release_2_2/views/pins.csv"

[[rebuilt]]
committed = "views/release_2.2/scan_chains.tsv"
built = "build/compact/release_2_2/views/scan_chains.tsv"

[[rebuilt]]
committed = "views/release_2.2/ir_summary.txt"
built = "build/compact/release_2_2/views/ir_summary.txt"

# Registers are 32 bits at word-aligned byte addresses, so the low two
# address bits carry nothing (the interface, section Registers).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and the interface ignores their two low bits"

# Release 2.1's forms planted back into the patched copy: its choice of the
# next slot and its ID revision
[[fault]]
patch = "eco/faults/release_2_1_slot_order.patch"
fails = "bench:run/test=multi_user"

[[fault]]
patch = "eco/faults/release_2_1_revision.patch"
fails = "bench:run/test=lengths"
