# Bank latency stages of every data bank

set check_name farthest_bank
source [file join [file dirname [info script]] routed_session.tcl]

# Setup at the slow corner, hold at the fast one
if {$corner eq "SS"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]

# Registers of the read and write paths by their RTL names
set address_registers {u_sequencer.slots.read_word* u_sequencer.slots.read_valid*}
set lane_registers {u_crossbar.lane_read_word* u_crossbar.lane_read_valid* u_crossbar.lane_read_token*}
set kernel_input_registers {u_lane_pair_*.input_word* u_lane_pair_*.input_valid* u_lane_pair_*.input_token*}
set kernel_output_registers {u_lane_pair_*.out_valid* u_lane_pair_*.out_token* u_lane_pair_*.lanes*.u_rotator.result*}
set pair_write_registers {u_crossbar.pair_write_*}

# Write every timed path beside the table
set path_report $work_dir/farthest_bank_${corner}_paths.txt
file delete $path_report

proc pins_of {patterns pin_name} {
  set pins {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      fail "no cell matches $pattern"
    }
    set found [get_pins -quiet -of_objects $cells -filter "name == $pin_name"]
    if {![llength $found]} {
      fail "no $pin_name pin on $pattern"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc sram_pins {bank names} {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet u_data_bank_$bank.u_sram/$name]
    if {![llength $found]} {
      fail "no pin $name on u_data_bank_$bank.u_sram"
    }
    lappend pins {*}$found
  }
  return $pins
}

# Worst path of one stage, as slack in ps, startpoint and endpoint. Each
# stage must be checked against the next clk edge for setup and the same
# edge for hold, because the bank latency counts one register a cycle.
proc stage {label from to {report 0}} {
  set ends [find_timing_paths -from $from -to $to -path_delay $::delay -group_path_count 1]
  if {![llength $ends]} {
    fail "no timed path for $label"
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set capture [$worst target_clk_time]
  set expected [expr {$::delay eq "max" ? $::period : 0.0}]
  if {abs($capture - $expected) > 0.5e-12} {
    fail [format "%s is checked at %.1f ps, not %.1f ps" $label [expr {$capture * 1e12}] [expr {$expected * 1e12}]]
  }
  if {$report} {
    with_output_to_variable text {report_checks -from $from -to $to -path_delay $::delay -format full_clock_expanded -digits 1}
    set channel [open $::path_report a]
    puts $channel "$label\n$text"
    close $channel
  }
  list [expr {[$worst slack] * 1e12}] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

proc center {inst} {
  set box [$inst getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
}

# Locate the lane read registers and find the farthest bank from them
set lane_x 0.0
set lane_y 0.0
set lane_count 0
foreach inst [$block getInsts] {
  if {[string match u_crossbar.lane_read_word* [string map {\\ {}} [$inst getName]]]} {
    lassign [center $inst] x y
    set lane_x [expr {$lane_x + $x}]
    set lane_y [expr {$lane_y + $y}]
    incr lane_count
  }
}
if {!$lane_count} {
  fail "no lane read register matches u_crossbar.lane_read_word*"
}
set lane_x [expr {$lane_x / $lane_count}]
set lane_y [expr {$lane_y / $lane_count}]
puts [format "farthest_bank: %d lane read registers centred at %.1f %.1f um" $lane_count $lane_x $lane_y]

set distances {}
for {set bank 0} {$bank < 16} {incr bank} {
  set inst [$block findInst u_data_bank_$bank.u_sram]
  if {$inst eq "NULL"} {
    fail "no SRAM u_data_bank_$bank.u_sram"
  }
  lassign [center $inst] x y
  dict set distances $bank [expr {abs($x - $lane_x) + abs($y - $lane_y)}]
}
set farthest [lindex [lsort -stride 2 -index 1 -real -decreasing $distances] 0]

# Time the two stages that every bank shares
set address_clocks [pins_of $address_registers CLK]
set lane_inputs [pins_of $lane_registers D]
set lane_clocks [pins_of $lane_registers CLK]
set kernel_inputs [pins_of $kernel_input_registers D]
set kernel_clocks [pins_of $kernel_output_registers CLK]
set pair_inputs [pins_of $pair_write_registers D]
set pair_clocks [pins_of $pair_write_registers CLK]
set shared_read [stage "lane read register to kernel input register" $lane_clocks $kernel_inputs 1]
set shared_write [stage "kernel output register to pair write register" $kernel_clocks $pair_inputs 1]

# Time each bank's own stages
set labels {
  R1 "address register to bank request register"
  R2 "bank request register to SRAM"
  R3 "SRAM to lane read register"
  R4 "lane read register to kernel input register"
  W1 "kernel output register to pair write register"
  W2 "pair write register to bank request register"
  W3 "bank request register to SRAM"
}
set table {}
set worst ""
for {set bank 0} {$bank < 16} {incr bank} {
  set prefix u_data_bank_$bank
  set request_inputs [pins_of $prefix.request_* D]
  set request_clocks [pins_of $prefix.request_* CLK]
  set read_request_inputs [pins_of [list $prefix.request_row* $prefix.request_enable* $prefix.request_write*] D]
  set report [expr {$bank == $farthest}]
  set results [dict create \
    R1 [stage "D$bank address register to bank request register" $address_clocks $read_request_inputs $report] \
    R2 [stage "D$bank bank request register to SRAM" $request_clocks [sram_pins $bank {addr_in* ce_in we_in}] $report] \
    R3 [stage "D$bank SRAM to lane read register" [sram_pins $bank clk] $lane_inputs $report] \
    R4 $shared_read \
    W1 $shared_write \
    W2 [stage "D$bank pair write register to bank request register" $pair_clocks $request_inputs $report] \
    W3 [stage "D$bank bank request register to SRAM" $request_clocks [sram_pins $bank {addr_in* wd_in* ce_in we_in}] $report]]
  dict for {key result} $results {
    if {$worst eq "" || [lindex $result 0] < [lindex $worst 0]} {
      set worst [list [lindex $result 0] $bank $key {*}[lrange $result 1 2]]
    }
  }
  lappend table $bank $results
}

# Print the table, farthest bank first
puts ""
puts "Worst $check slack of each bank's stages at $corner (ps), one clk cycle a stage; * marks the farthest bank"
puts "R4 and W1 use the same registers for every bank."
puts ""
puts [format "  %-5s %9s   %8s %8s %8s %8s   %8s %8s %8s" bank distance R1 R2 R3 R4 W1 W2 W3]
foreach bank [lsort -integer [dict keys $table]] {
  set results [dict get $table $bank]
  set mark [expr {$bank == $farthest ? "*" : " "}]
  set cells [lmap key {R1 R2 R3 R4 W1 W2 W3} {format %8.1f [lindex [dict get $results $key] 0]}]
  puts [format "  D%-3d%s %6.1f um   %s %s %s %s   %s %s %s" $bank $mark [dict get $distances $bank] {*}$cells]
}
puts ""
foreach {key label} $labels {
  puts "  $key  $label"
}
puts ""
puts "farthest_bank: full paths of the farthest bank and the shared stages in $path_report"

# Verdict
lassign $worst worst_slack worst_bank worst_key start end
set farthest_worst [tcl::mathfunc::min {*}[lmap key {R1 R2 R3 R4 W1 W2 W3} {lindex [dict get $table $farthest $key] 0}]]
set figure [format "16 banks, 7 stages of one cycle each, worst %s slack %.1f ps (D%d %s, %s to %s); farthest bank D%d at %.1f um, worst %.1f ps" \
  $check $worst_slack $worst_bank $worst_key $start $end $farthest [dict get $distances $farthest] $farthest_worst]
if {$parasitics eq "placement"} {
  append figure " (placement estimate)"
}
if {$worst_slack < 0} {
  puts "FAIL farthest_bank $corner: $figure"
  exit 1
}
puts "PASS farthest_bank $corner: $figure"
