# Ester-DFT release 2.0 sign-off configuration
#
# Release 2.0 is the release 1.1 RTL and testbench (the patches in eco/,
# applied to a copy under build/eco/src) laid out afresh in the compact
# outline. The checks, modes and crossings are those of release 1.1, and the
# limits those of release 1.0 but for the outline.

include = ["signoff/ester_dft_compact.limits.toml", "signoff/ester_dft_compact.ir_sources.toml"]
name = "ester_dft_compact"
design = "eco/design.json"

# Time-outs at ten times the command's own, set from the rtl check's longest
# SAT pass, at a conflict limit of 3,000 over the radix engines' terms and
# products and the drain controller's modular address adders. On this
# layout's netlist it took 118 s alone and 468 s under the load of a clean
# make signoff; ten times the 180 s cut-off is 1,800 s, almost four times
# that, for a machine of the same kind that ran this check twice as slowly.
# The deeper pass of over 13 minutes that the check cut off before came from
# repairs that rebuilt those cones, which the derivative's flow no longer
# does (the run record of release 2.0, section Time of the rtl check). The
# factor only lengthens time-outs: nothing that is judged changes.
patience = 10

[vars]
layout = "build/compact/flow/results/asap7/ester_dft/base/6_final"

[files]
synth = "build/eco/synth/ester_dft.v"
def = "$layout.def"
gds = "$layout.gds"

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

# The release 1.1 netlist builds the core's port reset, scan_mode ? ~rst_n :
# stage_2 | stage_3 in the RTL, as ~((s2n & s3n & ~scan_mode) | (rst_n &
# ((s2n & s3n) | scan_mode))), where s2n and s3n are the inverted stages. With
# scan_mode at 0 the second term is rst_n & s2n & s3n, which the first term
# covers, so rst_n cannot change the port reset in func mode, but case
# analysis does not cut it. Release 1.1 keeps release 1.0's form of this cone,
# which case analysis cuts.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_registers.*", "u_input_port.ready_copy", "u_input_port.s_axis_tready", "u_output_port.m_axis_tlast",
      "u_output_port.m_axis_tvalid", "u_output_port.output_valid"]
modes = ["func"]
reason = "rst_n reaches these port registers only through the port reset's scan bypass, whose term in func mode is covered by the synchronizer's own term (stages 2 and 3), so it cannot change them; the equiv and rtl checks prove the netlist equal to the RTL, in which scan_mode at 0 selects stage_2 | stage_3"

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

# Hand-off views of release 2.0: make compact-update-views copies them to
# views/release_2.0/ from the ones that make compact-views has just built.
[[rebuilt]]
committed = "views/release_2.0/ester_dft.lef"
built = "build/compact/flow/views/ester_dft.lef"

[[rebuilt]]
committed = "views/release_2.0/ester_dft_*.lib"
built = "build/compact/flow/views/ester_dft_*.lib"

[[rebuilt]]
committed = "views/release_2.0/ester_dft_*.sdc"
built = "build/compact/flow/views/ester_dft_*.sdc"

[[rebuilt]]
committed = "views/release_2.0/pins.csv"
built = "build/compact/flow/views/pins.csv"

[[rebuilt]]
committed = "views/release_2.0/scan_chains.tsv"
built = "build/compact/flow/views/scan_chains.tsv"

[[rebuilt]]
committed = "views/release_2.0/ir_summary.txt"
built = "build/compact/flow/views/ir_summary.txt"

# Registers are 32 bits at word-aligned byte addresses, so the low two
# address bits carry nothing (the interface, section Registers).
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are word aligned and the interface ignores their two low bits"
