# Farthest bank read path

set check_name farthest_bank
source [file join [file dirname [info script]] routed_session.tcl]

# Registers of the read path by their RTL names
set address_registers u_sequencer.slots.read_word*
set lane_registers u_crossbar.lane_read_word*
set kernel_registers u_lane_pair_*.input_word*

# Write every timed path beside the figures
set period [get_property [get_clocks clk] period]
set path_report $work_dir/farthest_bank_paths.txt
file delete $path_report

proc pins_of {pattern pin_name} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    fail "no cell matches $pattern"
  }
  set pins [get_pins -quiet -of_objects $cells -filter "name == $pin_name"]
  if {![llength $pins]} {
    fail "no $pin_name pin on $pattern"
  }
  return $pins
}

# Worst setup path between two pin sets, as a list of slack, arrival,
# required, startpoint and endpoint. Each stage must be timed in exactly one
# cycle, because the bank latency counts one register a cycle.
proc stage {label from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    fail "no timed path for $label"
  }
  set end [lindex $ends 0]
  set capture [expr {[$end target_clk_time] * 1e12}]
  if {abs($capture - $::period) > 0.5} {
    fail [format "%s is captured at %.1f ps, not after one cycle" $label $capture]
  }
  with_output_to_variable text {report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1}
  set channel [open $::path_report a]
  puts $channel "$label\n$text"
  close $channel
  list [get_property $end slack] [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

proc center {inst} {
  set box [$inst getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

# Locate the lane read registers
set lane_x 0.0
set lane_y 0.0
set lane_count 0
foreach inst [$block getInsts] {
  if {[string match $lane_registers [string map {\\ {}} [$inst getName]]]} {
    lassign [center $inst] x y
    set lane_x [expr {$lane_x + $x}]
    set lane_y [expr {$lane_y + $y}]
    incr lane_count
  }
}
if {!$lane_count} {
  fail "no lane read register matches $lane_registers"
}
set lane_x [expr {$lane_x / $lane_count}]
set lane_y [expr {$lane_y / $lane_count}]
puts [format "farthest_bank: %d lane read registers centred at %.1f %.1f um" $lane_count $lane_x $lane_y]

# Time every data bank's SRAM read into the lane read registers
set lane_inputs [pins_of $lane_registers D]
set banks {}
for {set bank 0} {$bank < 16} {incr bank} {
  set inst [$block findInst u_data_bank_$bank.u_sram]
  if {$inst eq "NULL"} {
    fail "no SRAM u_data_bank_$bank.u_sram"
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $lane_x) + abs($y - $lane_y)}]
  set read [stage "SRAM $bank to lane read register" [get_pins u_data_bank_$bank.u_sram/clk] $lane_inputs]
  lappend banks [list $bank $distance [lindex $read 0]]
}
puts ""
puts "SRAM read into the lane read registers at $corner (slack in ps)"
puts [format "  %-6s %12s %9s" bank distance slack]
foreach entry [lsort -real -decreasing -index 1 $banks] {
  lassign $entry bank distance slack
  puts [format "  D%-5d %9.1f um %9.1f" $bank $distance $slack]
}
set farthest [lindex [lsort -real -decreasing -index 1 $banks] 0 0]

# Follow the farthest bank's read through its four stages
set prefix u_data_bank_$farthest
set sram $prefix.u_sram
set stages [list \
  "address register to bank request register" [pins_of $address_registers CLK] [pins_of $prefix.request_row* D] \
  "bank request register to SRAM" [pins_of $prefix.request_* CLK] [get_pins [list $sram/addr_in* $sram/ce_in $sram/we_in]] \
  "SRAM to lane read register" [get_pins $sram/clk] $lane_inputs \
  "lane read register to kernel input register" [pins_of $lane_registers CLK] [pins_of $kernel_registers D]]
set worst ""
set cycle 0
puts ""
puts "Read path of bank D$farthest at $corner, one clk cycle a stage (ps)"
puts [format "  %-5s %-44s %9s %9s %9s  %s" cycle stage arrival required slack "startpoint to endpoint"]
foreach {label from to} $stages {
  incr cycle
  lassign [stage $label $from $to] slack arrival required start end
  puts [format "  %-5d %-44s %9.1f %9.1f %9.1f  %s to %s" $cycle $label $arrival $required $slack $start $end]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}

puts "farthest_bank: full paths in $path_report"

# Verdict
set negative [lmap entry $banks {expr {[lindex $entry 2] < 0 ? "D[lindex $entry 0]" : [continue]}}]
set figure [format "bank D%d, %d stages of one cycle, worst stage slack %.1f ps; SRAM reads of all 16 banks %.1f to %.1f ps" \
  $farthest $cycle $worst [tcl::mathfunc::min {*}[lmap entry $banks {lindex $entry 2}]] \
  [tcl::mathfunc::max {*}[lmap entry $banks {lindex $entry 2}]]]
if {$parasitics eq "placement"} {
  append figure " (placement estimate)"
}
if {$worst < 0 || [llength $negative]} {
  puts "FAIL farthest_bank $corner: $figure"
  exit 1
}
puts "PASS farthest_bank $corner: $figure"
