# Spare-gate patch of release 2.1

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Load the slow corner, which the logic checks below evaluate
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "spare_patch: FAIL, $message"
  exit 1
}

# Lookups by port, register and pin
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  return [$bterm getNet]
}

# A register by its RTL name, which synthesis follows with a $ suffix
proc find_register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] cells are named $name, not one"
  }
  return [lindex $found 0]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  fail "[$inst getName] drives no net"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [sta::find_pin [iterm_name $iterm]]
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# The logic value of a net's driver under the case values set at the time
proc net_value {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getITerms] 0]
  }
  return [sta::pin_sim_logic_value [sta_pin $driver]]
}

# Case values on ports and register outputs: a list of {object value}
proc set_cases {cases} {
  foreach {object value} $cases {
    if {[string match port:* $object]} {
      set_case_analysis $value [get_ports [string range $object 5 end]]
    } else {
      set_case_analysis $value [sta_pin $object]
    }
  }
}

proc unset_cases {cases} {
  foreach {object value} $cases {
    if {[string match port:* $object]} {
      unset_case_analysis [get_ports [string range $object 5 end]]
    } else {
      unset_case_analysis [sta_pin $object]
    }
  }
}

# Nets a few gates downstream or upstream of a start net, nearest first
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc cone {start direction depth} {
  set order [list $start]
  set frontier [list $start]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        if {!($direction eq "down" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {($direction eq "down" ? [$other isOutputSignal] : [$other isInputSignal]) && $other_net ne "NULL"
              && [lsearch -exact $order $other_net] < 0} {
            lappend order $other_net
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  return $order
}

# Copies of a port's signal through buffers and inverter pairs, as
# {net polarity}, the port's own net first
proc port_copies {name} {
  set copies [list [list [port_net $name] 1]]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    lassign [lindex $copies $index] net polarity
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set next_polarity [expr {[string match INV* [$master getName]] ? -$polarity : $polarity}]
      lappend copies [list [[output_iterm [$iterm getInst]] getNet] $next_polarity]
    }
  }
  return $copies
}

# The highest routing level that a net's wires reach
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc top_level {net} {
  set wire [$net getWire]
  set level 0
  if {$wire eq "NULL"} {
    return $level
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$::shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# Of several nets, the one with a pin nearest a point. A net that is wired
# on M4 and below comes first, since it is routed afresh once it gains a
# pin, and the layers above M4 are to stay as they are.
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set high [expr {[top_level $net] > 4}]
    foreach iterm [$net getITerms] {
      set gap [distance [iterm_xy $iterm] $point]
      if {$best eq "" || $high < [lindex $best 1] || ($high == [lindex $best 1] && $gap < [lindex $best 2])} {
        set best [list $net $high $gap]
      }
    }
  }
  return [list [lindex $best 0] [lindex $best 2]]
}

# The copy of a port's signal, of the polarities given, nearest a point
proc nearest_copy {name polarities point} {
  set nets {}
  set polarity_of [dict create]
  foreach copy [port_copies $name] {
    lassign $copy net polarity
    if {$polarity in $polarities} {
      lappend nets $net
      dict set polarity_of $net $polarity
    }
  }
  lassign [nearest_net $nets $point] net gap
  return [list $net [dict get $polarity_of $net] $gap]
}

# Spare groups: each tie cell and the gates on its tie net
proc spare_groups {} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
      continue
    }
    set gates {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      set gate [$iterm getInst]
      if {$gate ne $inst && [lsearch -exact $gates $gate] < 0} {
        lappend gates $gate
      }
    }
    dict set groups $index [list $inst $gates]
  }
  return $groups
}

# Rank the groups by the wire that their gates would add to reach the pins
proc rank_groups {groups anchors label} {
  set ranked {}
  dict for {index entry} $groups {
    set tie [lindex $entry 0]
    set length 0.0
    foreach anchor $anchors {
      set length [expr {$length + [distance [iterm_xy [output_iterm $tie]] [iterm_xy $anchor]]}]
    }
    lappend ranked [list $index $length]
  }
  set ranked [lsort -real -index 1 $ranked]
  foreach entry [lrange $ranked 0 2] {
    puts [format "spare_patch: %s: group %d, %.1f um from its %d pins" $label {*}$entry [llength $anchors]]
  }
  return [lindex $ranked 0]
}

# Take the first unused gate of a master from a group
proc take_gate {group master_prefix} {
  foreach gate [lindex [dict get $::groups $group] 1] {
    if {[string match $master_prefix* [[$gate getMaster] getName]] && ![dict exists $::used [$gate getName]]} {
      dict set ::used [$gate getName] $group
      return $gate
    }
  }
  fail "group $group has no free $master_prefix"
}

proc touch {net} {
  if {[lsearch -exact $::eco_nets $net] < 0} {
    lappend ::eco_nets $net
  }
}

# Rewiring: the spare gates and their tie nets are dont_touch, so each edit
# lifts the mark for its own pin and sets it again
proc with_touch_lifted {objects script} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  uplevel 1 $script
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  with_touch_lifted [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      $iterm disconnect
      touch $old
    }
    $iterm connect $net
  }
  touch $net
  lappend ::mapping [list [iterm_name $iterm] [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc use_gate {gate inputs output} {
  foreach {pin net} $inputs {
    reconnect [$gate findITerm $pin] $net
  }
  reconnect [$gate findITerm Y] $output
}

# Fail unless each of a list of nets has the value given under a set of cases
proc expect_values {label cases expected} {
  set_cases $cases
  foreach {net value} $expected {
    set got [net_value $net]
    if {$got ne $value} {
      unset_cases $cases
      fail "$label: [$net getName] is $got, not $value"
    }
  }
  unset_cases $cases
}

set groups [spare_groups]
set used [dict create]
set eco_nets {}
set mapping {}
puts "spare_patch: [dict size $groups] spare groups"

# Find the core reset synchronizer's stages. Their flops have an inverted
# output alone, which is low while the stage is set.
foreach stage {2 3} {
  set register [find_register u_core_reset.stage_$stage]
  set iterm [output_iterm $register]
  if {[[$iterm getMTerm] getName] ne "QN"} {
    fail "[iterm_name $iterm] is not an inverted output"
  }
  set stage_pin($stage) $iterm
  set stage_clear($stage) [$iterm getNet]
  puts "spare_patch: stage $stage clear: [$stage_clear($stage) getName] from [iterm_name $iterm]"
}

# Find the port-reset root: the net nearest the stages whose value is
# scan_mode ? ~rst_n : stage_2 | stage_3 at every input
set candidates [cone $stage_clear(2) down 6]
set matching $candidates
foreach scan_mode {0 1} {
  foreach reset_n {0 1} {
    foreach clear_2 {0 1} {
      foreach clear_3 {0 1} {
        set cases [list port:scan_mode $scan_mode port:rst_n $reset_n $stage_pin(2) $clear_2 $stage_pin(3) $clear_3]
        set expected [expr {$scan_mode ? !$reset_n : !($clear_2 && $clear_3)}]
        set_cases $cases
        set kept {}
        foreach net $matching {
          if {[net_value $net] eq $expected} {
            lappend kept $net
          }
        }
        unset_cases $cases
        set matching $kept
      }
    }
  }
}
if {![llength $matching]} {
  fail "no net within six gates of the stages carries the port reset"
}
set port_reset [lindex $matching 0]
set root_driver [driver_iterm $port_reset]
puts "spare_patch: port reset root: [$port_reset getName], driven by [iterm_name $root_driver],\
  [llength [$port_reset getITerms]] pins; [llength $matching] nets carry it"

# Drive the root's inverter from the new multiplexer, so that the root net
# keeps its pins and wiring. A root wired above M4 would lose that wiring to
# the reroute. The inverter's input then carries the port reset inverted, and
# the old cone's last gate is taken off it.
set root_inverter [$root_driver getInst]
if {![string match INV* [[$root_inverter getMaster] getName]]} {
  fail "[iterm_name $root_driver] is no inverter, so the root net would have to be rerouted"
}
set reset_input [[$root_inverter findITerm A] getNet]
set old_driver [driver_iterm $reset_input]
if {[llength [$reset_input getITerms]] != 2} {
  fail "[$reset_input getName] has [llength [$reset_input getITerms]] pins, not the inverter's and its driver's"
}
puts "spare_patch: port reset inverted: [$reset_input getName], driven by [iterm_name $old_driver]"

# Pick the group for the port reset by the pins that it joins
set anchors [list $stage_pin(2) $stage_pin(3) $old_driver [$root_inverter findITerm A]]
lassign [rank_groups $groups $anchors "port reset"] reset_group reset_length
set reset_point [iterm_xy [output_iterm [lindex [dict get $groups $reset_group] 0]]]

# Take scan_mode of either polarity, as the multiplexer needs both and one
# inverter makes the other, and rst_n as it is
lassign [nearest_copy scan_mode {1 -1} $reset_point] scan_copy scan_polarity gap
puts [format "spare_patch: scan_mode: copy %s of polarity %d, a pin %.1f um from group %d" \
  [$scan_copy getName] $scan_polarity $gap $reset_group]
lassign [nearest_copy rst_n 1 $reset_point] reset_copy reset_polarity gap
puts [format "spare_patch: rst_n: copy %s, a pin %.1f um from group %d" [$reset_copy getName] $gap $reset_group]
foreach value {0 1} {
  expect_values "scan_mode copy" [list port:scan_mode $value] \
    [list $scan_copy [expr {$scan_polarity == 1 ? $value : !$value}]]
  expect_values "rst_n copy" [list port:rst_n $value] [list $reset_copy $value]
}

# Find the ID read's two conditions near the response registers: the
# address decode, high where address 0 is held, and the load enable, high
# where an executing read meets no port reset
for {set bit 0} {$bit < 32} {incr bit} {
  set response($bit) [find_register u_registers.response_data\[$bit\]]
}
set executing [output_iterm [find_register u_registers.executing]]
set held_write [output_iterm [find_register u_registers.held_write]]
set address_pins {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address_pins [output_iterm [find_register u_registers.held_address\[$bit\]]]
}
foreach iterm [list $executing $held_write {*}$address_pins] {
  if {[[$iterm getMTerm] getName] ne "QN"} {
    fail "[iterm_name $iterm] is not an inverted output"
  }
}
set read_id [list port:scan_mode 0 port:rst_n 1 $stage_pin(2) 1 $stage_pin(3) 1 $executing 0 $held_write 1]
foreach iterm $address_pins {
  lappend read_id $iterm 1
}

# Each vector flips one input of the ID read, and gives the values that the
# address decode and the load enable take there
set vectors [list [list $read_id 1 1]]
for {set index 5} {$index < [llength $read_id]} {incr index 2} {
  set address [expr {$index > 11}]
  lappend vectors [list [lreplace $read_id $index $index [expr {![lindex $read_id $index]}]] \
    [expr {!$address}] [expr {$address}]]
}

set candidates {}
for {set bit 0} {$bit < 32} {incr bit} {
  foreach net [cone [[$response($bit) findITerm D] getNet] up 4] {
    if {[lsearch -exact $candidates $net] < 0} {
      lappend candidates $net
    }
  }
}
set address_nets $candidates
set enable_nets $candidates
foreach vector $vectors {
  lassign $vector cases address_value enable_value
  set_cases $cases
  set address_nets [lmap net $address_nets {
    if {[net_value $net] ne $address_value} continue
    set net
  }]
  set enable_nets [lmap net $enable_nets {
    if {[net_value $net] ne $enable_value} continue
    set net
  }]
  unset_cases $cases
}
if {![llength $address_nets] || ![llength $enable_nets]} {
  fail "no net near the response registers decodes address 0 ([llength $address_nets]) or enables the load ([llength $enable_nets])"
}
puts "spare_patch: address 0 decoded on [join [lmap net $address_nets {$net getName}] {, }],\
  load enabled on [join [lmap net $enable_nets {$net getName}] {, }]; [llength $vectors] vectors"

# Bits 1:0 of the response: their next state now, at an ID read
foreach bit {0 1} {
  set next($bit) [[$response($bit) findITerm D] getNet]
}
expect_values "ID read, old next state" $read_id [list $next(0) 1 $next(1) 0]

# Pick the group for the response bits, then the decode and enable nets
# nearest it
set anchors {}
foreach bit {0 1} {
  lappend anchors [$response($bit) findITerm D] [driver_iterm $next($bit)]
}
lappend anchors [driver_iterm [lindex $address_nets 0]] [driver_iterm [lindex $enable_nets 0]]
lassign [rank_groups $groups $anchors "ID bits"] id_group id_length
set id_point [iterm_xy [output_iterm [lindex [dict get $groups $id_group] 0]]]
set address_net [lindex [nearest_net $address_nets $id_point] 0]
set enable_net [lindex [nearest_net $enable_nets $id_point] 0]
puts "spare_patch: ID read taken from [$address_net getName] and [$enable_net getName]"

# Record the old next state under each other vector, which the patch must
# keep
set kept_values {}
foreach vector [lrange $vectors 1 end] {
  set cases [lindex $vector 0]
  set_cases $cases
  set values {}
  foreach bit {0 1} {
    lappend values $next($bit) [net_value $next($bit)]
  }
  unset_cases $cases
  lappend kept_values [list $cases $values]
}

# Rebuild the port reset as a multiplexer into the root's inverter:
# AOI22 of scan_mode & ~rst_n and ~scan_mode & (stage_2 | stage_3). With
# scan_mode at 0 its A1 input blocks rst_n.
set inverter [take_gate $reset_group INVx2]
set nand [take_gate $reset_group NAND2x1]
set reset_inverter [take_gate $reset_group INVx2]
set mux [take_gate $reset_group AOI22x1]
if {$scan_polarity == 1} {
  set scan_net $scan_copy
  set func_net [new_net eco_func_mode]
  use_gate $inverter [list A $scan_copy] $func_net
} else {
  set scan_net [new_net eco_scan_mode]
  set func_net $scan_copy
  use_gate $inverter [list A $scan_copy] $scan_net
}
set reset_state [new_net eco_core_reset_state]
set reset_inverted [new_net eco_reset_inverted]
use_gate $nand [list A $stage_clear(2) B $stage_clear(3)] $reset_state
use_gate $reset_inverter [list A $reset_copy] $reset_inverted
with_touch_lifted [list [$old_driver getInst] $reset_input] {
  $old_driver disconnect
}
touch $reset_input
lappend mapping [list [iterm_name $old_driver] [$reset_input getName] -]
use_gate $mux [list A1 $scan_net A2 $reset_inverted B1 $func_net B2 $reset_state] $reset_input

# Clear bit 0 and set bit 1 at an ID read
set bit_0_inverter [take_gate $id_group INVx2]
set bit_0_gate [take_gate $id_group AOI22x1]
set bit_1_inverter [take_gate $id_group INVx2]
set read_nand [take_gate $id_group NAND2x1]
set bit_1_nand [take_gate $id_group NAND2x1]
set bit_0_inverted [new_net eco_response_0_inverted]
set bit_0_next [new_net eco_response_0_next]
set bit_1_inverted [new_net eco_response_1_inverted]
set id_read_inverted [new_net eco_id_read_inverted]
set bit_1_next [new_net eco_response_1_next]
use_gate $bit_0_inverter [list A $next(0)] $bit_0_inverted
use_gate $bit_0_gate [list A1 $enable_net A2 $address_net B1 $bit_0_inverted B2 $bit_0_inverted] $bit_0_next
reconnect [$response(0) findITerm D] $bit_0_next
use_gate $bit_1_inverter [list A $next(1)] $bit_1_inverted
use_gate $read_nand [list A $enable_net B $address_net] $id_read_inverted
use_gate $bit_1_nand [list A $bit_1_inverted B $id_read_inverted] $bit_1_next
reconnect [$response(1) findITerm D] $bit_1_next

# Check the patched logic in the database itself
foreach scan_mode {0 1} {
  foreach reset_n {0 1} {
    foreach clear_2 {0 1} {
      foreach clear_3 {0 1} {
        set cases [list port:scan_mode $scan_mode port:rst_n $reset_n $stage_pin(2) $clear_2 $stage_pin(3) $clear_3]
        expect_values "patched port reset" $cases \
          [list $port_reset [expr {$scan_mode ? !$reset_n : !($clear_2 && $clear_3)}]]
      }
    }
  }
}
set_case_analysis 0 [get_ports scan_mode]
set blocked [sta::pin_sim_logic_value [sta_pin [$mux findITerm A1]]]
unset_case_analysis [get_ports scan_mode]
if {$blocked ne "0"} {
  fail "scan_mode at 0 leaves [iterm_name [$mux findITerm A1]] at $blocked"
}
puts "spare_patch: PASS port reset: scan_mode ? ~rst_n : stage_2 | stage_3 at all 16 inputs, rst_n blocked at [iterm_name [$mux findITerm A1]] in func mode"
expect_values "ID read, new next state" $read_id [list $bit_0_next 0 $bit_1_next 1]
foreach entry $kept_values {
  lassign $entry cases values
  set expected {}
  foreach {net value} $values {
    lappend expected [expr {$net eq $next(0) ? $bit_0_next : $bit_1_next}] $value
  }
  expect_values "other vectors, new next state" $cases $expected
}
puts "spare_patch: PASS ID bits: 0 and 1 at an ID read, as before under [llength $kept_values] other vectors"

# Record the mapping and the nets that the patch changed
set table [open $eco_dir/mapping.txt w]
puts $table "# pin, net before, net after"
foreach entry $mapping {
  puts $table [join $entry "  "]
}
close $table
set gates [open $eco_dir/spare_gates.txt w]
dict for {name group} $used {
  set inst [$block findInst $name]
  puts $gates [format "%s %d %s %.3f %.3f" $name $group [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
close $gates
set net_file [open $eco_dir/eco_nets.txt w]
puts $net_file [join [lmap net $eco_nets {$net getName}] \n]
close $net_file
puts "spare_patch: [dict size $used] spare gates used, [llength $eco_nets] nets changed:"
foreach net $eco_nets {
  puts "  [$net getName]: [llength [$net getITerms]] pins"
}

# Take the changed nets' wires off, to be routed afresh
foreach net $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
puts "spare_patch: wrote $eco_dir/patched.odb and patched.def"
