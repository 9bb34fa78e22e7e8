# Ester-DFT compact derivative layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan: the release's sizing at 60% utilization of the cell and macro
# area at RTL freeze (flow/floorplan_size.py --utilization 0.60 on the frozen
# RTL's netlist)
export DIE_AREA = 0 0 256.230 176.040
export CORE_AREA = 2.160 2.160 254.070 173.880
export FLOORPLAN_UTILIZATION_TARGET = 60
export FLOORPLAN_UTILIZATION_WINDOW = 54 66

# Placement
export PLACE_DENSITY = 0.60

# Timing repair after placement rebuilds no cones of logic: the tree step's
# repair skips the remap, and global routing's repairs keep the logic as it
# stands. Rebuilt radix and drain cones left the sign-off rtl check a SAT
# pass of over 13 minutes, which it cut off at its time-out and then failed.
export REPAIR_SKIP_REMAP = 1
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/grt_pre.tcl

# Buffer the scan inputs once the tree step's repair is done. The ports are
# buffered ahead of global placement, before the chains are stitched, so a
# chain's first flip-flop hangs on its scan_in pin unless a repair buffers it.
export BUFFER_SCAN_INPUTS = 1

# Keep 10% of each slew limit in hand after the tree step. Small inverters
# into the SRAMs' data pins, deep in the pin channels, came out of routing
# a little over the 320 ps limit at the slow corner.
export REPAIR_SLEW_MARGIN = 10

# Clock tree: the chain ends that are bank request registers lie deeper in
# the pin channels, over 40 um from the band's registers
export PORT_REGISTER_SEARCH_RINGS = 2

# Power grid: M8 and M9 at twice the release's density for the smaller bump
# array (the specification's section on the compact derivative)
export PDN_M8_STRAPS = 1.6 1.0 5.2 2.5
export PDN_M9_STRAPS = 1.6 1.0 5.2 2.5

# Spare cells: a group every 20 um over the band and the row ends
export POST_PDN_TCL = $(LAYOUT_SCRIPTS)/spare_cells.tcl
export SPARE_CELL_PITCH = 20
export SPARE_CELL_GROUP = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
	NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L BUFx4_ASAP7_75t_L
