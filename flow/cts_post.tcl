# Clock tree completion

source $::env(LAYOUT_SCRIPTS)/scan_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the rise arrival of a pin at a corner, midway between early and late (ps)
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 951 "No rise arrival of clk at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc bank_registers {block prefix} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${prefix}\[./\]" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 952 "Bank $prefix has no request register."
  }
  return $registers
}

proc bank_arrival {registers scene} {
  mean [lmap inst $registers {rise_arrival [get_pins "[$inst getName]/CLK"] $scene}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# List the nets of the tree above a leaf net, with no inverter between
proc tree_ancestors {net} {
  set found {}
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set driver [$driver getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
      return $found
    }
    if {$kind ne "BUF"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted && [llength [$net getITerms]] > 0} {
      lappend found $net
    }
  }
}

# Find the port registers, the first flip-flops behind the inputs and the
# last ones before the outputs, through the logic between
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"}
}
proc port_registers {block ports direction} {
  set found {}
  set seen [dict create]
  set pending {}
  foreach name $ports {
    lappend pending [[$block findBTerm $name] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        lappend found [$inst getName]
        continue
      }
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      foreach other [$inst getITerms] {
        set follow [expr {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$follow && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  lsort -unique $found
}

# Clock each SRAM through a buffer of its own beside its clock pin, fed from
# a net of the tree above its request registers, so that its edge comes
# about 60 ps before the mean of theirs. The registers then hold the SRAM
# inputs without delay cells, and the read cycle gains the offset. The buffer
# keeps the SRAM's 25 fF off the tree. The four nets above the registers'
# leaf net are tried with three buffer sizes, and the pair nearest the offset
# at the slow corner is kept. BUFx2 is left out, since its slew at the SRAM
# pin passes the 60 ps that clock pins may have at the typical corner. Only nets whose drivers lie within 100 um are
# tried: longer wires load the upper tree and move the port registers.
set offset 60.0
set reach 100.0
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set trials [dict create]
set best [dict create]
set buffers [dict create]
set registers [dict create]
set register_leaves [dict create]
dict for {name net_name} $::sram_clock_nets {
  set macro [$block findInst $name]
  set clock_pin [$macro findITerm clk]
  set prefix [lindex [split $name ./] 0]
  dict set registers $name [bank_registers $block $prefix]

  # Put the buffer in the channel beside the pin
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$macro getOrient] in {MY R180} ? 1 : -1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] "${prefix}_sram_clock_buffer"]
  $buffer setLocation [expr {$x + $side * round(2.5 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect [odb::dbNet_create $block "${prefix}_sram_clock"]
  $clock_pin connect [[$buffer findITerm Y] getNet]
  dict set buffers $name $buffer

  # List the nets above the leaf net that clocks most of the registers
  set leaves [dict create]
  foreach inst [dict get $registers $name] {
    dict incr leaves [[$inst findITerm CLK] getNet]
  }
  set leaf [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]
  dict set register_leaves $name $leaf
  set tries {}
  foreach net [lrange [tree_ancestors $leaf] 0 3] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set driver_box [$driver getBBox]
    if {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y) > $reach * $dbu} {
      continue
    }
    foreach size $sizes {
      lappend tries [list $net $size]
    }
  }
  if {![llength $tries]} {
    utl::error FLW 953 "No clock tree net above the request registers of $name."
  }
  dict set trials $name $tries
  dict set best $name [list 1e9 [lindex $tries 0 0] [lindex $tries 0 1]]
}

proc feed_buffer {buffer net size} {
  $buffer swapMaster [[ord::get_db] findMaster $size]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
}

proc offset_error {name registers offset} {
  expr {abs([bank_arrival $registers slow] - [rise_arrival [get_pins "$name/clk"] slow] - $offset)}
}

# Time every try, all SRAMs at once
set round 0
while {1} {
  set open 0
  dict for {name tries} $trials {
    if {[llength $tries] > $round} {
      feed_buffer [dict get $buffers $name] {*}[lindex $tries $round]
      incr open
    }
  }
  if {!$open} {
    break
  }
  estimate_parasitics -placement
  dict for {name tries} $trials {
    if {[llength $tries] > $round} {
      set error [offset_error $name [dict get $registers $name] $offset]
      if {$error < [lindex [dict get $best $name] 0]} {
        dict set best $name [list $error {*}[lindex $tries $round]]
      }
    }
  }
  incr round
}
dict for {name result} $best {
  feed_buffer [dict get $buffers $name] {*}[lrange $result 1 2]
}

# Try the feeds of one SRAM alone, and keep the one nearest the offset
proc retry_feed {name buffer registers tries offset kept} {
  foreach try $tries {
    feed_buffer $buffer {*}$try
    estimate_parasitics -placement
    set error [offset_error $name $registers $offset]
    if {$error < [lindex $kept 0]} {
      set kept [list $error {*}$try]
    }
  }
  feed_buffer $buffer {*}[lrange $kept 1 2]
  return $kept
}

# Tries of one SRAM shift the others, so try again, one SRAM at a time,
# where the offset is still more than 10 ps off. The check allows 15 ps
# after routing, and the routed offset has come out up to 5 ps from this
# estimate.
estimate_parasitics -placement
set retried 0
dict for {name tries} $trials {
  set buffer [dict get $buffers $name]
  set error [offset_error $name [dict get $registers $name] $offset]
  if {$error <= 10.0} {
    continue
  }
  incr retried
  dict set best $name [retry_feed $name $buffer [dict get $registers $name] $tries $offset \
    [list $error {*}[lrange [dict get $best $name] 1 2]]]
}
# Where no net clocks the SRAM early enough, delay its request registers
# instead: put one buffer, or two for a shortfall over 45 ps, between each
# of their leaf nets and them. They take their address from a register in
# the band, so the delay also widens that path.
estimate_parasitics -placement
set delayed 0
set delayed_banks {}
dict for {name buffer} $buffers {
  set shortfall [expr {$offset - ([bank_arrival [dict get $registers $name] slow] - [rise_arrival [get_pins "$name/clk"] slow])}]
  if {$shortfall <= 10.0} {
    continue
  }
  set prefix [lindex [split $name ./] 0]
  set leaves [dict create]
  foreach inst [dict get $registers $name] {
    dict lappend leaves [[$inst findITerm CLK] getNet] "[$inst getName]/CLK"
  }
  set stages [expr {$shortfall > 45.0 ? 2 : 1}]
  set count 0
  dict for {leaf pins} $leaves {
    set first [[$block findInst [string range [lindex $pins 0] 0 end-4]] findITerm CLK]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$first getNet] getName] -load_pins [get_pins $pins] \
        -buffer_name "${prefix}_request_delay_$count" -net_name "${prefix}_request_clock_$count"
      set_dont_touch [get_cells [[[driver_of [$first getNet]] getInst] getName]]
      incr count
    }
  }
  incr delayed
  lappend delayed_banks $name
}

# Feed the delayed banks' SRAMs again, now also from the registers' old leaf
# nets, because one delay stage can overshoot the offset by up to 30 ps
estimate_parasitics -placement
foreach name $delayed_banks {
  set leaf [dict get $register_leaves $name]
  set tries [concat [lmap size $sizes {list $leaf $size}] [dict get $trials $name]]
  set buffer [dict get $buffers $name]
  set error [offset_error $name [dict get $registers $name] $offset]
  dict set best $name [retry_feed $name $buffer [dict get $registers $name] $tries $offset \
    [list $error {*}[lrange [dict get $best $name] 1 2]]]
}
dict for {name buffer} $buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
utl::info FLW 955 "SRAM clock buffers placed after $round rounds of trials, $retried SRAMs tried again alone, request registers delayed at $delayed."

# Report the SRAM clock offsets at both corners
estimate_parasitics -placement
puts "SRAM clock before its request registers (ps):"
puts [format "  %-28s %-20s %8s %8s" SRAM buffer slow fast]
dict for {name result} $best {
  set line [format "  %-28s %-20s" $name [lindex $result 2]]
  foreach scene {slow fast} {
    set gap [expr {[bank_arrival [dict get $registers $name] $scene] - [rise_arrival [get_pins "$name/clk"] $scene]}]
    append line [format " %8.1f" $gap]
  }
  puts $line
}

# Reorder the scan chains by clock leaf
source $::env(LAYOUT_SCRIPTS)/scan_reorder.tcl

# List the clk port registers once the chains have their final ends. The
# resets and test controls are left out, since they reach every register
# through the reset bypass and the scan multiplexers, which the constraints
# hold off.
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
set port_registers {}
foreach name [lsort -unique [concat [port_registers $block $inputs in] [port_registers $block $outputs out]]] {
  if {[flop_clock [$block findInst $name]] eq "clk"} {
    lappend port_registers $name
  }
}

# Hang port registers back on the leaf above the request delay buffers. The
# chains start and end beside the scan pins in the south row, so their ends
# are often request registers of D11 or T1, and a delayed end lands 40 ps
# late. Its SRAM then leads it by only about 20 ps, and the hold repair
# below pads its path into the SRAM.
set undelayed 0
foreach name $port_registers {
  set clock_pin [[$block findInst $name] findITerm CLK]
  set net [$clock_pin getNet]
  set leaf $net
  while {1} {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match *_request_delay_* [[$driver getInst] getName]]} {
      break
    }
    set leaf [[[$driver getInst] findITerm A] getNet]
  }
  if {$leaf ne $net} {
    $clock_pin disconnect
    $clock_pin connect $leaf
    incr undelayed
  }
}
utl::info FLW 957 "$undelayed of [llength $port_registers] port registers taken off the request delay buffers."

# Re-read the constraints now that the tree is built, so that the port
# budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the clk registers by 20 um bin
set clock_registers {}
set bins [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && [flop_clock $inst] eq "clk"} {
    lappend clock_registers [$inst getName]
    lassign [$inst getLocation] x y
    dict lappend bins [expr {$x / (20 * $dbu)}],[expr {$y / (20 * $dbu)}] $inst
  }
}

proc ungated_leaf {net} {
  if {[string match *_request_clock_* [$net getName]]} {
    return 0
  }
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Tell whether a clock net comes from a clock gate
proc behind_clock_gate {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Move a port register that is still more than 15 ps from the mean onto
# the leaf net of a register nearby whose clock comes nearer it. The
# registers' own leaf is chosen for the registers around it, such as a
# bank's request registers at a chain end, and one more sink does not load
# another leaf measurably. Both corners must come nearer the mean. The search
# looks at the bins of 20 um next to the register's own first, and goes out
# a bin further, up to PORT_REGISTER_SEARCH_RINGS, only while it finds none.
foreach scene {slow fast} {
  set ::arrival_of($scene) [dict create]
  foreach name $clock_registers {
    dict set ::arrival_of($scene) $name [rise_arrival [get_pins $name/CLK] $scene]
  }
  set ::clock_mean($scene) [mean [dict values $::arrival_of($scene)]]
}
proc port_gap {name} {
  set gap 0.0
  foreach scene {slow fast} {
    set offset [expr {abs([dict get $::arrival_of($scene) $name] - $::clock_mean($scene))}]
    set gap [expr {max($gap, $offset)}]
  }
  return $gap
}
set rings $::env(PORT_REGISTER_SEARCH_RINGS)
set moved 0
foreach name $port_registers {
  set gap [port_gap $name]
  if {$gap <= 15.0} {
    continue
  }
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]

  # Keep a gated chain end on its gate's leaf, since any other leaf would
  # clock it without its enable
  if {[behind_clock_gate [$clock_pin getNet]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / (20 * $dbu)}]
  set row [expr {$y / (20 * $dbu)}]
  set choice ""
  set chosen_gap [expr {$gap - 5.0}]
  for {set ring 1} {$ring <= $rings && $choice eq ""} {incr ring} {
    set offsets {}
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset} {
      lappend offsets $offset
    }
    foreach dx $offsets {
      foreach dy $offsets {
        if {$ring > 1 && abs($dx) < $ring && abs($dy) < $ring} {
          continue
        }
        if {![dict exists $bins [expr {$column + $dx}],[expr {$row + $dy}]]} {
          continue
        }
        foreach other [dict get $bins [expr {$column + $dx}],[expr {$row + $dy}]] {
          set net [[$other findITerm CLK] getNet]
          if {$net eq [$clock_pin getNet] || [$other getName] in $port_registers || ![ungated_leaf $net]} {
            continue
          }
          set other_gap [port_gap [$other getName]]
          if {$other_gap < $chosen_gap} {
            set choice $net
            set chosen_gap $other_gap
          }
        }
      }
    }
  }
  if {$choice ne ""} {
    $clock_pin disconnect
    $clock_pin connect $choice
    incr moved
  }
}
utl::info FLW 958 "$moved port registers moved to a leaf net nearer the mean clock arrival."
estimate_parasitics -placement

# Report the port registers against the mean arrival of the clk registers
foreach scene {slow fast} {
  set all [mean [lmap name $clock_registers {rise_arrival [get_pins $name/CLK] $scene}]]
  set worst 0.0
  set worst_name ""
  foreach name $port_registers {
    set gap [expr {[rise_arrival [get_pins $name/CLK] $scene] - $all}]
    if {abs($gap) > abs($worst)} {
      set worst $gap
      set worst_name $name
    }
  }
  utl::info FLW 954 [format "%s: mean clk arrival %.1f ps, %d port registers, farthest %+.1f ps (%s)" \
    $scene $all [llength $port_registers] $worst $worst_name]
  if {abs($worst) > 30.0} {
    utl::warn FLW 956 "Port register $worst_name is clocked more than 30 ps from the mean at the $scene corner."
  }
}

# Repair setup and hold at both corners, without rebuilt cones where the
# variant asks for it
if {[info exists ::env(REPAIR_SKIP_REMAP)] && $::env(REPAIR_SKIP_REMAP)} {
  repair_timing_helper -skip_remap
} else {
  repair_timing_helper
}

# Buffer each scan input that still drives a flip-flop directly
if {[info exists ::env(BUFFER_SCAN_INPUTS)] && $::env(BUFFER_SCAN_INPUTS)} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -buffer_name "scan_in_buffer_$index" -net_name "scan_in_$index"
      incr buffered
    }
  }
  utl::info FLW 959 "$buffered scan inputs buffered after the repair."
}

# Repair slews once more with a share of each limit in hand, where the
# variant asks for it
if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN)
}
detailed_placement
check_placement -verbose
