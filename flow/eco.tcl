# Timing ECO on the routed database

set margin_ps 2.0
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load the slow and the fast corner
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${suffix}_nldm_*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
read_db $::env(ROUTED_DB)

# Time the routed block as sign-off does, with its extracted parasitics
set ::SDC_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef -corner slow $::env(SPEF_DIR)/SS.spef
read_spef -corner fast $::env(SPEF_DIR)/FF.spef

# Measure what is left to repair
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup >= $margin_ps && $hold >= $margin_ps} {
  puts "eco: nothing to repair, the routed database stands"
  exit 0
}

# Repair in place: new and resized cells only, then route the touched nets.
# The sign-off SPEF serves for the untouched nets.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $margin_ps
repair_timing -hold -hold_margin $margin_ps
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/eco_drc.rpt -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect

write_db $::env(ECO_DIR)/7_eco.odb
write_def $::env(ECO_DIR)/7_eco.def
write_verilog $::env(ECO_DIR)/7_eco.v
puts "eco: wrote $::env(ECO_DIR)/7_eco.odb"
