# Power grid
#
# Sized for a static drop under 3% of VDD at about 150 mW in the 0.054 mm2
# core, with 4 mW in each SRAM. Each level carries the current of the area
# between the straps of the level above, so its drop grows with its own
# pitch and with the square of the feeding pitch. The drop analysis of the
# routed block at the slow corner (311 mW with the flow's default activity,
# twice the budget) gave these worst drops on VDD:
#
#   Grid                                              Worst drop
#   M5 and M6 at 5.4 um, M7 at 21.6, M8 and M9 at 20      58.6 mV
#   M5 at 2.7 um, M7 at 10.8 um, M8 and M9 at 10 um       24.6 mV
#
# 24.6 mV is 3.9% of 0.63 V at 311 mW, or about 1.5% of 0.7 V at 150 mW, which
# leaves the rest of the 3% for the chip's grid above the M9 pins. Halving the
# M5 pitch took 14 mV off, and so did halving the M8 and M9 pitch. Doubling
# the M6 width was worth only 2 mV in the final grid, so M6 stays at 0.288 um.
# The straps take 9% of the M5 tracks, 11% of M6 and 10% of M7.

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the levels. V6 and V8 arrays get wider cut pitches than the
# defaults, which break the V6 spacing rule and the layout's via check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the SRAMs' M4 supply stripes to the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
