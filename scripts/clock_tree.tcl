# Clock tree figures of the routed block

set check_name clock_tree
source [file join [file dirname [info script]] routed_session.tcl]

# Each SRAM is clocked about 60 ps before its bank request registers at SS, so
# that its inputs hold without delay cells. The band is the tolerance that the
# flow's clock tree step works to. At FF only the order is judged, because the
# offset shrinks with the delays of the tree. Every port register must lie
# within the port window of its clock's mean arrival at both corners.
set sram_ahead 60.0
set sram_tolerance 15.0
set port_window 30.0

# Rise arrival of the clock at a pin (ps), as one corner without derates gives it
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_macro {pin} {
  string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]
}

# Measure the tree without the OCV derates, which the sign-off timing applies
# to paths, so that the figures are those of the tree alone.
unset_timing_derate

# Insertion delay and skew of each clock at its registers
set rows {}
set means [dict create]
set register_clocks [dict create]
foreach clock {clk pclk} {
  set arrivals {}
  set first ""
  set last ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    dict set register_clocks [get_full_name $pin] $clock
    set value [arrival $pin]
    lappend arrivals $value
    if {$first eq "" || $value < [lindex $first 0]} {
      set first [list $value [get_full_name $pin]]
    }
    if {$last eq "" || $value > [lindex $last 0]} {
      set last [list $value [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    fail "clock $clock reaches no register"
  }
  dict set means $clock [mean $arrivals]
  lappend rows [list $clock [llength $arrivals] [lindex $first 0] [mean $arrivals] [lindex $last 0] \
    [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
}
puts ""
puts "Clock insertion delay and skew at $corner (ps)"
puts [format "  %-6s %7s %9s %9s %9s %7s  %s" clock sinks earliest mean latest skew "earliest and latest sinks"]
foreach row $rows {
  lassign $row clock count earliest average latest skew early_pin late_pin
  puts [format "  %-6s %7d %9.1f %9.1f %9.1f %7.1f  %s, %s" $clock $count $earliest $average $latest $skew $early_pin $late_pin]
}

# SRAM clock against its bank request registers
set misses {}
set offsets {}
puts ""
puts [format "SRAM clock ahead of its request registers at %s (ps), target %.0f" $corner $sram_ahead]
puts [format "  %-24s %9s %9s %9s %9s" SRAM registers requests SRAM ahead]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  set bank [lindex [split $name .] 0]
  set requests {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[string first "$bank." $pin_name] == 0 && ![is_macro $pin]} {
      lappend requests [arrival $pin]
    }
  }
  if {![llength $requests]} {
    fail "bank $bank has no request register"
  }
  set sram [arrival [get_pins $name/clk]]
  set ahead [expr {[mean $requests] - $sram}]
  lappend offsets $ahead
  puts [format "  %-24s %9d %9.1f %9.1f %9.1f" $bank [llength $requests] [mean $requests] $sram $ahead]
  if {$corner eq "SS" && abs($ahead - $sram_ahead) > $sram_tolerance} {
    lappend misses [format "%s %.1f" $bank $ahead]
  }
  if {$corner eq "FF" && $ahead <= 0.0} {
    lappend misses [format "%s %.1f" $bank $ahead]
  }
}
if {[llength $offsets] != 18} {
  fail "[llength $offsets] SRAMs found, not 18"
}

# Port registers against the mean arrival
proc is_flip_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Flip-flops reached from port nets through logic alone, forward from inputs
# or backward from outputs
proc port_flip_flops {block ports direction} {
  set found {}
  set seen [dict create]
  set pending {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_flip_flop $inst]} {
        lappend found [$inst getName]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach other [$inst getITerms] {
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  lsort -unique $found
}

# Take every signal port but the clocks, the resets and the test controls.
# Those reach every register through the reset bypass and the scan
# multiplexers, which the functional constraints hold off. The scan ports
# stay in, because their chain ends are timed against them in every mode.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk pclk rst_n presetn scan_en scan_mode} || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set port_registers [dict create clk {} pclk {}]
foreach name [lsort -unique [concat [port_flip_flops $block $inputs in] [port_flip_flops $block $outputs out]]] {
  set clock_pin [get_full_name [get_pins $name/CLK]]
  if {![dict exists $register_clocks $clock_pin]} {
    fail "port register $name has no clock"
  }
  dict lappend port_registers [dict get $register_clocks $clock_pin] $name
}

# Offsets of each clock's port registers
set port_misses {}
set port_worst [dict create]
puts ""
puts [format "Port registers against the mean arrival at %s (ps), window %.0f" $corner $port_window]
puts [format "  %-6s %9s %9s %6s  %s" clock registers offset over "farthest register"]
dict for {clock names} $port_registers {
  if {![llength $names]} {
    fail "no port register found on the ports of $clock"
  }
  set worst 0.0
  set worst_name ""
  set over {}
  foreach name $names {
    set offset [expr {[arrival [get_pins $name/CLK]] - [dict get $means $clock]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $port_window} {
      lappend over [list $offset $name]
    }
  }
  dict set port_worst $clock $worst
  puts [format "  %-6s %9d %+9.1f %6d  %s" $clock [llength $names] $worst [llength $over] $worst_name]
  foreach entry [lsort -real -decreasing -index 0 $over] {
    puts [format "         over the window: %+7.1f  %s" {*}$entry]
    lappend port_misses [format "%s %+.1f" [lindex $entry 1] [lindex $entry 0]]
  }
}

# Verdict
puts ""
set clk_row [lindex $rows 0]
set pclk_row [lindex $rows 1]
set figure [format "clk skew %.1f ps, mean insertion %.1f ps; pclk skew %.1f ps, mean insertion %.1f ps; SRAM clocks %.1f to %.1f ps ahead; port registers within %+.1f ps (clk), %+.1f ps (pclk)" \
  [lindex $clk_row 5] [lindex $clk_row 3] [lindex $pclk_row 5] [lindex $pclk_row 3] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
  [dict get $port_worst clk] [dict get $port_worst pclk]]
set problems {}
if {[llength $misses]} {
  lappend problems "[llength $misses] SRAMs off the target: [join $misses {, }]"
}
if {[llength $port_misses]} {
  lappend problems "[llength $port_misses] port registers outside $port_window ps: [join $port_misses {, }]"
}
if {[llength $problems]} {
  puts "FAIL clock_tree $corner: $figure; [join $problems {; }]"
  exit 1
}
puts "PASS clock_tree $corner: $figure"
