# Database of the spliced patch

set eco_dir $::env(ECO_DIR)
set results_dir $::env(ECO_RESULTS)
file mkdir $results_dir

# Read the spliced DEF on the release database's technology and masters,
# and keep the release's supply connection rules, which DEF does not carry
read_db $::env(RELEASE_DB)
set connections {}
foreach rule [[ord::get_db_block] getGlobalConnects] {
  set net [$rule getNet]
  lappend connections [list [$net getName] [$net getSigType] [$rule getInstPattern] [$rule getPinPattern]]
}
foreach point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
foreach rule $connections {
  lassign $rule net type instances pins
  add_global_connection -net $net -inst_pattern $instances -pin_pattern $pins [expr {$type eq "POWER" ? "-power" : "-ground"}]
}

# Mark the spare cells and their tie nets dont_touch again, which DEF does
# not carry
set marked 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spare_final: $marked spare cells marked dont_touch"

# Count the wiring faults, antenna violations and rule violations over the
# whole layout, and fail on any of the first two
source $::env(WIRING_CHECK)
set faults [wiring_faults]
puts "spare_final: $faults wiring faults"
set antennas [check_antennas]
puts "spare_final: check_antennas reports $antennas violations"
drt::check_drc -output_file $eco_dir/final_drc.rpt
if {$faults != 0 || $antennas != 0} {
  puts "spare_final: FAIL, $faults wiring faults and $antennas antenna violations"
  exit 1
}

write_db $results_dir/6_1_fill.odb
puts "spare_final: wrote $results_dir/6_1_fill.odb"
