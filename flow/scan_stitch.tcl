# Scan chain stitching

source $::env(LAYOUT_SCRIPTS)/scan_common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# Remove a tie cell or buffer whose outputs drive nothing, and its dangling drivers
proc remove_dangling {inst} {
  if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return
    }
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    remove_dangling $driver
  }
}

# Group the scan flip-flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set clock [flop_clock $inst]
  if {$clock eq ""} {
    utl::error FLW 932 "Scan flip-flop [$inst getName] has a clock that no port drives."
  }
  dict lappend domains $clock $inst
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
if {$total == 0} {
  utl::error FLW 933 "No scan flip-flops: run the scan swap first."
}

# The APB side on pclk takes chain 15 alone and clk the other fifteen, as the
# constraints time scan_in[15] and scan_out[15] on pclk.
set shares [dict create clk 15 pclk 1]
dict for {clock flops} $domains {
  if {![dict exists $shares $clock]} {
    utl::error FLW 937 "Scan flip-flops on clock $clock have no chain."
  }
}

# Order each domain by location: strips from west to east, one a chain, each
# run north along its west half and back south along its east half, so that
# every chain starts and ends near the scan pins on the south edge.
set chains {}
foreach clock [dict keys $shares] {
  if {![dict exists $domains $clock]} {
    utl::error FLW 938 "No scan flip-flops on clock $clock."
  }
  set placed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set strips [dict get $shares $clock]
  set size [llength $placed]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $placed [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend chains [list $clock [lmap entry [concat $up $down] {lindex $entry 2}]]
  }
}

# Stitch scan_in[i], the flip-flops and scan_out[i]. Each SDFH stage inverts,
# because the cell has QN only.
set enable_net [port_net $block scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# Scan chains of ester_dft, written by the layout flow's scan stitch script."
puts $out "# Every stage inverts (SDFH has QN only). Columns: chain, position from scan_in, clock, instance."
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set output [flop_output $inst]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # Drive scan_out[i] from the last stage through a new buffer at the pin
  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  if {$out_bterm eq "NULL"} {
    utl::error FLW 934 "No port scan_out\[$index\]."
  }
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dangling $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set pin [$out_bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set position 0
  foreach inst $flops {
    puts $out "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }
  utl::info FLW 935 [format "Chain %2d: %-5s %5d flip-flops, from %s to %s" $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $out

# Remove input buffers left with nothing to drive
set inputs {scan_en}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend inputs "scan_in\[$index\]"
}
foreach name $inputs {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      remove_dangling $inst
    }
  }
}
# Tie the new scan-out buffers to the supplies
global_connect

utl::info FLW 936 "Scan stitch: $total flip-flops in $chain_count chains, list in $::env(SCAN_CHAIN_FILE)."
