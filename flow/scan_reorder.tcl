# Scan chain reorder by clock leaf

source $::env(LAYOUT_SCRIPTS)/scan_common.tcl

# Each chain keeps its flip-flops and its clock, and only their order
# changes: the flip-flops of one leaf net of the tree follow each other, in
# the order in which the stitch met the first of them. Shift paths then
# cross between leaves, where skew needs hold buffers, only a few dozen times
# a chain.
set block [ord::get_db_block]

# Read the chains that the stitch wrote
set chains [dict create]
set clocks [dict create]
set in [open $::env(SCAN_CHAIN_FILE)]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] index position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "Scan flip-flop $name of chain $index is gone."
  }
  dict lappend chains $index $inst
  dict set clocks $index $clock
}
close $in
if {[dict size $chains] == 0} {
  utl::error FLW 972 "No chains in $::env(SCAN_CHAIN_FILE)."
}

set out [open $::env(SCAN_CHAIN_FILE) w]
puts $out "# Scan chains of ester_dft, written by the layout flow's scan stitch script and reordered after the clock tree."
puts $out "# Every stage inverts (SDFH has QN only). Columns: chain, position from scan_in, clock, instance."
set crossings_before 0
set crossings_after 0
dict for {index flops} $chains {
  # Group by leaf net, in order of first appearance
  set groups [dict create]
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings_before
    }
    set previous $leaf
  }
  set ordered [concat {*}[dict values $groups]]
  incr crossings_after [expr {[dict size $groups] - 1}]

  # Restitch: the first keeps the scan_in net, each next takes its
  # predecessor's output, and the scan_out buffer takes the last one's
  set scan_in_net [port_net $block "scan_in\[$index\]"]
  set scan_out_input [[$block findInst "scan_out_buffer_$index"] findITerm A]
  set previous_net $scan_in_net
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[flop_output $inst] getNet]
  }
  $scan_out_input disconnect
  $scan_out_input connect $previous_net

  set position 0
  foreach inst $ordered {
    puts $out "$index\t$position\t[dict get $clocks $index]\t[$inst getName]"
    incr position
  }
}
close $out
utl::info FLW 973 "Scan reorder: leaf changes along the chains from $crossings_before to $crossings_after."
